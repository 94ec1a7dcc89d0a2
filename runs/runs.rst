Runs
====

One row per run that reached a stage worth comparing. Slacks are the flow's
own at SS for setup and, from the clock tree on, at the worse of SS and FF
for hold, in ps, unless the row is a sign-off run. Overflow is the gcell
edges short of tracks at the last global route, DRC the detailed router's
violations at the end. Area is the standard-cell area that the flow reports,
macros included, with the utilization of the core.

.. list-table::
   :header-rows: 1
   :widths: 9 10 9 10 8 8 8 8 6 14 10

   * - run
     - commit
     - level
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - E1
     - fc01b3c
     - engine
     - place
     - +39.5
     - 0
     - +11.5
     - n/a
     - n/a
     - 10,355 um² (49%)
     -
   * - E1
     - fc01b3c
     - engine
     - clock tree
     - +44.1
     - 0
     - +10.0
     - n/a
     - n/a
     - 10,553 um² (50%)
     -
   * - E1
     - fc01b3c
     - engine
     - global route
     - +68.0
     - 0
     - +10.2
     - 0
     - n/a
     - 10,623 um² (50%)
     -
   * - E1
     - fc01b3c
     - engine
     - final
     - +75.4
     - 0
     - +8.3
     - 0
     - 0
     - 10,623 um² (50%)
     -
   * - T1
     - fc01b3c
     - top
     - clock tree
     - -399.9
     - -34,851
     - +0.6
     - n/a
     - n/a
     - 102,620 um² (66%)
     - `top_views`_
   * - T2
     - fc01b3c
     - top
     - place
     - +116.7
     - 0
     - +27.9
     - n/a
     - n/a
     - 102,815 um² (66%)
     - `top_views`_
   * - T2
     - fc01b3c
     - top
     - clock tree
     - +64.8
     - 0
     - +10.0
     - n/a
     - n/a
     - 102,620 um² (66%)
     -
   * - T2
     - fc01b3c
     - top
     - global route
     - +24.3
     - 0
     - +9.8
     - 0
     - n/a
     - 102,713 um² (66%)
     -
   * - T2
     - fc01b3c
     - top
     - final
     - +54.8
     - 0
     - +4.6
     - 0
     - 0
     - 102,713 um² (66%)
     -
   * - F1
     - fc01b3c
     - flat
     - flow parasitics
     - +108
     - 0
     - +9
     - n/a
     - n/a
     - n/a
     - `flat_timing`_
   * - S1
     - fc01b3c
     - engine
     - sign-off
     - +92.2
     - 0
     - +0.9
     - n/a
     - 0
     - 4,922 um² cells (50.3%)
     - `engine_signoff`_
   * - S2
     - 2e4583d
     - top
     - sign-off
     - +60.0
     - 0
     - -1.2
     - n/a
     - 0
     - 3,765 um² cells
     - `top_signoff_1`_
   * - E2
     - 7952ec9
     - engine
     - place
     - +39.5
     - 0
     - +11.5
     - n/a
     - n/a
     - 10,355 um² (49%)
     -
   * - E2
     - 7952ec9
     - engine
     - clock tree
     - +69.3
     - 0
     - +10.0
     - n/a
     - n/a
     - 10,570 um² (50%)
     -
   * - E2
     - 7952ec9
     - engine
     - global route
     - +40.8
     - 0
     - +10.2
     - 0
     - n/a
     - 10,640 um² (50%)
     -
   * - E2
     - 7952ec9
     - engine
     - ECO
     - +54.1
     - 0
     - +13.4
     - 0
     - 0
     - 10,704 um² (51%)
     - `eco_rounds`_
   * - E2
     - 7952ec9
     - engine
     - final
     - +54.1
     - 0
     - +13.4
     - 0
     - 0
     - 10,704 um² (51%)
     -
   * - T3
     - 7952ec9
     - top
     - place
     - +1.8
     - 0
     - +22.1
     - n/a
     - n/a
     - 102,773 um² (66%)
     -
   * - T3
     - 7952ec9
     - top
     - clock tree
     - +46.1
     - 0
     - +10.0
     - n/a
     - n/a
     - 102,593 um² (66%)
     -
   * - T3
     - 7952ec9
     - top
     - global route
     - +18.8
     - 0
     - +7.7
     - 0
     - n/a
     - 102,702 um² (66%)
     -
   * - T3
     - 7952ec9
     - top
     - ECO
     - +40.9
     - 0
     - +12.0
     - 0
     - 0
     - 102,784 um² (66%)
     - `eco_rounds`_
   * - T3
     - 7952ec9
     - top
     - final
     - +31.5
     - 0
     - +12.0
     - 0
     - 0
     - 102,784 um² (66%)
     - 
   * - S3
     - dff3d87
     - engine
     - sign-off
     - +69.8
     - 0
     - +12.9
     - n/a
     - 0
     - 5,002 um² cells (50.7%)
     - `engine_signoff_2`_
   * - T4
     - dd74d3a
     - top
     - place
     - -1.1
     - -1.1
     - +23.3
     - n/a
     - n/a
     - 102,782 um² (66%)
     - `top_memory_straps`_
   * - T4
     - dd74d3a
     - top
     - clock tree
     - +47.3
     - 0
     - +10.0
     - n/a
     - n/a
     - 102,647 um² (66%)
     -
   * - T4
     - dd74d3a
     - top
     - global route
     - +61.3
     - 0
     - +5.8
     - 0
     - n/a
     - 102,803 um² (66%)
     -
   * - T4
     - dd74d3a
     - top
     - ECO
     - +72.0
     - 0
     - +12.2
     - 0
     - 0
     - 102,885 um² (67%)
     -
   * - T4
     - dd74d3a
     - top
     - final
     - +72.0
     - 0
     - +12.2
     - 0
     - 0
     - 102,895 um² (67%)
     -
   * - F2
     - dd74d3a
     - flat
     - flow parasitics
     - +94
     - 0
     - +12
     - n/a
     - n/a
     - n/a
     - `top_memory_straps`_
   * - S4
     - 31ea2b0
     - top
     - sign-off
     - +83.5
     - 0
     - +12.0
     - n/a
     - 0
     - 3,947 um² cells
     - `top_signoff_2`_
   * - C1
     - 31ea2b0
     - flat
     - sign-off parasitics
     - +97
     - 0
     - +11
     - n/a
     - n/a
     - n/a
     - `top_signoff_2`_
   * - R1
     - 58022ad
     - both
     - final
     - +72.0 top, +54.1 engine
     - 0
     - +12.2 top, +13.4 engine
     - 0
     - 0
     - as T4 and E2
     - `rebuild_check`_
   * - E3
     - e793591
     - engine
     - final
     - +92.1
     - 0
     - +12.7
     - 0
     - 0
     - 10,702 um² (51%)
     - `registered_ready`_
   * - T5
     - b15faeb
     - top
     - final
     - +37.1
     - 0
     - +10.2
     - 0
     - 0
     - 102,964 um² (66%)
     - `registered_ready`_
   * - T6
     - 205d8db
     - top
     - global route
     - -130.9
     - n/a
     - n/a
     - 3,319
     - n/a
     - 102,727 um² (66%) at the tree
     - `registered_ready`_
   * - E4
     - 762376b
     - engine
     - final
     - +103.1
     - 0
     - +13.7
     - 0
     - 0
     - 10,720 um² (51%)
     - `registered_ready`_
   * - T7
     - 762376b
     - top
     - final
     - +43.7
     - 0
     - +10.8
     - 0
     - 0
     - 102,921 um² (67%)
     - `registered_ready`_
   * - S5
     - 3e551d1
     - engine
     - sign-off (clean clone)
     - +102.9
     - 0
     - +13.1
     - n/a
     - 0
     - 5,018 um² cells
     - `clean_signoff`_
   * - S6
     - 3e551d1
     - top
     - sign-off (clean clone)
     - +48.4
     - 0
     - +10.2
     - n/a
     - 0
     - 3,973 um² cells
     - `clean_signoff`_
   * - C2
     - 3e551d1
     - flat
     - sign-off parasitics
     - +76
     - 0
     - -0.9 (FF)
     - n/a
     - n/a
     - n/a
     - `clean_signoff`_
   * - S7
     - ade7f7e
     - engine
     - sign-off (clean clone)
     - +102.9
     - 0
     - +13.1
     - n/a
     - 0
     - 5,018 um² cells
     - `clean_signoff`_
   * - S8
     - ade7f7e
     - top
     - sign-off (clean clone)
     - +38.7
     - 0
     - +10.2
     - n/a
     - 0
     - 4,069 um² cells
     - `clean_signoff`_
   * - C3
     - ade7f7e
     - flat
     - sign-off parasitics
     - +75
     - 0
     - +10 (+2 at ports)
     - n/a
     - n/a
     - n/a
     - `clean_signoff`_
   * - A1
     - e793591
     - engine
     - ECO rounds, densities 0.60 to 0.40
     - +77.0 to +99.7
     - 0
     - +12.3 to +13.3
     - 0
     - 0
     - as E3
     - `array_density`_
   * - X1
     - e793591, b15faeb
     - both
     - routed, router's crosstalk terms on
     - -41.7 engine, -258.6 top
     - n/a
     - -29.9 engine, -39.8 top
     - n/a
     - n/a
     - as E3 and T5
     - `crosstalk`_
   * - D1
     - ade7f7e, bf8520c
     - both
     - DRC draws on the S7 and S8 GDS, equal to S9 and S10
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - `drc_windows`_
   * - H1
     - ade7f7e
     - both
     - make handoff on S7 and S8
     - +38.7 top
     - 0
     - +10.2 top
     - n/a
     - n/a
     - n/a
     - `clean_signoff`_
   * - L1
     - 59087d1 RTL
     - top RTL
     - lane probe, 3 and 5 slots
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `latency_rule`_
   * - S9
     - bf8520c
     - engine
     - release sign-off (clean clone)
     - +102.9
     - 0
     - +13.1
     - n/a
     - 0
     - 5,018 um² cells
     - `release`_
   * - S10
     - bf8520c
     - top
     - release sign-off (clean clone)
     - +38.7
     - 0
     - +10.2
     - n/a
     - 0
     - 4,069 um² cells
     - `release`_
   * - C4
     - bf8520c
     - flat
     - sign-off parasitics
     - +75
     - 0
     - +10 (+2 at ports)
     - n/a
     - n/a
     - n/a
     - `release`_
   * - H2
     - bf8520c
     - both
     - make handoff on S9 and S10
     - +38.7 top
     - 0
     - +10.2 top
     - n/a
     - n/a
     - n/a
     - `release`_

