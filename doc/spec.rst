=========================================
Grado-RVE shift-and rule verifier
=========================================

The design
==========

Grado-RVE confirms candidate rules for an intrusion-prevention processor.
It sits behind the pre-filter, which hashes the payload for fast patterns and,
on a hit, names a packet, a rule and a payload window. We keep the packet's
payload, fetch the whole rule and check it against the window with a
multi-byte shift-and matcher, then return one 32-bit verdict per candidate.
Splitting the work into a cheap fast-pattern stage and a full check of only
the rules that hit is the usual structure of signature engines (Fidas:
Fortifying the Cloud via Comprehensive FPGA-Based Offloading for Intrusion
Detection, background section on two-step matching). The processor carries two
of these blocks, one per 200 Gb/s port group.

The block is built in ASAP7. The core runs on ``clk`` at 900 MHz
(1.111 ns) and the AHB-Lite register port on ``hclk`` at 250 MHz (4.0 ns),
asynchronous to the core. It is hierarchical. Four hardened engine partitions
(module ``rve_engine``, instances ``u_engine0`` to ``u_engine3``) sit around
the top (``rve_top``), which holds the payload buffer, the candidate queue,
dispatch, verdict collection and the registers. Each engine has three rule
slots (``SLOTS`` = 3), the value that the run record Sizing: rule slots per
engine settled on. The block then has about 132,000 instances as synthesized
and 25 SRAM macros.

Everything that is seen at the block's ports and registers, the matching
function included, is specified in Grado-RVE ports and registers. This
document covers how the block is built to meet it: units, pipeline, memories,
clocks, floorplan and power, and the sizes and margins that follow from them.

Data flow
=========

The pre-filter streams each packet as 128-bit beats on ``pf_beat_*``. The
ingress writes a packet into one of 16 slots of the payload buffer, chosen by
bits [3:0] of its 8-bit handle. A slot holds 2 KB (128 beats). Beat ``b`` of
slot ``s`` goes to bank ``b[2:0]``, row ``{s, b[6:3]}``, so consecutive beats
rotate over the eight banks and every bank sees an eighth of the writes and an
eighth of the reads. Each slot records the full handle, the packet length and
its state (free, filling or complete).

The ingress checks the beat at the head of its skid buffer against the slot
table and loads it into the bank write register at the next edge. The bank is
written one edge later, and at that same edge an EOP beat marks its packet
complete, from the registers that hold the open packet's slot and length. A
beat that does not wait in the skid buffer is therefore in its bank two edges
after its transfer, and so is the packet's completion.

Candidates follow on ``pf_cand_*``. Each one names a packet handle, a rule ID
and a window. Rule ID bits [9:8] select the engine that holds the rule, and the
candidate queue keeps one ring of 16 entries per engine in a single 64x64
two-port macro, so that a busy engine does not hold up the others. The
dispatcher looks at the head of each ring. It retires candidates that need no
engine (release-only and stale candidates, windows that start past the packet's
end) and forms passes of the rest. A pass is 1 to ``SLOTS`` consecutive
candidates of one complete packet for one engine, each with its window clipped
to the packet length. A pass goes to its engine once it is full, once the next
head of its ring belongs to another packet, or once the ring is empty.

The dispatcher reads one ring head per cycle from the queue macro, taking the
rings in rotation. The macro's data are registered one edge after the read, the
slot table is checked against them in the next cycle and the result is
registered, and the decision is taken in the cycle after that. A ring stays out
of the rotation while its head is in this pipeline, so one ring is served at
most every fourth cycle, and a head that waits for its packet is checked again
four cycles later at the earliest.

An engine runs a pass by reading the span of the pass's windows, from the
earliest start to the latest end, from the payload buffer, four bytes per
cycle, and advancing every slot's state at once. It issues each candidate's verdict as soon as the pass is past that
candidate's window. The collector merges the four engines' verdict streams and
the dispatcher's own verdicts onto ``vd_*`` in rotation.

The AHB-Lite slave loads rules through a 512-bit staging register and reads
the counters. Its registers all live in the core domain and are reached over a
four-phase request and acknowledge bridge from ``hclk``.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 78

   * - module
     - job
   * - ``rve_ingress``
     - two-entry skid buffers on both pre-filter channels, slot table and
       slot check, bank write register, packet length per slot, the handles
       of SOP beats still in the skid buffer
   * - ``rve_payload_buffer``
     - eight bank macros, per-bank arbitration (the write first, then engine
       reads in rotation), crossbar onto four 128-bit read buses, a 4-entry
       request queue per engine
   * - ``rve_cand_queue``
     - one two-port 64x64 macro holding four rings of 16 entries
   * - ``rve_dispatch``
     - candidate checks at the ring heads, pass formation, retire verdicts,
       open-candidate counts and slot release
   * - ``rve_engine`` (x4)
     - hardened partition, described below
   * - ``rve_collect``
     - merges five verdict sources onto ``vd_*`` through a skid register per
       engine stream and one behind ``vd``, latency monitor
   * - ``rve_ahb_slave``
     - AHB-Lite protocol and error responses on ``hclk``, bridge into the
       core domain
   * - ``rve_csr``
     - staging register, commit and readback bursts, control, status and
       counters
   * - wrappers
     - ``rve_sram_256x128``, ``rve_rf_64x64``, ``rve_clock_gate``,
       ``rve_sync``, ``rve_reset_sync``

