=============
Design review
=============

The plan was reviewed by working concrete cases through it and recomputing
its budgets, in two rounds (R and S). Each row gives the failing case, its
severity, the fix now in the specification and the testbench run or check that
covers it. Runs are named by their ``test=`` argument. None of these runs or
checks has been made yet, so every row is open.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 28 25 7

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - With ``SLOTS`` = 4 and beats requested only after the rule fetch,
       passes start 388 cycles apart (limit 383) and the block reads
       15.46 bytes a cycle (limit 15.5).
     - high
     - The engine holds the next descriptor and reads ahead across the pass
       boundary, with beats tagged by pass, so passes are
       374 + ``SLOTS`` + 3 cycles apart.
     - ``test=workload`` (pass cycles and read bytes per cycle against their
       limits), ``test=passes`` (back-to-back passes on one engine)
     - open
   * - R2
     - A pass with windows [0, 100) and [0, 1,500) held the short window's
       verdict for 356 cycles, and the fifth of five tied verdicts left
       at +10.
     - high
     - Each verdict leaves once the pass is past its window, in window-end
       order. Match detect moved onto the state register and the collector's
       input register went, so verdicts leave at +5 to +4 + ``SLOTS``.
     - latency check on every uncontended verdict in every run,
       ``test=workload`` (largest latency), ``test=passes`` (mixed window
       ends, also built with ``SLOTS`` = 5)
     - open
   * - R3
     - Counted from the bank read of the last beat, a verdict leaves 9 to 12
       cycles later, and 15 to 18 with read-ahead.
     - decision
     - The count starts at the edge at which the lane registers take the
       group holding the window's last byte. No change beyond R2.
     - the runs of R2, and ``LAT_MAX`` read in ``test=workload``
     - open
   * - R4
     - Sixteen packets without a fast-pattern hit fill every slot in 1,504
       cycles and hold ``pf_beat_ready`` low for good.
     - high
     - Every packet sends exactly one ``last`` candidate, and a release-only
       candidate (length 0) frees the slot without a verdict.
     - ``test=corner_cases`` (more than 16 packets in a row without hits,
       between packets with candidates)
     - open
   * - R5
     - Handle 21 (100 bytes) reuses slot 5 after a 1,500-byte packet, and a
       window [60, 260) is checked against bytes left by the old packet.
     - high
     - Windows are clipped to the packet length, and a window that starts
       past the end gets NO_MATCH.
     - ``test=corner_cases`` (contents placed in stale bytes past the end,
       windows at the field limits)
     - open
   * - R6
     - After a core reset in mid-packet, beat 41 of handle 37 lands at offset
       0 and handle 36's candidates later match against packet 52.
     - high
     - Slots record the full handle and their state, the ingress drops beats
       until a SOP, and stale candidates get STALE.
     - ``test=reset_core`` (core reset alone in mid-traffic, an access in the
       first cycle after it)
     - open
   * - R7
     - Rewriting valid rule 300 quarter by quarter leaves it torn for about
       240 ns, and a core reset between two writes of a quarter stores zeros.
     - high
     - Rules are staged in a 512-bit register and written by a commit burst
       that no fetch can split. An incomplete staging register makes the
       commit fail with ERROR.
     - ``test=random_rules`` (rules rewritten while passes fetch them),
       ``test=ahb`` (commit with incomplete staging), ``test=reset_core``
       (core reset between staging writes)
     - open
   * - R8
     - With one in-order queue, packets for engine 0 ahead of a packet for
       engine 1 leave three engines idle, down to 3.9 bytes a cycle.
     - medium
     - The queue macro holds one 16-entry ring per engine, and slots are
       freed by a count of open candidates.
     - ``test=workload`` with rules drawn at random over the engines
     - open
   * - S1
     - A candidate that arrives while its SOP beat waits in the skid buffer
       for a busy slot is retired as stale, and the packet's slot then never
       frees because its ``last`` candidate is gone.
     - high
     - A candidate whose handle matches a SOP taken but not yet given its
       slot belongs to that packet and waits at its ring head.
     - ``test=backpressure`` (slots held by a stalled ``vd_ready``, candidates
       sent while the next SOP waits)
     - open
   * - S2
     - Rule ``AB`` then ``CD`` at distance 4 and within 8 on
       ``ABxxABxxABxxCD``. Counting the window from the latest end, the first
       end, or the first end until it expires all give NO_MATCH, although
       ``CD`` starts 6 bytes after the middle end.
     - high
     - A match counts from every earlier end. Each content keeps two pending
       intervals that merge when they touch, and UNDECIDED is returned when
       an end was dropped and no match was found.
     - ``test=random_rules`` (repeated contents against the reference model),
       ``test=corner_cases`` (both worked examples of the interface
       specification)
     - open
   * - S3
     - A ring holds 16 candidates and the skid buffer 2 more, all of a packet
       that is not complete. If the pre-filter then holds back that packet's
       beats while ``pf_cand_ready`` is low, neither channel moves again.
     - high
     - The interface requires the pre-filter to keep sending a started
       packet's beats while ``pf_cand_ready`` is low, and candidates while
       ``pf_beat_ready`` is low.
     - ``test=backpressure`` (more than 18 candidates for one engine before
       the EOP beat)
     - open
   * - S4
     - ``rst_n`` falls just before a clock edge during a commit of rule 300.
       The asynchronous stage feeds the synchronous reset of every register,
       so the rule port's address register takes the reset at that edge and
       its write strobe one edge later, and a quarter is written into rule
       256.
     - high
     - Two plain flip-flops behind each synchronizer's asynchronous stages
       align the assertion to the clock as well. The reset takes effect at
       the third edge and ends with the fourth edge after release.
     - timing of the synchronized reset as a synchronous path in every mode,
       the crossing check on both reset pins, ``test=reset_core`` and
       ``test=reset_fabric`` (edge counts)
     - open
   * - S5
     - A fabric reset while the core works on an access. The old request's
       acknowledge arrives after the reset and completes the next AHB access
       with the wrong read data, or as a write that never happened.
     - high
     - The core copies the request and exports busy. After a fabric reset
       the bridge waits until the synchronized busy and acknowledge are both
       low, and those synchronizers reset to 1.
     - ``test=reset_fabric`` (fabric reset during an access, then an access
       in the first cycle after it)
     - open
   * - S6
     - The ingress budget of 389 ps was taken from the clock pin, so the
       tree's insertion delay to the port registers came out of it and left
       too little for the pin-to-register path.
     - medium
     - Port delays count from the mean clock arrival at the port registers,
       the sign-off convention. The insertion delay per corner is given in
       the integration notes and the port registers sit at the pins.
     - sign-off timing (port budgets and port-register skew, ``func`` at the
       slow and fast corners)
     - open