The top's area includes the engines' abstracts and the 25 SRAMs, and its
utilization is taken over its core.

.. _top_views:

top_views
---------

Run T1 built the top's clock tree on timing views of the placed engine. The
placed engine has no clock tree, so its views give no insertion delay, and the
top's registers were balanced against a clock pin that seemed to need none.
The tree came out with a mean register arrival of 1,026 ps and the engines'
pins at 486 to 770 ps:

::

   worst slack max -399.9
   tns max -34850.7
    1052.7 source latency u_payload_buffer.pbr_rsp_data[145]$_DFF_P_/CLK ^
    -769.9 target latency u_engine1/clk ^

The stale views came from the make rules, which rewrote the placed views after
the routed ones, since both had the same names. The top is now built on the
routed engine's views only (Makefile, views from ``final.odb`` and its
parasitics, one corner a session). Run T2 on the same RTL then gave a mean
register arrival of 440 ps at SS after the tree step, against about 160 ps
that the engine's SS view gives inside its own pin, and +54.8 ps at the final
stage.

.. _flat_timing:

flat_timing
-----------

The project's flat timing check (``make check-flat-timing CHECK_STAGE=flow``)
read both routed netlists, linked the four engine copies each with the
engine's own extraction, and timed both modes at SS and FF:

::

   mode   corner  setup ns   hold ns  ports setup  ports hold
   func   SS         0.108     0.021        0.091      -0.023  ok
   func   FF         0.423     0.009        0.219      -0.015  ok
   shift  SS         0.790     0.028        0.790      -0.029  ok
   shift  FF         0.955     0.009        0.955      -0.017  ok

