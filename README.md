# Grado-RVE rule verifier

Grado-RVE is the shift-and rule verifier of an intrusion-prevention
processor. After the pre-filter's fast-pattern hit, it confirms candidate
rules against the packet payload and returns one 32-bit verdict per
candidate. It is built in ASAP7 at 900 MHz as four hardened engine
partitions (`rve_engine`, three rule slots each) around a shared top
(`rve_top`) with a 32 KB payload buffer, a candidate queue, a dispatcher, a
verdict collector and an AHB-Lite register port, 25 SRAM macros in all.

![The top level as routed: four mirrored engines around the payload-buffer spine](doc/images/rve_top.png)

This is release 1.0, commit bf8520c. One `make signoff` with
`--release` from a clean clone of that commit, with `build/` a link to an
empty cache folder, rebuilt both levels from the RTL to GDS and gave
**SIGNOFF PASS** for `rve_engine` (run S9) and for `rve_top` (run S10), and
the project's own checks passed on those layouts (run C4). `make handoff`
then collected the views for chip integration from those runs (H2). The open
items below are the limits of what these checks cover. No sign-off check is
failing. The `signoff/pending` list holds one item of the later flow's own
crosstalk stage (see Since release 1.0).

## Targets and results

Every figure below comes from that one run, which `runs/runs.rst` records
(record `release`): S9 is its sign-off of the engine, S10 that of the top
and C4 its `make checks CHECK_STAGE=final`, all at commit bf8520c. The
layouts are byte for byte those of the `--record` run at ade7f7e (S7, S8),
whose figures `runs/signoff.csv` holds and the release run met.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| core clock, `func`, SS, engine | 1.111 ns, setup slack >= 0 | +102.9 ps | S9 | bf8520c |
| core clock, `func`, SS, top | 1.111 ns, setup slack >= 0 | +38.7 ps | S10 | bf8520c |
| hold, every mode and corner, engine | >= 0 | +13.1 ps (FF) | S9 | bf8520c |
| hold, every mode and corner, top | >= 0 | +10.2 ps (FF) | S10 | bf8520c |
| flat timing across the hierarchy, both modes | >= 0 | +75 ps setup (SS), +10 ps hold (FF), +2 ps at the ports | C4 | bf8520c |
| pass interval, 1,500 bytes | at most 383 cycles | 380 | S9, S10 | bf8520c |
| payload read rate | at least 15.5 bytes/cycle | 15.79 | S9, S10 | bf8520c |
| verdict latency, uncontended | at most 9 cycles | 7 (`LAT_MAX`, equal to the lane-register measurement of C4) | S10, C4 | bf8520c |
| static IR drop, engine | 0.6% | 0.39% (VSS), 0.38% (VDD) | S9 | bf8520c |
| static IR drop, top | 1.8% | 1.67% (VDD), 1.30% (VSS) | S10 | bf8520c |
| static IR drop, flat, 1.25 x peak | 3% | 2.12% worst (VDD at `u_engine2`) | C4 | bf8520c |
| power, peak workload, TT | none | 28.1 mW an engine, 169.0 mW the block (SRAMs estimated) | S9, S10 | bf8520c |
| clock skew at port registers | 55.5 ps | 17.3 ps engine, 43.3 ps top (SS) | S9, S10 | bf8520c |
| cells, engine, as synthesized | 50,000 (25,000 planned) | 28,885 | S9 | bf8520c |
| cells, top's own logic, as synthesized | 26,000 (13,000 planned) | 16,859 | S10 | bf8520c |
| outline | 21,813 um² engine, 156,382 um² top | 21,812 um², 156,381 um² | S9, S10 | bf8520c |
| engine utilization | 48% at the floorplan | 48.1% of the frozen core floorplanned, 51% as routed | S9 | bf8520c |
| channel between engines | at most 12 um | 10 um | S10 | bf8520c |
| SLVT share | at most 28% | 0.6% engine, 0.5% top | C4 | bf8520c |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 30 / 20 engine, 28 / 20 top | S9, S10 | bf8520c |
| line and branch coverage | 90% | 100% / 100% engine, 99.7% / 99.5% top | S9, S10 | bf8520c |
| DRC, LVS | clean | no DRC violation in the windows checked, LVS traced clean, at both levels | S9, S10 | bf8520c |