A slot is released once the dispatcher has taken its packet's ``last``
candidate and every candidate of the packet has been answered. The dispatcher
keeps a count of open candidates per slot and per handle bit 4. It rises when
a candidate is written into its ring and falls when the dispatcher retires the
candidate (release-only, stale, or past the packet's end) or when the
collector takes the engine's verdict for it into the ``vd`` register.
Counting from the ring write matters. A packet whose candidates go to two
engines can have its ``last`` candidate answered by an idle engine while an
earlier candidate still waits in a busy engine's ring, and a count taken at
dispatch would release the slot under it. Handle bit 4 keeps apart the
packet that holds a slot and the next packet for that slot (handle + 16),
whose SOP beat waits in the skid buffer. That packet's candidates are counted
for it and wait at their ring head until it has the slot.

The engine
==========

An engine holds 256 rules in four 256x128 macros, one 512-bit word per rule
with quarter ``q`` in macro ``q``. It has ``SLOTS`` rule slots. Each slot holds
one rule in a register, 4 x 32 masked byte comparators, a 32-bit state vector
and the pending start intervals of contents 1 to 3.

The state vector advances four bytes per cycle. Position ``i`` of the vector
is set when the byte at position ``i`` of the rule matches and either the
previous position was set or a content starts at ``i`` and its window is open.
Processing several bytes per clock by replicating the compare per byte lane,
with each lane's result enabling the next stage, follows An Efficient
Logic-Reuse Deep Packet Filtering Technique (section 2.1, a 32-bit bus
checking four characters per cycle) and the four-byte-wide matcher of An
FPGA-Based Packet Content Filtering Algorithm (figures 2 and 3). Within one
cycle, an end of a content in lane ``j`` can open the next content in a later
lane. This is built from lookahead terms per lane rather than a ripple through
the state, much as the link transitions between sub-automata in A Hardware
Acceleration Method for L7-filter on 100 Gbps Networks (section 3.1) resume
inside the same multi-character input.

A rule holds up to four contents of 1 to 16 bytes, 32 positions in all. A bound
of 16 bytes per content, with a few contents per rule, is also what Fidas chose
for its hardware string filter to balance speed against resources (Fidas,
rule-matching section, S-filter). The gap between contents (Snort's distance
and within) is not unrolled into states. It is held as intervals of allowed
start offsets, compared with the current offset, in the same way as bounded
repetition is kept in a loop counter with a lower and an upper limit (Fidas,
rule-matching section, NFA engine). Unrolling repetition into a multi-byte
automaton grows it quickly (A Hardware Acceleration Method for L7-filter on 100
Gbps Networks, section 2.2), which is why we hold the gaps in counters.

The rule word's layout is in Grado-RVE ports and registers (section Rule
loading), and the exact matching rules, including which earlier end a window
counts from, are in its section Matching. Each payload byte fans out
to every comparator of every slot, 128 per engine, so the lane registers are
replicated per slot and placed by the slot they feed, as the register tree of
the fan-out stage in An Efficient Logic-Reuse Deep Packet Filtering Technique
(section 1.1).

.. list-table:: Engine units
   :header-rows: 1
   :widths: 25 75

   * - module
     - job
   * - ``rve_engine_ctrl``
     - next pass's descriptors and their order by window end, rule fetch,
       arming of the slots, rule port grant and readback
   * - four ``rve_sram_256x128``
     - rule store; a commit writes all four quarters in one burst that no
       fetch can split
   * - ``rve_lane_feed``
     - beat FIFO tagged by pass, group select, replicated lane registers
   * - ``rve_slot`` (x ``SLOTS``)
     - rule register, comparators, state, pending intervals, match detect
   * - ``rve_engine_verdict``
     - verdict queue of 2 x ``SLOTS`` entries, one verdict per candidate in
       window-end order, the port register with a spare behind it, age of
       each verdict for the latency monitor

Pass pipeline
-------------

While a pass runs, the engine collects the descriptors of the next one, one
candidate per descriptor, and ranks them by window end. The running pass's
windows sit in the slots. The lane feed requests the beats of the span of the
running pass's windows, from the earliest start to the latest end, into a
four-entry beat FIFO, whose entries are taken when a beat is requested, so the
engine is at most three beats ahead of the one in the lanes. Once the running pass has requested its last beat, the
lane feed goes on with the next pass's beats, and every FIFO entry carries the
groups that its own pass needs. A beat reaches the FIFO five edges after the
engine's request register takes its address (top request queue, bank,
crossbar register, engine pin register, FIFO), and a bank conflict adds at
most four more (one write and three other engines). Three beats of read-ahead
cover twelve lane cycles, so the lanes do not starve.

Each beat is split into four groups of four bytes, one group per cycle. A
group holds the packet-aligned bytes ``4g`` to ``4g+3``. Lanes outside a
slot's window are masked. Counting from the edge at which the lane registers
take a group:

.. list-table:: Pass pipeline
   :header-rows: 1
   :widths: 12 22 66

   * - edge
     - stage
     - registered at that edge
   * - +0
     - lanes
     - four payload bytes and their group number into each slot's lane
       registers
   * - +1
     - compare
     - 4 x 32 match bits per slot, the lanes inside the window and the lanes
       at which content 0 may start
   * - +2
     - state
     - state vector after the four bytes, the lanes in which each content
       ended, pending intervals, overflow
   * - +3
     - slot verdict
     - match detect and first-match offset; the verdict is formed once the
       group holding the window's last byte has passed
   * - +4
     - engine port
     - ``vrd_*`` register at the engine pin
   * - +5
     - ``vd``
     - ``vd_valid`` and ``vd_data`` at the block pin; the collector merges
       straight from the engine port registers