Before this revision the same check failed hold at FF by 9 ps, on
``u_ingress.u_cand_skid.out_data`` into the candidate queue's data pins. The
flow then repaired hold at SS only, with a 25 to 30 ps margin meant to cover
FF. The clock tree, routing and final stages now load SS and FF together and
repair hold at both with a 10 ps margin, and the miss is gone. The port
columns are the budgets' own paths, which the sign-off runs judge at each
level. The run used the flow's one extraction for every corner, so it is
repeated on the sign-off parasitics with ``make checks``.

.. _engine_signoff:

engine_signoff
--------------

The whole sign-off of the engine (``make signoff-engine``) passed 26 checks
and failed two:

::

   FAIL  mutants      1 of 2 items passed, 2070 s
         fail all: 53.333 % (at least 85), 16 of 30 caught (3 others proved equivalent)
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL rve_engine (not signed off): 26 passed; failed: mutants, record

Setup is +92.2 ps at SS and hold +0.9 ps at FF, on the path from ``scan_in[3]``
into a slot register's scan input. Power is 28.08 mW at TT on the peak
workload, 20.2 mW of it the rule SRAMs' estimate, and the static drop is 0.39%
of VSS and 0.38% of VDD against 0.6%. DRC, LVS, gate-level simulation from
random starts, coverage (100% of lines and branches) and the port buffers that
failed before all pass. The surviving mutants are in the slot's pending
interval tables. The record failed because no run had been recorded yet.

.. _top_signoff_1:

top_signoff_1
-------------

The first whole sign-off of the top (``make signoff-top`` on the T2 layout)
passed 23 checks and failed six:

::

   FAIL  gatesim      0 of 20 items passed
         fail synth/test=workload,seed=1: fails from seed1, seed2, seed3: %Error: rve_engine.sv:102:
         Assertion failed in rve_tb.dut.u_u_engine1.window_inside_packet: dsp window empty
   FAIL  structure    fail unread_input: htrans[0]
   FAIL  electrical   fail slew/func/SS: 12 pins over; worst _19989_/B 0.7278 ns (at most 0.32)
                      fail port_buffers: haddr[1], hsize[2]
   FAIL  slack        fail hold/func/FF: -0.000777 ns, pf_beat_handle[4] to u_ingress.u_beat_skid.spare_data[8]
                      fail removal/shift/FF: -0.001213 ns, rst_n to u_core_reset.hold1/RESETN
   FAIL  ir           fail drop/VDD: 6.1051 % (at most 1.8)
                      fail drop/VSS: 23.416 % (at most 1.8), 164 mV at u_engine2
   FAIL  levels       fail rve_engine: build/signoff/rve_engine/report.json says FAIL

Causes and fixes, each in the commit named:

* gatesim: at the top the engines run as RTL while the top's registers start
  at random, so the engine's assertion on the dispatcher's windows fired at
  the first edge, before any reset. The bench now switches the design's
  assertions on once the core reset has acted (dff3d87). The bench and
  gate-level runs then passed, 24 of 24 (``--only lock,design,bench,gatesim``).
* structure: the AHB-Lite slave serves single transfers, for which
  ``htrans[1]`` alone tells a transfer. ``htrans[0]`` is listed as unread
  with that reason (de084b1).
* electrical, slew: one net from an INVx1 ran 300 um round the macros. The
  flow's extraction read 126 ps of slew at its far pins and sign-off 728 ps.
  Long nets are now cut to 100 um at the clock-tree stage (7952ec9). A
  repair_design on the global routes instead buffered 7,973 nets, most of
  them for the router's own crosstalk estimate over the engines, and was
  dropped.
* electrical, port buffers: setup repair had removed the buffers of two
  inputs. The port buffers are now kept out of repair's reach (7952ec9).
* slack: both misses are on input ports, which sign-off reads up to 8 ps
  tighter in hold than the flow. An ECO round on the routed database in each
  mode now repairs hold to 10 ps on the extracted wires (7952ec9).
* ir: the M8 and M9 straps were 1.6 um wide, one pair every 50 um, and each
  bump fed one point of a strap. Every node of the VSS grid sat over 100 mV
  above the bumps, so the drop was in the straps, not in the engines or
  cells. The straps now alternate every 5 um and each bump feeds every strap
  of its net under its pad at five points (7952ec9).
* levels: the engine's own run had failed on mutants and on the missing
  record.

On T3, ``signoff run --only slack,electrical,ir,structure`` then passed
structure, electrical and slack in both modes at every corner.

.. _eco_rounds:

eco_rounds
----------

The ECO stage runs the router's routed-timing repair on the extracted
database, first with the functional constraints and then with the shift
constraints, each with a 10 ps hold margin and its limit repair off. A first
try with limit repair on and a 15 ps margin took 20 minutes at the top,
buffered 3,033 nets for the router's crosstalk estimate, added 2,825 hold
buffers and lost 38 ps of setup. As run in T3 the top's rounds added 956
hold buffers in func and 78 in shift, and took about 4 minutes. Setup stayed at
+40.9 ps and hold rose from +4.3 to +12.0 ps in func, and from +3.5 to
+12.0 ps in shift. The router's lines for both tries are kept with the tool
notes, in ``tools/logs/eco_rounds.txt``.

.. _engine_signoff_2:

engine_signoff_2
----------------

The engine's second whole sign-off (``make signoff-engine SIGNOFF_FLAGS=--record``
on the E2 layout, bench at dff3d87) passed every check:

::

   PASS  slack        36 of 36 items passed
   PASS  ir           drop/VDD 0.37957 % (at most 0.6), drop/VSS 0.39029 % (at most 0.6)
   PASS  mutants      all 90 % (at least 85), 27 of 30 caught; control 95 %, 19 of 20
   PASS  coverage     lines 100 %, 692 of 692; branches 100 %, 201 of 201
   SIGNOFF PASS rve_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup is +69.8 ps at SS, on ``vrd_ready`` into the verdict queue's age
register, and hold +12.9 ps. The ECO rounds lifted the worst hold from +0.9 ps
in S1. The figures went into ``runs/signoff.csv``. The short report is in
``runs/excerpts/rve_engine.signoff2.txt``.

.. _top_memory_straps:

top_memory_straps
-----------------

With the fine M8/M9 grid, a quick sign-off of T3
(``signoff run --only slack,electrical,ir,structure``) passed slack (+46 ps
setup, +12 ps hold) and electrical, and left the drop at the candidate
queue's own node:

::

   FAIL  ir   drop/VDD: 3.0466 % (at most 1.8), 21.3 mV at u_cand_queue.u_store.u_macro (24.18, 161.376)
              drop/VSS: 2.4249 % (at most 1.8), 17 mV at u_cand_queue.u_store.u_macro (24.18, 161.376)

Every other node of VDD stayed within 1.3%, so the drop is between the
queue's pins and the mesh. The queue and the banks draw their power through
M4 rails 0.096 um wide, which the core's M5 straps cross only every 5.4 um.
T4 straps the SRAMs on M5 at a 1.08 um pitch and ties those straps to M6.
T4's placement reads -1.1 ps on the engines' new views, which the clock
tree step recovers, and it reached the final stage at +72.0 ps and +12.2 ps.
The flat timing check on the flow's parasitics (F2) then read:

::

   mode   corner  setup ns   hold ns  ports setup  ports hold
   func   SS         0.094     0.032        0.094       0.018  ok
   func   FF         0.414     0.012        0.227       0.003  ok
   shift  SS         0.886     0.032        0.886       0.019  ok
   shift  FF         0.996     0.012        0.996       0.001  ok

.. _top_signoff_2:

top_signoff_2
-------------

The top's second whole sign-off (``make signoff-top SIGNOFF_FLAGS=--record``
on the T4 layout, repository at 31ea2b0) passed every check, with the engine's
S3 run as its level below:

::

   PASS  slack        45 of 45 items passed
   PASS  ir           drop/VDD 1.6866 % (at most 1.8), drop/VSS 1.2887 % (at most 1.8)
   PASS  electrical   13 of 13 items passed
   PASS  mutants      all 90 %, 27 of 30 caught; control 95 %, 19 of 20
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS rve_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +83.5 ps at SS, on ``pf_beat_data[42]`` into the beat skid buffer,
and hold +12.0 ps at FF. The worst drop is still at the candidate queue, now
11.8 mV. The block draws 169.6 mW at TT on the peak workload, 160.1 mW of it
in the engines' runs and the SRAMs' estimates. The figures went into
``runs/signoff.csv``, and the short report is in
``runs/excerpts/rve_top.signoff2.txt``.

The project's own checks on S3 and S4 (``make checks CHECK_STAGE=final``,
run C1) all passed: every one of the 20 chains shifted without a wrong bit,
no control output was unknown after reset, flat timing read +97 ps of setup
at SS and +11 ps of hold at FF with every engine copy on its own parasitics,
the flat drop at 1.25 times peak power was 2.12% at worst against 3%, and
the SLVT share was 0.4% in the engine and 2.0% at the top. The lines are in
``runs/excerpts/checks_final.txt``.

.. _rebuild_check:

rebuild_check
-------------

After the layer and cell settings moved into one procedure and the ECO
recipe into one make macro, both levels were rebuilt from synthesis to GDS
in a folder of their own at the default four threads
(``make gds-top ENGINE=build/scratch/rve_engine TOP=build/scratch/rve_top``).
The final DEFs of both levels came out byte for byte equal to those of E2
and T4, on which S3 and S4 ran, and so did the final slack reports.

.. _crossbar_registers:

crossbar_registers
------------------

The specification places the crossbar's read-bus registers by the bank gap,
and the floorplan check now holds the placed top to it. The check traces each
of the engines' 516 read-bus pins (``pbr_rsp_*``) back through buffers and
inverters to its register, and requires every register between the inner
pin channels of the two bank groups, that is over the gap and the bank on
either side of it (x = 215.8 to 269.2 um on the trial's die). On the trial
build's placed top it failed:

::

   FAIL  crossbar registers of 516 read-bus pins between x = 215.8 and 269.2 um (516 found, 311 outside, farthest 61.9 um out)

The placer had left the west engines' registers mostly by the gap (24 and 29
of 129 outside) and had drawn all of the east engines' registers 25 to 62 um
beyond it, under those engines' own pins. A first fix held the registers
and their inverters in one zone over the whole height of the spine. That
crowded the gap: the first global routes overflowed by 58,074 tracks against
37,632, placement read -139.7 ps, and the detailed router still had 512
violations after 15 minutes, so the run was stopped. The fix that we kept
splits the zone in two, above the banks for the registers of the north
engines and below them for those of the south engines, so that each bus
leaves its register straight towards its engines' edge (``flow/place.tcl``).

.. list-table:: Top, trial flow at b15faeb without and with the split zone
   :header-rows: 1

   * - figure
     - without
     - with
   * - setup slack at placement, clock tree, global route, final (ps)
     - +80.4, +43.7, +34.7, +37.1
     - +90.5, +80.4, +57.3, +65.9
   * - hold slack, final (ps)
     - +10.2
     - +11.6
   * - overflow of the first global routes, tracks
     - 38,006
     - 27,412
   * - tightest global-route area, share of the die over 100%
     - 138%, 2.5%
     - 134%, 2.1%
   * - global-route and routed wire length (um)
     - 720,758, 646,609
     - 725,067, 656,052
   * - detailed-route violations at the end
     - 0
     - 0
   * - register to engine pin, median, 90th percentile and longest (um)
     - 110, 191, 302
     - 102, 119, 165
   * - register to engine pin, setup slack without and with the router's crosstalk terms (ps)
     - +514.1, +183.3
     - +600.3, +326.5
   * - banks into the crossbar registers, the same (ps)
     - +122.2, -186.6
     - +153.8, -149.6

With the split zone the check passes and the spoiled case fails, as the
make target requires:

::

   PASS  crossbar registers of 516 read-bus pins between x = 215.8 and 269.2 um (516 found, 0 outside, farthest 0.0 um out)
   FAIL  crossbar registers of 516 read-bus pins between x = 215.8 and 269.2 um (516 found, 1 outside, farthest 155.1 um out)

Not checked: the layout with the split zone has not been through sign-off.
The registers inside the engine at the read-bus pins are not checked by
position.

.. _array_density:

array_density
-------------

The engine's comparator array is packed at a placement density of 0.60 in
its 48% floorplan, which leaves the east end of the core empty. We took the
same netlist and floorplan through the ECO rounds at densities of 0.60, 0.50,
0.45 and 0.40 to see whether spreading the array helps. It does not, and the
specification's Floorplan section gives the table and the reasons. Packed,
the array uses 57% of the tracks of its busiest 5 um square and the router
ends with no overflow and no violation.