Since the earlier sign-off runs, the verdict handshake was registered (the
ready of the verdict stream comes from a flip-flop, with skid registers at
the engine's port and in the collector), the crossbar's read-bus registers
are held by the bank gap and checked by the floorplan check, the lane
registers' latency is measured by a check of its own, and each surviving
mutant has a directed case or a written argument (Design review, section
Mutants). Last, the rule for an uncontended verdict was corrected to count a
verdict behind a contended one of its own engine as contended. The lane probe
now compares the latency monitor with that rule on every verdict, and the
bench also runs with five slots (record `latency_rule`). The RTL did not
change for it.

## Open items

Each item below was seen in a run or found by reading, and none of them is
a failed sign-off check.

| item | figure or state | source |
|---|---|---|
| DRC coverage | the kit's deck runs on a sample of windows. With further `--seed` draws on the same layouts, 125 of the engine's 240 windows (113 of the 127 that hold logic) and 1,330 of the top's 1,617 (347 of 361) were checked, with no violation in any, apart from the markers of rules that stock blocks break | `runs/runs.rst`, record `drc_windows` |
| LVS | ASAP7 has no LVS deck: wires were traced to the cells' pins and no device was extracted | S9, S10 notes |
| SRAM timing and power | the SRAMs have typical views only, so paths through them carry a 10% derate and their power is an estimate (2.5 mW a bank, 1.5 mW the queue, at an access every cycle). Sign-off adds that estimate to what the macro's own Liberty model gives, so each SRAM counts at about twice the estimate in the power and IR figures | S9, S10 notes, hand-off power table |
| Crosstalk | no sign-off check covers it. The flow's crosstalk stage, run on the release layouts (X1), reads setup at +25.6 ps (engine) and -217.9 ps (top, the engines' verdicts into the collector over the banks) and hold at -4.2 and -8.8 ps with the router's crosstalk terms on, the reset inputs able to move by 0.71 of the supply and six engine read-bus inputs over their slew limit. The flow after the release closes timing with the terms on (X3, see below) | `runs/runs.rst`, records `crosstalk`, `crosstalk_closure` |
| Partition timing views and flat timing | the views were found sound and the project's flat timing check (C4) at fault. It reads one parasitics file a level, and the timer then drops the wire of every net that crosses an engine's edge. The 50 ps gap of the engine's FF view was that missing wire, so C4 is optimistic for setup and pessimistic for hold at the engines' pins. A new check (`make check-views`), which times flat on one joined parasitics file, finds the engine views within 5 ps but for hold through `vrd_ready` (-8.9 ps at SS, -5.1 at FF). The top's own views are off by up to 10.9 ps on the AHB and scan ports, whose pins lie far from their first buffers and from the clock root. The check is not yet in `make checks`, and the top ECO's early derate on the engines' arcs stays | `runs/runs.rst`, record `view_boundary` (V1) |
| Top global route | the top's global route ends its rounds with about 1,300 tracks of overflow, which the detailed router clears with no violation | `runs/runs.rst`, record `registered_ready` |
| Size | about 132,400 cells as synthesized (4 x 28,885 + 16,859), against about 113,000 estimated; each level stays within its ceiling | S9, S10 size |
| Mutant margin | the top catches 28 of 30 against 26; its two survivors (`rve_csr.sv:269`, `rve_slot.sv:315`) change no output that the interface fixes, as the design review argues | S10 mutants, design review section Mutants |
| Five slots | simulated on the RTL only: `make check-slots` runs the bench's twelve runs with five slots (passes 382 cycles apart, 15.71 bytes a cycle, the last of five tied verdicts at +9); no layout was built with five slots | `runs/runs.rst`, record `latency_rule` |
| Latency monitor | `LAT_MAX` agreed with the interface's rule for an uncontended verdict on every verdict of 131 probe runs at three slots and 61 at five; the agreement is simulated, not proved | `runs/runs.rst`, record `latency_rule` |

