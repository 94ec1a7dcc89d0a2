# Grado-RVE rule verifier

Grado-RVE is the shift-and rule verifier of an intrusion-prevention
processor. After the pre-filter's fast-pattern hit, it confirms candidate
rules against the packet payload and returns one 32-bit verdict per
candidate. It is built in ASAP7 at 900 MHz as four hardened engine
partitions (`rve_engine`, three rule slots each) around a shared top
(`rve_top`) with a 32 KB payload buffer, a candidate queue, a dispatcher, a
verdict collector and an AHB-Lite register port, 25 SRAM macros in all.

![The top level as routed: four mirrored engines around the payload-buffer spine](doc/images/rve_top.png)

Both levels are routed to GDS. One `make signoff` from a clean clone of
commit ade7f7e, with `build/` a link to an empty cache folder, rebuilt both
levels from the RTL to GDS and gave **SIGNOFF PASS** for `rve_engine` (run
S7) and for `rve_top` (run S8), and the project's own checks passed on those
layouts (run C3). The open items below are the limits of what these checks
cover. No check is failing, so there is no `signoff/pending` list.

## Targets and results

Every figure below comes from that one run, which `runs/runs.rst` records
(record `clean_signoff`): S7 is its sign-off of the engine, S8 that of the
top and C3 its `make checks CHECK_STAGE=final`, all at commit ade7f7e.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| core clock, `func`, SS, engine | 1.111 ns, setup slack >= 0 | +102.9 ps | S7 | ade7f7e |
| core clock, `func`, SS, top | 1.111 ns, setup slack >= 0 | +38.7 ps | S8 | ade7f7e |
| hold, every mode and corner, engine | >= 0 | +13.1 ps (FF) | S7 | ade7f7e |
| hold, every mode and corner, top | >= 0 | +10.2 ps (FF) | S8 | ade7f7e |
| flat timing across the hierarchy, both modes | >= 0 | +75 ps setup (SS), +10 ps hold (FF), +2 ps at the ports | C3 | ade7f7e |
| pass interval, 1,500 bytes | at most 383 cycles | 380 | S7, S8 | ade7f7e |
| payload read rate | at least 15.5 bytes/cycle | 15.79 | S7, S8 | ade7f7e |
| verdict latency, uncontended | at most 9 cycles | 7 (`LAT_MAX`, equal to the lane-register measurement of C3) | S8, C3 | ade7f7e |
| static IR drop, engine | 0.6% | 0.39% (VSS), 0.38% (VDD) | S7 | ade7f7e |
| static IR drop, top | 1.8% | 1.67% (VDD), 1.30% (VSS) | S8 | ade7f7e |
| static IR drop, flat, 1.25 x peak | 3% | 2.12% worst (VDD at `u_engine2`) | C3 | ade7f7e |
| power, peak workload, TT | none | 28.1 mW an engine, 169.0 mW the block (SRAMs estimated) | S7, S8 | ade7f7e |
| clock skew at port registers | 55.5 ps | 17.3 ps engine, 43.3 ps top (SS) | S7, S8 | ade7f7e |
| cells, engine, as synthesized | 50,000 (25,000 planned) | 28,885 | S7 | ade7f7e |
| cells, top's own logic, as synthesized | 26,000 (13,000 planned) | 16,859 | S8 | ade7f7e |
| outline | 21,813 um² engine, 156,382 um² top | 21,812 um², 156,381 um² | S7, S8 | ade7f7e |
| engine utilization | 48% at the floorplan | 48.1% of the frozen core floorplanned, 51% as routed | S7 | ade7f7e |
| channel between engines | at most 12 um | 10 um | S8 | ade7f7e |
| SLVT share | at most 28% | 0.6% engine, 0.5% top | C3 | ade7f7e |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 30 / 20 engine, 28 / 20 top | S7, S8 | ade7f7e |
| line and branch coverage | 90% | 100% / 100% engine, 99.7% / 99.5% top | S7, S8 | ade7f7e |
| DRC, LVS | clean | no DRC violation in the windows checked, LVS traced clean, at both levels | S7, S8 | ade7f7e |

