=============
Design review
=============

The plan was reviewed by working concrete cases through it and recomputing
its budgets (R1 to R8), and the revised plan was reviewed again in the same
way (S1 to S6). T1 is a later change to the verdict stream, R9 to R11
review the plan of release 1.3, which takes engines out of service, and T2
and T3 are faults found after release 1.2, mended or checked in release
1.2.1. Each row gives the failing case, its severity, the fix now in the RTL
and the specification or the reason for none, and the testbench run or check
that covers it. Runs are
named by their ``test`` argument, and every run named here is in the bench
lists that sign-off runs. With the RTL and testbench as they stand, all twelve
testbench runs pass. The sign-off checks named in S4 and S6 passed in the last
whole sign-off run of each level, as the run table records, and the insertion
delays of S6 are entered in the integration notes.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 30

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R1
     - With ``SLOTS`` = 4 and beats requested only after the rule fetch,
       passes start 388 cycles apart (limit 383) and the block reads
       15.46 bytes a cycle (limit 15.5).
     - high
     - The engine collects the next pass while one runs and reads ahead
       across the pass boundary, with each beat FIFO entry kept for its own
       pass. Only the rule fetch separates passes, 374 + ``SLOTS`` + 3
       cycles, 380 at three slots.
     - ``workload`` (pass cycles and read bytes per cycle against 383 and
       15.5, measured 380 and 15.79), ``passes`` (back-to-back passes on one
       engine, fails on an interval above 383)
   * - R2
     - A pass with windows [0, 100) and [0, 1,500) held the short window's
       verdict for 356 cycles, and the fifth of five tied verdicts left
       at +10.
     - high
     - Each verdict leaves once the pass is past its window, in window-end
       order. Match detect moved onto the state register and the collector's
       input register went, so verdicts leave at +5 to +4 + ``SLOTS``, +7 at
       three slots.
     - ``workload`` and ``passes`` (``LAT_MAX``, the largest uncontended
       latency of the run, checked within 5 to 4 + ``SLOTS``, measured 7),
       ``passes`` (mixed window ends in one pass, and ends in one group).
       The lane probe (below) checks every uncontended verdict of the twelve
       runs and two more, and ``make check-slots`` runs the twelve at five
       slots, where the last of five tied verdicts leaves at +9 and passes
       start 382 cycles apart.
   * - R3
     - Counted from the bank read of the last beat, a verdict leaves 9 to 12
       cycles later, and 15 to 18 with read-ahead.
     - decision
     - The count starts at the edge at which the lane registers take the
       group holding the window's last byte. No change beyond R2.
     - the interface specification (section Latency), and ``workload`` and
       ``passes``, which check ``LAT_MAX``. The lane probe counts from the
       lane edge itself and must agree with ``LAT_MAX`` in every run.
   * - R4
     - Sixteen packets without a fast-pattern hit fill every slot in 1,504
       cycles and hold ``pf_beat_ready`` low for good.
     - high
     - Every packet sends exactly one ``last`` candidate, and a release-only
       candidate (length 0) frees the slot without a verdict.
     - ``passes`` (20 packets in a row without hits, then packets without
       hits between packets with candidates)
   * - R5
     - Handle 21 (100 bytes) reuses slot 5 after a 1,500-byte packet, and a
       window [60, 260) is checked against bytes left by the old packet.
     - high
     - The slot table keeps each packet's length, and the dispatcher clips
       every window to it before the pass is sent. A window that starts at or
       past the end gets NO_MATCH without a pass.
     - ``corner`` (rules planted in stale bytes past the end of a 100-byte
       packet that reuses a 1,500-byte packet's slot, windows at the field
       limits of a 2,048-byte packet)
   * - R6
     - After a core reset in mid-packet, beat 41 of handle 37 lands at offset
       0 and handle 36's candidates later match against packet 52.
     - high
     - Slots record the full handle and their state, the ingress drops beats
       until a SOP, and stale candidates get STALE.
     - ``core_reset`` (core reset alone in mid-packet with the pre-filter
       still sending and the packet's candidates sent after it, between
       packets, at a random time, and an AHB access as each reset ends)
   * - R7
     - Rewriting valid rule 300 quarter by quarter leaves it torn for about
       240 ns, and a core reset between two writes of a quarter stores zeros.
     - high
     - Rules are staged in a 512-bit register and written by a commit burst
       that no fetch can split. An incomplete staging register makes the
       commit fail with ERROR.
     - ``ahb`` (a rule rewritten ten times while passes fetch it, a commit
       with three of sixteen words staged), ``core_reset`` (core reset
       between staging writes), ``fabric_reset`` (commit cut by a fabric
       reset leaves the old or the new rule whole)
   * - R8
     - With one in-order queue, packets for engine 0 ahead of a packet for
       engine 1 leave three engines idle, down to 3.9 bytes a cycle.
     - medium
     - The queue macro holds one 16-entry ring per engine, and slots are
       freed by a count of open candidates.
     - ``passes`` (three packets for engine 0 queued ahead of one for engine
       2, whose verdict must come before engine 0's second pass),
       ``workload`` (engines in random order, read bytes per cycle)
   * - S1
     - A candidate that arrives while its SOP beat waits in the beat skid
       buffer for a busy slot is checked against the slot's old packet and
       retired as stale, and the packet's slot then never frees because its
       ``last`` candidate is gone.
     - high
     - The ingress exports the handles of the SOP beats in its skid buffer,
       and a candidate with such a handle waits at its ring head until its
       packet has the slot. Open candidates are counted per slot and handle
       bit 4, so the waiting packet's candidates do not hold the old
       packet's slot.
     - ``corner`` (a 10-byte packet whose slot is held by a 2,048-byte pass,
       its only candidate sent while its SOP beat waits),
       ``backpressure`` (random traffic with slots held by a stalled
       ``vd_ready``)
   * - S2
     - Rule ``AB`` then ``CD`` at distance 4 and within 8 on
       ``ABxxABxxABxxCD``. Counting the window from the latest end, the first
       end, or the first end until it expires all give NO_MATCH, although
       ``CD`` starts 6 bytes after the middle end.
     - high
     - A start counts from every earlier end. Each of contents 1 to 3 keeps
       two pending intervals, which merge when they touch, and a verdict
       without a match after a dropped end is UNDECIDED.
     - ``corner`` (both worked examples of the interface specification,
       further repeated contents, ends that open starts within one group, and
       the touch test of two intervals at every gap of 1 to 12 bytes and every
       lane, for contents 1 to 3), ``intervals`` (dense rules and payloads
       that fill and overflow the intervals, with ``entries`` ends in every
       set of lanes of a group, and with ``sweep`` content ends at every
       position and lane), ``match`` (random rules), all against the
       reference model
   * - S3
     - A ring holds 16 candidates and the skid buffer 2 more, all of a packet
       that is not complete. If the pre-filter then holds back that packet's
       beats while ``pf_cand_ready`` is low, neither channel moves again.
     - high
     - No change to the RTL. The interface specification requires the
       pre-filter to keep sending a started packet's beats while
       ``pf_cand_ready`` is low, and candidates while ``pf_beat_ready`` is
       low.
     - ``corner`` (24 candidates for one engine ahead of the EOP beat with
       the beat channel slowed; the run fails unless the candidate channel
       stalls while beats still flow)
   * - S4
     - ``rst_n`` falls just before a clock edge during a commit of rule 300.
       The asynchronous stage feeds the synchronous reset of every register,
       so the rule port's address register takes the reset at that edge and
       its write strobe one edge later, and a quarter is written into rule
       256.
     - high
     - Two plain flip-flops behind each synchronizer's two asynchronous
       stages align the assertion to the clock as well. The reset takes
       effect at the third edge and ends with the fourth edge after release.
       The ready flip-flops take an early copy from the first plain stage.
     - ``core_reset`` (ready outputs checked low from edge 3 after ``rst_n``
       falls through edge 4 after it rises, and ``vd_valid`` after edge 3),
       ``fabric_reset`` (AHB slave checked idle in reset), the sign-off
       crossing check on ``rst_n`` and ``hresetn``
   * - S5
     - A fabric reset while the core works on an access. The old request's
       acknowledge arrives after the reset and completes the next AHB access
       with the wrong read data, or as a write that never happened.
     - high
     - The core copies the request's address and data and exports busy.
       After a fabric reset the bridge waits until the synchronized busy and
       acknowledge are both low, and those synchronizers reset to 1.
     - ``fabric_reset`` (a fabric reset at ten points of a write or read
       handshake, each followed by an access in the first cycle after it, and
       a commit cut by a fabric reset)
   * - S6
     - The ingress budget of 389 ps was taken from the clock pin, so the
       tree's insertion delay to the port registers came out of it and left
       too little for the pin-to-register path.
     - medium
     - No change to the RTL. The interface specification counts port delays
       from the mean clock arrival at the port registers, the integration
       notes give the insertion delay per corner, and the port registers sit
       at the pins.
     - sign-off timing of ``func`` and ``shift`` at the slow and fast
       corners, and the insertion delays entered in the integration notes.
       No testbench run can show a port budget.
   * - T1
     - ``vd_ready`` and each engine's ``vrd_ready`` reached register enables
       through logic (the collector's grant and the engine's queue pop)
       before any flip-flop, where every input must first go into a
       flip-flop, and ``vrd_ready`` started the engine's worst setup path.
     - medium
     - The collector gives each engine stream a skid register and drives
       ``vrd_ready`` from a flip-flop, the engine has a spare register behind
       its verdict port, and the latency monitor reads ``vd_ready`` one edge
       late. ``vd_ready`` now only selects the load of the ``vd`` register and
       its skid register. The ``vd_*`` protocol and the uncontended latency
       are unchanged.
     - ``backpressure`` (after its random traffic, four stall phases on a
       full verdict stream: ``vd_ready`` low for one cycle every 2 to 10
       cycles, stalls of 60 to 400 cycles, ``vd_ready`` toggling every cycle,
       and ``vd_ready`` falling in the cycle in which a verdict is offered;
       each phase checks that every verdict crosses the port exactly once),
       together with the checks of every run that ``vd_valid`` and
       ``vd_data`` hold while ``vd_ready`` is low and that every verdict
       matches the model in content and order. The lane probe checks that
       the uncontended latency did not change.
   * - R9
     - An OFF verdict needs a new code on the verdict path. The retire
       register's code bits 29 and 30 have held 0 since release 1.0, so a
       synthesis that saw them as constants would have left the collector's
       select without their retire terms, and a patch of the dispatcher
       alone would then send OFF as code 4, STALE.
     - high
     - OFF is code 6, so only bit 30 gains a retire term (bit 31 already
       carries STALE). Synthesis keeps every register, and the release
       netlist was read: the collector's bit-30 select (one AO221) already
       takes the retire register's bit 30 with the retire grant, and it feeds
       ``vd_data[30]``, ``skid_data[30]`` and the code compare of the
       ``STALE`` and ``UNDECIDED`` counters. The patch therefore changes the
       dispatcher's side only, and the collector's netlist stays as it is.
     - ``ahb,off_checks`` and ``match,off_engines`` (every OFF verdict
       checked for code 6 and offset 0, counters checked not to count it),
       and the project's equivalence proof of the ECO's netlist against the
       patched RTL, which fails on a copy whose bit 30 lost the OFF term
   * - R10
     - A core reset in mid-reload clears ``ENGINE_OFF``. Software that polls
       only the busy bit and then commits reloads a rule while the engine is
       back in service, and the commit that the reset cut leaves its rule
       undefined.
     - high
     - The procedure in the interface specification reads the bit on every
       poll and once after the last commit, and restarts the reload when
       the bit reads 0.
     - ``core_reset,off_reload`` (a core reset between two commits of a
       reload; the procedure sees the bit cleared and reloads again, and
       the run fails on release 1.2's RTL)
   * - R11
     - A packet whose only candidate, marked ``last``, goes to an engine that
       is off never has its last candidate taken if an OFF retire is not
       counted as checks 3 and 4 count it, and its slot stays in use. After
       16 such packets ``pf_beat_ready`` stays low for good.
     - high
     - An OFF retire counts as answered, and an OFF retire of a ``last``
       candidate marks the packet's last candidate taken, so the slot is
       freed.
     - ``ahb,off_checks`` (packets whose only candidate, marked ``last``,
       goes to an engine that is off, followed by more than 16 packets; it
       catches a copy in which an OFF retire does not mark the last
       candidate taken)
   * - T2
     - After a long ``vd_ready`` stall an engine drains its contended
       verdicts one a cycle with the queue able to push, and the verdicts of
       its next passes arrived behind them unmarked. ``LAT_MAX`` took their
       age, which held the wait behind the backlog: 8 at three slots, up to
       12 at five, above 4 + ``SLOTS``.
     - low
     - The verdict queue marks an arriving verdict contended when any
       verdict already in the queue is contended (every valid entry is ahead
       of it). No verdict, order or counter changes.
     - ``passes`` (six drained-backlog cases, ``LAT_MAX`` at most
       4 + ``SLOTS``), ``make check-backlog-bad`` at three and five slots,
       lane probe in ``make check-latency`` and ``make check-slots``
   * - T3
     - The qualified crossings of the AHB bridge rest on its data holding
       still under the request and the acknowledge, and nothing checked it.
       A read data register loaded again under the acknowledge survived the
       top's mutant run, and in silicon a read could return bits of two
       values.
     - medium
     - None in the RTL, which holds the data as required. The bench checks
       the hold in every simulator run on the RTL; sign-off's own bench
       stays at the ports (note 1 under Mutants).
     - bridge hold check in ``make check-latency``, ``make check-slots`` and
       ``make eco-bench``; ``make check-bridge-hold-bad``

Lane probe
==========

The edge at which an engine's lane registers take a group is inside the
engine, so the testbench alone can only read the block's own figure,
``LAT_MAX``. In the workload run it also checks that figure against the
verdicts it sees: every pass there has ``SLOTS`` windows that end together,
and for a pass with no other engine's verdict near its own and ``vd_ready``
always high, the verdicts must leave on consecutive cycles and ``LAT_MAX``
must be exactly 4 + ``SLOTS``.

``rve_latency_tb`` is a second top that holds the testbench and watches the
lane registers of every slot. For each engine verdict it takes the edge at
which the lanes took the group holding the window's last byte, and the edge
at which ``vd_data`` first shows the verdict with ``vd_valid`` high. A verdict
is uncontended when, from 5 cycles after its lane edge up to its own edge, no
verdict was held by a low ``vd_ready`` and every verdict loaded into ``vd``
was an uncontended one of its own engine, as the interface specification
(section Latency) defines it. Every uncontended verdict must take 5 cycles
plus one for each of those, and at most 4 + ``SLOTS``. The probe also reads
the collector's latency monitor as each verdict leaves, and the monitor must
class the verdict the same way and, for an uncontended one, take the same
latency. The largest uncontended latency since the last clear or core reset
becomes the run's ``verdict_latency_cycles``, and ``LAT_MAX`` must equal it
wherever the testbench reads it and at the end of every run.

The probe reaches inside the design, which the sign-off bench may not do
because it also runs on the netlists, so it runs on the RTL with
``rve_latency_tb`` as its top. ``make check-latency``, which CI and ``make
signoff`` run, takes the twelve runs of the bench lists and two more
``backpressure`` seeds (11 and 40). It must fail on a collector that reports
one cycle short and on one that counts a verdict from a stream skid register
as uncontended (``make check-latency-bad``). ``make check-slots`` runs the
same twelve runs on a copy of the RTL with ``SLOTS`` = 5, where the largest
uncontended latency must be exactly 9, and must fail on the RTL left at three
slots (``make check-slots-bad``). The ``passes`` run ends with six cases in
which one engine's verdicts drain behind a stall while those of its next
passes come due, and ``LAT_MAX`` must stay within 4 + ``SLOTS``. ``make
check-backlog-bad`` must see them fail, at three and five slots, on a
verdict queue that marks an arriving verdict contended only while its spare
register is full.

The rule was narrower at first. It let a verdict count as uncontended behind
any verdict of its own engine, and the monitor disagreed with it in two ways,
both under ``backpressure`` with seeds outside the bench lists. With seed 11
a verdict of engine 0 won the collector's rotation at the fourth edge after
the lane edge, which pushed three tied verdicts of engine 2 through the
stream skid, a held port and the spare. They still left on time, so the
probe measured 7 where ``LAT_MAX`` read 6. With seed 40 a verdict left 8
cycles after its lane edge, behind three verdicts of earlier passes that a
stall had held for over 130 cycles, which broke the rule's own bound of
4 + ``SLOTS``. The monitor had left both groups out. Counting a verdict behind
a contended one of its own engine as contended settles both, and the RTL was
not changed. On the frozen RTL with the present probe, 80 ``backpressure``
seeds and 51 further runs of the other tests at three slots, and 40
``backpressure`` seeds and 21 further runs at five slots, all passed, with
the monitor agreeing with the probe on every verdict. The agreement is shown
by these simulations, not proved.

The table gives the runs of ``make check-latency`` on the RTL as last changed
at commit 59087d1. The verdict counts cover the whole run,
and the two latency columns start again where a run clears ``LAT_MAX``
(``ahb``) or resets the core (``core_reset``).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - run
     - engine verdicts
     - uncontended
     - measured
     - ``LAT_MAX``
   * - ``workload``
     - 96
     - 96
     - 7
     - 7
   * - ``match``
     - 214
     - 205
     - 7
     - 7
   * - ``intervals`` with ``entries``
     - 4,606
     - 2,091
     - 7
     - 7
   * - ``ahb``
     - 134
     - 122
     - 6
     - 6
   * - ``core_reset``
     - 89
     - 87
     - 5
     - 5
   * - ``fabric_reset``
     - 90
     - 88
     - 5
     - 5
   * - ``backpressure``
     - 1,437
     - 204
     - 6
     - 6
   * - ``passes``
     - 145
     - 74
     - 7
     - 7
   * - ``corner``
     - 3,471
     - 1,812
     - 7
     - 7
   * - ``intervals`` with ``sweep``
     - 1,039
     - 939
     - 7
     - 7
   * - ``cuts``
     - 7,368
     - 3,557
     - 7
     - 7
   * - ``intervals`` with ``sparse``
     - 3,335
     - 2,799
     - 7
     - 7
   * - ``backpressure``, seed 11
     - 1,449
     - 236
     - 6
     - 6
   * - ``backpressure``, seed 40
     - 1,428
     - 205
     - 7
     - 7

Mutants
=======

Sign-off draws 30 mutants over all modules and 20 more in control logic, at
each level. The draw follows the RTL text, so the same mutants were drawn
before and after the tests below were added. With them the top caught 28 of
30 and 18 of 20 in control logic (26 and 18 before), and the engine 30 of 30
and 19 of 20 (27 and 18 before). The table lists the survivors of that draw
and what answers each.

The RTL changed after that (the crossbar select registers and the removal of
the held verdicts' ages), so the clean sign-off runs drew anew. There the top
caught 28 of 30 and 20 of 20, two more in control logic being proved
equivalent, and its survivors were ``rve_csr.sv:269`` and ``rve_slot.sv:315``
again, both answered by notes 1 and 2. The engine caught 30 of 30, three more
proved equivalent, and 20 of 20 (runs S5 and S6 in the run table).

.. list-table::
   :header-rows: 1
   :widths: 10 26 36 28

   * - level
     - place
     - change
     - answer
   * - top
     - ``rve_rule_decode.sv:64``
     - engine 0 reads the flag span >= 7 of content 3 as 0
     - ``corner``, touch sweep
   * - top
     - ``rve_engine_verdict.sv:185``
     - engine 3 adds its reserved positions with bit 2 cleared
     - ``backpressure``, stall phases
   * - top
     - ``rve_csr.sv:269``
     - the read data register loads in every state but EXEC
     - bridge hold check (note 1)
   * - top
     - ``rve_slot.sv:315``
     - an end of content 3 at position 0 fires in one lane of slot 2
     - argument 2
   * - top
     - ``rve_payload_buffer.sv:108``
     - a bank's rotation starts at engine 2 after a core reset
     - argument 3
   * - top
     - ``rve_collect.sv:65``
     - bit 2 of the stream skid's age is stuck at 1
     - register removed (note 4)
   * - engine
     - ``rve_slot.sv:381``
     - slot 1, content 1: the touch test of a lane 3 end after lane 0 and
       2 ends always passes
     - ``intervals +entries``
   * - engine
     - ``rve_slot.sv:520``
     - slot 0, content 3: the older entry loses its lower bound when lanes 1
       and 2 both make entries
     - ``intervals +entries``
   * - engine
     - ``rve_slot.sv:380``
     - slot 2, content 3: a lane 3 end does not see the entry that lane 2
       made
     - ``intervals +entries``
   * - engine
     - ``rve_slot.sv:567``
     - slot 1, content 3: the older entry's upper bound select never loads
     - ``intervals +entries``
   * - engine
     - ``rve_engine_verdict.sv:34``
     - bit 1 of the spare register's age is stuck at 1
     - register removed (note 4)

The span mutant is a single bit. The slot reads the flag span >= 7 of a
content only when two ends of the content before it lie exactly 8 bytes
apart, in one lane two groups apart, and this one belongs to content 3 of
engine 0. A case with ends of content 0 at bytes 0, 2 and 8 and content 1 at
distance 20 and within 21 reads the flag span >= 1 of content 1, so it passed
on the mutant. The touch sweep of ``corner`` puts three ends of content
k - 1 (k = 1 to 3) with every gap of 1 to 12 bytes at all four alignments, in
every slot of every engine, with a span on each side of the touch limit, so
each touch flag of each content is read both ways.

The entry cases of ``intervals +entries`` put ends of content k - 1 in every
set of lanes of one group, with and without an older end, for rules whose
content k can never start (distance above within, with "x" on every later
byte), whose limits are equal, and for an entry that is pushed down while
still needed three groups later. A content that can never start still takes
entries, so a wrong bound or select shows as a MATCH and a wrong drop as a
change between NO_MATCH and UNDECIDED.

The first survivor below is a real fault that no test at the ports can
see. The others change no output that the interface specification fixes.

1. The read data register crosses into ``hclk``, so it must hold still from
   the acknowledge until the request falls. The mutant loads it again in
   every core cycle after EXEC, while the acknowledge is high and the
   ``hclk`` side copies it, so in silicon its 32 bits can change under that
   copy and a read can return bits of two values. In zero-delay simulation
   every read still returns one core edge's value, which the interface
   allows. The bench's bridge hold check fails any change of
   ``bridge_rdata`` or ``bridge_error`` while the acknowledge is high, and
   of ``bridge_addr``, ``bridge_write`` or ``bridge_wdata`` while the
   request is high, in every run of the simulator on the RTL, and
   ``make check-bridge-hold-bad`` sees it fail on this mutant. Sign-off
   builds the bench on a flattened netlist for its mutants and keeps it at
   the ports, where the check cannot look, so there the mutant still
   survives.
2. Position 0 starts content 0 in every valid rule word, so its content
   index is 0 and the mutated term, which needs index 3 there, never fires.
   A word without a start at position 0 breaks the content rules, and its
   verdict is not specified.
3. The reset value of a bank's rotation pointer only decides which engine's
   read goes first at that bank's first conflict after a core reset. The
   interface states the rotation but not where it starts, and says that only
   timing changes, which no verdict, order within an engine or counter
   shows.
4. A verdict that waited in the collector's stream skid register or in the
   engine's spare register always counts as contended, and the collector
   reads the age only of uncontended verdicts. The age that those registers
   carried reached neither ``LAT_MAX`` nor a pin of the block, so the
   registers served no function and were taken out of the RTL, together with
   the age step of a held engine port. The design was not changed for the
   mutants themselves, which only showed that the registers did nothing.
