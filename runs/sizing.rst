Sizing: rule slots per engine
=============================

We synthesized the engine at each allowed value of ``SLOTS`` with one
script, against the slow-corner LVT libraries and the rule macros' view, at a
1.111 ns clock with 33 ps of uncertainty. Only the package constant changed
between the runs.

.. list-table::
   :header-rows: 1

   * - ``SLOTS``
     - engine cells
     - pass interval (1,500 bytes)
   * - 3
     - 27,736
     - 380 cycles
   * - 4
     - 36,261
     - 381 cycles
   * - 5
     - 45,672
     - 382 cycles

Each further slot costs 8,500 to 9,400 cells. Taking the slots out of the
count, the rest of the engine is about 2,000 cells. Of a slot, about 3,350
cells are the two pending intervals kept for each of contents 1 to 3, which
the design review's case on repeated contents called for.

Three slots come nearest the 25,000 cells planned, so we set ``SLOTS`` to 3.
Every pass interval stays within the 383-cycle goal, and the worst tie of
three verdicts in one group leaves at +7, within the bound of 9.

The project's synthesis (``make synth``) of the committed RTL at three slots
then gave 28,817 cells, 5,645 of them registers, for the engine and 16,917
for the top's own logic. The top is 30% over its estimate of 13,000, mostly
in the payload crossbar, the dispatcher and the 512-bit staging register. Both
stay inside the ceilings that the limits set.
