=====================================
Grado-RVE ports and registers
=====================================

The block takes packets and candidates from the pre-filter on its west edge,
returns verdicts on its east edge and offers an AHB-Lite register port on its
south edge. This document says what is seen at those ports and registers,
fully enough to build a checking testbench and reference model from it.

Ports
=====

.. list-table:: Ports of ``rve_top``
   :header-rows: 1
   :widths: 24 8 8 60

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``hclk``
     - in
     - 1
     - fabric clock, 250 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - fabric reset, active low, asynchronous assertion
   * - ``pf_beat_valid``
     - in
     - 1
     - a beat is offered
   * - ``pf_beat_ready``
     - out
     - 1
     - the block can take a beat
   * - ``pf_beat_data``
     - in
     - 128
     - byte ``k`` of the beat is ``[8k+7:8k]``; byte 0 comes first in the
       packet
   * - ``pf_beat_sop``
     - in
     - 1
     - first beat of a packet
   * - ``pf_beat_eop``
     - in
     - 1
     - last beat of a packet
   * - ``pf_beat_handle``
     - in
     - 8
     - packet handle; only the SOP beat's value is used
   * - ``pf_beat_bytes``
     - in
     - 4
     - valid bytes of an EOP beat, 0 meaning 16; ignored on other beats
   * - ``pf_cand_valid``
     - in
     - 1
     - a candidate is offered
   * - ``pf_cand_ready``
     - out
     - 1
     - the block can take a candidate
   * - ``pf_cand_handle``
     - in
     - 8
     - handle of the candidate's packet
   * - ``pf_cand_rule``
     - in
     - 10
     - rule ID; bits [9:8] are the engine, [7:0] the rule within it
   * - ``pf_cand_start``
     - in
     - 11
     - window start, byte offset in the packet
   * - ``pf_cand_length``
     - in
     - 12
     - window length in bytes; 0 marks a release-only candidate
   * - ``pf_cand_last``
     - in
     - 1
     - the packet's last candidate
   * - ``vd_valid``
     - out
     - 1
     - a verdict is offered
   * - ``vd_ready``
     - in
     - 1
     - the consumer takes the verdict
   * - ``vd_data``
     - out
     - 32
     - verdict word
   * - ``hsel``, ``haddr[16:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - AHB-Lite slave inputs, on ``hclk``
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - AHB-Lite slave outputs, on ``hclk``
   * - ``test_mode``
     - in
     - 1
     - 1 in scan shift; blocks SRAM access and bypasses the reset
       synchronizers
   * - ``scan_en``
     - in
     - 1
     - 1 in scan shift; test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     - scan chains; chain ``c`` of engine ``e`` is bit ``4e+c``, bits 16 to 18
       are the top's core chains and bit 19 its ``hclk`` chain

Every input goes first into a flip-flop next to its pin, and every output
comes from one. ``vd_ready`` is the load enable of the ``vd`` register and
the skid register behind it, and every other use reads it from a flip-flop.
No path runs combinationally from an input port to an output port.

The three stream interfaces use one transfer rule. A beat, a candidate or a
verdict is transferred at a rising ``clk`` edge at which both valid and ready
are high. The block's ready outputs come from flip-flops and never depend on
valid in the same cycle. The block does not need the pre-filter to hold valid
or data steady while ready is low. Once the block raises ``vd_valid`` it keeps
it high, with ``vd_data`` unchanged, until the verdict is transferred or a core
reset takes effect.

Port timing
-----------

Each port has a budget outside the block, the same for input and output
delay, with a minimum of zero. The budgets count from the mean clock arrival
at the block's port registers, not from the clock pin. The insertion delay
from the clock pin to that mean arrival is given per corner in the
Integration notes (section Clocks). Every input is driven by a
``BUFx4_ASAP7_75t_L`` and every output loaded with 4 fF.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 44 16 18 22

   * - ports
     - clock
     - mode
     - outside
   * - ``pf_beat_*``, ``pf_cand_*``
     - ``clk``
     - ``func``
     - 0.722 ns
   * - ``vd_valid``, ``vd_ready``, ``vd_data``
     - ``clk``
     - ``func``
     - 0.500 ns
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready``, ``hreadyout``, ``hresp``, ``hrdata``
     - ``hclk``
     - ``func``
     - 1.6 ns
   * - ``scan_en``, ``scan_in[18:0]``, ``scan_out[18:0]``
     - ``clk``
     - ``func``
     - 0.222 ns
   * - ``scan_en``, ``scan_in[19]``, ``scan_out[19]``
     - ``hclk``
     - ``func``
     - 0.8 ns
   * - every port but the clocks, ``test_mode`` and ``scan_en``
     - its domain's clock, at 10 ns
     - ``shift``
     - 3.0 ns

In ``func``, ``rst_n`` and ``hresetn`` are asynchronous and only bounded to
one ``clk`` period from the pin. ``test_mode`` is static in each mode, and
``scan_en`` is static in ``shift``. Both edges of ``scan_en`` are timed in
``func``, into the ``clk`` registers against ``clk`` and into the ``hclk``
registers (chain 19 and the AHB slave) against ``hclk``, each with its own
domain's budget. A test switches ``scan_en`` between shift and capture with
both clocks at 10 ns, so the functional check covers those edges.

Packets
=======

A packet is 1 to 128 beats, with ``pf_beat_sop`` on its first beat and
``pf_beat_eop`` on its last (both on a one-beat packet). Every beat but the
last carries 16 bytes, so the packet length is 16 x (beats - 1) plus the EOP
beat's byte count, at most 2,048 bytes.

The SOP beat's handle picks the packet's slot, ``handle[3:0]``. The
pre-filter gives out handles in arrival order, modulo 256, so packet ``H + 16``
reuses the slot of packet ``H``. When a SOP beat arrives for a slot that is
still in use, the block takes the beat, which waits at the head of the
two-entry beat skid buffer until the slot is free. ``pf_beat_ready`` falls
once one more beat has been taken behind it, so at most one beat waits behind
the SOP, in order.

A packet is being received from its SOP beat to its EOP beat, and it is
complete once its EOP beat has been written into the buffer. A few irregular
inputs have a defined outcome.

* A beat that arrives while no packet is being received is dropped and
  counted in ``DROPPED``. This happens after a core reset until the next SOP
  beat.
* A SOP beat that arrives while a packet is being received closes that packet
  as if its previous beat had been the EOP. Its length is then 16 bytes per
  beat.
* Beats beyond the 128th of a packet are dropped and counted, and the length
  stays 2,048. An EOP beat among them still closes the packet.

Candidates
==========

A candidate asks for one rule to be checked over one window of one packet.
The pre-filter sends a packet's candidates after that packet's SOP beat has
been transferred, and all of them before the first candidate of any later
packet. Exactly one candidate of every packet has ``pf_cand_last`` set. A
packet without a fast-pattern hit still sends one candidate, a release-only
candidate with length 0 and ``last`` set, which frees its slot and produces no
verdict.

The window of a candidate is ``[start, min(start + length, L))``, where ``L``
is the packet's length. Windows are clipped, so no verdict ever depends on
bytes of another packet that were left in the slot. A window that starts at or
past ``L`` gets a NO_MATCH verdict without running.

Acceptance
----------

When a candidate is transferred, the block decides to which packet it belongs.
A packet is open from the transfer of its SOP beat until the transfer of its
``last`` candidate. A candidate belongs to the open packet with its handle. If
no packet with that handle is open, the candidate is stale. After a core reset
this is the case for every candidate of a packet whose SOP beat came before
the reset. A stale candidate gets a STALE verdict, also when its length is 0,
and never frees a slot. A candidate sent before its packet's SOP beat or after
its ``last`` candidate breaks the protocol, and that packet may or may not
count as open for it. Its verdict is then either STALE or the one it would
have had as an ordinary candidate, and the packet's slot is still freed.

Candidates go into one ring per engine, chosen by ``rule[9:8]``. A ring holds
16 candidates and the candidate skid buffer 2 more. ``pf_cand_ready`` falls
once both skid entries are taken, that is, once the candidate at the head
waits for its full ring and one more has arrived behind it. The candidate at
the head blocks the ones behind it, even those for other engines.

Checks
------

The dispatcher checks the candidate at the head of each ring, in this order.

1. If its packet has not yet been given its slot (the SOP beat still waits in
   the beat skid buffer), or the packet is not yet complete, the candidate
   waits.
2. A stale candidate is retired with a STALE verdict.
3. A candidate with length 0 is retired without a verdict.
4. A candidate whose start is at or past the packet length is retired with a
   NO_MATCH verdict, offset 0. The rule is not fetched, so this holds even
   for a rule whose valid bit is clear.
5. From release 1.3, a candidate whose engine is out of service (its bit of
   ``ENGINE_OFF`` is set) is retired with an OFF verdict, offset 0.
6. Any other candidate goes into a pass on its engine.

A slot is freed once its packet's ``last`` candidate has been retired or put
into a pass and every candidate of the packet has been answered. A candidate
is answered when the dispatcher retires it (checks 2 to 5), or, if it ran in
a pass, when its verdict is taken into the ``vd`` output register or the skid
register behind it. A slot can therefore be freed while the last verdict of
its packet still waits on ``vd_*``.

The ``ENGINE_OFF`` bit is read only at check 5. A candidate that is already
in a pass, one that is being formed or one that waits for the engine, stays
in it and runs, so every candidate still gets exactly one verdict. While the
bit is set no candidate joins a pass of that engine. An OFF retire uses the
dispatcher's retire register like checks 2 and 4, so a candidate waits at
check 5 while that register is full.

Verdicts
========

.. list-table:: Verdict word ``vd_data``
   :header-rows: 1
   :widths: 16 22 62

   * - bits
     - field
     - contents
   * - [7:0]
     - handle
     - the candidate's handle
   * - [17:8]
     - rule
     - the candidate's rule ID, engine in [17:16]
   * - [28:18]
     - offset
     - for MATCH, the packet offset of the byte at which the rule's last
       content first ends; 0 otherwise
   * - [31:29]
     - code
     - as below

.. list-table:: Verdict codes
   :header-rows: 1
   :widths: 10 18 72

   * - code
     - name
     - meaning
   * - 0
     - NO_MATCH
     - the rule does not match in the window, or the window starts past the
       packet's end
   * - 1
     - MATCH
     - the rule matches in the window
   * - 2
     - UNDECIDED
     - no match was found, but a content end was dropped for want of a
       pending entry, so a match may have been missed
   * - 4
     - STALE
     - the candidate's packet was not open when it was transferred
   * - 5
     - NO_RULE
     - the rule word's valid bit is clear
   * - 6
     - OFF
     - release 1.3: the candidate's engine was out of service at its
       ring-head check

Codes 3 and 7 are never sent, and release 1.2 never sends code 6. Unless a core reset intervenes, every
candidate with a length above zero gets exactly one verdict, and a stale
candidate gets one whatever its length.

Verdicts from one engine leave in pass order. Within a pass they leave in the
order of their window ends (the clipped end offset), and candidates whose
windows end at the same offset leave in the order in which they were
transferred. A verdict is formed once the group (four aligned bytes) that holds
its window's last byte has passed the state update, so verdicts whose windows
end in one group leave on consecutive cycles. Between engines, and between the
engines and the dispatcher's own verdicts (STALE, the NO_MATCH of a window
past the end and OFF), the order is free. The collector serves its five sources in
rotation and skips idle ones. Any order not stated here is free.

