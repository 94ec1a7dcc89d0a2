# Grado-RVE rule verifier

Grado-RVE is the shift-and rule verifier of an intrusion-prevention
processor. After the pre-filter's fast-pattern hit, it confirms candidate
rules against the packet payload and returns one 32-bit verdict per
candidate. It is built in ASAP7 at 900 MHz as four hardened engine
partitions (`rve_engine`, three rule slots each) around a shared top
(`rve_top`) with a 32 KB payload buffer, a candidate queue, a dispatcher, a
verdict collector and an AHB-Lite register port, 25 SRAM macros in all.

![The top level as routed: four mirrored engines around the payload-buffer spine, the south pins at the foot of the channel between the south engines](doc/images/rve_top.png)


This is release 1.2.1, commit 6659ad3. One `make signoff` with `--release`
from a clean clone of that commit, with `build/` a link to an empty cache
folder, rebuilt both levels from the RTL to GDS, ran the crosstalk stage and
gave **SIGNOFF PASS** for `rve_engine` (run S30) and for `rve_top` (run
S31). The project's own checks then passed on those layouts (run C13), and
the command as a whole ended with exit 0. `make handoff` then collected the
views for chip integration from those runs (H5). At the release no item of
either level was pending. Release 1.3, which adds `ENGINE_OFF` as an ECO,
was made on release 1.2's top and is not signed off (section Release 1.3,
not signed off); its two misses are the rows of `signoff/pending`.

## Releases

