# Grado-RVE rule verifier

Grado-RVE is the shift-and rule verifier of an intrusion-prevention
processor. After the pre-filter's fast-pattern hit, it confirms candidate
rules against the packet payload and returns one 32-bit verdict per
candidate. It is built in ASAP7 at 900 MHz as four hardened engine
partitions (`rve_engine`, three rule slots each) around a shared top
(`rve_top`) with a 32 KB payload buffer, a candidate queue, a dispatcher, a
verdict collector and an AHB-Lite register port, 25 SRAM macros in all.

![The top level as routed: four mirrored engines around the payload-buffer spine](doc/images/rve_top.png)

This is release 1.1, commit 753e0bb. One `make signoff` with `--release`
from a clean clone of that commit, with `build/` a link to an empty cache
folder, rebuilt both levels from the RTL to GDS, ran the crosstalk stage and
gave **SIGNOFF PASS** for `rve_engine` (run S13) and for `rve_top` (run
S14). The project's own checks then ran on those layouts (run C5) and
passed but for the clock balance, which missed its window by 3.4 ps at SS on
eight registers, so the `make signoff` command as a whole ended in that
failure. `make handoff` then collected the views for chip integration from
those runs (H3). At the release no item was pending. The work toward
release 1.2 since then (section Toward release 1.2) changed the flow, the
clock tree and the views; its layouts are not released, and its open items
stand in `signoff/pending` and in the open items below.

## Releases

| release | commit | what changed | sign-off runs |
|---|---|---|---|
| 1.0 | bf8520c | the full-size design signed off | S9, S10, checks C4, hand-off H2 |
| 1.1 | 753e0bb | crosstalk stage in `make signoff`; routed repair with the router's crosstalk terms; double spacing on resets, scan enables, verdict streams and clocks; a port strip at the top with every port buffer at its pin, clock pins buffered and the resets repeated; no early derate in the top's ECO; flat timing and the view check on one joined SPEF | S13, S14, checks C5, hand-off H3 |

Release 1.0 stays buildable from its commit, with the commands of the
Building and testing section and `git checkout bf8520c`.

## Targets and results

Every figure below comes from that one run, which `runs/runs.rst` records
(record `release_1_1`): S13 is its sign-off of the engine, S14 that of the
top, X9 its crosstalk stage and C5 its `make checks CHECK_STAGE=final`, all
at commit 753e0bb. The layouts are those of the `--record` run (S11, S12),
whose figures `runs/signoff.csv` holds and the release run met exactly. The
view check alone ran on the record run's layouts (V2 on the flow's
parasitics, V3 on sign-off's), which the release rebuilt identically.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| core clock, `func`, SS, engine | 1.111 ns, setup slack >= 0 | +105.8 ps | S13 | 753e0bb |
| core clock, `func`, SS, top | 1.111 ns, setup slack >= 0 | +75.1 ps | S14 | 753e0bb |
| hold, every mode and corner, engine | >= 0 | +12.8 ps (FF) | S13 | 753e0bb |
| hold, every mode and corner, top | >= 0 | +10.9 ps (FF) | S14 | 753e0bb |
| flat timing across the hierarchy, both modes, one joined SPEF | >= 0 | +144 ps setup (SS), +11 ps hold (FF), +97 and +11 ps at the ports | C5 | 753e0bb |
| router's crosstalk estimate, both modes, SS setup and FF hold | slack >= 0, no reset or block input warned | engine +31.8 ps setup, +11.0 ps hold; top +5.7 and +7.1 ps (`func`), +401.7 and +10.1 ps (`shift`); no reset or block input warned | X9 | 753e0bb |
| pass interval, 1,500 bytes | at most 383 cycles | 380 | S13, S14 | 753e0bb |
| payload read rate | at least 15.5 bytes/cycle | 15.79 | S13, S14 | 753e0bb |
| verdict latency, uncontended | at most 9 cycles | 7 (`LAT_MAX`) | S14 | 753e0bb |
| static IR drop, engine | 0.6% | 0.39% (VSS), 0.38% (VDD) | S13 | 753e0bb |
| static IR drop, top | 1.8% | 1.62% (VDD), 1.45% (VSS) | S14 | 753e0bb |
| static IR drop, flat, 1.25 x peak | 3% | 2.12% worst (VDD at `u_engine2`) | C5 | 753e0bb |
| power, peak workload, TT | none | 28.0 mW an engine, 169.5 mW the block (SRAMs estimated) | S13, S14 | 753e0bb |
| clock skew at port registers | 55.5 ps | 16.9 ps engine, 41.4 ps top (SS) | S13, S14 | 753e0bb |
| cells, engine, as synthesized | 50,000 (25,000 planned) | 28,885 | S13 | 753e0bb |
| cells, top's own logic, as synthesized | 26,000 (13,000 planned) | 16,796 | S14 | 753e0bb |
| outline | 21,813 um² engine, 156,382 um² top | 21,812 um², 156,381 um² | S13, S14 | 753e0bb |
| engine utilization | 48% at the floorplan | 48.1% of the frozen core floorplanned, 51% as routed | S13 | 753e0bb |
| channel between engines | at most 12 um | 10 um | S14 | 753e0bb |
| SLVT share | at most 28% | 0.8% engine, 2.0% top | C5 | 753e0bb |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 30 / 20 engine, 28 / 20 top | S13, S14 | 753e0bb |
| line and branch coverage | 90% | 100% / 100% engine, 99.7% / 99.5% top | S13, S14 | 753e0bb |
| DRC, LVS | clean | no DRC violation in the windows checked, LVS traced clean, at both levels | S13, S14 | 753e0bb |
| partition views against flat timing | within 5 ps at every boundary pin | missed: within 5 ps on the extraction that wrote them except hold through `vrd_ready` (-8.1 ps, four engine pins) and `vd_ready` (-7.3 ps), SS; up to 11 ps (engine) and 18 ps (top) off on sign-off's extraction | V2, V3 | bcad107 (V2), cdbd5a5 (V3) |
| clock balance, top sinks against each engine's registers | within 56 ps | missed at SS: 8 registers 3.4 ps late against `u_engine2`; FF within | C5 | 753e0bb |