Latency
-------

The engine reads the payload four bytes a cycle and the buffer is read ahead
of it, so the latency counts from the edge at which an engine's lane registers
take the group that holds the window's last byte. It ends at the edge at which
``vd_data`` first shows that verdict with ``vd_valid`` high.

A verdict is uncontended when, from the fifth edge after its lane edge until
the edge at which it appears on ``vd_data``, no verdict is held at ``vd_*``
by a low ``vd_ready`` and every verdict that appears is an uncontended
verdict of its own engine. An uncontended verdict takes 5 cycles plus one for
each verdict that leaves ahead of it in that time. Those verdicts belong to
its own pass, because a pass holds at most ``SLOTS`` candidates and the next
pass reaches the lanes ``SLOTS`` + 3 cycles after the last group of the one
before. Verdicts whose windows end in the same group therefore leave on
consecutive cycles, the last after 4 + ``SLOTS`` cycles, which is 7 with
three slots per engine and 9 with five. The limit of 9 applies to
uncontended verdicts.

A verdict that waits behind a contended one of its own engine is itself
contended. For example, after a long stall of ``vd_ready`` an engine may
still be draining verdicts of earlier passes when the next pass's verdicts
are due. Those leave behind the backlog, and they count as contended even if
``vd_ready`` stays high from their fifth edge on.