How the figures were made
~~~~~~~~~~~~~~~~~~~~~~~~~

Every column is the engine of the trial build (RTL of commit e793591, with the
registered verdict ready) taken from synthesis through the ECO rounds with
only ``ENGINE_DENSITY`` changed, at four threads in a folder of its own. The
0.60 run came out byte for byte equal to the trial build's engine. Overflow,
tightest area and wire length are the router's own lines in ``route.log``. The
slacks are the flow's, at SS for setup and at the worse of SS and FF for hold.
The byte fan-out tree is the net of each of the 96 lane registers
(``g_slot[*].u_slot.lane_byte``) with every net behind its buffers and
inverters, read from the routed DEF. Track use is routed wire per 5 um square
and layer over the tracks of that layer.

The static drop was solved with OpenROAD's grid analysis on each final DEF,
with the M7 pins as sources, the sign-off layer resistances and the
per-instance power of the engine's last whole sign-off (peak workload, TT,
rule macros as estimated there). Cells that this netlist does not share with
that run, about 900 of 34,000 (repair buffers, mostly), take their cell
type's mean power. The same script gives 2.66 mV (0.38%) on the layout of
that sign-off run, equal to its own figure. The absolute values are
estimates, but the comparison between the columns holds.

The crosstalk row is the router's own timing with its crosstalk terms on, on
the extracted routed database. No sign-off check covers crosstalk (see the
crosstalk record). Without the crosstalk terms the same timing reads +55.0,
+51.1, +56.0 and +54.5 ps.

Where the wiring is
~~~~~~~~~~~~~~~~~~~

Routed track use per 5 um square, mean of the squares in each region at 0.60:

.. list-table::
   :header-rows: 1

   * - layer
     - rule store, x < 88 um
     - array, 88 to 190 um
     - east end, x > 190 um
   * - M2
     - 1.4%
     - 14.6%
     - 0.0%
   * - M3
     - 2.2%
     - 25.3%
     - 0.0%
   * - M4
     - 5.8%
     - 24.3%
     - 0.2%
   * - M5
     - 5.3%
     - 20.4%
     - 0.1%
   * - M6
     - 19.6%
     - 13.1%
     - 0.0%

The busiest squares lie in the south-west corner of the array, between the
rule macros and the port edge (x 90 to 115 um, y 5 to 15 um), at 50% to 57%
over all layers. At 0.40 the busiest square falls to 44% and the array's
layers stay at 13% to 25%, while the east end takes 2% to 12%.

Not checked
~~~~~~~~~~~

The columns were not taken through sign-off, so the drop, slack and
crosstalk figures are the flow's and OpenROAD's, not sign-off's. Each
density was run with one placement seed.

.. _crosstalk:

crosstalk
---------

The router's limit repair also buffers the nets that its own crosstalk
estimate flags, and the flow runs it with that part off (`eco_rounds`_). We
looked at what the estimate flags on the trial build, whose engine carries
the registered verdict ready (RTL of e793591) and whose top was routed at
b15faeb, after the first trial's top had stopped at the clock tree. The
router's lines are kept with the tool notes, in
``tools/logs/crosstalk_trial.txt``.

In the engine the estimate flags nothing. The ECO rounds count no pin at or
over a limit, and a dry run of the limit repair on a copy of the routed
engine (extraction, then ``repair_design``) inserts and resizes nothing. At
the top the ECO rounds count 4,424 pins at or over a limit in func and 4,265
in shift. Of these, 3,455 have edges that switching neighbours would slow
beyond the estimate's 71.3 ps, the worst being ``scan_out[3]`` at 264.5 ps.
One read-bus input, ``u_engine2/pbr_rsp_data[0]``, would reach 193.7 ps
against the 191.9 ps that the repair aims for, and ``rst_n`` could be moved
by 0.65 of the supply. The dry run on a copy of the routed top inserts 2,980
buffers in 2,368 nets and resizes 1,362 cells. It flags 2,338 nets that run
into or over blocks (the engines and the payload banks), 2 reset nets, 95
slews and 668 long wires, and it still leaves 55 pins over the edge limit.
Traced back through buffers, the nets it buffers are these:

.. list-table:: Nets that the limit repair would buffer at the top
   :header-rows: 1

   * - where the net runs
     - nets
     - buffers
   * - top logic routed over the payload banks
     - 788
     - 1,342
   * - top logic in the spine, over no block
     - 330
     - 511
   * - rule readback out of the engines (``rld_rdata``)
     - 425
     - 460
   * - read buses into the engines (``pbr_rsp_*``)
     - 236
     - 250
   * - rule load into the engines (``rld_*``)
     - 212
     - 223
   * - pass descriptors into the engines (``dsp_*``)
     - 70
     - 73
   * - verdicts out of the engines (``vrd_*``)
     - 52
     - 75
   * - other engine pins (scan, reset, ``test_mode``, requests)
     - 37
     - 40
   * - top ports
     - 5
     - 6

To see how much this matters for timing, we timed copies of both routed
databases with the router's own crosstalk terms off and on. These terms time
each edge against the neighbours whose switching windows meet it. They take
the engine from +55.0 to -41.7 ps of setup and the top from +27.3 to
-258.6 ps, and hold to -29.9 and -39.8 ps. In the engine the worst setup paths
are the window gates of the state update (``gap_ok`` into ``content_end``),
whose control nets carry 15 to 25 fF. At the top they are the verdicts from
the engines into the collector's skid register (``u_collect.vd_data``), routed
over the banks. At both levels the hold misses sit at SRAM address and
write-data pins.

.. list-table:: Slack in ps, SS for setup and SS or FF for hold, without and with crosstalk terms
   :header-rows: 1

   * - level
     - path
     - flow
     - terms off
     - terms on
   * - engine
     - worst setup
     - +92.1
     - +55.0
     - -41.7
   * - engine
     - worst hold
     - +12.7
     - +12.7
     - -29.9
   * - engine
     - lane registers to the comparator registers (byte fan-out)
     - +397.4
     - +371.0
     - +135.1
   * - engine
     - lane feed into the lane registers
     - +232.3
     - +191.1
     - +108.2
   * - top
     - worst setup
     - +37.1
     - +27.3
     - -258.6
   * - top
     - worst hold
     - +10.2
     - +10.2
     - -39.8
   * - top
     - crossbar registers to the engines' read-bus pins, setup
     -
     - +514.1
     - +183.3
   * - top
     - crossbar registers to the engines' read-bus pins, hold
     -
     - +64.1
     - +45.2
   * - top
     - payload banks to the crossbar registers, setup
     -
     - +122.2
     - -186.6