Since the runs before this one, the verdict handshake was registered (the
ready of the verdict stream comes from a flip-flop, with skid registers at
the engine's port and in the collector), the crossbar's read-bus registers
are held by the bank gap and checked by the floorplan check, the lane
registers' latency is measured by a check of its own, and each surviving
mutant has a directed case or a written argument (Design review, section
Mutants).

## Open items

Each item below was seen in a run or found by reading, and none of them is
a failed sign-off check.

| item | figure or state | source |
|---|---|---|
| DRC coverage | the kit's deck runs on a sample of windows. With further `--seed` draws on the same layouts, 125 of the engine's 240 windows (113 of the 127 that hold logic) and 731 of the top's 1,617 (282 of 361) were checked, with no violation in any, apart from the markers of rules that stock blocks break | `runs/runs.rst`, record `drc_windows` |
| LVS | ASAP7 has no LVS deck: wires were traced to the cells' pins and no device was extracted | S7, S8 notes |
| SRAM timing and power | the SRAMs have typical views only, so paths through them carry a 10% derate and their power is an estimate (2.5 mW a bank, 1.5 mW the queue, at an access every cycle). Sign-off adds that estimate to what the macro's own Liberty model gives, so each SRAM counts at about twice the estimate in the power and IR figures | S7, S8 notes, hand-off power table |
| Crosstalk | no sign-off check covers it. On the trial layouts of the registered ready (E3, T5), the router's own estimate flags nothing in the engine, would add 2,980 buffers at the top, and with its crosstalk terms on reads setup at -41.7 ps (engine) and -258.6 ps (top, the engines' verdicts into the collector over the banks) | `runs/runs.rst`, record `crosstalk` |
| Engine timing views at FF | the engine's FF view gives its outputs about 50 ps later than flat timing, which hides hold misses at the top. The top's ECO derates the engines' arcs to 60% early for hold, and only flat timing (C3) shows the hold across the boundary | `runs/runs.rst`, record `clean_signoff` |
| Top global route | the top's global route ends its rounds with about 1,300 tracks of overflow, which the detailed router clears with no violation | `runs/runs.rst`, record `registered_ready` |
| Size | about 132,400 cells as synthesized (4 x 28,885 + 16,859), against about 113,000 estimated; each level stays within its ceiling | S7, S8 size |
| Mutant margin | the top catches 28 of 30 against 26; its two survivors (`rve_csr.sv:269`, `rve_slot.sv:315`) change no output that the interface fixes, as the design review argues | S8 mutants, design review section Mutants |
| Five slots | simulated on the RTL only: `make check-slots` runs the bench's twelve runs with five slots (passes 382 cycles apart, 15.71 bytes a cycle, the last of five tied verdicts at +9); no layout was built with five slots | `runs/runs.rst`, record `latency_rule` |
| Latency monitor | `LAT_MAX` agreed with the interface's rule for an uncontended verdict on every verdict of 131 probe runs at three slots and 61 at five; the agreement is simulated, not proved | `runs/runs.rst`, record `latency_rule` |
| Release | `make handoff` ran on S7 and S8 in the same clone and wrote every view, its hand-off SDC timing within 0.1 ps of the project's constraints in all twelve level, mode and corner sessions; release 1.0 (`--release` and the hand-off from one run of the release commit) is not made | `doc/integration.rst`, record `clean_signoff` |

## RTL freeze

The RTL was frozen at commit 4e008a0. Three changes came after it, each with
its reason in its commit: the registered verdict ready (e793591, for the
interface's rule of a flip-flop at every input), one crossbar select register
per engine (89d6070, for a set-up miss at the top's global route) and the
removal of the held verdicts' ages, which reached no output (59087d1). The
outline as placed at the freeze is kept as the limits' goal, and the engine's
floorplan holds its core at the frozen width:

| level | die | core | utilization |
|---|---|---|---|
| `rve_engine` | 232.146 x 93.96 um (21,812 um²) | 229.986 x 91.8 um (21,113 um²) | 48.1% floorplanned, 51% as routed, cells and macros |
| `rve_top` | 484.272 x 322.92 um (156,381 um²) | rows of the spine 482.112 x 120.96 um (58,316 um²) | cells and macros 67% of the die as routed |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the testbench, mutants and design checks at both levels, takes the
engine through routing and the top through placement, proves the placed
engine equal to its RTL, holds the constraints of both levels to the
specification's limits and checks the floorplan, scan and bump targets.
`make signoff` rebuilds every level from the RTL to GDS and runs the whole
sign-off, engine first, then the top, then the project's own checks. The run
that the table above reports was made from a clean clone as

    git clone REPOSITORY rve && cd rve
    ln -s /path/to/an/empty/cache/folder build
    make signoff THREADS=8 SIGNOFF_FLAGS=--record

`make handoff` collects the views for chip integration in `build/handoff/`.
A release is made from a clean clone of the release commit, with `build/` a
link to an empty cache folder, as

    make signoff THREADS=8 SIGNOFF_FLAGS=--release
    make handoff

Under `--release` the sign-off fails on any open item and compares its main
figures with `runs/signoff.csv`, which the `--record` run wrote.

The project needs the installed sign-off command `signoff`, OpenROAD,
Verilator, Yosys, KLayout and the ASAP7 platform of OpenROAD-flow-scripts,
and the synthesis, layout, simulation and equivalence tools that `tools/`
names (`tools/README.rst` lists their versions and which step each runs).
`build/` holds every result and is never committed.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, ECO and GDS stages |
| `checks/` | the project's own checks: scan shift, four-state reset, flat timing, IR per rail, SLVT share, clock balance, latency at the lane registers |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs, a record of each run that decided something, and excerpts of the sign-off reports |