With ``vd_ready`` high the block can deliver a verdict every cycle. With
``vd_ready`` high and every source busy, the collector's rotation gives an
engine every fifth verdict slot, so the last of ``SLOTS`` tied verdicts
leaves within 4 + 5 x ``SLOTS`` cycles (19 with three slots).

The lane edge is inside the engine, so the block reports the latency itself.
Each engine verdict carries its age in cycles since that edge. The collector
keeps, in ``LAT_MAX``, the largest latency of the uncontended verdicts that
it passed on, saturating at 31.

Matching
========

Byte match
----------

Position ``i`` of a rule holds a match byte ``c``, a fold bit and a wildcard
bit. It matches payload byte ``b`` when the wildcard bit is set, or ``b`` equals
``c``, or the fold bit is set and ``(b | 8'h20)`` equals ``(c | 8'h20)``. The
rule compiler sets fold only on letters, which makes it a case-insensitive
compare.

Contents
--------

A rule has 1 to 4 contents of 1 to 16 positions each, at most 32 positions in
all. Content 0 starts at position 0, and each further content starts right
after the previous one ends. The start mask marks each content's first
position and the end mask its last, and content ``k`` is the one that begins
at the ``k``-th set bit of the start mask. The content count field says which
content is the last. A word that breaks these rules is not a valid rule word.
The block still sends exactly one verdict for it, but its code and offset are
not specified.