Closed: every row above but the last two. Open: the partition views and the
clock balance, both missed and listed in `signoff/pending` and below.

The head of the repository, commit e070313 (layouts of bb646bf), is not a
release. Its figures, each from one run named in `runs/runs.rst`:

| target | limit | measured at the head | run | commit |
|---|---|---|---|---|
| core clock, `func`, SS, engine | setup slack >= 0 | +76.2 ps | S18 | e070313 |
| core clock, `func`, SS, top | setup slack >= 0 | +67.6 ps | S19 | e070313 |
| hold, every mode and corner | >= 0 | +12.8 ps engine, +10.7 ps top (FF) | S18, S19 | e070313 |
| slew, top | at most 320 ps | missed: 21 pins over at SS, worst 458.4 ps (pending) | S19 | e070313 |
| flat timing, one joined SPEF | >= 0 | +101 ps setup (SS), +11 ps hold (FF) | C8 | e070313 |
| static IR drop, top's grid, peak | 1.8% | 1.68% (VDD) | C8 | e070313 |
| static IR drop, flat, 1.25 x peak | 3% | 2.09% (VDD at `u_engine2`) | C8 | e070313 |
| clock balance against each engine | within 56 ps | 19.7 ps to spare at SS, 39.9 ps at FF | C7, C8 | e070313 |
| partition views against flat timing | within 5 ps at every boundary pin | within 5 ps, worst -4.3 ps (engine, SS) | V5, C8 | e070313 |
| crosstalk estimate, `func` | slack >= 0, no guarded pin slow | setup +22.3 / +6.6 ps, hold +10.7 / +9.4 ps (engine / top); the top keeps 1 reset net, 28 scan-enable and 9 engine-input pins (pending) | X19, X25 | bb646bf |

Closed at the head: every row but the slew limit and the crosstalk pins
of the top, which stand in `signoff/pending`. Pictures of the head's
layouts: `doc/images/rve_top_head.png`, `rve_engine_head.png` and
`rve_top_channel.png` (`make pictures-head picture-channel`).

## Open items

Each item below was seen in a run or found by reading. The first is a
failed sign-off check on the unreleased layouts at the head of the
repository; release 1.1's own runs have none.