The two long parallel structures of the design are not routed as bundles. The
flow gives them no spacing rule, shield or layer of their own, so the router
spreads them over all layers. The four read buses (516 nets from the crossbar
registers to the engine pins) run a median of 110 um, 191 um at the 90th
percentile and 302 um at most, with 2.1 buffers on average, on M4 (28% of
their length), M6 (25%), M2 (14%), M3 and M5 (11% each) and M7 (10%). Of their
wire capacitance, 72% is to neighbours. The longest run of a bus bit beside
any one other net is 6.2 um at the median and 37.7 um at most, and for 186 of
the 516 bits that neighbour is another read-bus bit. The payload byte fan-out
is 96 lane registers (four lanes of eight bits in each of the three slots),
each driving about 64 comparator inputs through 3.2 buffers. Each tree has a
median of 115 um of wire and at most 199 um, on M3 and M4 (35% each), M2
(17%), M5 (7%) and M6 (6%), with 76% of its capacitance to neighbours. Its
longest run beside one other net is 6.8 um at the median and 24.9 um at most,
and 43 of the 96 trees have another lane bit as that neighbour. Both
structures keep their margin with the crosstalk terms on (+183 ps and
+135 ps). What the terms break are the engine's state update, the collector's
verdict input and the banks' read data into the crossbar. With the crossbar
registers held by the gap (`crossbar_registers`_), the read buses run 165 um
at most and keep +326 ps with the crosstalk terms, and the paths into the
crossbar registers improve from -186.6 to -149.6 ps.

Not checked: no sign-off check covers crosstalk, and the router's terms are
its own estimate, not compared with any noise or crosstalk analysis of the
sign-off tools. The dry run's buffers were neither routed nor timed, and the
glitch on ``rst_n`` and ``hresetn`` was not looked at beyond the router's
figure. Couplings come from the flow's extraction rules at one corner. The
item stays open.

.. _registered_ready:

registered_ready
----------------

The ready of the verdict path was registered after the RTL freeze (the
collector's stream skid registers, the engine's spare register and a latency
monitor that reads ``vd_ready`` from a flip-flop). The engine's worst setup
path no longer starts at ``vrd_ready``: in E3 it is ``scan_en`` into the slot
clock gates, and the flow's final setup rose from the +54.1 ps of R1 to
+92.1 ps. A slack run of sign-off on E3 read +102.2 ps setup and +12.2 ps
hold.

The first top of that netlist stopped at the clock tree stage. ``test_mode``
is under case analysis, so the limit repair passed over its net, which runs
from the south pin across the spine, and the stage refused to go on. The
clock tree stage now buffers the nets behind case-analysis ports too (T5).
T5 then reached +37.1 ps, and sign-off's slack run read +35.6 ps setup and
+9.0 ps hold, with the worst paths from the ``pf_*`` pins into the ingress
skid registers.

Two more changes came before the next top. The engine's core grew to 4,266
sites with the larger netlist, past the outline frozen with the RTL, so the
floorplan now keeps the frozen 4,259 sites (48.1% of them taken). The crossbar
registers were held north and south of the banks (`crossbar_registers`_). On
that layout T6 stopped at global route:

::

   Startpoint: u_payload_buffer.read_valid[0]$_DFF_P_
   Endpoint: u_payload_buffer.pbr_rsp_data[140]$_DFF_P_
     551.8  clock network delay (propagated)
   ... 20 buffers on the select tree, AO332, OR3, 5 buffers
    -130.9  slack (VIOLATED)

One ``read_valid`` and ``read_engine`` register pair per bank drove the
multiplexer selects of all four engines, so each select tree spanned both
crossbar zones across the 84 um of the banks, through the congested gap. The
RTL now registers the select once per engine and bank (32 registers for 24),
so each copy drives only its own engine's 128 bits. The age registers of
verdicts held in a skid or spare register, which reached no output, were
taken out at the same time. E4 and T7 are that RTL through the whole flow:

.. list-table:: Flow at SS setup and SS or FF hold (ps); sign-off's slack run where named
   :header-rows: 1

   * - run
     - place
     - clock tree
     - global route
     - final
     - sign-off slack run
   * - E3
     - +102.7
     - +84.8
     - +72.9
     - +92.1 / +12.7
     - +102.2 / +12.2
   * - E4
     - +53.7
     - +90.3
     - +77.2
     - +103.1 / +13.7
     - +102.9 / +13.1
   * - T5
     - +80.4
     - +43.7
     - +34.7
     - +37.1 / +10.2
     - +35.6 / +9.0
   * - T6
     - +15.1
     - +46.3
     - -130.9
     - stopped
     -
   * - T7
     - +49.7
     - +35.1
     - +20.0
     - +43.7 / +10.8
     - +48.4 / +10.2

T7's worst setup paths are again the ``pf_beat_data`` pins into the ingress
skid registers, with the crossbar paths clear of them. Its global route ends
its rounds with 1,320 tracks of overflow, which the detailed router clears
with no violation left. The outlines of E4 and T7 are those frozen with the
RTL (232.146 x 93.96 um and 484.272 x 322.92 um), and the bump file that the
top's floorplan writes is unchanged.

.. _clean_signoff:

clean_signoff
-------------

``make signoff`` ran twice from a clean clone, each time with ``build/`` a
link to an empty cache folder, ``THREADS=8`` and ``SIGNOFF_FLAGS=--record``.
It builds both levels from the RTL to GDS, signs off the engine and then the
top, and runs the project's checks on their netlists and parasitics.

The first run, at commit 3e551d1, gave SIGNOFF PASS at both levels (S5 and
S6), and its checks (C2) stopped at flat timing:

::

   mode   corner  setup ns   hold ns  ports setup  ports hold
   func   SS         0.076     0.002        0.076       0.002  ok
   func   FF         0.418    -0.001        0.212      -0.001  FAIL
   shift  SS         0.852     0.002        0.852       0.002  ok
   shift  FF         0.975    -0.001        0.975      -0.001  FAIL

   Startpoint: u_engine3/u_verdict.vrd_data[10]$_DFFE_PP_
   Endpoint: u_collect.stream_skid_data[106]$_DFF_P_
         -0.9   slack (VIOLATED)

The scan and four-state reset checks had passed before it, and the remaining
checks, run by hand on the same outputs, passed too (flat IR 2.116% worst at
1.25 times peak, SLVT 0.6% and 0.5%, clock balance, lane-register latency).
The path is new: the collector's stream skid registers came with the
registered verdict ready. Timed at the top through the engine's FF view, the
same path read +52.5 ps:

::

   flat:  u_engine3/.../vrd_data[10] CLK->QN, INV, output buffer   132 ps from the engine's clk pin
          remap10645/Y (AO22x1)                                    13.8 ps
   view:  u_engine3/vrd_data[10] (rve_engine)                      155.0 ps
          remap10645/Y (AO22x1)                                    39.5 ps

The view's arc is 23 ps slower than flat timing, and its output slew slows
the next gate by another 26 ps, so the top's hold repair never saw this path.
A first fix raised the top's hold margin from 10 to 20 ps. It added hold
buffers elsewhere and left this path at -0.9 ps, as the view predicted. The
fix that we kept derates the engines' data arcs to 60% early in the top's ECO
rounds (``flow/eco.tcl``), for hold repair alone. On that layout sign-off's
slack run read +38.7 ps setup and +10.2 ps hold at the top, and flat timing
+10 ps hold inside and +2 ps at the ports.

The second run, at commit ade7f7e, is the one that the README reports:

.. list-table:: Clean run at ade7f7e, 4,477 s in all
   :header-rows: 1

   * - check
     - engine (S7)
     - top (S8)
   * - verdict
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 28 passed, levels included
   * - setup at SS, hold at FF
     - +102.9 ps, +13.1 ps
     - +38.7 ps, +10.2 ps
   * - static IR drop at peak (limit)
     - 0.39% VSS, 0.38% VDD (0.6%)
     - 1.67% VDD, 1.30% VSS (1.8%)
   * - power at the peak workload, TT
     - 28.1 mW
     - 169.0 mW, engines included
   * - clock skew at the port registers, SS
     - 17.3 ps
     - 43.3 ps
   * - mutants, all and control
     - 30 of 30 (3 equivalent), 20 of 20
     - 28 of 30, 20 of 20 (2 equivalent)
   * - line and branch coverage
     - 100%, 100%
     - 99.7%, 99.5%
   * - goals
     - outline 21,812 um²
     - pass interval 380, read rate 15.79, latency 7, outline 156,381 um²

The four goals with a bound at the top (pass interval, read rate, verdict
latency and outline) were all judged. The project's checks on these runs (C3)
all passed: 20 scan chains shifted with no wrong bit (the longest 1,499
flip-flops), no control output was unknown after reset at either level, flat
timing read +75 ps setup at SS and +10 ps hold at FF (+2 ps at the ports),
flat IR at 1.25 times peak 2.12% worst against 3%, the SLVT share 0.6% and
0.5%, the clock balance within its window at SS and FF, and the lane-register
latency probe agreed with ``LAT_MAX`` in all twelve runs. The lock check was
not applicable in the clean clone, which has no locked copy beside it, and
``signoff lock`` passes in the working checkout. The sign-off reports are
excerpted in ``runs/excerpts/rve_engine.signoff3.txt``,
``rve_top.signoff3.txt`` and ``checks_final.txt``, and the figures are in
``runs/signoff.csv``, written by ``--record``.

``make handoff`` then ran in the same clone on S7 and S8. It found every file
that the two runs judged unchanged, wrote the top's views and the SDC of each
level, mode and corner, and timed each database with its hand-off SDC within
0.0 ps of the project's constraints at every port (worst setup +38.7 ps and
hold +10.2 ps at the top, as S8). Its IR maps are committed as
``doc/images/ir_*.png``.

The engine of the second run is byte for byte that of the first (the same
final DEF), so its figures are the same. The top changed only through the
ECO rounds, and its setup fell from +48.4 to +38.7 ps because the hold
buffers after the engines' ``vrd_valid`` lengthen the path into the latency
monitor.

.. _drc_windows:

drc_windows
-----------

Sign-off runs the kit's DRC deck on a sample of the die's windows, 48 of the
engine's 240 and 324 of the top's 1,617, and ``--seed`` draws others. We ran
further draws with ``signoff run --only drc --seed N``, each with its own
``--out``, on the final GDS of the same layouts as S7 and S8, which are also
those of the release runs S9 and S10 (the DEFs are byte for byte the same,
and the GDS files differ only in their time stamps). ``flow/drc_windows.py``
places each drawn clip on the window grid and counts the union:

.. list-table:: DRC windows covered (``flow/drc_windows.py --def``)
   :header-rows: 1

   * - level
     - draws
     - windows covered
     - windows with logic cells covered
     - violations
   * - engine
     - S9 and seeds 2 to 15 (15 draws of 48)
     - 125 of 240 (52%)
     - 113 of 127 (89%)
     - 0
   * - top
     - S10 and seeds 2 to 14 (14 draws of 324)
     - 1,330 of 1,617 (82%)
     - 347 of 361 (96%)
     - 0

A clip whose busiest layer does not centre on its window can land on the
same grid cell as another, so the counts are lower bounds (S10's 324 clips
gave 316 cells).

