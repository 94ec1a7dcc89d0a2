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