Each content ``k`` has a distance ``d`` and a within ``w``, 11 bits each. For
content 0 they bound the offset of its first byte from the window start
(``d`` = 0 and ``w`` = 2,047 let it start anywhere). For content ``k`` >= 1
they bound the gap, in bytes, between the last byte of content ``k - 1`` and
the first byte of content ``k``. The rule compiler turns a Snort within, which
bounds where the content ends, into this form by subtracting the content's
length. Negative distances are not supported. A content whose ``d`` exceeds
its ``w`` can never start. The ends of content ``k - 1`` still take pending
intervals for it by the rules below, so the rule answers NO_MATCH or
UNDECIDED.

State update
------------

Each slot keeps a state bit ``S[i]`` per position. It is cleared at the
window start and only bytes inside the window ``[ws, we)`` change it. For the
byte ``b`` at packet offset ``p``, every position is updated at once::

   S'[i] = M_i(b) & (start[i] ? open(k(i), p) : S[i-1])

where ``M_i`` is the byte match of position ``i`` and ``k(i)`` the content that
starts at ``i``. Content ``k`` ends at offset ``p`` when ``S'`` is set at its
end position.

For content 0, ``open(0, p)`` holds when ``p - ws`` lies in ``[d0, w0]``. For
content ``k`` >= 1, ``open(k, p)`` holds when some end ``e`` of content
``k - 1`` that the slot has recorded gives ``p - (e + 1)`` in ``[dk, wk]``. In
other words each end ``e`` of content ``k - 1`` allows content ``k`` to start
anywhere in the interval ``[e + 1 + dk, e + 1 + wk]``, and a start counts from
every earlier end, not only the latest or the first.

