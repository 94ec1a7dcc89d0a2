==================
Integration notes
==================

Grado-RVE is delivered as one hard block, ``rve_top``, with its four engine
partitions already merged in. It is 484.272 x 322.92 um, takes packets and
candidates from the pre-filter on its west edge, sends verdicts on its east
edge and has its AHB-Lite, clock, reset and scan pins on its south edge, within
30 um of its centre line. Power comes from flip-chip bumps straight above it.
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
     - 442 ps
     - 329 ps
     - 265 ps
   * - ``hclk``
     - 132 ps
     - 99 ps
     - 81 ps

These figures are the mean clock arrivals at the port registers that the
sign-off run of the routed block (S4 in the run table) reported, with the
block's clock pins driven by a BUFx4.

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
The longest chain is estimated at about 1,500 flip-flops, about 15 us per load.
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
the block.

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

``make handoff`` builds every view from a clean checkout and collects them in
``build/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - contents
   * - GDS
     - the block's layout with the engines and macros merged
   * - LEF
     - the block's abstract, and the engine's abstract for reference
   * - Liberty
     - timing models of the block and of the engine, one per corner (SS, TT
       and FF), written from the routed and extracted layout without a
       driver cell on the clock pins; the block's model leaves out the
       bounds on its clock-domain crossings, which makes it tighter than the
       block
   * - netlist
     - the final Verilog netlist, top and engine
   * - SPEF
     - the flow's extraction of the top and of the engine; one set of RC
       rules serves every corner of ASAP7
   * - SDC
     - constraints for ``func`` and ``shift``, with port delays counted from
       the mean clock arrival at the port registers

``SHA256SUMS`` in the same folder lists every file. The drop maps of each
level stay with the sign-off runs (``build/signoff/*/ir``), since they are
large and are rebuilt with every run.

Sign-off state
==============

The last whole sign-off run of each level passed every check, and the
project's own checks passed on those runs. The block is not yet declared
signed off, because those runs were made level by level and not by one
rebuild from a clean checkout. The README lists what remains open. The SRAM
power figures remain estimates whatever the sign-off result.
