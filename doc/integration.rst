==================
Integration notes
==================

Grado-RVE is delivered as one hard block, ``rve_top``, with its four engine
partitions already merged in. It is 484.272 x 322.92 um, takes packets and
candidates from the pre-filter on its west edge, sends verdicts on its east
edge and has its AHB-Lite, clock, reset and scan pins on its south edge, at
the foot of the 12 um channel between its south engines: 137 pins on M3, M5
and M7 between x = 236.69 and 247.61 um, the clocks and resets within 1 um
of the centre line. Power comes from flip-chip bumps straight above it.
The ports and registers are specified in Grado-RVE ports and registers and the
block's structure in Grado-RVE shift-and rule verifier. These notes cover what
the chip team needs to place, clock, power and test it.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - pin
     - period
     - notes
   * - ``clk``
     - 1.111 ns
     - core clock, enters at the south edge by the block's centre line
   * - ``hclk``
     - 4.0 ns
     - AHB-Lite clock, asynchronous to ``clk``; serves the AHB slave only

All port budgets of the block count from the mean arrival of the clock at
the block's port registers, not from its clock pin. Every port register stands
next to its pin, so these registers sit close together in the tree. To meet
the budgets, the chip's clock tree must balance our clock pin as a sink whose
insertion delay is the one given below, so that the neighbour's registers and
our port registers see the same edge.

.. list-table:: Insertion delay from the clock pin to the mean arrival at the
   port registers
   :header-rows: 1
   :widths: 25 25 25 25

   * - clock
     - SS, 0.63 V, 100 C
     - TT, 0.7 V, 25 C
     - FF, 0.77 V, 0 C
   * - ``clk``
     - 452 ps
     - 339 ps
     - 273 ps
   * - ``hclk``
     - 134 ps
     - 101 ps
     - 82 ps

These figures are the mean clock arrivals at the port registers that the
release sign-off run of the routed block (S31 in the run table, commit
6659ad3) reported, with the block's clock pins driven by a BUFx4. The port
registers of ``clk`` lie within 17 ps of that mean at SS, 11 ps at TT and
11 ps at FF (the limit is 55.5 ps), and those of ``hclk`` within 2 ps. Each
clock pin drives a BUFx12 beside it, at the foot of the channel between the
south engines, which feeds the tree's root at the spine. Release 1.2 gave
416, 308 and 247 ps for ``clk`` and 124, 94 and 77 ps for ``hclk``. The
top's tree is built again with each layout and balanced to the engines'
registers, so these figures move with every release.

Port budgets
============

The delays allowed outside the block at each port, the drivers and loads the
block was timed with, and the reference point of the budgets are given in
Grado-RVE ports and registers (section Port timing). The pre-filter gets the
largest share, because it ends its hash compare in the same cycle to hold the
inspection latency. ``rst_n`` and ``hresetn`` are asynchronous, and
``test_mode`` and ``scan_en`` are static in each mode.

Resets
======

``rst_n`` resets the core domain and ``hresetn`` the fabric domain. Both are
active low, can be asserted at any time and are synchronized inside the
block. The reset takes effect at the third clock edge of its domain after the
pin falls and ends with the fourth edge after it rises, so the first transfer
after it can come at the fifth. Both clocks must run while a reset is applied
and released, and each reset must stay low for at least 16 ns, so that the
other domain sees it.

The two resets can be applied in either order or alone. A core reset alone
drops the traffic in flight, frees every packet slot and keeps the rule store.
A fabric reset alone leaves the traffic running. Grado-RVE ports and registers
(section Resets) gives the full behaviour of each. After power-up the rules
must be loaded over AHB before candidates are sent, since the rule store has no
reset.

In test mode the synchronizers are bypassed and each reset pin acts directly
on its domain, so both resets should be held high during scan shift.

Scan
====