The draws favour windows with cells in them, so further seeds mostly drew
windows already checked. The engine's coverage levelled off near half of the
die, with one to three new windows a draw at the end. Its uncovered windows
are mostly the empty east end of the core, which holds only fill and taps,
and the rule macros, which are black boxes. At the top a draw takes about 55
minutes, or 58 with four side by side, and the last four draws added 32 to
37 windows each. More than half of the top's die lies over the four engines,
whose layout is the engine's own GDS and is sampled by the engine's draws.
No draw found a violation. Each run also set aside the markers of the rules
that stock blocks break (about 24,000 in the engine's draws and 233,000 to
240,000 in the top's), as sign-off does.

Not checked: the windows that no draw reached, 115 of the engine's 240 and
287 of the top's 1,617, among them 14 engine windows and 14 top windows that
hold logic cells. DRC coverage stays an open item.

.. _latency_rule:

latency_rule
------------

The lane probe's rule for an uncontended verdict let a verdict wait behind
any verdict of its own engine. Probe runs outside the bench lists, on the RTL
of 59087d1 (the signed-off RTL), found two faults with it, both in
``backpressure``:

::

   +test=backpressure +seed=11, three slots
   ERROR 24302.2 ns cycle 21854: LAT_MAX is 6, the lanes gave 7
   +test=backpressure +seed=40, three slots
   ERROR 16007.9 ns cycle 14395: candidate 525: uncontended verdict 8 cycles after its lane edge, expected 5 to 7

With seed 11 a verdict of engine 0 won the collector's rotation at the
fourth edge after the lane edge, which sent three tied verdicts of engine 2
through the collector's stream skid, a held port and the engine's spare
register. They still left on time, and the probe
counted the last at 7 cycles, but the latency monitor leaves out any verdict
that waited on its way. With seed 40, engine 2 was still draining verdicts
that a stall had held for 135 to 145 cycles when its next pass's verdicts
were due, and the first of those left 8 cycles after its lane edge, behind
three of the backlog. The rule allowed that, against its own bound of
4 + ``SLOTS``.

The rule now counts a verdict as contended when one that leaves ahead of it
in its window is contended, and the interface specification (section
Latency) states it so. An uncontended verdict then has only verdicts of its
own pass ahead of it, which gives the bound of 4 + ``SLOTS``. The probe also
reads the collector's monitor as each verdict leaves and fails unless both
class it alike and take the same latency. The RTL did not change.

.. list-table:: Lane probe on the RTL of 59087d1
   :header-rows: 1

   * - runs
     - first rule
     - present rule, monitor compared per verdict
   * - bench lists, three slots (12)
     - pass
     - pass
   * - ``backpressure`` seeds 1 to 80, three slots
     - seeds 11 and 40 fail
     - all pass
   * - 51 further runs of the other tests, three slots (seeds 101 to 106,
       and 101 to 103 of ``intervals`` and ``cuts``)
     - not run
     - all pass
   * - bench lists, five slots (12, ``make check-slots``)
     - ``backpressure`` seed 7 fails (LAT_MAX 6, the lanes 7)
     - pass, largest latency 9, passes 382 cycles apart
   * - ``backpressure`` seeds 1 to 40 and nine further runs, five slots
     - not run
     - all pass

``make check-latency`` now adds seeds 11 and 40 to the bench's twelve runs,
and ``make check-latency-bad`` must also fail on a collector that counts a
verdict from a stream skid as uncontended (``tests/cases/latency_contended.sed``),
which it did on ``backpressure`` seed 7 with ``contended by this rule,
uncontended by the latency monitor``. The five-slot runs needed two changes to
the testbench that leave three slots exactly as before (the candidate table
grows with ``SLOTS``, and the backpressure stall phase loads ``SLOTS`` + 1
rules), and the twelve probe logs at three slots were the same before and
after them. That the monitor agrees with the rule on every verdict rests on
these runs and is not proved.

.. _release:

release
-------

Release 1.0 is commit bf8520c. It was built from a clean clone, with
``build/`` a link to an empty cache folder, by ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` (4,523 s) and then ``make handoff`` (550 s). Under
``--release`` sign-off fails on any open item and holds the main figures to
``runs/signoff.csv``, which the ``--record`` run at ade7f7e wrote. Both
levels were rebuilt from the RTL, and their final DEFs are byte for byte
those of ade7f7e (S7 and S8), because the commits between changed only the
testbench, the project's checks and documents. The figures therefore match
the record (the engine's cell area of 5,018.45 um² reads 5,018.5 against
5,018.4 recorded, a rounding), and ``runs/signoff.csv`` is unchanged.

.. list-table:: Release run at bf8520c
   :header-rows: 1

   * - check
     - engine (S9)
     - top (S10)
   * - verdict
     - SIGNOFF PASS, 28 passed, release
     - SIGNOFF PASS, 29 passed, release
   * - record (figures against ``runs/signoff.csv``)
     - 20 of 20 within tolerance
     - 21 of 21 within tolerance
   * - setup at SS, hold at FF
     - +102.9 ps, +13.1 ps
     - +38.7 ps, +10.2 ps
   * - static IR drop at peak (limit)
     - 0.39% VSS, 0.38% VDD (0.6%)
     - 1.67% VDD, 1.30% VSS (1.8%)
   * - power at the peak workload, TT
     - 28.1 mW
     - 169.0 mW, engines included
   * - clock skew at the port registers, SS
     - 17.3 ps
     - 43.3 ps
   * - mutants, all and control
     - 30 of 30 (3 equivalent), 20 of 20
     - 28 of 30, 20 of 20 (2 equivalent)
   * - line and branch coverage
     - 100%, 100%
     - 99.7%, 99.5%
   * - goals
     - outline 21,812 um²
     - pass interval 380, read rate 15.79, latency 7, outline 156,381 um²

The checks not applicable were the lock check (no locked copy beside a
clean clone), frozen (nothing frozen), antenna (ASAP7 has no antenna rules),
rebuilt (no committed view) and faults (none listed), and at the engine the
levels check, which belongs to the top. The project's checks (C4) all
passed: 20 scan chains with no wrong bit, no unknown control output after
reset at either level, flat timing +75 ps setup at SS and +10 ps hold at FF
(+2 ps at the ports), flat IR at 1.25 times peak 2.12% worst against 3%, the
SLVT share 0.6% and 0.5%, the clock balance at SS and FF, the lane probe on
the twelve bench runs and two more with the monitor agreeing on every verdict,
and the bench at five slots (largest latency 9, passes 382 cycles apart).

``make handoff`` found every judged file unchanged and wrote all views. The
hand-off SDC timed both databases within 0.0 ps of the project's constraints
in all twelve level, mode and corner sessions. The layout pictures that
``make pictures`` drew from these DEFs and the hand-off's IR maps are byte for
byte the committed ``doc/images`` files. The reports are excerpted in
``runs/excerpts/rve_engine.release.txt``, ``rve_top.release.txt``,
``checks_release.txt`` and ``handoff_release.txt``.