In the cycle after the running pass's last group enters the lanes, the engine
starts to read the next pass's rules, one per cycle, all four macros of a rule
in parallel. The macro controls come from registers, so the first word is
read at the second edge, and each slot is armed at the edge after its word
is read. The lane feed starts the next pass as the last slot is armed, so its
first group reaches the lanes ``SLOTS`` + 3 cycles after the running pass's
last group did (+6 at three slots). The running pass's last verdicts are
registered at +3, the edge at which the first slot is armed for the next
pass. A rule commit is granted the rule port only between the fetch bursts of
two passes, so every candidate of a pass sees one version of each rule.

A verdict waits in the engine's verdict queue when the collector does not take
it. The engine starts a pass only when that queue has room for all the pass's
verdicts, so a stall on ``vd_ready`` stops an engine between passes and never
inside one.

Verdict handshake
-----------------

No ready signal of the verdict path reaches logic beyond the registers that
it holds. The collector drives each engine's ``vrd_ready`` from a flip-flop
that is high while that stream's skid register in the collector is empty. A
verdict that the engine shows while ``vrd_ready`` is high is taken at that
edge, either into the ``vd`` register by the grant or, when another source
wins, into the stream's skid register, and ``vrd_ready`` falls behind it. In
the engine, ``vrd_ready`` only selects whether the port registers load or
hold. The queue pops on a registered ``push_ready`` into the port register or,
while the port is held, into a spare register, so the queue logic never waits
for the collector. At the block pin, ``vd_ready`` likewise only selects
whether the ``vd`` register and its skid register load or hold (ASAP7 has no
flip-flop with an enable, so this is a 2:1 select in front of each). The grant
sees only whether the ``vd`` skid register is empty, and the latency monitor
reads ``vd_ready`` from a flip-flop one edge later.

The skid registers keep full rate. An uncontended engine streams one verdict
a cycle straight from its port register through the grant into ``vd``, with
``vrd_ready`` staying high, so the pipeline and its latency are as before the
skid registers were added. For example, with the engine's port register held
by a lost grant, the verdict behind it sits in the collector's stream skid, the
next one in the engine's spare and the rest in the queue, and the stream
restarts without a gap once the grant comes back.

Memories
========

All macros are the kit's, behind our wrappers, and keep their M4 pins and
supply stripes horizontal, so they are placed R0, MX, MY or R180 only.

.. list-table:: SRAM macros
   :header-rows: 1
   :widths: 22 20 10 48

   * - use
     - macro (size in um)
     - count
     - organisation and access
   * - payload buffer
     - ``fakeram_256x128`` (16.72 x 84)
     - 8
     - one bank each, 16 slots x 16 rows; one write or one read per cycle
   * - rule store
     - ``fakeram_256x128`` (16.72 x 84)
     - 16
     - four per engine, one quarter of 256 rules each; read on a rule fetch
       or readback, written by a commit
   * - candidate queue
     - ``fakeregfile_64x64`` (8.36 x 28)
     - 1
     - two-port, four rings of 16 rows; one write and one read per cycle

Per bank and per cycle, the ingress write goes first and the engine reads are
served in rotation after it. Since writes rotate over the banks, a bank is
written at most once in eight cycles while a packet streams in.

Clocks, resets and modes
========================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 12 16 72

   * - clock
     - period
     - serves
   * - ``clk``
     - 1.111 ns
     - everything except the AHB side of the bridge; set-up at SS, 0.63 V,
       100 C, hold at SS and FF
   * - ``hclk``
     - 4.0 ns
     - the AHB-Lite slave and its side of the bridge, asynchronous to ``clk``

Set-up uncertainty is 33 ps and hold uncertainty 8 ps on both clocks. At most
28% of the cells may be SLVT, and LVT is unrestricted.

``clk`` enters on the south edge at the channel between ``u_engine2`` and
``u_engine3``, runs up that channel as a trunk to the centre of the spine and
branches there to the four engine clock pins and to the spine's sinks. Each
engine builds its own tree. The top balances its registers and banks to the
engine's insertion delay as the engine's timing model gives it, and the banks
hang on the register tree. ``hclk`` serves only the AHB slave. Registers that
load rarely (rule registers, descriptors, staging, counters) sit behind clock
gates whose test enable is ``scan_en``.

Port budgets count from the mean clock arrival at the block's port registers.
This is the sign-off convention, and it keeps the insertion delay of our own
tree out of the pin-to-register budget. The chip's tree then has to deliver the
edge to the neighbour's registers in step with our port registers, so the
insertion delay from the ``clk`` pin to that mean arrival is stated per corner
in the Integration notes (section Clocks). Every port register sits next to its
pin, so the port registers' spread around the mean stays within the skew bound
that sign-off applies to them.

``rst_n`` resets the core domain and ``hresetn`` the fabric domain. Both are
active low and asserted asynchronously. Each goes through its own
``rve_reset_sync``, which has four stages. The first two clear asynchronously
and release on a clock edge. The two plain stages behind them align the
assertion to the clock as well. We need that because every other register uses
a synchronous reset (ASAP7 has no scan flip-flop with an asynchronous reset),
and an assertion that arrives at an arbitrary time could land inside the set-up
window of some registers and not others, leaving half of a rule or a pointer
pair updated. The reset takes effect at the third clock edge after the reset
pin falls and ends with the fourth edge after it rises. The clock must run
throughout. The ready flip-flops at the pins take the output of the first plain
stage instead, which leads by one edge at both ends. They are cleared at the
second edge, so they are low at every edge at which the logic behind them is in
reset, and they can rise at the fourth edge after release, so that the first
transfer falls at the fifth. ``hreadyout`` and ``hresp`` go idle from the same
early copy of the fabric reset. The engines register the top's synchronized
core reset once at their pin, so they enter and leave reset one cycle after the
top. In test mode the synchronizers pass the pin straight through.