Every flip-flop is scanned except the two asynchronous stages of each reset
synchronizer. There are 20 chains, and none of them mixes clock domains.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - scan bits
     - clock
     - chains
   * - ``scan_in[4e+3:4e]``, ``scan_out[4e+3:4e]``
     - ``clk``
     - the four chains of engine ``e``, e = 0 to 3
   * - ``scan_in[18:16]``, ``scan_out[18:16]``
     - ``clk``
     - the top's core domain
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``hclk``
     - the top's fabric domain

For shift, set ``test_mode`` and ``scan_en`` to 1 and run both clocks at
10 ns (100 MHz). The clock gates are then open and the SRAMs are not accessed.
The engine chains hold 1,419 or 1,420 flip-flops each, the top's three core
chains 1,499 each and its ``hclk`` chain 94, so the longest load takes 1,499
shifts, 15 us at 10 ns (check C4 of the run table, which shifted every chain
with no wrong bit).
Only scan shift is timed as a mode of the block. Capture timing is left to the
chip's test plan.

Power
=====

The block has one VDD and one VSS. Its supply pins are its M9 straps, 1.6 um
wide with the two nets alternating every 5 um, and the flip-chip bumps stand
over the whole block on a 50 um array, VDD and VSS in a checkerboard. The
array is 10 x 6 bumps, with the centre of the first row 25 um above the
block's lower edge and of the first column 25 um from its west edge, 30 of
each net. Each bump's 16 um pad must join every strap of its own net under
it (``signoff/rve_top.bumps.toml`` lists the points for the drop analysis). The block owns M8 and M9 for power only, and no chip
signal may route over it on those layers. Signals route on M1 to M7 inside
the block. Nothing routes over an engine below M8: each engine's abstract
blocks M1 to M7 over its whole outline, and on the routed top of release
1.2 (``make wire-over-engines``) the only top wire over an engine is 8 to
12 um of M5 pin ends along its port edge, with none on M6 or M7; the top's
M8 and M9 straps run over the engines. Every south-edge signal climbs
the channel between the south engines, so a chip wire that reaches a south
pin should come straight up to the channel's foot. A chip wire may not cross the block at all,
since its abstract is one obstruction on every layer.

Static IR drop inside the block is budgeted at 2.4% of the supply per rail at
the peak workload (3% at 1.25 times peak), 1.8% in the top's grid and 0.6% in
each engine's. The drop in the bumps and the chip's own redistribution is
outside this budget.

The SRAMs have no characterized power. The figures below are estimates, and
the block's IR analysis takes them as such.

.. list-table:: SRAM power (estimates)
   :header-rows: 1
   :widths: 34 12 27 27

   * - macro
     - count
     - at an access every cycle
     - total
   * - ``fakeram_256x128`` (payload banks and rule stores)
     - 24
     - 2.5 mW
     - 60 mW
   * - ``fakeregfile_64x64`` (candidate queue)
     - 1
     - 1.5 mW
     - 1.5 mW

In the peak workload a payload bank is busy about a quarter of the time and a
rule macro about one cycle in a hundred, so these totals bound the SRAM power
from above.

Hand-off views
==============