| release | commit | what changed | sign-off runs |
|---|---|---|---|
| 1.0 | bf8520c | the full-size design signed off | S9, S10, checks C4, hand-off H2 |
| 1.1 | 753e0bb | crosstalk stage in `make signoff`; routed repair with the router's crosstalk terms; double spacing on resets, scan enables, verdict streams and clocks; a port strip at the top with every port buffer at its pin, clock pins buffered and the resets repeated; no early derate in the top's ECO; flat timing and the view check on one joined SPEF | S13, S14, checks C5, hand-off H3 |
| 1.2 | 2c3bd97 | the south entry planned with the floorplan (south pins at the foot of a 12 um channel, no port strip, AHB first loads at the channel's mouth); `scan_en` timed against each domain's own clock; limit repair on the routed wires and a late slow-edge round; clock balance, views on sign-off's extraction, slow-edge classes and the overflow count | S25, S26, checks C11, hand-off H4 |
| 1.2.1 | 6659ad3 | the engine's verdict queue marks a verdict that arrives behind a contended one as contended, so `LAT_MAX` stays within 4 + `SLOTS` after a stall; both levels laid out again with release 1.2's floorplan, constraints and flow; bench cases for the drained backlog and a hold check of the AHB bridge's crossing data | S30, S31, checks C13, hand-off H5 |

Releases 1.0, 1.1 and 1.2 stay buildable from their commits, with the
commands of the Building and testing section and `git checkout bf8520c`,
`753e0bb` or `2c3bd97`.

## Targets and results

Every figure below comes from that one run, which `runs/runs.rst` records
(record `release_1_2_1`): S30 is its sign-off of the engine, S31 that of the
top, X36 its crosstalk stage and C13 its `make checks CHECK_STAGE=final`,
all at commit 6659ad3. The layouts are those of the `--record` run (S28,
S29), whose figures `runs/signoff.csv` holds and the release run met.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| core clock, `func`, SS, engine | 1.111 ns, setup slack >= 0 | +92.8 ps | S30 | 6659ad3 |
| core clock, `func`, SS, top | 1.111 ns, setup slack >= 0 | +79.2 ps | S31 | 6659ad3 |
| hold, every mode and corner, engine | >= 0 | +11.3 ps (FF) | S30 | 6659ad3 |
| hold, every mode and corner, top | >= 0 | +11.1 ps (FF) | S31 | 6659ad3 |
| slew and capacitance, every corner | the library's limits (320 ps at SS) | no pin over at either level; worst slew 187.6 ps (engine) and 111.6 ps (top) at SS | S30, S31 | 6659ad3 |
| south nets, routed | none round an engine, slew within 4/5 of the limit | none round, slowest 100.1 ps (`scan_out[4]`) | S31 layouts, flow's final report | 6659ad3 |
| flat timing across the hierarchy, both modes, one joined SPEF | >= 0 | +137 ps setup (SS), +11 ps hold (FF), +94 and +8 ps at the ports | C13 | 6659ad3 |
| router's crosstalk estimate, both modes, SS setup and FF hold | slack >= 0, no clock, reset, scan-enable or block-input pin slow or warned | engine +31.6 ps setup, +10.6 ps hold; top +11.7 and +10.1 ps (`func`), +435.5 and +10.1 ps (`shift`); no guarded pin listed | X36 | 6659ad3 |
| pass interval, 1,500 bytes | at most 383 cycles | 380 | S30, S31 | 6659ad3 |
| payload read rate | at least 15.5 bytes/cycle | 15.79 | S30, S31 | 6659ad3 |
| verdict latency, uncontended | at most 9 cycles | 7 (`LAT_MAX` in the workload); `LAT_MAX` at most 4 + `SLOTS` after every drained backlog of the `passes` run, at three and five slots | S31, C13 | 6659ad3 |
| static IR drop, engine | 0.6% | 0.35% (VDD), 0.32% (VSS) | S30 | 6659ad3 |
| static IR drop, top | 1.8% | 1.65% (VDD), 1.59% (VSS) | S31 | 6659ad3 |
| static IR drop, flat, 1.25 x peak | 3% | 2.03% worst (VDD at `u_engine2`) | C13 | 6659ad3 |
| power, peak workload, TT | none | 28.1 mW an engine, 169.5 mW the block (SRAMs estimated) | S30, S31 | 6659ad3 |
| clock skew at port registers | 55.5 ps | 15.6 ps engine, 16.4 ps top (SS) | S30, S31 | 6659ad3 |
| clock balance, top sinks against each engine's registers | within 56 ps | met at SS (top sinks 437.3 to 497.0 ps) and FF | C13 | 6659ad3 |
| partition views against flat timing | within 5 ps at every boundary pin | within 5 ps, worst 3.4 ps (`u_engine2/rld_rdata[102]`, SS) | C13 | 6659ad3 |
| cells, engine, as synthesized | 50,000 (25,000 planned) | 28,798 | S30 | 6659ad3 |
| cells, top's own logic, as synthesized | 26,000 (13,000 planned) | 16,875 | S31 | 6659ad3 |
| outline | 21,813 um² engine, 156,382 um² top | 21,812 um², 156,381 um² | S30, S31 | 6659ad3 |
| engine utilization | 48% at the floorplan | 48.1% of the frozen core floorplanned | S30 | 6659ad3 |
| channel between engines | at most 12 um | 12 um | S31 | 6659ad3 |
| SLVT share | at most 28% | 0.4% engine, 4.4% top | C13 | 6659ad3 |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 30 / 20 engine, 28 / 20 top | S30, S31 | 6659ad3 |
| line and branch coverage | 90% | 100% / 100% engine, 99.7% / 99.5% top | S30, S31 | 6659ad3 |
| DRC, LVS | clean | no DRC violation in the windows checked, LVS traced clean, at both levels | S30, S31 | 6659ad3 |

Closed: every row above. The items that stay open without a failed check
are listed below.

![The channel between the south engines, which every south net climbs](doc/images/rve_top_channel.png)

## Open items

Each item below was seen in a run or found by reading. None is a failed
sign-off check of release 1.2.1.

| item | figure or state | source |
|---|---|---|
| DRC coverage | the kit's deck runs on a sample of windows. On release 1.0's layouts, further `--seed` draws checked 125 of the engine's 240 windows and 1,330 of the top's 1,617, with no violation apart from the markers of rules that stock blocks break; releases 1.2 and 1.2.1 were checked on the default sample only (48 and 324 windows) | S30, S31, `runs/runs.rst`, record `drc_windows` |
| LVS | ASAP7 has no LVS deck: wires were traced to the cells' pins and no device was extracted | S30, S31 notes |
| SRAM timing and power | the SRAMs have typical views only, so paths through them carry a 10% derate and their power is an estimate (2.5 mW a bank, 1.5 mW the queue, at an access every cycle). Sign-off adds that estimate to what the macro's own Liberty model gives, so each SRAM counts at about twice the estimate in the power and IR figures | S30, S31 notes, hand-off power table |
| Size | about 132,067 cells as synthesized (4 x 28,798 + 16,875), against about 113,000 estimated; each level stays within its ceiling | S30, S31 size |
| Crosstalk margin | with the router's coupling terms on, the top keeps +11.7 ps of setup and +10.1 ps of hold, and the engine +31.6 and +10.6 ps; the guarded classes are empty at both levels | X36 |
| Mutant margin | the top catches 28 of 30 against 26. Survivor `rve_csr.sv:269` reloads the bridge's read data while the acknowledge is high, a fault that no port test can see in zero-delay simulation. The bench's bridge hold check catches it in every run of the simulator on the RTL (`make check-bridge-hold-bad`), but sign-off builds its mutants as a flattened netlist tested at the ports, where the check cannot look. Survivor `rve_slot.sv:315` changes no output that the interface fixes | S31 mutants, design review section Mutants, record `bridge_hold` |
| Bridge hold check | runs in the simulator's runs of the RTL (`make check-latency`, `check-slots`, `eco-bench`) and not in sign-off's bench, whose design check keeps the bench at the ports; it checks that the registers do not load in the window, not when the far side samples them | record `bridge_hold` |
| Five slots | simulated on the RTL only: `make check-slots` runs the bench's twelve runs with five slots (passes 382 cycles apart, the last of five tied verdicts at +9, `LAT_MAX` 9); no layout was built with five slots | C13, records `latency_rule`, `backlog_latency` |
| Latency monitor | `LAT_MAX` agreed with the interface's rule for an uncontended verdict on every verdict of the lane probe's 14 runs at three slots and 12 at five (C13), the drained-backlog cases of `passes` among them, and of a directed sweep of 2,520 backlog variants at each size that was not committed; the agreement is simulated, not proved | C13, record `backlog_latency` |

## Release 1.2.1

Release 1.2.1 is commit 6659ad3 (records `backlog_latency`, `bridge_hold`
and `release_1_2_1`). After a long stall of `vd_ready` an engine drains its
contended verdicts while those of its next passes come due behind them.
The verdict queue now marks such a verdict contended, as the interface
specification (section Latency) counts it, so `LAT_MAX` no longer reads
above 4 + `SLOTS` (it read 8 at three slots and up to 12 at five). The
engine is a hardened partition, so both levels were laid out again, with
release 1.2's floorplan, constraints and flow.

What changed for an integrator:
- Pins, outline, floorplan and supply bumps are release 1.2's. Every view
  is new, because both levels were laid out again: the engine's Liberty,
  LEF, netlist and SPEF, and the top's.
- `LAT_MAX` keeps only uncontended verdicts, also after a stall. No verdict,
  order or counter changed.
- Figures against release 1.2 (S25, S26): engine setup +76.3 to +92.8 ps
  and hold +12.8 to +11.3 ps; top setup +65.4 to +79.2 ps and hold +10.8
  to +11.1 ps; block power 170.2 to 169.5 mW; the top's grid drop 1.69% to
  1.65%; clock insertion in the integration notes (section Clocks).

The bench's `passes` run ends with six drained-backlog cases, and a hold
check of the AHB bridge's crossing data runs in every run of the simulator
on the RTL. The documents were corrected where they were false: both ready
rules, the span a pass reads, an empty interval's outcome, the rate of OFF
candidates, the rule word's place and the design review's note on the
`rve_csr.sv` survivor.

## Release 1.3, not signed off

Release 1.3 lets software take one engine out of service: the register
`ENGINE_OFF` at 0x054, verdict code 6 (OFF) and a reload procedure
(interface specification, sections Checks, Verdicts and Taking an engine
out of service). It was made as a functional ECO on release 1.2's routed
top, and it is **not signed off**. Its RTL, model and testbench changes are
the patches `eco/rtl.patch` and `eco/bench.patch`, which `make eco-source`
applies to a copy in `build/eco/src` and `make eco-bench` tests (they still
apply to release 1.2.1's sources). Its gate-level patch `eco/engine_off.tcl`,
the ECO stage (`flow/eco_top.mk`, `flow/eco_*`), its proof
(`tools/equivalence_top.sh`) and its sign-off configuration
(`signoff/rve_top_eco.toml`) stay in the tree, outside `make signoff`,
`make handoff` and CI. They start from release 1.2's routed top, proved
against release 1.2's hand-off checksums, so they run at commit 94dc486
(`make eco-top`, then `make signoff`), and at release 1.2.1 the start check
refuses the new layout. Run record `release_1_3_eco` in `runs/runs.rst`
gives the figures.

State at commit 307226a (ECO stage K1, sign-off S27): the frozen check
passes (no start cell moved, ports, pins and outline kept), with 192 cells
added against a goal of 211, equivalence with the resynthesised patched
RTL, setup +63.8 ps and hold +9.9 ps, the electrical limits, IR, DRC on
its window sample and LVS all pass. S27 fails its `nets_rerouted` goal
(366 against 295), and with the router's coupling terms on one new path
reads -15.0 ps (from `u_dispatch.s3_ring[0]` through the engine-bit mux).
The project's checks on the ECO layout, the crosstalk stage, the hand-off
and the `--record` and `--release` runs were not made.

| target of release 1.3 | limit or goal | measured | run | commit | state |
|---|---|---|---|---|---|
| start is release 1.2's top | hand-off checksums equal | 13 of 13 files equal | K1 | 307226a | closed |
| start cells moved or resized | 0 | 0 and 0 | S27 frozen | 307226a | closed |
| cells added | at most 211 | 192 (173 patch, 19 repair) | S27 goals | 307226a | closed |
| nets rerouted | at most 295 | 366 | S27 goals | 307226a | open, pending |
| equivalence with the patched RTL | proved | proved (sign-off and the project's proof) | S27, K1 | 307226a | closed |
| setup, hold, both modes | >= 0 | +63.8 ps, +9.9 ps | S27 | 307226a | closed |
| slew and capacitance | the library's limits | no pin over | S27 | 307226a | closed |
| router's crosstalk estimate | slack >= 0 | -15.0 ps on a new path (path report) | K1 | 307226a | open, pending |
| bench, coverage, mutants on the patched copy | as release 1.2 | 16 of 16, 99.7% / 99.5%, 28 of 30 | S27 | 307226a | closed |
| IR, DRC, LVS | as release 1.2 | 1.61% top grid (engines' power not counted), clean on the window sample, traced clean | S27 | 307226a | closed |
| flat timing, flat IR, scan shift, views, clock balance | as release 1.2 | not run | | | open |
| record and release runs, hand-off | SIGNOFF PASS from a clean clone | not run | | | open |

![Release 1.3's ECO top as routed (K1): the same floorplan, with the new cells in the dispatcher, CSR and collector area](doc/images/rve_top_eco.png)

What changed for an integrator:
- `ENGINE_OFF` [3:0] takes engines out of service, [7:4] reads 1 while an
  engine still has work; 0x054 no longer answers ERROR.
- Verdict code 6, OFF, with offset 0, for candidates of an engine that is
  off; counters and `LAT_MAX` do not count them.
- The reload procedure checks on every read that the bit is still set,
  because a core reset clears it, and starts again if it is not.
- Pins, outline, engines and their views are those of release 1.2; the
  top's core scan chains 16 to 18 grow to 1,503, 1,505 and 1,514 flops.

## Release 1.2

Release 1.2 is commit 2c3bd97, built and judged as the Building and testing
section gives it. The RTL is that of release 1.0; every change is in the
floorplan, the constraints, the flow and the views (records
`clock_balance`, `extraction`, `view_boundary`, `route_overflow`,
`top_over_engines`, `crosstalk_1_2`, `slow_edges`, `south_entry` and
`release_1_2` in `runs/runs.rst`).

What changed:
- The south entry is planned as part of the floorplan (specification,
  section South entry). Every south port stands at the foot of the channel
  between the south engines on M3, M5 or M7, the channel is 12 um wide
  with 4 um edge margins, its rows stop 0.54 um from the engines and hold
  only buffers, the port strip under the engines is gone, the crossbar
  zones end at the engines' port edges, and the AHB ports' first loads
  stand at the channel's mouth. The top's 21 pins over the 320 ps slew
  limit (S19, worst 458.4 ps) fell to none; the slowest south edge is
  97.9 ps routed (X32).
- `scan_en` is timed into each clock domain against that domain's own
  clock, so the `hclk` registers' budget no longer moves with `clk`'s
  latency (+145.0 ps under the old bound, +2,887.6 ps now, on the same
  path and layout).
- The ECO stage mends slew and load on the extracted routed wires before
  its timing repair, and mends once more the top's guarded pins that the
  crosstalk estimate still finds slow after it. The final report counts
  each level's pins over the library's slew and capacitance limits, and
  the top's route and final stages write a table of every south net.
- The clock tree stage buffers small gated clock nets before the tree is
  built, so that the builder balances them (C6).
- The final layouts are extracted with OpenROAD as sign-off extracts them,
  the views time each gate input on its own, and `make check-views` is part
  of `make checks` (V4, V5).
- The crosstalk stage lists the slow-edge pins by class and fails on any
  clock, reset, scan-enable or macro-input pin (`make crosstalk-bad-edges`
  shows it failing). The route stage counts the gcell edges short of
  tracks after each global route and stops on any after the second.
  `make wire-over-engines` measures the top's wire over the engines.

Figures against release 1.1 (S13, S14, X9), from the release run: engine setup
+105.8 to +76.3 ps and hold +12.8 ps at both; top setup +75.1 to +65.4 ps
and hold +10.9 to +10.8 ps; the top's crosstalk setup and hold with the
coupling terms +5.7 to +7.6 ps and +7.1 to +10.0 ps, the engine's +31.8
to +22.3 ps and +11.0 to +10.7 ps; the top's clock skew at its port
registers 41.4 to 22.2 ps at SS; the top's grid drop 1.62% to 1.69% and
the flat drop 2.12% to 2.05%; the top's cells 4,075.3 to 4,344.7 um² and
its wire 654,520 to 681,210 um; the block's power 169.5 to 170.2 mW. The
views agree with flat timing at every boundary pin, and the clock balance
is met, where release 1.1 missed both.

## Release 1.1

Release 1.1 is commit 753e0bb, built and judged as the Building and testing
section gives it (record `release_1_1`). The RTL is that of release 1.0;
every change is in the floorplan, the routing and the flow.

What changed, each judged on the routed layouts with the crosstalk stage
(records `crosstalk_closure`, `port_strip` and the four class records
`crosstalk_resets_clocks`, `crosstalk_long_buses`, `crosstalk_window_gates`
and `crosstalk_sram_hold`):
- A crosstalk stage in `make signoff` (`make crosstalk`), ahead of each
  level's sign-off. It times both modes, setup at SS and hold at FF, with
  the router's crosstalk terms on and off, and fails on a negative slack,
  a reset that neighbours could flip or a block input pushed over its slew
  limit. It was seen to fail on a spoiled report (`make crosstalk-bad`).
- The routed repair of both ECO rounds times with those terms and exact
  extraction; the resets, scan enables, `test_mode`, the verdict streams
  and the clocks are routed with double spacing.
- A port strip at the top: rows in the channel between the south engines
  and under the south pins, every port buffer locked beside its pin, a
  buffer at each clock pin and a repeater every 32 um up the channel on
  each reset. The reset inputs' noise warning, still there after three
  fixes of spacing and layer, is gone (0, was 0.71 of the supply), and the
  top's views agree with flat timing at the ports.
- The top's ECO no longer derates the engines' arcs. The 50 ps that the
  engine's view seemed to add was the flat check leaving out the wire of
  every net across an engine's edge; the flat check and the view check now
  read one joined SPEF.

Figures against release 1.0 (S9, S10), with the crosstalk terms on from
the flow's own stage: engine setup +25.6 to +31.8 ps and hold -4.2 to
+11.0 ps; top setup -217.9 to +5.7 ps and hold -8.8 to +7.1 ps; reset noise
warnings 2 to 0; block inputs over their slew limit 6 to 0. The engine has
189 more cells (hold buffers) and 1.0% more wire; the top has 1,704 fewer
cells than release 1.0's top and 3.5% more wire.

`make handoff` writes to `build/handoff/` (H3):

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
what it leaves out. `runs/excerpts/handoff_release_1_1.txt` holds the
release's manifest with the checksum of every file.

## Release 1.0

Release 1.0 is commit bf8520c, built and judged as the Building and testing
section below gives it, with that commit checked out (record `release`).

Closed at the release:
- SIGNOFF PASS under `--release` at both levels (S9, S10), with every
  figure within the record of `runs/signoff.csv`, and every project check
  passing (C4): scan shift through all 20 chains, reset to known outputs,
  flat timing in both modes, flat IR at 1.25 times peak, SLVT share, clock
  balance, the lane-register latency probe and the bench at five slots.
- The hand-off (H2) from the same clone: its SDC times both databases
  within 0.0 ps of the project's constraints in all twelve level, mode and
  corner sessions.

Open at the release: the items of the table that release 1.0's README
listed (at bf8520c). None was a failed check. Its hand-off manifest is
`runs/excerpts/handoff_release.txt`.

Before release 1.0 the verdict handshake was registered (the
ready of the verdict stream comes from a flip-flop, with skid registers at
the engine's port and in the collector), the crossbar's read-bus registers
are held by the bank gap and checked by the floorplan check, the lane
registers' latency is measured by a check of its own, and each surviving
mutant has a directed case or a written argument (Design review, section
Mutants). Last, the rule for an uncontended verdict was corrected to count a
verdict behind a contended one of its own engine as contended. The lane probe
compares the latency monitor with that rule on every verdict, and the bench
also runs with five slots (record `latency_rule`). The RTL did not change
for it.

## RTL freeze

The RTL was frozen at commit 4e008a0. Four changes came after it, each with
its reason in its commit: the registered verdict ready (e793591, for the
interface's rule of a flip-flop at every input), one crossbar select register
per engine (89d6070, for a set-up miss at the top's global route), the
removal of the held verdicts' ages, which reached no output (59087d1), and
the verdict queue's contended mark behind a backlog (628e5f4, for
`LAT_MAX` above 4 + `SLOTS` after a stall). The
outline as placed at the freeze is kept as the limits' goal, and the engine's
floorplan holds its core at the frozen width:

| level | die | core | utilization |
|---|---|---|---|
| `rve_engine` | 232.146 x 93.96 um (21,812 um²) | 229.986 x 91.8 um (21,113 um²) | 48.1% floorplanned, 51% as routed, cells and macros |
| `rve_top` | 484.272 x 322.92 um (156,381 um²) | rows of the spine 482.112 x 120.96 um (58,316 um²) at the freeze; since release 1.2 the spine is 127 um tall and the channel between the south engines has rows too | cells and macros 67% of the die as routed |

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
`make eco-source eco-bench` builds and tests the patched copy of release
1.3, outside CI; its ECO stage and sign-off run at commit 94dc486 (section
Release 1.3, not signed off). `make check-backlog-bad` and `make
check-bridge-hold-bad`, which CI runs, see the bench's backlog cases and
bridge hold check fail on spoiled copies of the RTL.
`make wire-over-engines` measures the top's signal wire over each engine,
and `make picture-channel` draws the channel between the south engines.
The release, which the table above reports, was made from a clean clone of
its commit as

    git clone REPOSITORY rve && cd rve && git checkout 6659ad3
    ln -s /path/to/an/empty/cache/folder build
    make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release
    make handoff

`SIGNOFF_JOBS` only sets how many sign-off checks run side by side.
Under `--release` the sign-off fails on any open item and compares its main
figures with `runs/signoff.csv`. That file is written by the same command
with `SIGNOFF_FLAGS=--record`, run on the same layouts beforehand (S28 and
S29, in the working folder at 4ce7f7c; release 1.2's at f4df95c, 1.1's at
cdbd5a5 and 1.0's at ade7f7e). Releases 1.0, 1.1 and 1.2 are rebuilt the
same way with `git checkout bf8520c`, `753e0bb` or `2c3bd97`. `make
signoff` runs `make checks` last and stops at the first check that fails;
at release 1.2.1 none failed.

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
| `checks/` | the project's own checks: scan shift, four-state reset, flat timing, IR per rail, SLVT share, clock balance, latency at the lane registers, partition views against flat timing |
| `signoff/` | sign-off configurations, the specification's limits and, while there are any, the pending items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs, a record of each run that decided something, and excerpts of the sign-off reports |