| item | figure or state | source |
|---|---|---|
| Top's slew limit on the layouts of bb646bf | sign-off's electrical check fails at the top: 22 pins over the 320 ps limit on the layouts of b082637 (S16, worst `load_slew11712/A` 479.9 ps at SS), on AHB write-data nets whose buffers stand in the port strip under the south engines and whose wires go round them through the channel (326 um of wire for 100 um apart). The routed repair leaves them, and buffers halfway on the routed wires could not be placed in the full channel (X27 to X30). Listed in `signoff/pending`; the fix needs room in that channel or those pins at its foot | S16, S17, `runs/runs.rst`, record `slow_edges` |
| Crosstalk at the top | the crosstalk stage reads +6.6 ps setup and +9.4 ps hold with the coupling terms (X25), but one reset net inside the top's tree (`net10091`) can be moved by 0.66 of the supply, and 28 scan-enable pins (worst `max_length11675/A`, 119.9 ps at FF, behind `test_mode`'s run from its pin) and 9 engine inputs (worst 82.4 ps) keep slow edges; listed in `signoff/pending`. The engine's slow-edge lists are empty (X19). Couplings between a top wire and an engine wire below it do not arise: no top wire lies over an engine on M6 or M7 (X15) | X19, X25, X15, `runs/runs.rst`, records `crosstalk_1_2`, `slow_edges`, `top_over_engines` |
| Partition views | on the layouts of cc70522 the views agree with flat timing on sign-off's parasitics within 5 ps at every boundary pin of both levels at SS and FF (V4), and `make check-views` is in `make checks`. On the layouts of b082637 the flow-stage check read one engine pin at -5.0 ps (`u_engine1/rld_wdata[53]` setup at SS, pessimistic); on those of bb646bf, with the same engine, it passes at both levels and corners (V5: worst -4.3 ps, engine SS). The check on sign-off's own runs of bb646bf (C7) is in `runs/runs.rst` | V4, V5, C7, `runs/runs.rst`, records `view_boundary`, `release_1_2_work` |
| Top global route | the second global route, which detailed routing starts from, has no gcell edge short of tracks at either level; the top's first global route ends with 2 short edges at the mouth of the pin channel between payload banks 2 and 3, counted and left to the repair's second route | X19, X25, `runs/runs.rst`, record `route_overflow` |
| DRC coverage | the kit's deck runs on a sample of windows. With further `--seed` draws on the same layouts, 125 of the engine's 240 windows (113 of the 127 that hold logic) and 1,330 of the top's 1,617 (347 of 361) were checked, with no violation in any, apart from the markers of rules that stock blocks break | `runs/runs.rst`, record `drc_windows` |
| LVS | ASAP7 has no LVS deck: wires were traced to the cells' pins and no device was extracted | S9, S10 notes |
| SRAM timing and power | the SRAMs have typical views only, so paths through them carry a 10% derate and their power is an estimate (2.5 mW a bank, 1.5 mW the queue, at an access every cycle). Sign-off adds that estimate to what the macro's own Liberty model gives, so each SRAM counts at about twice the estimate in the power and IR figures | S9, S10 notes, hand-off power table |
| Size | about 132,300 cells as synthesized (4 x 28,885 + 16,796), against about 113,000 estimated; each level stays within its ceiling | S13, S14 size |
| Mutant margin | the top catches 28 of 30 against 26; its two survivors (`rve_csr.sv:269`, `rve_slot.sv:315`) change no output that the interface fixes, as the design review argues | S14 mutants, design review section Mutants |
| Five slots | simulated on the RTL only: `make check-slots` runs the bench's twelve runs with five slots (passes 382 cycles apart, 15.71 bytes a cycle, the last of five tied verdicts at +9); no layout was built with five slots | `runs/runs.rst`, record `latency_rule` |
| Latency monitor | `LAT_MAX` agreed with the interface's rule for an uncontended verdict on every verdict of 131 probe runs at three slots and 61 at five; the agreement is simulated, not proved | `runs/runs.rst`, record `latency_rule` |

## Toward release 1.2