The block has two modes. In ``func`` both clocks run at speed with
``test_mode`` and ``scan_en`` low. In ``shift`` both clocks run at 10 ns with
``test_mode`` and ``scan_en`` high, every clock gate is open, and
``test_mode`` blocks every SRAM access inside the wrappers. Every flip-flop
except the two asynchronous stages of each reset synchronizer is scanned, in
20 chains that never mix clock domains. Each engine has four chains, the top's
core domain three and ``hclk`` one. The chains are stitched after placement.

Floorplan
=========

The block is a 3:2 rectangle of 484.272 x 322.92 um, derived below from the
engine's outline. A spine 127 um tall runs west to east through the middle,
with the ingress and candidate queue at its west end and the collector and AHB
slave at its east end. The engines, 232.146 x 93.96 um each, stand in two pairs
north and south of the spine, 12 um apart within a pair and 4 um from the
block edge. The south ports enter at the foot of the channel between the
south engines and climb it to the spine (section South entry).

::

   +--------------------------------+----+--------------------------------+
   | rule macros    u_engine0 (R0)  | ch |  u_engine1 (MY)    rule macros |
   |                 ports (south)  |    |  ports (south)                 |
   +--------------------------------+----+--------------------------------+
   | ingress  queue  dispatch  [4 banks]  gap  [4 banks]   AHB  collector |
   +--------------------------------+----+--------------------------------+
   |                 ports (north)  |    |  ports (north)                 |
   | rule macros    u_engine2 (MX)  | ch |  u_engine3 (R180)  rule macros |
   +--------------------------------+----+--------------------------------+
     west: pf_*     south, at the channel's foot: AHB, clocks,    east: vd_*
                    resets, scan

``u_engine0`` (north-west) is placed R0 with its ports on its south edge,
``u_engine1`` MY, ``u_engine2`` MX and ``u_engine3`` R180. Every engine's ports
then face the spine and cluster towards the block's vertical centre line, where
the crossbar meets them. In each engine the four rule macros stand at the outer
end, flush with the edge away from the ports. They form two facing pairs, each
sharing a 10 um pin channel, and the pairs stand back to back. The comparator
array lies between them and the port edge, and the rows under the macros carry
cells along the whole port edge. The engine is laid out at 48% utilization
(cell and macro area over core area, as placed and before fill), because the
comparator array is limited by its wiring rather than its cells. The outline
was frozen with the RTL at 4,259 sites of core width, and later netlists keep
it.

The cells are placed at a target density of 0.60, so the comparator array is
packed against the rule macros and the east end of the core, about 40 um along
the port edge, is left without cells. We keep it that way because spreading
costs more wire than it saves. The global router clears its first overflow
within its own rounds at every density we tried, and the busiest 5 um square
of the array uses 57% of its tracks on M2 to M6. The tightest spot of the
global route lies over the rule macro next to the array, by its pin edge, not
in the array. Spreading the array over the outline lengthens the global routes
by 8% to 19% and the byte fan-out trees by 40% to 47% at the 90th percentile,
costs 23 to 44 ps of setup at placement, leaves the tightest spot as it was,
and moves no static drop off the rule macros.

.. list-table:: Engine placement density, same netlist and floorplan (flow figures)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - 0.60 (as built)
     - 0.50
     - 0.45
     - 0.40
   * - overflow of the first global routes, tracks
     - 4,550
     - 4,392
     - 3,766
     - 5,188
   * - tightest global-route area
     - 120%
     - 120%
     - 122%
     - 121%
   * - global-route wire length (um)
     - 339,009
     - 364,919
     - 382,681
     - 404,856
   * - byte fan-out tree per lane bit, 90th percentile (um)
     - 160
     - 224
     - 235
     - 227
   * - setup slack at placement (ps)
     - +102.7
     - +79.9
     - +72.7
     - +58.2
   * - setup and hold slack after the ECO rounds (ps)
     - +92.1, +12.7
     - +77.0, +12.3
     - +99.7, +13.3
     - +88.0, +13.2
   * - static drop, worst node (mV, OpenROAD estimate)
     - 1.71
     - 1.71
     - 1.90
     - 1.71

The figures come from the engine of RTL e793591 taken through the ECO rounds
with only the density changed (run A1 of the run table). The drop is an
OpenROAD grid solve with the per-instance power of an earlier sign-off run
and is meant for comparing the columns.

The eight banks stand in a row across the middle of the spine, in two groups
of four either side of the centre line. Each group is two facing pairs (MY
and R0) whose pins share a 10 um routing channel, with the pairs back to back,
86.88 um in all. The 20 um gap between the groups lines up with the channels
between the engines and carries the clock trunk and the south-edge signals
into the spine. The read-bus registers of the crossbar sit by that gap,
between the inner pin channels of the two groups, above the banks for the
north engines and below them for the south engines, so that each bus leaves
its register straight towards its engines' edge. The floorplan check holds
every register driving a ``pbr_rsp_*`` pin to that span. These two zones end
at the engines' port edges, because the legalizer keeps a zone's rows for the
zone's own cells, and a south zone that reached down into the channel kept
the south nets' repeaters out of it. The
candidate queue macro stands 20 um from the west edge, beside the ingress,
halfway up the spine.

