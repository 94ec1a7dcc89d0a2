# Grado-RVE rule verifier

Grado-RVE is the shift-and rule verifier of an intrusion-prevention
processor. After the pre-filter's fast-pattern hit, it confirms candidate
rules against the packet payload and returns one 32-bit verdict per
candidate. It is built in ASAP7 at 900 MHz as four hardened engine
partitions (`rve_engine`, three rule slots each) around a shared top
(`rve_top`) with a 32 KB payload buffer, a candidate queue, a dispatcher, a
verdict collector and an AHB-Lite register port, 25 SRAM macros in all.

![The top level as routed: four mirrored engines around the payload-buffer spine](doc/images/rve_top.png)

Both levels are routed to GDS. The last whole sign-off run of each gave
SIGNOFF PASS (S3 for `rve_engine`, S4 for `rve_top`), and the project's own
checks pass on those runs (C1). **The block is not yet declared signed
off**, because these runs were made level by level, not by one
`make signoff` from a clean checkout of the last commit. The last commit's
flow rebuilds the very same layouts (run R1). The open items are listed below. No sign-off check is failing, so
there is no `signoff/pending` list.

## Targets and results

Figures come from the runs named, which `runs/runs.rst` records, with the
commit each ran at and the commit whose flow built its layout. S3 is the
whole sign-off of the engine and S4 that of the top.
C1 is `make checks CHECK_STAGE=final`, the project's own checks on the
netlists and parasitics of S3 and S4.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| core clock, `func`, SS, engine | 1.111 ns, setup slack >= 0 | +69.8 ps | S3 | dff3d87, layout 7952ec9 |
| core clock, `func`, SS, top | 1.111 ns, setup slack >= 0 | +83.5 ps | S4 | 31ea2b0, layout dd74d3a |
| hold, every mode and corner, engine | >= 0 | +12.9 ps (FF) | S3 | dff3d87, layout 7952ec9 |
| hold, every mode and corner, top | >= 0 | +12.0 ps (FF) | S4 | 31ea2b0, layout dd74d3a |
| flat timing across the hierarchy, both modes | >= 0 | +97 ps setup (SS), +11 ps hold (FF) | C1 | 9d2f876 on S3 and S4 |
| pass interval, 1,500 bytes | at most 383 cycles | 380 | S3, S4 | dff3d87 and 31ea2b0 |
| payload read rate | at least 15.5 bytes/cycle | 15.79 | S3, S4 | dff3d87 and 31ea2b0 |
| verdict latency | at most 9 cycles | 7 | S3, S4 | dff3d87 and 31ea2b0 |
| static IR drop, engine | 0.6% | 0.39% (VSS), 0.38% (VDD) | S3 | dff3d87, layout 7952ec9 |
| static IR drop, top | 1.8% | 1.69% (VDD), 1.29% (VSS) | S4 | 31ea2b0, layout dd74d3a |
| static IR drop, flat, 1.25 x peak | 3% | 2.12% worst (VDD at `u_engine2`) | C1 | 9d2f876 on S3 and S4 |
| power, peak workload, TT | none | 28.1 mW an engine, 169.6 mW the block (SRAMs estimated) | S3, S4 | dff3d87 and 31ea2b0 |
| clock skew at port registers | 55.5 ps | 22.7 ps engine, 19.0 ps top | S3, S4 | dff3d87 and 31ea2b0 |
| cells, engine, as synthesized | 50,000 (25,000 planned) | 28,795 | S3 | dff3d87, layout 7952ec9 |
| cells, top's own logic, as synthesized | 26,000 (13,000 planned) | 16,477 | S4 | 31ea2b0, layout dd74d3a |
| engine utilization | 48% at the floorplan | 48% floorplanned, 50.7% placed | S3 | dff3d87, layout 7952ec9 |
| channel between engines | at most 12 um | 10 um | T4 | dd74d3a |
| SLVT share | at most 28% | 0.4% engine, 2.0% top | C1 | 9d2f876 on S3 and S4 |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 27 / 19 at each level | S3, S4 | dff3d87 and 31ea2b0 |
| line and branch coverage | 90% | 100% / 100% engine, 99.7% / 99.5% top | S3, S4 | dff3d87 and 31ea2b0 |
| DRC, LVS | clean | no DRC violation in the windows checked, LVS traced clean, at both levels | S3, S4 | dff3d87 and 31ea2b0 |

## Open items

Each item below was seen in a run or found by reading, and none of them is
a failed sign-off check. A check that fails in a later run goes into
`signoff/pending` with its figure.

| item | figure or state | source |
|---|---|---|
| A whole `make signoff` from a clean checkout of the last commit | not run. S3 and S4 ran on layouts built at dd74d3a; the flow of the last commit rebuilt both levels to final DEFs byte for byte equal to those (run R1) | `runs/runs.rst` |
| DRC coverage | the kit's deck ran on a sample of windows, 48 of the engine's 240 and 324 of the top's 1,617, with the markers of rules that stock blocks break set aside | S3, S4 notes |
| LVS | ASAP7 has no LVS deck: wires were traced to the cells' pins and no device was extracted | S3, S4 notes |
| SRAM timing and power | the SRAMs have typical views only, so paths through them carry a 10% derate and their power (2.5 mW a bank, 1.5 mW the queue at an access every cycle) is an estimate | S3, S4 notes |
| Crosstalk | no sign-off check covers it; the router's own crosstalk repair was turned off because it buffered thousands of nets | `runs/runs.rst`, eco_rounds |
| Size | about 132,000 cells as synthesized (4 x 28,795 + 16,477), against about 113,000 estimated; each level stays within its ceiling | S3, S4 size |
| `vd_ready` and `vrd_ready` | each drives register enables through logic before any flip-flop, where the interface asks for a flip-flop at every input pin; the engine's worst setup path (+69.8 ps) starts at `vrd_ready` | S3 slack, RTL |
| Mutant margin | 27 of 30 at each level against 26; three survivors each, listed in the sign-off notes. A directed case aimed at the span survivor in `rve_rule_decode` (ends of "a" at bytes 0, 2 and 8, then "b" at distance 20 and within 21) passed on the design but did not catch it, so it was not kept; the survivor still needs a test | S3, S4 mutants |
| Five slots | the latency bound at five slots (+9) is derived only; the bench runs three slots | design review R2 |
| Crossbar registers | the specification places the read-bus registers by the bank gap; no script holds the layout to it | specification |

## RTL freeze

The RTL is frozen at commit 4e008a0, the last to touch `rtl/`. Any later
change needs a reason from a sign-off report, a review or a failing test, and
names it in its commit. The outline as placed joins the limits with it:

| level | die | core | utilization as placed |
|---|---|---|---|
| `rve_engine` | 232.146 x 93.96 um (21,812 um²) | 229.986 x 91.8 um (21,113 um²) | 50.7% of the core, cells and macros |
| `rve_top` | 484.272 x 322.92 um (156,381 um²) | rows of the spine 482.112 x 120.96 um (58,316 um²) | cells 3,947 um² and macros 98,720 um², 66% of the die |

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
| `checks/` | the project's own checks: scan shift, four-state reset, flat timing, IR per rail, SLVT share, clock balance |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs, a record of each run that decided something, and excerpts of the sign-off reports |
