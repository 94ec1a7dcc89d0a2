=============
Design review
=============

The plan was reviewed by working concrete cases through it and recomputing
its budgets (R1 to R8), and the revised plan was reviewed again in the same
way (S1 to S6). Each row gives the failing case, its severity, the fix now in
the RTL and the specification or the reason for none, and the testbench run or
check that covers it. Runs are named by their ``test`` argument. With the RTL
and testbench as they stand, all twelve testbench runs pass. The sign-off
checks named in S4 and S6 passed in the last whole sign-off run of each
level, as the run table records, and the insertion delays of S6 are entered
in the integration notes.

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
       The testbench runs three slots only.
   * - R3
     - Counted from the bank read of the last beat, a verdict leaves 9 to 12
       cycles later, and 15 to 18 with read-ahead.
     - decision
     - The count starts at the edge at which the lane registers take the
       group holding the window's last byte. No change beyond R2.
     - the interface specification (section Latency), the age carried by
       every engine verdict, and the runs of R2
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
       further repeated contents and ends that open starts within one group),
       ``intervals`` (dense rules and payloads that fill and overflow the
       intervals, and with ``sweep`` content ends at every position and
       lane), ``match`` (random rules), all against the reference model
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
       corners, and the insertion delays entered in the integration notes