.. list-table:: Pins
   :header-rows: 1
   :widths: 22 18 60

   * - ports
     - edge
     - placement
   * - ``pf_*`` (188)
     - west
     - within the spine's span, M4 and M6, next to the ingress registers
   * - ``vd_*`` (34)
     - east
     - within the spine's span, M4 and M6, next to the ``vd`` registers
   * - ``h*``, clocks, resets, ``test_mode``, ``scan_*`` (137)
     - south
     - at the foot of the channel between ``u_engine2`` and ``u_engine3``,
       M3, M5 and M7, the clocks and resets within 1 um of the centre line
   * - engine ports (506 per engine)
     - edge facing the spine
     - from 45% to 98% of the core width counted from the engine's outer
       end, towards the block's centre line, M5, about 122 um of the edge

Engines route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry
power only.

South entry
-----------

Every south port reaches the spine through the channel between ``u_engine2``
and ``u_engine3``. The engines' abstract blocks M1 to M7 over their whole
outline, so the top cannot route over them, and the channel is the only way
in. We therefore plan each south net from its pin to its first load as part
of the floorplan.

The pins stand at the channel's foot, on the vertical layers, so that each
wire climbs the channel straight to the spine and none runs under an engine
first. The channel is 12 um wide, the most the outline allows, and the block
keeps its 484.272 x 322.92 um outline with 4 um edge margins. The engine
keeps a 1.08 um core margin of its own inside its outline, so the top's rows
and rails in the channel stop only 0.54 um (ten sites) from it. That clears
the rails' end spacing to the engines' blockage and leaves rows 10.91 um
wide. A soft blockage keeps global placement out of the channel, and the
floorplan check fails on any logic cell in it, so its rows hold only the
port buffers, the repeaters that repair puts on the south nets, the reset
repeaters every 32 um and the clock trunks. Each port gets a BUFx4 next to
its pin. The gates that the AHB inputs reach first and the registers that
drive the AHB outputs belong to the south crossbar zone, which spans the
channel's mouth below the banks, so every AHB net ends within about 30 um of
the mouth instead of turning along the spine.

.. list-table:: South entry
   :header-rows: 1
   :widths: 40 60

   * - item
     - plan
   * - pins at the foot, 137
     - 60 on M3, 47 on M5 and 30 on M7, at least two tracks apart (72, 96
       and 128 nm), between x = 236.69 and 247.61 um
   * - channel
     - 12 um between the engines, 366 rows of 10.91 um (202 sites) from the
       core's lower edge to the spine, 1,078 um² of rows
   * - cells in the channel after placement
     - 1,048, all of them buffers, inverters and taps (run X31)
   * - longest AHB net
     - a BUFx4 at the pin drives about 100 um up the channel and up to
       40 um along the spine to its first load, 125 to 145 um of wire,
       with an expected slew of about 150 ps at SS, under half the
       library's 320 ps limit