``make handoff`` collects the views in ``build/handoff/`` from the last whole
sign-off run of each level. It first checks that every file those runs judged
(RTL, constraints, DEF, GDS and the engine's views) is unchanged since, and it
stops on any difference, on a missing run or on a partial one. None of the
signed-off files is rebuilt by it. Only the top's LEF and Liberty views, the
SDC files, the IR maps and the tables are written afresh, from the signed-off
database.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - view
     - what it is for
     - what it leaves out
   * - ``gds/rve_top.gds``
     - the block's layout for the chip assembly, with the four engines merged
       from their own GDS and the filler cells placed; ``gds/contents.txt``
       lists what the file holds
     - the layouts of ``fakeram_256x128`` and ``fakeregfile_64x64``, which
       stay black boxes because the kit ships none. There is no metal density
       fill. DRC ran on a sample of windows (48 of the engine's 240 and 324 of
       the top's 1,617 in sign-off, 125 and 1,330 with further draws on the
       same layouts, with no violation), and LVS traced the wires to the cells' pins without
       device extraction, because ASAP7 has no LVS deck
   * - ``lef/rve_top.lef``
     - the abstract for placing the block and joining its pins at the chip,
       with the supply pins on its M9 straps
     - the inside of the block, which is one obstruction on every layer from
       M1 to M9, so that no chip wire crosses it
   * - ``lef/rve_engine.lef``
     - the engine's abstract, the very file the top was built and timed with,
       for reference
     - not needed to place ``rve_top``
   * - ``lib/rve_top_SS.lib``, ``_TT``, ``_FF``
     - timing models of the block at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and
       FF (0.77 V, 0 C), each written in a session of its own corner from the
       routed and extracted layout, without a driver cell on the clock pins
     - crosstalk, which no sign-off check analyses (the flow's crosstalk
       stage times the layouts with the router's estimate, and its margins
       are in the README). Paths through the SRAMs rest on their
       typical-only views, with a 10% derate at every corner. The bounds on
       the clock-domain crossings are left out, which makes the model
       tighter than the block. A model gives one delay per arc. The models
       were written from the flow's own extraction. Against flat timing on
       that extraction, joined into one SPEF (run V2), the engine's models
       lie within 5 ps of the netlist at every pin but hold through
       ``vrd_ready`` (up to 8.1 ps pessimistic at SS), and the block's own
       models at every port but hold through ``vd_ready`` (7.3 ps
       pessimistic at SS). ``scan_en``'s setup into ``clk`` registers was
       read as up to 22 ps optimistic; that figure set the view's rising
       edge against the flat path's falling one, and taken edge by edge the
       view holds it within 3.1 ps (run V4, on the layouts of cc70522).
       Into the ``hclk`` registers of the AHB slave the view reads
       ``scan_en`` 169 to 171 ps optimistic: that path is bounded by the
       clk-to-hclk ``set_max_delay -ignore_clock_latency``, while the
       model's ``hclk`` setup arc already has the block's ``hclk``
       insertion taken off, so no timing model can hold the bound. The
       hand-off SDC keeps it: time ``scan_en`` into the block with that SDC
       or flat. Against sign-off's extraction (run V3) the
       models differ by up to 11 ps (engine, SS) and 18 ps (block, FF),
       since the two extractions differ by that much: add that margin, or
       time flat. For flat timing, join the two levels' SPEF into one file:
       read a level at a time, the nets that cross an engine's edge lose
       their wire
   * - ``lib/rve_engine_SS.lib``, ``_TT``, ``_FF``
     - the engine's timing models, with the pin capacitances and arcs the top
       was timed with (their checksums are those of the top's sign-off run)
     - as for the block's models
   * - ``netlist/rve_top.v``, ``rve_engine.v``
     - the routed netlists of the sign-off runs, for gate-level simulation,
       equivalence and flat timing. Link ``rve_engine.v`` under the top's four
       ``rve_engine`` instances. The ``.pg.v`` files add the supply pins
     - filler and tap cells, which have no logic
   * - ``spef/rve_top_SS.spef``, ``_FF``, ``rve_engine_SS.spef``, ``_FF``
     - the sign-off runs' own extraction, net for net with the netlists, for
       the slow and the fast corner. Read the engine's file once for each
       instance, with ``read_spef -path u_engine0`` and so on
     - nothing at the corners named, but ASAP7 has one set of RC rules, so the
       two corners' files are the same. They hold coupling capacitance, but
       no check analysed crosstalk
   * - ``sdc/LEVEL.MODE.CORNER.sdc``
     - constraints of ``func`` and ``shift`` for each level at SS, TT and FF,
       readable by any SDC reader without this repository. The port delays
       are numbers counted from the clock edge at the clock pin. Each adds or
       takes off the clock's arrival at the level's port registers on this
       layout, given at the head of the port delays. ``sdc/check.txt`` shows
       that timing the signed-off database with these files gives the same
       worst setup and hold slack, overall and at every port, as the project's
       own constraints, within 0.1 ps
     - they hold for this layout only, because the arrivals are those of its
       clock tree. They assume propagated clocks
   * - ``ir/``
     - static IR drop at 1.25 times the peak workload's power, per rail, for
       the engine, the top and flat, as pictures (``.png``) and as tables of
       the worst drop in each 2 um square (``.csv``). ``ir/summary.txt`` gives
       the worst point of each against its limit, and the bench run and time
       window whose activity (``rve_engine.activity.tcl``,
       ``rve_top.activity.tcl``) set the power
     - dynamic drop, the bumps and the chip's own supply network, and current
       density, for which ASAP7 states no limit. The SRAM power under it is an
       estimate
   * - ``power.txt``
     - the SRAM power figures and each level's power at the peak workload at
       TT, all marked as estimates
     - glitch power, because the activity comes from a run without cell
       delays
   * - ``MANIFEST.txt``, ``SHA256SUMS``
     - the commit, the verdict of each level's sign-off run and a checksum of
       every file
     -

Note that the sign-off runs add the stated SRAM figure (2.5 mW a bank, 1.5 mW
the queue) to what the macro's own Liberty model gives, which is about as much
again. The power and IR figures therefore count each SRAM at about twice the
stated estimate, and ``power.txt`` shows both parts.

Release 1.2.1 change
====================

Release 1.2.1 mends the latency monitor. After a long stall of
``vd_ready``, verdicts that waited behind an engine's contended backlog
were counted as uncontended, and ``LAT_MAX`` could read above 4 +
``SLOTS``. Now it does not. No verdict, order, counter or pin changed.
Both levels were laid out again with release 1.2's floorplan, constraints
and flow, so every hand-off view is new and replaces release 1.2's.

Release 1.3 change
==================

Release 1.3 is not signed off, and no hand-off of it was made. It adds the register ``ENGINE_OFF`` at 0x054, with which software
takes one engine out of service, for example to reload its rules, while
the others go on working. The interface specification gives the register,
verdict code 6 (OFF) and the procedure for software. For the integrator
three things change.

* The verdict consumer must accept code 6. An OFF verdict carries the
  candidate's handle and rule, offset 0, and its order against engine
  verdicts is free, as for STALE.
* Firmware that reloads rules follows the procedure: set the bit, poll
  until the busy bit clears, reload, read once more and clear the bit,
  checking on every read that the bit is still set, since a core reset
  clears it. Release 1.2 answers 0x054 with ERROR, which tells the two
  releases apart.
* Nothing changes at the pins. Release 1.3 was made as an ECO on release
  1.2's routed top, with its ports, pins, outline and every placed cell
  kept and the engines and their views unchanged. The 25 new flip-flops
  join the top's core scan chains 16 to 18, so a test program needs their
  new lengths (1,503, 1,505 and 1,514 flops, against 1,499 each).

Sign-off state
==============

.. figure:: images/ir_flat_VDD.png

   Static drop on VDD at 1.25 times peak power, flat, from the release's
   hand-off (H5, on S30 and S31), equal to run C13 (the scale runs to 3%).
   The other maps are ``doc/images/ir_*.png``.

Release 1.2.1 is commit 6659ad3. One ``make signoff`` with ``--release``
from a clean clone of it rebuilt both levels and gave SIGNOFF PASS for the
engine (S30) and the top (S31), the project's own checks passed on them
(C13), and ``make handoff`` in the same clone wrote the views above (H5).
At the peak workload at TT an engine takes 28.1 mW and the block 169.5 mW,
SRAM estimates included. The static drop at that power is 0.35% in an
engine against its share of 0.6% and 1.65% in the top's grid against
1.8%, and flat at 1.25 times peak it is 2.03% against 3%.
The README lists what remains open. The SRAM power figures remain estimates
whatever the sign-off result.