Pending intervals
-----------------

The slot keeps at most two pending intervals for each content ``k`` >= 1.
They are cleared at the window start, together with an overflow flag. When
content ``k - 1`` ends at ``e``, its new interval is handled as follows.

1. If it overlaps or touches the newest pending interval of content ``k``
   (its lower bound is at most that interval's upper bound plus one), the
   newest interval is extended to the new upper bound.
2. Otherwise, if an entry is free, the new interval takes it. An entry is
   free when it holds nothing or its upper bound is at most ``e``.
3. Otherwise the end is dropped and the slot's overflow flag is set.

Intervals of one content all have the same width and arrive in increasing
order, so the entries hold the exact union of the allowed starts until an end
is dropped. An end recorded at ``e`` can open a start at ``e + 1`` or later,
which may be in a later lane of the same group.

The intervals are kept for older ends only. The ends of the group in the
state update and of the group before it open later starts directly, so an end
that was dropped still opens every start that its interval allows up to the
end of the next group. A dropped end needs a distance of three or more, so
this case is rare, and the overflow flag is set whether or not the end was
used. The ends of every group, including the window's last, count towards the
overflow flag.

Result
------

A rule whose valid bit is clear gives NO_RULE. Otherwise the rule matches
when its last content ends at some offset inside the window, and the verdict
is MATCH with the first such offset. If there is no match and the overflow
flag is set, the verdict is UNDECIDED, and otherwise NO_MATCH. Whatever the
code, the verdict leaves only once the pass is past the window's end.

Example: a repeated first content
---------------------------------

Take a rule with content 0 ``AB`` (positions 0 and 1, anywhere in the window)
and content 1 ``CD`` (positions 2 and 3) at distance 4 and within 8. Its word
has position bytes 0x41, 0x42, 0x43 and 0x44, start mask 0x5, end mask 0xA,
content 0 limits 0x3FF800 (``d`` = 0, ``w`` = 2,047), content 1 limits 0x4004,
valid set and content count field 1. The packet is 14 bytes, ``ABxxABxxABxxCD``,
and the window is ``[0, 14)``.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - offset
     - event
     - pending intervals of content 1
   * - 1
     - ``AB`` ends
     - [6, 10]
   * - 5
     - ``AB`` ends
     - [10, 14] overlaps it, so [6, 14]
   * - 9
     - ``AB`` ends
     - [14, 18] overlaps it, so [6, 18]
   * - 12
     - ``C`` at a start position, 12 in [6, 18]
     - content 1 starts
   * - 13
     - ``CD`` ends
     - MATCH, offset 13

The start at 12 is allowed only by the middle end (gap 12 - 6 = 6). Counting
from the latest end (9) or the first (1), or keeping the first end until its
interval runs out, all miss this match. The window's last byte is in group 3
(bytes 12 to 15), and without contention the verdict (handle, rule, offset 13,
code 1) leaves 5 cycles after the lanes take that group.

Example: an undecided verdict
-----------------------------

Take the same contents with distance 8 and within 9, and the packet
``ABxABxABxxxxxxxxCD`` with window ``[0, 18)``. ``AB`` ends at 1, 4 and 7,
allowing starts in [10, 11], [13, 14] and [16, 17]. The second interval does
not touch the first, so it takes the free entry. At offset 7 both entries are
still pending (upper bounds 11 and 14 are above 7), so the third end is dropped
and overflow is set. ``CD`` at 16 finds no open interval, and the verdict is
UNDECIDED. A matcher that kept every end would have found a match at 17, which
is why the block does not answer NO_MATCH here.

Registers
=========

The AHB-Lite slave takes word transfers (``hsize`` = 2) to aligned addresses.
A transfer starts when ``hsel``, ``hready`` and a NONSEQ or SEQ ``htrans`` are
seen together. IDLE and BUSY transfers get an OKAY response with no wait
state, and nothing happens while ``hsel`` is low. All registers are in the core
domain, so ``hreadyout`` stays low while the bridge passes the access to the
core and back. With the core running and out of reset an access completes
within 20 ``hclk`` cycles, a commit or readback and the first access after a
fabric reset included. Errors use the two-cycle ERROR response, and an access
that gets one has no effect.

.. list-table:: Register map
   :header-rows: 1
   :widths: 18 16 10 56

   * - offset
     - name
     - access
     - contents
   * - 0x000 + 4n, n = 0 to 15
     - ``STAGE[n]``
     - RW
     - staging register bits [32n+31:32n]
   * - 0x040
     - ``COMMIT``
     - W
     - [9:0] rule ID; writes the staging register into that rule
   * - 0x044
     - ``READBACK``
     - W
     - [9:0] rule ID; loads the staging register from that rule
   * - 0x048
     - ``STATUS``
     - R
     - [15:0] bit ``n`` set once ``STAGE[n]`` has been written since the last
       commit or core reset; all ones after a readback
   * - 0x04C
     - ``CONTROL``
     - W
     - [0] writing 1 clears the counters, [1] writing 1 clears ``LAT_MAX``
   * - 0x050
     - ``LAT_MAX``
     - R
     - [4:0] largest uncontended verdict latency since clear or core reset
   * - 0x054
     - ``ENGINE_OFF``
     - RW
     - release 1.3: [3:0] bit ``e`` takes engine ``e`` out of service;
       [7:4] read-only, bit ``4 + e`` is 1 while engine ``e`` has work
   * - 0x100 + 16e, e = 0 to 3
     - ``PASSES[e]``
     - R
     - passes sent to engine ``e``
   * - 0x104 + 16e
     - ``VERDICTS[e]``
     - R
     - verdicts produced by engine ``e``
   * - 0x108 + 16e
     - ``MATCHES[e]``
     - R
     - MATCH verdicts produced by engine ``e``
   * - 0x140
     - ``PACKETS``
     - R
     - SOP beats given a slot
   * - 0x144
     - ``BEATS``
     - R
     - beats written into the buffer
   * - 0x148
     - ``DROPPED``
     - R
     - beats dropped
   * - 0x14C
     - ``CANDIDATES``
     - R
     - candidates taken from ``pf_cand_*`` into the rings
   * - 0x150
     - ``STALE``
     - R
     - STALE verdicts
   * - 0x154
     - ``UNDECIDED``
     - R
     - UNDECIDED verdicts

Unused bits read 0 and writes to them are ignored. A read of a write-only
register returns 0 with OKAY. The counters are 32 bits wide, wrap, and are
cleared by a core reset and by ``CONTROL[0]``. ``VERDICTS`` and ``MATCHES``
count only verdicts that an engine produced, not the dispatcher's STALE,
NO_MATCH and OFF verdicts. ``STALE`` and ``UNDECIDED`` count only their own
code, and ``LAT_MAX`` and ``PASSES`` take no part in an OFF retire.

``ENGINE_OFF`` is cleared by a core reset and kept through a fabric reset.
Its bit ``4 + e`` is set from the core edge at which a candidate joins a pass
of engine ``e`` and cleared two core edges after the collector has taken into
the ``vd`` register or its skid the verdict of every candidate sent to that
engine. Like a counter, a read returns the register at one core edge between
the address phase and the response, and a write takes effect at one core edge
in the same interval. Release 1.2 answers every access to 0x054 with ERROR.

.. list-table:: ERROR responses
   :header-rows: 1
   :widths: 50 50

   * - access
     - note
   * - ``hsize`` other than 2
     -
   * - ``haddr[1:0]`` not zero
     -
   * - an offset not in the map
     - for example 0x10C or 0x158
   * - a write to a read-only register
     - ``STATUS``, ``LAT_MAX`` and the counters
   * - ``COMMIT`` while ``STATUS[15:0]`` is not all ones
     - the rule is unchanged
   * - any access while the core domain is in reset
     - see Resets

Rule loading
------------

A rule is loaded by sixteen writes to ``STAGE`` and a write to ``COMMIT``.
The commit writes the four 128-bit quarters of the rule in one burst, which the
engine keeps apart from its rule fetches, and completes only after the burst.
It clears ``STATUS[15:0]`` but leaves the staging register as it is. A
``READBACK`` loads the staging register from the rule, completes after the
burst, and sets ``STATUS[15:0]`` to all ones, so a readback followed by a
commit copies a rule. The staging register's contents are undefined after a
core reset until they are written.

The staging register and each rule hold one 512-bit rule word. ``STAGE[n]``
carries bits [32n+31:32n], and ``COMMIT`` and ``READBACK`` move the whole
word. Section Matching gives the meaning of its fields.

.. list-table:: Rule word (512 bits)
   :header-rows: 1
   :widths: 25 75

   * - bits
     - contents
   * - ``[10i+9:10i]``, i = 0 to 31
     - position ``i``: match byte [7:0], fold (bit 8), wildcard (bit 9)
   * - ``[351:320]``
     - start mask, bit ``i`` set where a content starts
   * - ``[383:352]``
     - end mask, bit ``i`` set where a content ends
   * - ``[384+22k +: 22]``, k = 0 to 3
     - content ``k``: distance [10:0], within [21:11]
   * - ``[472]``
     - valid
   * - ``[474:473]``
     - content count minus one
   * - ``[511:475]``
     - zero

Taking an engine out of service
-------------------------------

From release 1.3 software can reload one engine's rules while the others go
on working. Once an engine's bit is set, its candidates get OFF verdicts at
the ring head, so no packet waits on that engine. They pass the dispatcher
at its own rate: a ring's head at most every fourth cycle and one retire at
most every second cycle. ``COMMIT`` and ``READBACK`` work whatever the bit,
so a reload while the engine still has work is allowed; it is only the order
against the engine's passes that the procedure below makes clean.

1. Set bit ``e`` of ``ENGINE_OFF`` (a read, then a write with the bit set).
2. Read ``ENGINE_OFF`` until bit ``4 + e`` reads 0.
3. Reload the engine's rules by ``STAGE`` writes and ``COMMIT``.
4. Read ``ENGINE_OFF`` once more, then clear bit ``e``.

A core reset clears the register, and with it bit ``e``. Every read of the
procedure, the polls and the one after the last commit, must therefore also
see bit ``e`` still set. If one does not, a core reset has come between and
the reload starts again from step 1, because a commit cut by the reset leaves
its rule undefined.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - requests
     - outcome
   * - ingress write and engine reads on one bank in one cycle
     - The write goes first, then the reads in rotation over the engines.
       Only timing changes, since a slot is read only when complete and
       written only when free.
   * - a commit and a rule fetch of the same rule
     - Each pass sees the old or the new rule whole, and all candidates of a
       pass see the same version. A candidate transferred after the commit's
       response sees the new rule, and one transferred before may see
       either.
   * - a commit and a readback of the same rule
     - AHB transfers are served one at a time in order, so a readback after
       the commit's response returns the committed rule.
   * - verdicts of one pass
     - They leave in the order of their window ends, ties in transfer
       order.
   * - verdicts of different engines, and the dispatcher's own verdicts
     - The order is free.
   * - a counter read while it counts
     - The read returns the value at one core edge between the access's
       address phase and its response.
   * - ``CONTROL`` clear while a counter counts
     - Events before the clear's core edge are lost and later ones are
       counted. That edge lies between the address phase and the response.
   * - a packet's last candidate and an earlier candidate of the same packet
       still queued for another engine
     - The slot stays in use until both are answered.
   * - a write of ``ENGINE_OFF`` on the core edge of a ring-head decision for
       that engine (release 1.3)
     - The decision sees the old bit: the candidate joins a pass, or with
       the bit set before is retired OFF. The next decision sees the new bit.
   * - a read of ``ENGINE_OFF`` on the core edge at which the collector takes
       the engine's last verdict (release 1.3)
     - The read returns bit ``4 + e`` as 1. It reads 0 from the second edge
       after that one, unless a new pass has formed.

Resets
======

Each reset is asserted asynchronously and takes effect at a clock edge of its
own domain. Counting the rising edges of that domain's clock after the reset
pin falls, the reset takes effect at edge 3. Counting after the pin rises, the
domain stays in reset through edge 4 and works normally from edge 5. Both
clocks must run. Each reset pin must stay low for at least 16 ns (four
``hclk`` cycles), so that the other domain sees it.

Core reset alone
----------------

* Edges 1 and 2 after ``rst_n`` falls work normally, but a beat or
  candidate transferred at them is lost with the rest of the state. A verdict
  transferred at them has been delivered.
* ``pf_beat_ready`` and ``pf_cand_ready`` are already low at edge 3, so no
  input is taken while the core is in reset. ``vd_valid`` is low after
  edge 3. Every slot is then free, the rings are empty, and verdicts not yet
  transferred are lost. Counters, ``LAT_MAX``, ``STATUS`` and, from release
  1.3, ``ENGINE_OFF`` are cleared.
* The rule store keeps its contents, except that a rule whose commit was cut
  by the reset is undefined until it is committed again.
* The AHB side answers every access with ERROR while it sees the core in
  reset, and an access open when the core reset starts ends with ERROR. The
  bridge sees the core reset through a two-flip-flop synchronizer, so an
  access within 3 ``hclk`` cycles of the core reset's start or end may get
  either response.
* After the reset, the ready outputs can rise at edge 4 after ``rst_n`` rises,
  so the first transfer can happen at edge 5, the first edge at which the
  domain works normally. Beats are dropped until a SOP
  beat, and candidates of packets whose SOP came before the reset get STALE
  verdicts.

Fabric reset alone
------------------

* The AHB slave goes idle, with ``hreadyout`` already high and ``hresp``
  OKAY at edge 3 after ``hresetn`` falls. An access in progress is abandoned
  on the AHB side. If its request had already reached the core, which copies
  the address and write data when it takes a request, it completes there and
  its result is lost.
* Beats, candidates, passes, verdicts, rules and counters are not affected.
* After the reset, the bridge starts a new request only once it has seen both
  the core's acknowledge and its busy signal low, through synchronizers that
  reset to 1. The first access after a fabric reset therefore waits a few
  cycles longer, and never completes with the result of the old request.

Obligations of the neighbours
=============================

The pre-filter must keep to these rules.

* Handles are given in arrival order, modulo 256.
* A packet's candidates come after its SOP beat's transfer, and all of them
  before any candidate of a later packet, with exactly one ``last``.
* While ``pf_cand_ready`` is low, the pre-filter keeps sending the beats of a
  packet that it has started. A ring can be full of the candidates of a packet
  that is not yet complete, and only that packet's remaining beats can free
  it. With 16 ring entries and 2 skid entries this happens, for example, when
  a packet has more than 18 candidates for one engine before its EOP beat.
* While ``pf_beat_ready`` is low, the pre-filter keeps sending candidates,
  ``last`` included. A SOP beat that waits for its slot waits for the
  candidates of the packet that holds it.

The verdict consumer may hold ``vd_ready`` low for any time. The block then
stops its engines between passes, its rings fill and the ready outputs fall,
but no verdict is lost. The AHB master follows AHB-Lite.