The flow writes a table of every south net at the global route and on the
routed layout (``south_nets.grt.txt`` and ``south_nets.final.txt`` in the
top's build folder, ``flow/south_nets.tcl``). It follows each port through its
buffers to the first logic load and gives the wire on the way and the
slowest edge. A net counts as routed round an engine when a global-route guide
of it lies beside or under a south engine. On X31 no south net is routed
round an engine, the slowest south edge is 166.4 ps at the global route and
97.5 ps when routed, and no pin of the top is over the library's slew or
capacitance limit.

Power grid
==========

Supply enters from flip-chip bumps on a 50 um array over the whole block, VDD
and VSS alternating, modelled as source points on the M9 straps under each
bump. Over 484.272 x 322.92 um that is a 10 x 6 array, 30 bumps of each net,
with the first row and the first column 25 um in from the lower and west
edges. M9 is thin (about 0.4 ohm a square) and its straps may be at most
2 um wide, so the top owns M8 (horizontal) and M9 (vertical) as 1.6 um straps
with VDD and VSS alternating every 5 um. Each 16 um bump pad covers at least
one strap of its own net, and it is modelled as five source points along
each such strap, 150 points a net. The M8 straps meet every engine's M7
straps every 10 um, and the top's own M7 straps. The SRAMs draw their power
through thin M4 rails, so the top straps them on M5 at a 1.08 um pitch, five
times the core's. An engine's grid has rails on M1 and M2, straps on M5 and
M6, and M7 straps as its
supply pins. The engine's strap pitch is set from its own drop, because the
comparator array sits directly under the straps that feed it.

Static IR drop may be at most 3% per rail at 1.25 times the peak-workload
power. Static drop scales with current, so this is 2.4% at peak. The drops of
the two levels add, so we split the 2.4% between them as below. The top's grid
carries the whole block's current from the bumps, while an engine's current
travels only from its M7 pins, a few microns above its cells, so the top takes
the larger share.

.. list-table:: IR budget at peak power (0.7 V, typical corner)
   :header-rows: 1
   :widths: 40 30 30

   * - level
     - share
     - per rail
   * - top grid, bumps to engine M7 pins and top cells
     - 1.8%
     - 12.6 mV
   * - engine grid, M7 pins to cells
     - 0.6%
     - 4.2 mV
   * - flat, both levels
     - 2.4%
     - 16.8 mV

The peak workload keeps every slot busy on back-to-back 1,500-byte random
payloads with the buffer written at full rate. Its switching activity is
annotated from that testbench run. The SRAMs have no characterized power, so
each 256x128 macro is taken at 2.5 mW and the two-port at 1.5 mW, both at an
access every cycle, 61.5 mW for the 25 macros. These are estimates, and they
bound the workload's macro power from above, since a bank is busy about a
quarter of the time and a rule macro about one cycle in a hundred.

Sizes and margins
=================

The sizes in this section are as placed, and the rates and latencies are
derived from the pipeline and checked against the testbench. The limits they
are held to are the specification's limits, kept for sign-off in
``signoff/rve_top.limits.toml`` and ``signoff/rve_engine.limits.toml``.

Outline
-------

The engine's core is 340 rows (91.8 um) tall. The rule macros are 84 um tall
and stand flush with its north edge, which leaves 7.8 um of rows under them
for the cells along the port edge. The width follows from the synthesized
netlist at 48% utilization. The four rule macros take 4 x 16.72 x 84 =
5,618 um². The engine's cells, about 28,800 of which 5,645 are flip-flops,
take about 4,100 um². The floorplan counts every flip-flop a quarter wider,
for the scan flip-flop that replaces it, which makes about 4,515 um². So the
core needs (5,618 + 4,515) / 0.48 = 21,110 um², and at 91.8 um it is 229.96 um
wide, 229.986 um (4,259 sites) on the 54 nm site grid. A margin of 1.08 um on
every side makes the engine 232.146 x 93.96 um.

The block is two engines wide, with the 12 um channel between them and 4 um
at each edge: 4 + 232.146 + 12 + 232.146 + 4 = 484.29 um, 484.272 um on the
site grid. At 3:2 it is 322.85 um tall, 322.92 um on the 270 nm row grid. The two
engine rows take 2 x (4 + 93.96) = 195.92 um of that, so the spine is 127 um
tall. Its row of banks is 84 um tall, which leaves about 21 um above and below
for the four 128-bit read buses and the wires to the engine ports. The spine
(61,500 um²) holds eight banks (11,236 um²), the queue macro (234 um²) and
the top's own logic, about 16,400 cells in about 2,500 um², so it is about 23%
full. Over the whole block, cells and macros take about a third of the area.

.. list-table:: Outline
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - as placed
     - limit or plan
   * - engine, cells and macros (flip-flops a quarter wider)
     - 10,133 um²
     -
   * - engine core
     - 229.986 x 91.8 um
     - 48% utilization
   * - engine outline
     - 232.146 x 93.96 um
     -
   * - channel between the engines of a pair
     - 12 um
     - at most 12 um
   * - spine height
     - 127 um
     -
   * - block outline
     - 484.272 x 322.92 um
     - 3:2
   * - instances, as synthesized
     - 4 x 28,800 + 16,400, about 132,000
     - estimated at 113,000
   * - SRAM macros
     - 8 + 16 + 1 = 25
     -
   * - supply bumps
     - 10 x 6, 30 of each net
     - 50 um array

Throughput and latency
----------------------

A 1,500-byte window covers 375 groups. Read-ahead runs across the pass
boundary, so consecutive passes on one engine are separated only by the rule
fetch, and they start 374 + ``SLOTS`` + 3 cycles apart, 380 at three slots.
Four busy engines then read 4 x 1,500 / 380 = 15.79 bytes per cycle, which
leaves about 1.8% for bank conflicts and dispatch gaps against the limit of
15.5. Each bank is busy about a quarter of the time (an eighth of the writes
and an eighth of the reads). The cycles that a packet spends in the ingress
and the dispatcher after its EOP beat overlap the running pass, so they add
nothing to the interval as long as the next pass is ready before the running
one ends.

A verdict reaches ``vd_*`` five edges after the lane registers take the group
with its window's last byte. Verdicts whose windows end in the same group
leave on consecutive cycles, the last at +4 + ``SLOTS``, which is +7 at three
slots and +9 at five. These are the uncontended figures, which the limit of 9
applies to.

Under contention the collector's rotation bounds the wait. With ``vd_ready``
high and all five sources busy, an engine gets every fifth grant, so its
first verdict leaves by +9 and the last of ``SLOTS`` tied verdicts by
+4 + 5 x ``SLOTS`` (+19 at three slots, +29 at five). While ``vd_ready`` is
low, nothing leaves and there is no bound.

The testbench's workload run measures the same figures on back-to-back
1,500-byte passes with every slot busy, and ``make check-slots`` runs it and
the other bench runs on a copy of the RTL with five slots.

.. list-table:: Throughput and latency by rule slots per engine
   :header-rows: 1
   :widths: 30 10 12 12 12 12 12

   * - figure
     - limit
     - ``SLOTS`` = 3, derived
     - 3, measured
     - 4, derived
     - 5, derived
     - 5, measured
   * - pass interval, 1,500 bytes (cycles)
     - 383
     - 380
     - 380
     - 381
     - 382
     - 382
   * - read bytes per cycle
     - 15.5
     - 15.79
     - 15.79
     - 15.75
     - 15.71
     - 15.71
   * - latency of the last of ``SLOTS`` tied verdicts (cycles)
     - 9
     - 7
     - 7
     - 8
     - 9
     - 9
   * - same, all five collector sources busy (cycles)
     - none
     - 19
     -
     - 24
     - 29
     -

Top port budgets
----------------

The budgets outside the block are set in Grado-RVE ports and registers
(section Port timing). They count from the mean clock arrival at the port
registers, and what is left inside must also hold the set-up uncertainty of
33 ps.

.. list-table:: Top port budgets (func)
   :header-rows: 1
   :widths: 26 18 18 38

   * - ports
     - outside, in and out
     - left inside
     - what must fit
   * - ``pf_*``
     - 0.722 ns
     - 1.111 - 0.722 - 0.033 = 0.356 ns
     - input buffer and wire into the skid register, or clock to output of
       the ready register and its output buffer
   * - ``vd_*``
     - 0.500 ns
     - 0.578 ns
     - ``vd_ready`` to the load selects of the ``vd`` and skid registers and
       into its own flip-flop, or the ``vd`` registers to their pins
   * - ``h*``
     - 1.6 ns
     - 2.367 ns
     - AHB inputs into the slave's registers, or its registers to their pins
   * - ``scan_en``, ``scan_in[18:0]``, ``scan_out[18:0]``
     - 0.222 ns
     - 0.856 ns
     - ``scan_en`` to the buffer trees of the engines, scan ports held still
   * - ``scan_in[19]``, ``scan_out[19]``
     - 0.8 ns
     - 3.167 ns
     - the ``hclk`` chain's first and last flip-flops
   * - all ports in ``shift``
     - 3.0 ns
     - 6.967 ns
     - scan ports to and from the first and last flip-flops of each chain

The ingress has the tightest share. Its skid registers stand at the west pins
and the bank write register takes the beat a cycle later, so 0.356 ns holds
only a buffer, a few microns of wire and a register's set-up.

Engine partition port budgets
-----------------------------

Every engine port is registered inside the engine next to its pin. The top
registers every engine port again on its side, except the verdict outputs,
which the collector merges straight from the engine's verdict registers.
``vrd_ready`` comes from a flip-flop in the collector and selects the load of
the engine's port registers (section Verdict handshake), so it is timed like
the ports registered on both sides. Where both ends are registered, the path
between them is a wire across the channel from the crossbar, dispatcher or
collector, so most of the period goes outside and the engine keeps enough to
reach its pin register. On the verdict outputs one period holds the engine's
verdict register to its pin and the collector's grant with the wire in. We
give the engine 35% and the top the 65% outside, which holds the wire across
the channel and the collector's merge into the ``vd`` and skid registers.

.. list-table:: Engine port budgets (func, period T = 1.111 ns)
   :header-rows: 1
   :widths: 36 20 22 22

   * - ports
     - kind
     - outside
     - left inside
   * - ``dsp_valid``, ``dsp_end``, ``dsp_handle``,
       ``dsp_rule``, ``dsp_start``, ``dsp_stop``, ``pbr_rsp_valid``,
       ``pbr_rsp_data``, ``rld_req``, ``rld_valid``, ``rld_write``,
       ``rld_rule``, ``rld_quarter``, ``rld_wdata``, ``rst_n``, ``scan_en``
     - input, registered both sides (``scan_en`` static)
     - 0.60 T = 0.667 ns
     - 0.444 ns
   * - ``dsp_ready``, ``pbr_req_valid``, ``pbr_req_addr``, ``rld_gnt``,
       ``rld_rvalid``, ``rld_rdata``
     - output, registered both sides
     - 0.60 T = 0.667 ns
     - 0.444 ns
   * - ``vrd_valid``, ``vrd_data``, ``vrd_age``, ``vrd_contended``
     - output, merged by the collector into ``vd``
     - 0.65 T = 0.722 ns
     - 0.389 ns
   * - ``vrd_ready``
     - input, from a collector flip-flop, selects the port register load
     - 0.60 T = 0.667 ns
     - 0.444 ns
   * - ``test_mode``
     - held at 0
     - none
     -
   * - ``scan_in``, ``scan_out``
     - unused in ``func``
     - 0.50 T = 0.556 ns
     - 0.556 ns
   * - every port in ``shift``
     - scan shift at 10 ns
     - 3.0 ns
     - 6.967 ns

The minimum delays are zero, as at the top, and the share left inside
still has to hold the 33 ps of set-up uncertainty. The ``vrd_valid`` output
delay of 0.722 ns is what the top has from the engine's pin to its ``vd`` and
skid registers, which is the wire across the channel, the rotation over five
sources and the data merge. These budgets also count
from the mean clock arrival at the engine's port registers, and the top
balances its own registers to the engine's insertion delay, so a path between
the two levels sees the same edge at both ends when it is timed flat.

The engine's ``dsp_ready`` means that it holds no descriptor of a next pass.
It comes from a flip-flop and is registered again at the top. The top sends a
pass, one descriptor per cycle, only while it sees ``dsp_ready`` high, and
after the last descriptor of a pass it ignores ``dsp_ready`` until the engine's
answer to that descriptor has come back through both registers. The engine
takes every descriptor that arrives.

Release 1.3: engines out of service
===================================

Release 1.3 lets software take one engine out of service, for example while
it reloads that engine's 256 rules, without stalling the pre-filter. The
interface specification gives the register ``ENGINE_OFF``, verdict code 6
(OFF) and the procedure for software. The change is made as a functional ECO
on release 1.2's routed top. The RTL and scripts of release 1.2 stay as they
are, so that ``make`` still rebuilds the released database, and the RTL,
model and testbench changes are patches in ``eco/`` that ``make`` applies to a
copy in ``build/eco/src``. The engines are not touched.

Where the logic sits
--------------------

The register's four writable bits sit in the CSR, behind one more address
decode flop (``sel_off``), and feed the dispatcher. The dispatcher reads the
bit of the ring in its decision stage, after the checks that retire a
candidate as STALE, as a release or as NO_MATCH, and an OFF retire goes into
the retire register that those checks use. Code 6 was chosen so that only
bit 30 of the verdict word gains a retire term (bit 31 already carries
STALE). The retire register's bit 30 has always held 0, but synthesis keeps
every register, so the collector's bit-30 select in the release netlist
already reads it with the retire grant. The collector's netlist therefore
does not change.

The busy bits need each engine's verdict-taken event, which today exists only
on the collector's side, as the ``VERDICTS`` counter events
(``count_verdict``, one flop per engine, an edge after the grant). The busy
logic sits in the dispatcher, beside each ring's pass state. A 5-bit count per
engine goes up in every cycle of sending a descriptor and down on each
``count_verdict`` event, and the busy bit is the OR of that count and the
ring's pass count. At most 3 x ``SLOTS`` + 4 candidates can be out: the
descriptors of a next pass, the engine's 2 x ``SLOTS`` verdict queue
positions, its port and spare registers, the collector's stream skid and the
verdict event's own flop. That is 13 at three slots and 19 at five. An
assertion in the dispatcher checks the bound in every bench run. A first
plan with four bits and a bound of 2 x ``SLOTS`` + 4 failed the
``backpressure`` run, in which 12 candidates were out at three slots, and
wrapped at five slots.

Patch estimate
--------------

The estimate was made from the RTL patch and the release layout before the
gate-level patch was written, and raised with the count's fifth bit.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - logic
     - flip-flops
     - gates
     - buffers
     - notes
   * - ``ENGINE_OFF`` bits, decode, read mux, error term (CSR)
     - 5
     - 21
     - 0
     - eight read bits into ``bridge_rdata``
   * - outstanding counts and busy bits (dispatcher)
     - 20
     - 68
     - 0
     - four 5-bit up/down counts
   * - OFF decision, retire code, slot accounting (dispatcher)
     - 0
     - 14
     - 0
     - ``take_off`` joins the retire, pop and slot terms
   * - verdict bit 30 retire term (collector)
     - 0
     - 2
     - 0
     - estimated before the netlist showed the term in place
   * - repeaters on the nets between units
     - 0
     - 0
     - 11
     - one on each net over about 120 um
   * - total
     - 25
     - 105
     - 11
     - 141 cells

The sign-off configuration of the ECO bounds the added cells to 1.5 times this
estimate (211) and the rerouted nets to 295, 1.5 times the 196 nets that the
patch creates or touches by this estimate (141 new nets and about 55 start
nets: clock leaves, scan-enable and chain nets, the resets and the signals
that gain a load).

The new nets between units, with their lengths measured on release 1.2's
final layout as the Manhattan distance between the flops at their ends, are
these.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - net
     - from
     - to
     - length
   * - ``engine_off[3:0]``
     - CSR (288, 110)
     - dispatcher decision (163, 206)
     - 220 um
   * - ``engine_busy[0]``, ``engine_busy[1]``
     - dispatcher rings 0 and 1 (156 to 184, 208)
     - CSR read data (278, 106)
     - 195 to 225 um
   * - ``engine_busy[2]``, ``engine_busy[3]``
     - dispatcher rings 2 and 3 (164, 114 to 121)
     - CSR read data (278, 106)
     - 120 to 130 um
   * - ``count_verdict[3:0]``, new loads
     - collector (248 to 274, 189 to 196)
     - dispatcher counts (156 to 184, 116 to 208)
     - 100 to 190 um
   * - ``take_off`` into ``retire_data[30]``
     - dispatcher decision (163, 206)
     - retire register bit 30 (285, 206)
     - 121 um
   * - ``retire_data[30]`` into the verdict select
     - retire register bit 30 (285, 206)
     - ``vd_data[30]`` and ``skid_data[30]`` (316 to 318, 197 to 199)
     - 40 um

Coordinates are in micrometres on the top's layout. The new flip-flops are
scan flip-flops, stitched into the nearest core chain of the top, and they are
clocked from an ungated leaf of the core clock tree, so the tree gains sinks
but no cell.

Risks
=====

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - risk
     - plan
   * - four-lane state update with window gating in one cycle
     - written and timed first; lane ends feed later lanes through lookahead
       terms, not a ripple through the state
   * - the last of ``SLOTS`` tied verdicts leaves at 4 + ``SLOTS`` cycles, 7 at
       three slots but exactly 9 at five
     - no stage is added between the lane registers and ``vd_*`` without
       recounting the latency, and ``SLOTS`` stays below 6
   * - each byte fans out to 128 comparators per engine
     - lane registers replicated per slot and placed by the slots
   * - the ingress has 0.356 ns to its first register and for the ready
       outputs
     - registers at the west pins; the bank write register a cycle later
   * - four 128-bit read buses cross to the engines
     - registered at the crossbar and at the engine pin, over the bank gap
       and the engine edges
   * - the comparator array sits under the straps that feed it
     - strap pitch set from the engine's own drop and checked flat

References
==========

* Fidas: Fortifying the Cloud via Comprehensive FPGA-Based Offloading for
  Intrusion Detection.
* An FPGA-Based Packet Content Filtering Algorithm (in Chinese).
* An Efficient Logic-Reuse Deep Packet Filtering Technique (in Chinese).
* A Hardware Acceleration Method for L7-filter on 100 Gbps Networks (in
  Chinese).