Release 1.2 is not made. Its aim is one `make signoff` that passes whole,
the project's checks included, with views that agree with sign-off. The RTL
is that of release 1.0; every change is in the flow, the clock tree and the
views (records `clock_balance`, `extraction`, `view_boundary`,
`route_overflow`, `top_over_engines`, `crosstalk_1_2`, `slow_edges` and
`release_1_2_work` in `runs/runs.rst`):
- The clock tree stage buffers small gated clock nets before the tree is
  built, so that the builder balances them: the pass gates' registers,
  43 ps late at release 1.1, lie within the window (C6, on the layouts of
  cc70522).
- The final layouts are extracted with OpenROAD as sign-off extracts them
  (the engine's SPEF equals sign-off's line for line), and the views, the
  final report and the flow-stage checks read that SPEF; the views time
  each gate input on its own, as sign-off does. The views then agree with
  flat timing within 5 ps at every boundary pin at SS and FF (V4), and
  `make check-views` is part of `make checks`.
- The crosstalk stage lists the slow-edge pins by class and fails on any
  clock, reset, scan-enable or macro-input pin that the pending list does
  not hold (`make crosstalk-bad-edges` shows it failing). A slow-edge step
  empties the engine's lists on its global routes (X17, X19) and cuts the
  top's on its routed wires (X25).
- The route stage counts the gcell edges short of tracks after each global
  route and stops on any after the second.
- `make wire-over-engines` measures the top's wire over the engines: none
  on M6 or M7 (X15).

The engine of b082637, which the later commits leave as it was, was signed
off: SIGNOFF PASS, setup +76.2 ps and hold +12.8 ps (S15). The top of
b082637 failed sign-off's electrical check with 22 pins over the 320 ps
slew limit (S16). The top of bb646bf, with the routed slow-edge step,
passed every sign-off check but that slew item, now pending, with setup
+67.6 ps and hold +10.7 ps (S17, 21 pins over at SS, worst 458.4 ps).
One `make signoff --record` on these layouts then ended with exit 0: SIGNOFF PASS for the engine (S18) and SIGNOFF OPEN for the top (S19, open only on that item, so not signed off), and every project check passed (C8); `runs/signoff.csv` holds its figures. On those layouts the views agree with flat timing within
5 ps at every boundary pin (V5), the clock balance passes with 19.7 ps to
spare at SS and 39.9 ps at FF, and flat timing reads +101 ps of setup and
+11 ps of hold (C7, flow stage). The crosstalk stage on bb646bf's layouts: engine +22.3 ps setup
and +10.7 ps hold with the coupling terms (X19), top +6.6 and +9.4 ps
(X25), both above release 1.1's +5.7 and +7.1 ps at the top and below its
+31.8 and +11.0 ps in the engine. What blocks the release: the top's slew
limit on the AHB write-data nets that climb the channel between the south
engines, and the crosstalk rows of `signoff/pending`. The release run of
the Building and testing section has not been made for 1.2: with an item
open, `--release` fails by design.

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
| `rve_top` | 484.272 x 322.92 um (156,381 um²) | rows of the spine 482.112 x 120.96 um (58,316 um²), with the port strip's rows since release 1.1 | cells and macros 67% of the die as routed |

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
`make wire-over-engines` measures the top's signal wire over each engine,
and `make picture-channel` draws the channel between the south engines.
The release, which the table above reports, was made from a clean clone of
its commit as

    git clone REPOSITORY rve && cd rve && git checkout 753e0bb
    ln -s /path/to/an/empty/cache/folder build
    make signoff THREADS=8 SIGNOFF_FLAGS=--release
    make handoff

Under `--release` the sign-off fails on any open item and compares its main
figures with `runs/signoff.csv`. That file is written by the same command
with `SIGNOFF_FLAGS=--record`, run on the same layouts beforehand (S11 and
S12, in the working folder at cdbd5a5; release 1.0's at ade7f7e). Release
1.0 is rebuilt the same way with `git checkout bf8520c`. `make signoff`
runs `make checks` last and stops at the first check that fails; at
release 1.1 that is the clock balance, so the latency and five-slot checks
after it were run by hand in the same clone (`make check-latency
check-slots CHECK_STAGE=final`).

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