## Since release 1.0

The flow after the release (b805028) adds a crosstalk stage to `make
signoff` and closes the router's crosstalk estimate on timing: its routed
repair times with the crosstalk terms on, and the resets, scan enables,
verdict streams and clocks are routed with double spacing. With the terms
on, setup and hold at SS and FF are +31.8 and +11.0 ps in the engine and
+6.1 and +10.0 ps at the top, in both modes (run X3). The reset inputs of
the top can still be moved by 0.68 of the supply, after three different
fixes, and stand in `signoff/pending` under `crosstalk:rve_top:RSZ-9971`.
Sign-off's slack and electrical groups pass on both levels (setup +105.8
and +79.2 ps, hold +12.8 and +10.9 ps), but these layouts have not had a
whole sign-off yet, so the figures of the table above still come from
release 1.0 (record `crosstalk_closure`).

## Release 1.0

Release 1.0 is commit bf8520c, built and judged as the Building and testing
section below gives it (record `release`).

Closed at the release:
- SIGNOFF PASS under `--release` at both levels (S9, S10), with every
  figure within the record of `runs/signoff.csv`, and every project check
  passing (C4): scan shift through all 20 chains, reset to known outputs,
  flat timing in both modes, flat IR at 1.25 times peak, SLVT share, clock
  balance, the lane-register latency probe and the bench at five slots.
- The hand-off (H2) from the same clone: its SDC times both databases
  within 0.0 ps of the project's constraints in all twelve level, mode and
  corner sessions.

Open at the release: the items of the table above. None is a failed check.

`make handoff` writes to `build/handoff/`:

| view | files |
|---|---|
| layout | `gds/rve_top.gds` (engines and fill merged, SRAMs as black boxes), `gds/contents.txt` |
| abstracts | `lef/rve_top.lef`, `lef/rve_engine.lef` |
| timing models | `lib/rve_top_{SS,TT,FF}.lib`, `lib/rve_engine_{SS,TT,FF}.lib`, each written in a session of its own corner |
| netlists | `netlist/rve_top.v`, `rve_engine.v` and their `.pg.v` versions with supply pins |
| parasitics | `spef/rve_top_{SS,FF}.spef`, `spef/rve_engine_{SS,FF}.spef` |
| constraints | `sdc/LEVEL.MODE.CORNER.sdc` for both levels, `func` and `shift`, SS, TT and FF, with `sdc/check.txt` |
| IR | `ir/` maps and tables per rail for the engine, the top and flat at 1.25 times peak, with the activity files and `ir/summary.txt` |
| power | `power.txt`, the SRAM figures and each level's power at the peak workload, marked as estimates |
| manifest | `MANIFEST.txt` (commit, verdicts, checksums) and `SHA256SUMS` |

The integration notes (`doc/integration.rst`) say what each view is for and
what it leaves out. `runs/excerpts/handoff_release.txt` holds the release's
manifest with the checksum of every file.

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
sign-off, engine first, then the top, then the project's own checks.
`make handoff` collects the views for chip integration in `build/handoff/`.
The release, which the table above reports, was made from a clean clone of
its commit as

    git clone REPOSITORY rve && cd rve && git checkout bf8520c
    ln -s /path/to/an/empty/cache/folder build
    make signoff THREADS=8 SIGNOFF_FLAGS=--release
    make handoff

Under `--release` the sign-off fails on any open item and compares its main
figures with `runs/signoff.csv`. That file is written by the same command
with `SIGNOFF_FLAGS=--record`, run on the same layouts beforehand (at
ade7f7e).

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
