Gaur-PSW specification
======================

Gaur-PSW is the routing matrix of a regenerative payload processor for a four-beam
communications satellite.
It takes fixed 64-byte cells from four uplink demodulators, buffers them and switches
them over a shared crossbar to four downlink modulators.
The switch is built in IHP SG13G2, and its clock runs at eight times the modem symbol
rate.
Release 2.0 closes the design at 128 MHz for a 16 Msym/s modem, and the same layout
serves the mission's 115.2 MHz grade for 14.4 Msym/s.
Release 3.0 adds a derivative at 144 MHz for an 18 Msym/s modem, built on 256x64 SRAMs
beside release 2.1 (see The 144 MHz derivative).

The design follows the switch described in *ATM Packet Switching for Airborne/Space
Payloads*.
The header with its priority bit, destination bitmap and correction code comes from its
section "Satellite Virtual Packet for FPSS".
Linked-list buffers, priority discard and rotating-start arbitration come from its
section "FPSS Hardware Design", and the protected pointers and majority-voted registers
from its section "Error Correction".

Structure
---------

Four copies of the beam port partition ``beam_port`` surround the top ``cell_switch``.
Port p serves uplink beam p and downlink beam p.
The top holds the crossbar, the slot planner, the bandwidth-on-demand allocator and the
register port.

===============  ======  ===============================================================
Level            Copies  SRAMs
===============  ======  ===============================================================
``beam_port``    4       IB0, IB1 and ES (``RM_IHPSG13_1P_512x64_c2_bm_bist``), PR
                         (``RM_IHPSG13_1P_256x16_c2_bm_bist``)
``cell_switch``  1       two plan SRAMs (``RM_IHPSG13_1P_256x16_c2_bm_bist``)
===============  ======  ===============================================================

The switch holds 18 SRAMs.
Each sits behind a wrapper (``sram_512x64`` or ``sram_256x16``) that ties ``A_DLY``
high, ties off the BIST inputs and holds the bit mask at all ones.

A port corrects the header of each arriving cell, decides whether to admit it, stores
it in its ingress buffer and links it into one of eight virtual output queues.
The planner grants at most one cell per input and slot from the queue status that the
ports report.
A granted cell crosses the crossbar into the egress buffer of each destination port,
where it waits in a queue per downlink channel and class until the modulator takes it.

==========================  ==============================================
Quantity                    Value
==========================  ==============================================
switch clock ``clk``        7.8125 ns (128 MHz), or 8.68 ns (115.2 MHz)
slot                        8 cycles
frame                       256 slots, 2,048 cycles
cells into one port         at most one every 16 cycles (16 bus words)
cells out of one input      at most one per slot (8 crossbar words)
cells into one output       at most one every two slots
==========================  ==============================================

Cell format
-----------

The cell and header formats, the header code and the bandwidth request of a signaling
cell are defined in *Interface*, section "Cell format".
Inside the switch a cell is 8 words of 64 bits.
Word k holds bus word 2k in bits 31:0 and bus word 2k+1 in bits 63:32, so the header
is in bits 31:0 of word 0.

Both modem buses carry a ``first`` flag with word 0.
It lets the port find the cell boundary again after a reset of either side, which a
word count alone cannot do.

Beam port
---------

Ingress framing
~~~~~~~~~~~~~~~

The ingress takes a word with ``dmd_first`` set as word 0 of a new cell and packs pairs
of bus words into 64-bit words.
After a reset it discards words until the first word with ``dmd_first`` set.
A word 0 that arrives before the open cell is complete ends that cell, which is dropped
and counted in ``BROKEN_CELLS``, and starts a new one.
The port keeps ``dmd_ready`` high while it is enabled and out of reset, because it can
always discard a cell.

Header check
~~~~~~~~~~~~

The header is checked when bus word 0 arrives.
A single-bit error is corrected and counted in ``HEADER_CORRECTED``, and a double error
drops the cell and counts ``HEADER_UNCORRECTABLE``.
The corrected header is then classified in this order:

1. A reserved cell type drops the cell and counts ``INVALID_DROPS``.
2. An idle cell is dropped without being counted.
3. A signaling cell counts ``SIGNALING_CELLS``, and the request in its bus word 1 goes
   to the top on ``bod_`` as a one-cycle pulse. The cell is not switched. A signaling
   cell that is cut short sends no request.
4. A user cell with an empty bitmap or a channel at or above ``DOWNLINK_CHANNELS`` is
   dropped and counts ``INVALID_DROPS``.
5. The remaining user cells go to admission.

Note that the bitmap and channel checks apply only to user cells, because a signaling
cell's bitmap and channel are not used.

Admission and the destination limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Admission tests a user cell against a full buffer, the destination limit and the
low-priority threshold, in the order and with the counters given in *Interface*,
section "Ingress admission".
The threshold (``LOW_THRESHOLD``, 96 of 128 cells after reset) keeps 32 cells of room
for the high class.

The destination limit protects the other beams from one stalled modulator.
Without it, cells for the stalled beam would collect in all four ingress buffers until
they were full, and all four beams would stop.
Each port therefore lets the two queues of one destination beam hold at most 64 of its
128 cells, and drops the rest with ``DESTINATION_DROPS``.
The other beams always keep at least 64 cells of room in each port.

Ingress buffer banking
~~~~~~~~~~~~~~~~~~~~~~

The ingress buffer holds 128 cells in two 512x64 SRAMs, IB0 and IB1.
Word k of cell c is stored in bank k mod 2 at address 4c + k/2 (integer division).
A crossbar read takes one word a cycle and alternates banks, so a bank is free at least
every other cycle.
Reads take priority, and a write waits at most one cycle for its bank.
The ingress produces one 64-bit word every two cycles, so one write register covers the
wait.
A cell is stored whole before it is linked into its queue.

Virtual output queues and multicast residuals
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port keeps eight virtual output queues, one per destination beam and class.
Queue q holds beam q/2 and class q mod 2, and a multicast cell is queued for the lowest
beam in its bitmap.
Order is kept within each queue, so the cells of one connection leave in order.

The head of each queue keeps a residual bitmap, which starts as the cell's bitmap and
is reported on ``voq_bitmap``.
A grant names a queue and a subset of that residual bitmap.
The granted beams are removed from the residual, and the cell stays at the head until
its residual is empty, when it is dequeued and freed.
A multicast head therefore blocks its queue until all its beams are served.
The status timing and the grant rules are given in *Interface*, sections "Planner
timing" and "Grant rules".

Multicast expiry
~~~~~~~~~~~~~~~~

A head whose residual bitmap is still not empty one frame (2,048 cycles) after it
became the head is expired.
Its remaining beams are dropped and each is counted in ``EXPIRY_DROPS``, and the cell
is freed.
This bounds the wait of a queue behind a beam that stays in xoff.

Two hazards shape the expiry.
A grant decided on the old status could arrive after the head has changed, and would
then send the next cell to beams outside its bitmap.
An expiry also needs the dequeue and free-push accesses of the pointer RAM, which a
departure in the same slot may use.
The port therefore expires a head in four steps:

1. It withdraws ``voq_valid`` of that queue.
2. It keeps the status withdrawn until a status sample has shown it, so that no grant
   decided on the old status can still arrive. A grant that arrives in the meantime is
   honoured on the old head, and if it empties the residual the cell leaves normally.
3. It withdraws the status of all queues for one slot, so that the following slot
   brings this port no grant.
4. It expires the head in that slot, with the dequeue and free-push accesses that no
   departure needs.

Status withdrawn in time for the planner's sample in slot s stops grants from slot s+1
on, because the sample at the end of cycle 4 decides the grants of the next slot.

Pointer RAM
~~~~~~~~~~~

The pointer RAM PR (256x16) holds the next-cell pointers of both buffers.

==========  ==============================  ============================================
Entries     Cells                           Data bits
==========  ==============================  ============================================
0 to 127    ingress cell c at entry c       next cell (7 bits) and that cell's
                                            destination bitmap (4 bits)
128 to 191  egress cell c at entry 128 + c  next cell (6 bits), other data bits zero
192 to 255  unused
==========  ==============================  ============================================

An ingress dequeue learns the new head's bitmap with the same read as its pointer.
Each entry is a SEC-DED (16,11) code word, a Hamming (15,11) code with an overall parity
bit.
The read data is registered at the SRAM pins and decoded in the next cycle.
A single-bit error is corrected and counted in ``POINTER_CORRECTED``, and a double-bit
error starts a buffer restart.

PR serves eight access types, each in a fixed cycle of the 8-cycle slot:

=================  ===============================================  =================
Access             Operation                                        Needed at most
=================  ===============================================  =================
ingress link       write the new cell into the tail entry           one per two slots
ingress dequeue    read the head entry for the next cell            one per slot
ingress free push  write a freed cell at the head of the free list  one per slot
ingress free pop   read the free-list head for the next free cell   one per two slots
egress link        as ingress, for entries 128 to 191               one per two slots
egress dequeue     as ingress                                       one per two slots
egress free push   as ingress                                       one per two slots
egress free pop    as ingress                                       one per two slots
=================  ===============================================  =================

The rates follow from one cell per 16 cycles into a port, one grant per input and slot
and one cell per two slots into an output.
One access of each type per slot is enough, and PR is busy in all 8 cycles.
Because no two types share a cycle, pointer accesses cannot meet.

Free lists
~~~~~~~~~~

After a reset or a buffer restart, free cells are handed out by an allocation counter
(0 to 127 at the ingress, 0 to 63 at the egress).
Once the counter has handed out all cells, cells come from a linked free list in PR,
and a freed cell is pushed at the head of its list.
No initialisation sweep is needed, and the power-up contents of PR are not read.

Buffer restart
~~~~~~~~~~~~~~

After a double-bit pointer error a queue or free list can no longer be trusted, and the
port restarts its buffer manager.
It quiesces first, because a counter restarted under live transfers would hand out a
cell that is still in use:

1. The port clears ``voq_valid`` of all queues and raises ``egress_xoff[0]``.
2. It lets the transfers in progress finish. These are at most one arriving cell, one
   crossbar read and one crossbar write, and it waits until no grant decided on the old
   status can still arrive.
3. It drops the queued cells, the arriving cell and the cell of the crossbar write,
   discards pending free-list pushes and restarts both allocation counters. The
   crossbar read delivers its cell, which ``RESTART_LOST`` does not count.
4. It counts ``POINTER_RESTARTS``, adds the dropped cells to ``RESTART_LOST`` and sets
   its sticky bit (bit 0 of ``STATUS`` and bit p of ``STICKY``).

A restart must not overwrite the cell that is being sent to the modulator.
The egress side keeps ``egress_xoff[0]`` raised and its allocation counter stopped until
the last word of the departing cell has been read from ES, and stays in xoff for as
long as the modulator holds ``mod_ready`` low.
The whole buffer manager, ingress side included, restarts in the same cycle once the
egress reports that the departing cell has been read, so that both free lists start
again together.
Each cell lost to a restart, whether queued, in transit or arriving before the buffer
manager restarts, is counted in ``RESTART_LOST``.

Crossbar transmit and receive
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A grant arrives in cycle 0 of a slot.
The port reads the head cell of the granted queue from IB0 and IB1 and sends word k on
``xbar_tx`` in cycle 4 + k, with ``xbar_tx_first`` on word 0 and ``xbar_tx_valid`` on all
eight words.
It then applies the grant to the head's residual bitmap.
Ingress occupancy counts a cell until its last crossbar read.

The destination port registers ``xbar_rx`` at its pins, allocates an ES cell, writes the
8 words and links the cell into the queue named by the channel and priority of its
header.

Egress buffer
~~~~~~~~~~~~~

The egress buffer ES (one 512x64) holds 64 cells, with word k of cell c at address
8c + k.
Each cell costs ES 8 writes and 8 reads, and at line rate a cell arrives every 16
cycles, so ES is busy in all 16 cycles.
For that reason an output is never granted in two consecutive slots.
Crossbar writes take priority over reads, because the crossbar cannot wait.

The egress keeps one queue per downlink channel and class (``2 * DOWNLINK_CHANNELS``
queues), each with a cell counter, linked through PR entries 128 to 191.
The drain sends whole cells to the modulator at 32 bits a cycle.
It takes the high class first and goes round the channels within a class.
Each class keeps its own round, which after a reset starts as if channel 0 had just
been served.

``DOWNLINK_CHANNELS`` sets the number of egress queues and counters, and the throughput
does not depend on it.
It was planned as 4 and is accepted from 2 to 8.
It lives in the design package, so that no instance overrides a parameter.
The first trial synthesis set it to 8, with which the partition places about 14,300
cells against its estimate of 15,000 (see Cell counts).

Read buffer
~~~~~~~~~~~

A write burst holds ES for 8 cycles, in which the modulator takes four 64-bit words.
A word also holds its place for three cycles from its read issue until it becomes the
word being sent, and the buffer must cover that as well as the write burst at line rate.
The drain therefore keeps a read buffer of five 64-bit entries, plus the word being sent
as two 32-bit halves.

Each entry loads straight from the ES pins under its own clock gate, so the entry is
the read's only register and nothing stands between the pins and it (see SRAM read
slack).
A read is issued only when its word will find an entry on arrival.
The buffer holds five read credits, and a word holds its credit from its read issue
until it moves into the word being sent, so a word in flight finds an entry even when
the modulator stops taking words.

With four entries the workload run delivered a cell every 18.08 cycles, and with five it
delivers one every 16.00 cycles, the line rate.
The five entries take the places of release 1.1's pin register and four buffer words,
without the pin register's enable.
A buffer of four words that included the word being sent would stall the drain one
cycle in eight.

Flow control
~~~~~~~~~~~~

The egress raises ``egress_xoff[1]``, which stops low-class grants of arbitration, when
``EGRESS_RESERVE`` or fewer cells are free (16 after reset).
A reserved grant passes ``egress_xoff[1]``, and once one has, arbitration grants the
output nothing until ``egress_xoff[1]`` falls, so that the egress drains below the
reserve and reserved cells do not wait behind unreserved ones.
With ``EGRESS_RESERVE`` at 64 or more the reserve is the whole egress, which can never
drain below it, so no such hold starts and high-class arbitration goes on beside the
reservations.
It raises ``egress_xoff[0]``, which stops all grants, when 3 or fewer cells are free.
The 3 cells cover the cells already granted when the flag rises.
A modulator that holds ``mod_ready`` low keeps its output in xoff, and cells for that
beam collect in the ingress buffers up to the destination limit.

Top
---

Crossbar
~~~~~~~~

For each output the crossbar has one 4:1 select of 64 data bits, a valid and a first
flag, placed in the spine.
It is combinational between the source port's ``xbar_tx`` register and the destination
port's ``xbar_rx`` register, so a traversal takes exactly one cycle.
Output o selects the granted source in cycles 4 to 11 of the slot in which the grant is
presented, and its valid is low otherwise.
Several outputs may select one input, which is how a cell multicasts.

Slot and frame timing
~~~~~~~~~~~~~~~~~~~~~

The slot cycle (0 to 7), the slot number (0 to 255) and the frame counter start at the
end of the switch reset, whose first cycle is cycle 0 of slot 0 of frame 0.
``slot_sync`` is high in cycle 0 of each slot at all ports, and ``FRAME_COUNT`` reads
the frame counter.

Planner
~~~~~~~

The planner reads one 16-bit entry of the active plan SRAM in each slot, one slot ahead.
During slot s it reads the entry for slot s+1, and in slot 255 it reads entry 0 of the
plan that is about to become active.
It samples the status of all ports through one register at the end of cycle 4, decides
the grants of the next slot and presents them from a register in cycle 0.

A reserved output is granted to its source when that source's queue for the output and
class may be granted, its head's residual bitmap holds the output, the output was not
granted in the previous slot and its egress has not raised ``egress_xoff[0]``.
The remaining outputs are granted by rotating-start arbitration over the ports, high
class first, one output after another in an order that starts after the first output
that arbitration granted in the previous slot.
Each output has a start pointer, and after an arbitration grant it moves to the first
port from it that asked for the output in the winner's class.
That is one past the winner, unless a port ahead of the winner asked and a reservation
or an earlier output of the slot took it, and the pointer then holds that port's turn.
While it holds the turn of a port that asks again and is taken again, arbitration starts
from one past the last winner instead, so every port with a backlog at the output gets
its turn there.
A reserved grant leaves the pointer where it is.
Arbitration in slot s does not grant an output that is reserved in slot s+1 to a queue
that can use it, so a reservation is not lost to the rule against consecutive slots.
The planner refuses a second grant to one input in a slot even when the plan asks for
it, and a queue granted in slot s is not eligible in slot s+1, because its new head is
known only during slot s+1.
With the switch enable clear the planner makes no grants.
The full rules are in *Interface*, section "Grant rules".

Allocator
~~~~~~~~~

The allocator keeps the request table of 32 entries (``REQUEST``), the slots per frame
requested for each source, destination and class.
A port writes the entries of its source from signaling cells, and the register port can
write any entry.
During each frame the allocator rebuilds the shadow plan for the next frame by the walk
given in *Interface*, section "Plans and the allocator".
It keeps one source per output and one output per source in each slot, and at most 128
slots per port and frame.

Every reservation of output o is placed in slots of parity o mod 2.
A frame has an even number of slots, so the parity of a slot is the same in each frame.
Without this rule, reservations three slots apart would block both slots between them,
one by the rule against consecutive slots and one by the look-ahead of the arbitration.
The output would carry one cell in three slots instead of one in two, and no unreserved
cell at all.
With the rule, reserved and arbitrated cells together can fill all slots of the
output's parity, and in each slot the two outputs of the other parity are left to
arbitration.

Plan swap and valid flags
~~~~~~~~~~~~~~~~~~~~~~~~~

At each frame boundary the plans swap if the rebuild has finished.
Otherwise the old plan stays active and ``SWAP_MISSES`` counts the frame.
Each plan SRAM has a valid flag, which reset clears, the start of a rebuild into it
clears and a finished rebuild sets.
The planner treats all entries of a plan without its flag as unreserved, so the
power-up contents of the plan SRAMs are not used.
Frame 0 therefore runs without reservations, and the first plan is active from frame 1.
``PLAN_STATUS`` shows the active plan and both flags.

Register port
~~~~~~~~~~~~~

The register port is a four-phase request and acknowledge port on ``ctl_clk``
(28.8 MHz), asynchronous to ``clk``, with a 10-bit word address and 16-bit data.
Its handshake and the register map are in *Interface*, sections "Register port" and
"Registers".

The controller side captures ``reg_we``, ``reg_addr`` and ``reg_wdata`` in holding
registers that ``ctl_rst_n`` does not clear, so the switch side does not sample them
while they change.
The request is synchronized into ``clk``, where the access is performed, and the
acknowledge is synchronized back.
Read data is captured in a ``clk`` register, and again in a ``ctl_clk`` register when
the synchronized acknowledge rises.
The ``clk`` register changes only at the end of an access, two ``ctl_clk`` periods or
more before the ``ctl_clk`` register takes it, and the next access ends two ``ctl_clk``
periods or more after that, also across a switch reset (see "Reset distribution").
Configuration lives in the top and reaches each port as static ``cfg_`` signals.
Counters live where they count and are read over each port's ``csr_`` bus.

Majority-voted registers and injection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``CONTROL`` (switch, port and allocator enables), ``LOW_THRESHOLD`` and
``EGRESS_RESERVE`` are held in three copies with a majority read.
A copy that disagrees with the other two is rewritten and ``SCRUB_COUNT`` counts it.
Synthesis must keep the three copies as three registers, and the equivalence proofs
must see them as such.
The setting that does this is in the synthesis script under tools/.

A write to ``INJECT`` flips one copy of a critical register, or one or two bits of the
next pointer RAM write in a chosen port (``cfg_inject_single``, ``cfg_inject_double``,
``cfg_inject_bit``).
Each correction path can therefore be tested from the top ports.

Clearing writes
~~~~~~~~~~~~~~~

Fault management reads ``STICKY``, ``SCRUB_COUNT`` and ``SWAP_MISSES`` to decide on a
recovery, and then clears each of them with a write.
A buffer restart, a scrub or a missed swap that falls in the cycle of that clearing
write is kept.
The restart leaves its sticky bit set, and the scrub or the miss leaves its count at 1,
also when the count stood at 0xFFFF.
Release 1.1 brought this rule in as a metal-only change made with the spare cells, and
release 2.0 holds it in the RTL.
Release 1.0 let the clearing write win, so such an event was lost and the controller
never learned of it.

The 16 port counters keep release 1.0's rule, under which a clear wins over an increment
in the same cycle.
A counter can advance by up to 8 in one cycle, and in release 1.1 keeping that step
through a clear would have needed far more gates than the spare cells held.
Release 2.0 keeps the counters' rule unchanged.
The outcome of each case is given in *Interface*, section "Registers".

Reset distribution
~~~~~~~~~~~~~~~~~~

``rst_n`` passes one reset synchronizer on ``clk`` and is then distributed through an
equal number of registers to the top and the four partitions, so that all of them leave
the switch reset in the same cycle.
``ctl_rst_n`` passes a second synchronizer, on ``ctl_clk``.
Both resets are asserted asynchronously and released synchronously.
In test mode the synchronizers are bypassed, so that the tester drives the reset from
the pin.

The switch reset must not change ``reg_ack`` or ``reg_rdata`` while the controller
samples them.
It therefore reaches the controller side through a ``ctl_clk`` synchronizer in its
assertion as well as its release.
The read-data registers on both sides have no reset, so read data stays valid while
``reg_ack`` is high.

A switch reset shorter than its own propagation can end before it clears ``switch_ack``,
so the controller side may still complete an access whose acknowledge it saw just before
the reset.
It loads ``reg_rdata`` up to two ``ctl_clk`` periods and the reset's propagation after
c1, the first ``clk`` edge after ``rst_n`` rises, which is before c12 at 6.944 ns.
The request then drops, crosses within one ``clk`` period and reads low after the
request synchronizer from c15 on.
The switch side therefore starts no access until a settle count that begins when the
top leaves the reset at c3 has run to 15, so the first access can start at c20, with four
cycles in hand.
A request still pending after the count is performed as the *Interface*, section
"Resets", states.

Transfer pipeline
-----------------

Word 0 of a granted cell passes these registers, counted in cycles of the slot in which
the grant is presented.
Words 1 to 7 follow one cycle apart.

=====  =====  ================  ======================================================
Stage  Cycle  Place             Action at the edge that ends the cycle
=====  =====  ================  ======================================================
R-1    0      source port       grant and IB read address registered
R      1      source port       bank read of word 0
R+1    2      source port       read data registered at the SRAM pins
R+2    3      source port       bank select, ``xbar_tx`` registered at the pin
R+3    4      destination port  4:1 select in the spine, ``xbar_rx`` registered at the
                                pin
R+4    5      destination port  egress write register
R+5    6      destination port  ES write
=====  =====  ================  ======================================================

Word 0 is on ``xbar_tx`` during cycle 4.
The bound from an ingress SRAM read to the egress SRAM write is 7 cycles, and this
pipeline uses 5, which leaves one spare stage for each partition where placement needs
it.
The destination can add its stage before the ES write.
A stage in the source moves word 0 to a later cycle, so it must come with a change of
``XBAR_TX_CYCLE`` in the design package, and the crossbar select in the top must follow
that constant.
The RTL asserts the latency of each stage.

Release 2.0 adds no stage at 128 MHz.
The transfer keeps its 5 cycles and the crossbar its one, and no logic path needed a
stage once the clock tree was built.

Clocks and modes
----------------

===================  =====================  ================  ============================
Clock                Period                 Source            Sinks
===================  =====================  ================  ============================
``clk``              7.8125 ns (128 MHz),   southwest corner  all partitions, the spine,
                     or 8.68 ns                               18 SRAMs
                     (115.2 MHz)
``ctl_clk``          34.72 ns (28.8 MHz)    southwest corner  controller side of the
                                                              register port
both, in shift mode  40 ns (25 MHz)         the same pins     all scan flops
===================  =====================  ================  ============================

Release 2.0 is timed at 128 MHz.
Each SDC sets ``switch_period`` once, to 7.8125 ns unless a grade's SDC has set it
first, and every budget and bound of the SDC follows from it.
The SDC of the 115.2 MHz grade sets ``switch_period`` to 8.68 ns ahead of the same
constraints.
The sign-off configurations take the 128 MHz limits ahead of the mission's 115.2 MHz
limits.
A limit's period is the longest that the design may be timed at, so the same sign-off run
also signs the design off at 115.2 MHz.
``ctl_clk`` and the shift clock keep their periods in both grades.

``ctl_clk`` is asynchronous to ``clk``, and the register port is the only crossing.
Its request, its acknowledge and the switch reset pass through two-stage synchronizers
(``sync_bit`` and ``reset_sync``).
The address, data and read data cross as held values, qualified by the synchronized
handshake.

=========  ===========  =============  ===================================
Mode       ``scan_en``  ``test_mode``  Use
=========  ===========  =============  ===================================
``func``   0            0              normal operation
``shift``  1            1              scan shift at 25 MHz on both clocks
=========  ===========  =============  ===================================

Both pins are held by case analysis in each mode.
Scan is full, and each chain stays in one clock domain.
Each partition has four chains, and the top has four of its own (three on ``clk`` and
one on ``ctl_clk``), which gives 20 chains at the top ports.
Their order at the ports is given in *Integration notes*, section "Scan".

Clock gates are the kit's ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with
the test enable on ``scan_en`` so that gated flops shift.
They are used on every register group that holds its value in most cycles (see Power).

Resets of one clock domain
--------------------------

What the ports show is given in *Interface*, section "Resets".
Inside the switch, a reset of one domain does the following.

============================  ==========================================================
Reset                         Effect inside the switch
============================  ==========================================================
``rst_n`` alone               All control registers of the top and the four partitions
                              return to their reset values. This empties the buffers,
                              queues, free lists, request table and counters and clears
                              both plan valid flags. The controller side holds
                              ``reg_ack`` low from at most three ``ctl_clk`` cycles
                              after the assertion until after the release. Holding
                              registers, read-data registers and SRAM contents are kept,
                              and a pending access is performed after the reset ends.
``ctl_rst_n`` alone           The controller side of the register port returns to idle
                              and ``reg_ack`` falls. The ``clk`` domain runs on, so
                              traffic, counters and configuration are untouched. A write
                              whose request had already reached the ``clk`` domain
                              completes, and one that had not is dropped.
buffer restart (not a reset)  One port's buffer manager restarts after a double pointer
                              error, as in "Buffer restart", while the other ports and
                              the top run on.
============================  ==========================================================

No port accepts a transfer while the logic behind it is in reset.
After a controller reset you must read back any register whose write may have been
caught by it.

Floorplan and clocking
----------------------

Die and partitions
~~~~~~~~~~~~~~~~~~

The die is 3,259.20 x 2,222.64 um (1.47:1) from run cs5 on, with the partitions in the
quadrants.
Port 0 (northwest) and port 1 (northeast) are unrotated, and port 2 (southwest) and
port 3 (southeast) are mirrored about the x axis, so that each partition turns its
spine edge toward the spine.
The spine, 302.4 um high, runs across the die between the north and south pairs and
holds the top's logic and both plan SRAMs, which sit at its west end next to the
register port pins.
A 39.84 um channel separates the east and west partitions, and rows along the die edges
(60 um on the west edge, where the corner pins enter, and 30 um elsewhere) hold port
buffers and the clock trunk.
Spare-gate clusters are placed in each partition and along the spine for metal-only
changes, so that every register has a cluster within 150 um.
A cluster holds two each of inverters, two-input NAND and NOR, one AND-OR invert, one
OR-AND invert, a two-input mux, an XOR and a buffer, with its inputs tied low by tie
cells (about 150 um²).
Release 2.0 adds two spare scan flops with reset to every cluster, as the *Integration
notes* describe in section "Spare cells".
Run bp9 of release 1.0 has 28 clusters in a partition (1.6% of its final cell area) and
run cs8 has 19 in the spine (1.5%).
Release 1.1 connects six of their gates, two in each partition and four in the spine
(runs bp10 and cs9 of record eco1), and leaves 306 gates in each partition and 205 in
the spine.

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's RTL was frozen at commit f1856f6.
Release 1.1 changed it as a metal-only ECO on release 1.0's routed layouts, with its RTL
change as a patch and ECO configurations that held the base layers, pins, outline and
clock tree to release 1.0's.

Release 2.0 is a base-layer release.
Its RTL in ``rtl/`` holds release 1.1's register changes and the SRAM read captures of
section "SRAM read slack", and the flow builds both levels afresh.
Names, modes, ports, pin positions, the outline, the partition placement and the power
grid stay those of release 1.0, so the chip can take either grade's views.

The outline that the layout gives at the freeze, which release 2.0 keeps (runs bp8 and
cs7 of record r1; the outline is that of runs bp7 and cs6):

=============================  =========================  ============  ===============
Outline                        Width x height             Area          Note
=============================  =========================  ============  ===============
die (``cell_switch``)          3,259.20 x 2,222.64 um     7.244 mm²     1.47:1
partition (``beam_port``)      1,564.32 x 929.88 um       1.4546 mm²    1.68:1
partition core                 1,554.72 x 922.32 um       1.4340 mm²    51.7% utilized
=============================  =========================  ============  ===============

Inside a partition
~~~~~~~~~~~~~~~~~~

A 512x64 SRAM is 784.48 um wide and blocks Metal1 to Metal4.
Two of them side by side would fill the partition width and leave one narrow gap for
all signals between the spine band and the outer band.
Each 512x64 therefore gets a separate row, on alternating sides.
Seen unrotated, with the spine to the south, the bands are:

====================  ============================================================
Band, from the spine  Contents
====================  ============================================================
spine band            crossbar registers, planner, configuration and counter ports
first SRAM row        IB0 at the west
second SRAM row       IB1 at the east
third SRAM row        ES at the west
middle of the stack   PR and the queue manager
outer band            header check, cell assembly, drain and the modem pins
====================  ============================================================

Each row leaves about 700 um of width beside its bank for logic and vertical routing
(run bp7).
The routing bands are 90 um between the first and second rows and 60 um between the
second and third, where the crossbar receive data and the queue state turn west, and
the outer band is 70 um.
Every SRAM pin edge faces logic, never the back of another SRAM.
SRAMs are not rotated (R0, or MX in the mirrored partitions), so that their Metal4
supply pins cross the Metal5 straps.

Pins
~~~~

=============================  =====  ==================================================
Edge                           Count  Pins
=============================  =====  ==================================================
north, beside ports 0 and 1    140    ``dmd0_``, ``mod0_``, ``dmd1_``, ``mod1_``
south, beside ports 2 and 3    140    ``dmd2_``, ``mod2_``, ``dmd3_``, ``mod3_``
west, at the southwest corner  91     clocks, resets, the register port and the scan
                                      ports
=============================  =====  ==================================================

A partition has its 70 modem pins on its outer edge and the other 251 on its spine
edge, with the clock pin at the middle of the spine edge.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

===============  ===================  ==================================================
Level            Signal routing       Power grid
===============  ===================  ==================================================
``beam_port``    Metal1 to Metal5     Metal5 and TopMetal1, with Metal5 straps over
                                      the standard cells and over each SRAM
``cell_switch``  Metal1 to TopMetal1  TopMetal1 and TopMetal2, joined to the partitions'
                                      TopMetal1 pins from TopMetal2, and Metal5 straps
                                      over both plan SRAMs joined to TopMetal1
===============  ===================  ==================================================

The static IR drop limit of 3% per rail is shared between the levels, because the drop
in the top's grid and the drop inside a partition add.
Each level gets 1.5%.

In a partition, Metal1 rails meet upright TopMetal1 straps (2.2 um every 75.6 um) through
via stacks at every crossing.
Level Metal5 straps of 1.6 um, one of each supply every 75.6 um, lie halfway between two
rails and join the TopMetal1 straps at every crossing, so that the rails reach them
through the same stacks.
They take 6% of the Metal5 tracks, and the drop inside a partition is 0.066% (run bp9),
so they are sized for routing rather than for drop.

Clock tree
~~~~~~~~~~

``clk`` enters at the southwest corner.
A trunk runs from the corner through the west edge row and along the spine to its
centre.
From there a balanced tree reaches the four partition clock pins, and each partition
has a tree behind its pin.
The top balances the spine's sinks against the latency that the partition's timing view
gives.

Insertion is limited to 5.1 ns from the clock pin to any flop or SRAM clock pin, through
both levels.
It is split as 2.2 ns in the top (trunk and tree to the partition pins), 2.2 ns inside a
partition and 0.7 ns in reserve.

Skew is limited to 0.7 ns over the whole domain and is budgeted as arrival windows,
because separate skew budgets for partitions, top and SRAMs do not add up to a bound
between a late flop in one partition and an early SRAM pin in another.

==========================================================  =======
Window                                                      Width
==========================================================  =======
all flop and SRAM clock pins of one partition               0.3 ns
all four partition windows and the spine's flops and SRAMs  0.55 ns
reserve                                                     0.15 ns
==========================================================  =======

Each SRAM is clocked no later than the registers that capture its read, so that the read
keeps the whole period (see SRAM read slack).
The tree builder balances an SRAM clock pin against the registers, but the SRAM's load
slows the edge of its leaf buffer.
On the first placement at 7.8125 ns every partition SRAM arrived 0.03 to 0.19 ns after
its capture registers, and ES at 1.172 ns against 0.978 ns in the baseline run bp11.

The global routing stage therefore schedules the SRAM clocks at the slow corner, on the
global routes.

1. A late SRAM's leaf clock buffer is sized up to ``sg13g2_buf_8`` where it is smaller.
2. A pin that still arrives later than 0.03 ns ahead of its capture registers gets a
   ``sg13g2_buf_8`` of its own on the net that drives the leaf buffer of its earliest
   capture register. Only a capture register that no clock gate drives is taken, so that
   the SRAM keeps the free clock. Since release 2.1 the capture registers of every SRAM
   are behind gates, so this step finds none, and a late SRAM goes on to step 3.
3. A pin late even then is driven from the net ahead of its leaf buffer, which makes it
   about 0.15 ns earlier, unless that would bring the clock window within 0.08 ns of its
   limit on the global routes. The limit is 0.3 ns in a partition, and 0.35 ns for the
   spine's own sinks at the top, which leaves 0.2 ns of the 0.55 ns window that the spine
   shares with the partitions.

Driving the pins from the net ahead at the clock tree stage, on arrivals estimated from
placement, was tried first.
A moved pin then came out up to 0.14 ns earlier once routed, and the partition window
reached 0.302 ns, or 0.42 ns with moves of two levels.
On the global routes with a margin of 0.05 ns, ingress bank 1 came out 0.105 ns ahead of
its capture registers and took the window to 0.302 ns once routed and repaired (record
c1).

Any useful skew that this schedule gives must fit inside the windows above.
In runs bp17 and cs17 every partition SRAM is 0.026 to 0.047 ns ahead of its capture registers, and
the partition window is 0.196 ns at the slow corner.
The clock report judges every 512x64 SRAM's lag behind its capture registers at the slow
corner against 0.
A 256x16 read leaves about 1.3 to 1.9 ns, so the pointer RAM and the plan SRAMs are
scheduled only when their read slack on the global routes is under 0.4 ns, and the clock
report holds that slack to at least 0.3 ns in place of the lag.

The mean clock arrival at a level's registers is held to release 2.0's, because the
chip's tree was balanced to release 2.0's views and every port budget counts from it.
After the tree, and again on the global routes, the flow puts pad cells between the
clock pin and the tree and sizes the tree's first cells until the mean at the slow corner
is run bp17's or cs17's on the same estimates within 0.02 ns.
A pad moves the fast corner's mean less than half as far as the slow one's, so the fast
corner follows.
The repair stage after routing trims the last pad and the tree's first cells on the
extracted wires and fails beyond 0.05 ns at either corner, and each level's clock report
judges both corners on the routed level against record r5 within 0.05 ns.
The global routes foretell the routed mean only to about 0.1 ns, so no stage before the
extracted wires fails on it.

The top's tree holds the partitions' clock pins only within the 0.55 ns window, so the
partitions' registers can come out well before the spine's mean once routed.
The repair stage after routing therefore gives each partition clock pin the same
``sg13g2_buf_4`` of its own, up to four, until the middle of the earliest partition's
register latency is within 0.1 ns of the spine's mean at the slow corner.
Release 2.4's top takes two a pin (run cs45), which brought the window over the spine and
the partitions from 0.609 ns to 0.331 ns.

Timing budgets
--------------

Setup is checked at the slow corner (1.08 V, 125 C) with 5% OCV, and hold at the slow
and fast corners.
The uncertainty is 0.26 ns for setup and 0.05 ns for hold.
Port budgets count from the mean clock arrival at the registers, because the
modems and the controller interface are clocked from the same balanced tree.
Each port is driven by ``sg13g2_buf_4`` and loaded with 20 fF.

Top ports
~~~~~~~~~

=========================================================  ===========  ==============
Ports                                                      Clock        External delay
=========================================================  ===========  ==============
``dmd<b>_data``, ``dmd<b>_first``, ``dmd<b>_valid`` (in)   ``clk``      3.5 ns
``dmd<b>_ready`` (out)                                     ``clk``      3.5 ns
``mod<b>_data``, ``mod<b>_first``, ``mod<b>_valid`` (out)  ``clk``      3.9 ns
``mod<b>_ready`` (in)                                      ``clk``      3.9 ns
``reg_`` ports, both directions                            ``ctl_clk``  14 ns
=========================================================  ===========  ==============

These external delays are the chip's and do not change with the grade.
The resets are bounded at one switch clock period from the pins to their synchronizers,
and each path of the register port between the two clocks at one switch clock period,
7.8125 ns in release 2.0's SDC.

The layout flow leaves ``scan_en`` free, so that the shift paths get hold repair, and
then gives its tree half a period.
At the top the flops of chain 19 take it against ``ctl_clk`` with half of that clock's
period, and the other flops against ``clk``, because 34.72 ns is no multiple of
7.8125 ns.
Timed against ``clk`` alone, the switch clock's launch reached chain 19's ``ctl_clk``
flops with 0.65 ns, and repair strung a buffer and eight inverters on ``scan_en`` (WNS
-6.364 ns at the top's clock tree stage, run cs10).

Partition ports
~~~~~~~~~~~~~~~

One partition constraint set holds for both orientations, because all budgets are
counted at the partition pins and the top's 3.8 ns covers its longest crossbar path in
either orientation.
The table gives the budgets at 7.8125 ns.

==================  ================  ====================================================
Inside partition    SDC delay         Ports
==================  ================  ====================================================
1.2 ns to pin       output 6.6125 ns  ``xbar_tx_``, ``voq_``, ``egress_xoff``, ``bod_``,
                                      ``csr_rdata``, ``scan_out``
1.2 ns from pin     input 6.6125 ns   ``xbar_rx_``, ``grant_``, ``slot_sync``, ``cfg_``,
                                      ``csr_addr``, ``csr_we``, ``scan_in``
3.55 ns from pin    input 4.0 ns      ``dmd_data``, ``dmd_first``, ``dmd_valid``
3.55 ns to pin      output 4.0 ns     ``dmd_ready``
3.15 ns to pin      output 4.4 ns     ``mod_data``, ``mod_first``, ``mod_valid``
3.15 ns from pin    input 4.4 ns      ``mod_ready``
3.906 ns from pin   input 3.906 ns    ``rst_n``, and ``scan_en`` where the layout flow
                                      leaves it free
==================  ================  ====================================================

The spine ports keep 1.2 ns inside the partition, and their SDC delay is the rest of the
period, 7.8125 - 1.2 = 6.6125 ns, with a minimum of 0.2 ns.
The 1.2 ns include the clock uncertainty, while the modem ports' figures are what
remains after it, 7.8125 - 4.0 - 0.26 = 3.55 ns and 7.8125 - 4.4 - 0.26 = 3.15 ns.
The reset and scan enable trees get half the period.
In the 115.2 MHz grade the spine ports' SDC delay is 7.48 ns with the same 1.2 ns inside,
the reset's is 4.34 ns, and the modem ports keep 4.42 ns and 4.02 ns inside.

Planner, status, configuration and counter ports are registered at both ends and use the
crossbar budget.
Their inputs change no earlier than 0.2 ns after the mean clock arrival, and their
outputs take at least 0.2 ns to the top's registers, so the hold padding on these paths
sits at the top, which times them against the partition's hold arcs.
An input register takes 0.31 ns of setup, 0.26 ns of uncertainty and 0.11 ns of OCV on
its 1.1 ns clock path, so an input budget of 1.0 ns left 0.06 ns behind one gate, and
delay cells for hold left 0.008 ns (run bp8).
The modem ports get the chip budgets plus 0.5 ns for the top's port buffers and wires,
in both grades.

Crossbar margin
~~~~~~~~~~~~~~~

A crossbar path runs from a partition's ``xbar_tx`` register through the spine to
another partition's ``xbar_rx`` register, over up to about 3.3 mm.
The worst pair is port 1 to port 2 and back.
OCV applies to the data path and to about 3.1 ns of unshared clock path on each side,
which is the partition's 2.2 ns and about 0.9 ns of the top's tree below the spine
centre, about 0.65 ns in all.
At 7.8125 ns the top's share is 3.8 ns from pin to pin:

  1.2 (source) + 3.8 (top) + 1.2 (destination) + 0.7 (skew) + 0.26 (uncertainty)
  + about 0.65 (OCV) = 7.81 ns.

The sum has no slack of its own, so each level must keep its own share.
It is a bound with some room, because each level's timing already holds the uncertainty
and the OCV of its own part of the path, which the sum counts once more.
The partition holds 1.2 ns at each end in its sign-off, and the top holds its crossbar
paths within 3.8 ns from pin to pin, which flat timing checks on the worst path of every
pair of partitions (3.267 ns in the top at most, run cs17).
The top times a crossbar path through the partitions' views, which take less than their
budgets, so the period alone would let the top use more than 3.8 ns.
The top's setup repair therefore holds every crossbar path to 6.4 ns through the views,
a bound of the layout flow alone that leaves about 3.5 ns from pin to pin.
In release 1.1 at 8.68 ns the top's share was 4.3 ns with about 0.37 ns to spare, and
flat timing found over 3 ns of slack on every crossbar path (record r3), so flat timing
alone held the released crossbar.

The 144 MHz derivative
----------------------

An 18 Msym/s modem needs the switch clock at 144 MHz (6.944 ns).
The 512x64 cannot serve it, because its read takes about 6.8 ns with OCV at the slow
corner, which with the 0.26 ns uncertainty already exceeds the period.
Release 3.0 therefore adds a derivative beside release 2.1, in which each 512x64 memory of
a partition (IB0, IB1 and ES) is built from two ``RM_IHPSG13_1P_256x64_c2_bm_bist``
macros of 784.48 x 118.78 um, split by the top address bit.
The 256x64 reads in 5.15 to 5.29 ns at the slow corner.
Release 3.1 lays the derivative out again at 52% utilization on a new floorplan, with the
same RTL, cells and function (see Floorplan and outline).

The derivative is built from the same RTL, testbench and flow with ``make PRODUCT=144``,
into ``build/144``.
Every difference is chosen by the build, so release 2.1 builds as before:

* The RTL files that differ are copies in ``build/144/rtl`` with the patches of
  ``rtl/derivative_144`` applied.
* The SDCs are the committed ones, with ``switch_period`` and the partition's crossbar
  shares set ahead of their text by ``scripts/grade_sdc.py``.
* Each level's flow settings add ``flow/LEVEL/settings_144.tcl`` to its own.
* The design descriptions and sign-off configurations are ``beam_port_144`` and
  ``cell_switch_144``, with limits of their own at 6.944 ns.

Levels, modules, modes, clocks and ports keep their names.

===========================  ===================================  ===================================
Item                         Release 2.1                          Derivative
===========================  ===================================  ===================================
function and ports           as specified                         unchanged, and the testbench passes
                                                                  unchanged
switch clock                 7.8125 ns (128 MHz), and the 8.68    6.944 ns (144 MHz)
                             ns grade
``ctl_clk`` and scan shift   34.72 ns and 40 ns                   unchanged
corners and margins          5% OCV, 0.26 ns uncertainty          unchanged
SRAMs                        18: three 512x64 and PR in a         30: six 256x64 and PR in a
                             partition, two 256x16 in the top     partition, two 256x16 in the top
partition outline            1,564.32 x 929.88 um                 1,738.56 x 971.46 um
die                          3,259.20 x 2,222.64 um (1.47:1)      3,607.68 x 2,305.80 um (1.56:1)
partition orientations       R0, R0, MX, MX (ports 0 to 3)        R0, MY, MX, R180
crossbar pins                along the spine edge                 on the inner half of the spine edge
crossbar shares              1.2 + 3.8 + 1.2 ns                   1.0 + 3.3 + 1.2 ns
mean clock arrival           held to release 2.0's                the derivative's own
clock limits and windows     5.1 ns, 0.7 ns, 0.3 and 0.55 ns      unchanged
hold buffers and IR drop     under 10%, 1.5% a level              unchanged
channel, edges and layers    as specified                         unchanged
throughput and transfer      16 cycles a cell, at most 7 cycles,  unchanged
                             crossbar in one cycle
power goal                   20.4 mW and 91.5 mW at 128 MHz       none
===========================  ===================================  ===================================

Memories
~~~~~~~~

The ``sram_512x64`` wrapper keeps its ports, so the ingress buffer and the egress see no
change.
In the derivative it holds two 256x64 macros, ``g_half[0]`` for addresses 0 to 255 and
``g_half[1]`` for 256 to 511, selected by address bit 8.

* An access enables the addressed macro alone, and ``A_MEN`` stays low on both in a cycle
  without an access.
* The macro that is not read holds its last output, so a register of bit 8
  (``upper_read``) selects the read data. It loads at the edge of each read and at no
  other, so reads back to back and a read followed by a write take the right half.
* Each macro has ``A_DLY`` tied high, its BIST inputs tied off and its bit mask at all
  ones.

At 6.944 ns the slack of a 256x64 read into a register beside the pins is

  6.944 - 5.45 (read with OCV) - 0.26 (uncertainty) - 0.3 (scan flop setup) - 0.2
  (OCV on the clock branches that the SRAM and its register do not share) = about
  0.7 ns.

The 2:1 select takes about 0.25 ns of it, so the select and the register behind it must
stand within a short wire of both macros' pins.
The capture registers of IB0 and IB1 and the entries of the ES read buffer take the
wrapper's read data, and the select is the only logic in front of them.
The read buffer's entries load from it with no register between, so that the drain keeps
its line rate (see Read buffer).
Every capture register keeps release 2.1's clock gate, which the read of the cycle before
opens.

Floorplan and outline
~~~~~~~~~~~~~~~~~~~~~

A 256x64 has all its signal pins on its south edge in Metal2, and no signal crosses it,
because it blocks Metal2 to Metal4 and Metal5 carries the straps over it.
The two macros of one memory therefore face each other across a channel.
The lower one is mirrored about the x axis (MX), so that its pins face north, and the
upper one is unrotated, with its pins to the south.
Placed back to back, one bit's two outputs met only round the end of the pair, over
1,785 um of route for ``A_DOUT[0]`` of a west pair (*Design review*, row 45).

The channel holds the select register and the capture registers, or the ES read buffer.
Before global placement the flow fixes each bit's registers over that bit's ``A_DOUT``
pins, on two rows, and the select register over the control pins.
The registers in front of the SRAM inputs stay outside the pair.
The read data and the SRAM inputs, about 140 wires a pair, leave the channel at its end
toward the middle of the partition.
The ingress channels are 60.48 um (16 rows) and take cells to 30% density, and the ES
channel, which also holds the five read buffer entries, is 68.04 um (18 rows) and takes
them to 60%.
Without these densities other cells filled the channels, and their wires overflowed the
ends of the ingress channels.
Only a row of pin access is kept clear along each macro on the channel side, and spare
clusters may sit in the channels, whose registers are more than 150 um from any other
site.

Seen unrotated, with the spine to the south, the west column holds IB0's pair next to the
spine band and ES's pair below the outer band, with a band of logic between the two pairs.
The east column holds IB1's pair, its lower macro 453.60 um above the core's spine edge,
so that IB0's and IB1's pairs flank no passage, and PR below it.
PR is unrotated, at the west end of the east column, across its 30 um halo from the back
of IB1's lower macro.
Its pins face south over 272.40 um of rows outside every keep-out, which hold the queue
manager and PR's capture registers beside the spine pins of ``voq_``, ``grant_`` and
``slot_sync``.
Every SRAM pin edge outside a pair must face at least 60 um of rows that no keep-out
covers, and the floorplan check measures it that way over the macro's pin span.

The columns stand 110 um apart, with a west channel of 29.76 um (62 sites), so that
wherever both columns hold a macro the passage between them is 110.24 um.
ES's lower macro overlaps IB1's pair in height wherever ES stands, and at that height
every vertical wire between the spine band and the rows above, and every wire that leaves
IB1's channel at its west end, passes through the gap.
A 100 um gap left 29 tracks of global-route overflow there in release 3.0, and with PR
moved east, cells filled the passage's rows and the first global route overflowed by 14
tracks at the corners of ES's and IB1's lower macros (run bp42).
Global placement therefore takes cells in the passage to 40% density over the height where
both columns hold macros, as it does in the channels, and the bound is taken off after
global placement.
Every macro gets Metal5 straps over its Metal4 supply pins, as in release 2.1.

The flow sizes the core from the synthesized netlist by release 2.1's rule, with the
derivative's own growth:

  core area = (cell area with scan flops x 1.227 + macro area) / 0.52

The growth of 1.227 is release 3.0's, whose partition grew from 227,154 um² of
synthesized cells to 278,780 um² routed (run bp40).
The macros of a partition take 6 x 93,180.5 + 28,127.1 = 587,210 um², against 478,433
um² in release 2.1, so the core needs (278,780 + 587,210) / 0.52 = 1,665,365 um².
The two macro columns with the west channel, the gap and the 20 um east clearance set the
core's width at 1,728.96 um, so the rule sets the height: 963.90 um, or 255 rows, and a
core of 1,666,545 um² (52.0%).
With one row and ten sites of margin the partition is 1,738.56 x 971.46 um.
The west stack fits it: the spine band (120.96 um), IB0's pair (300.22 um), a band of
164.72 um between IB0's upper and ES's lower macro, ES's pair (307.78 um) and an outer
band of 70.22 um.
The die keeps the quadrants, the 302.4 um spine, the 39.84 um channel and the edge rows
(60.48 um on the west edge and 30.24 um elsewhere), so it is (2W + 130.56) x (2H + 362.88)
um for a partition of W x H: 3,607.68 x 2,305.80 um, or 1.56:1, within 1.5 +/- 0.1.
The modem, spine and corner pins keep their edges, and the pins of both levels are
placed from these edge constraints, not from release 1.0's positions.
The crossbar pins take the half of the partition's spine edge that faces the die's
middle, and the top mirrors the east partitions about the y axis (port 1 MY, port 3
R180), so one abstract serves all four copies.

Utilization is judged on the routed layout from the sign-off figures, cell area and macro
area over the core area, and must be 52% within one point.
The floorplan check estimates it from the placed cells with the growth that is still to
come, 11% after global placement and 6% after detailed placement (runs bp40 and bp43), and
holds the estimate to the same point.

Release 3.0's floorplan (runs bp40 and cs28) stacked PR with a 60 um band under ES's back
in the west column, and left the north-east quarter above IB1 without cells.
It was 1,738.56 x 1,020.60 um and 49.4% utilized, its PR faced 2.66 um of rows outside
the keep-outs, and ES stood 109.76 um from IB1, and the floorplan check fails it on all
three counts (``make PRODUCT=144 check-floorplan-release30-case``).

Budgets at 6.944 ns
~~~~~~~~~~~~~~~~~~~

A crossbar path takes the source partition's share, the top's share from pin to pin and
the destination's share, with the clock window, the uncertainty and the OCV.
OCV is about 0.28 ns on the data path and about 0.34 ns on the unshared clock branches,
which grow on the larger die, so about 0.62 ns in all.
The top's guard holds the partitions' registers and the spine within the 0.55 ns window,
which takes the place of the 0.7 ns skew in the sum:

  1.0 (source) + 3.3 (top) + 1.2 (destination) + 0.55 (window) + 0.26 (uncertainty)
  + about 0.62 (OCV) = 6.93 ns.

The partitions keep the crossbar registers at their spine pins.
With the crossbar pins on the inner half of each spine edge, the top's longest crossbar
route is no longer than release 2.1's, although the partitions are wider.
The top's setup repair holds every crossbar path to 4.7 ns through the partitions'
views, which leaves the top about 3.2 ns from pin to pin, and flat timing judges the
top's share of every pair against 3.3 ns.
Release 3.0's bound of 6.3 ns left the top about 4.8 ns, not the 3.4 ns that release 3.0
stated: the bound counts the launch clock and the source's clock to output arc, and the
destination's setup arc gives its clock latency back.
Release 3.0 gave the top 3.6 ns and the destination 0.9 ns, of which the top used at
most 2.519 ns (run cs28), while a receive register clocked at the mean arrival kept only
about 0.06 ns.
Release 3.1 moves 0.3 ns from the top's share to the destination's, so the receive
registers are clocked at the mean arrival like every other register.

==================  ================  ====================================================
Inside partition    SDC delay         Ports
==================  ================  ====================================================
1.0 ns to pin       output 5.944 ns   ``xbar_tx_``
1.2 ns from pin     input 5.744 ns    ``xbar_rx_``
1.2 ns to pin       output 5.744 ns   ``voq_``, ``egress_xoff``, ``bod_``, ``csr_rdata``,
                                      ``scan_out``
1.2 ns from pin     input 5.744 ns    ``grant_``, ``slot_sync``, ``cfg_``, ``csr_addr``,
                                      ``csr_we``, ``scan_in``
2.684 ns from pin   input 4.0 ns      ``dmd_data``, ``dmd_first``, ``dmd_valid``
2.684 ns to pin     output 4.0 ns     ``dmd_ready``
2.284 ns to pin     output 4.4 ns     ``mod_data``, ``mod_first``, ``mod_valid``
2.284 ns from pin   input 4.4 ns      ``mod_ready``
3.472 ns from pin   input 3.472 ns    ``rst_n``, and ``scan_en`` where the layout flow
                                      leaves it free
==================  ================  ====================================================

The crossbar shares are set ahead of the committed SDC as ``xbar_in_budget`` and
``xbar_out_budget``.
The other spine ports keep 1.2 ns at each end, so their SDC delay is 6.944 - 1.2 =
5.744 ns, with a minimum of 0.2 ns.
The modem ports keep the chip's budgets plus 0.5 ns outside, which leaves
6.944 - 4.0 - 0.26 = 2.684 ns in and 6.944 - 4.4 - 0.26 = 2.284 ns out inside the
partition, and they stay registered at the ports.
The reset and scan enable trees get half the period.
At the top the chip's external delays and the register port's 14 ns on ``ctl_clk`` do
not change, and the resets and the register port's crossings are bounded at one switch
clock period, 6.944 ns.

A path that fails at 6.944 ns is fixed in the RTL or the floorplan without a change that
is seen at a port or register, because the testbench is locked, and an RTL change is a
patch of the derivative's.
A stage added on the path from an ingress read to the egress write must keep the transfer
within 7 cycles, and cells are not upsized in blanket.

Clock
~~~~~

Each partition has seven SRAM clock pins, six 256x64 and PR, and the switch has 30.
Release 2.1's limits hold on the larger die:

* insertion at most 5.1 ns from the clock pin to any flop or SRAM clock pin,
* skew at most 0.7 ns over the domain,
* a window of 0.3 ns over each partition's flop and SRAM clock pins,
* a window of 0.55 ns over the four partition windows and the spine, which the top's
  guard checks with each partition's earliest and latest latency from its views.

Each 256x64 is clocked no later than its capture registers, which are the select register
and the registers or read buffer entries in its channel, and the clock report judges its
lag against 0.
The 256x16 reads leave about 0.4 to 1.0 ns at 6.944 ns, so the pointer RAM and the plan
SRAMs are scheduled only when their read slack on the global routes is under 0.4 ns, and
the clock report holds that slack to at least 0.3 ns.

The crossbar receive registers are clocked by the tree like every other register, and
their 1.2 ns count from the mean arrival at the partition's registers.
In run bp43 the earliest of them is clocked 0.043 ns after the mean, and they keep
+0.223 ns of setup and +0.186 ns of hold on the flow's extracted wires.
Release 3.0's receive share of 0.9 ns needed clock buffers of their own after the mean
on the global routes and again after routing, which release 3.1 no longer adds.

The top estimates its wires from the kit's extraction rules, because the platform's
values price Metal5 and TopMetal1, which carry the trunk of the tree, about a third
under what extraction finds.
On release 3.0's floorplan the routed tree clocked the spine's registers 0.156 ns later
than its global routes foretold, and 0.034 ns later with the rules.
After routing, the flow gives each partition clock pin the same buffers of its own until
the middle of the earliest partition's register latency is within 0.1 ns of the spine's
mean, because a top input's budget counts from that mean.
In run cs31 the earliest partition is 0.053 ns before it, so the step adds nothing.
The derivative has views of its own, so its mean clock arrival is not held to an earlier
release's, and the chip balances its tree to the derivative's views.

RTL freeze
~~~~~~~~~~

The derivative's RTL is frozen after its first full pass, runs bp37 to bp39 and cs25 to
cs27, and release 3.1 changes no RTL.
Release 3.0 set its outline as goals on ``die_area_um2`` in both derivative
configurations at the freeze, and again on runs bp40 and cs28 (1,775,000 um² and
8,674,000 um²).
Release 3.1's locked limits hold the partition to at most 1,700,000 um² and the die to at
most 8,370,000 um², which are tighter, so the configurations' own outline goals are
dropped, and the partition's configuration adds a goal of 51 to 53% on the sign-off
command's utilization figure.

=============================  ==========================  ==============  ==================
Outline, runs bp43 and cs31    Width x height              Area            Note
=============================  ==========================  ==============  ==================
die (``cell_switch``)          3,607.68 x 2,305.80 um      8,318,589 um²   1.56:1
partition (``beam_port``)      1,738.56 x 971.46 um        1,688,941 um²
partition core                 1,728.96 x 963.90 um        1,666,545 um²   51.9% utilized
=============================  ==========================  ==============  ==================

Power
-----

Power is judged on the testbench's workload at 128 MHz at the typical corner, with every
port at line rate, which is the thermal worst case of the payload.
Release 2.1 must take at most 20.4 mW a partition and 91.5 mW for the top with its four
partitions, at least 10% under release 2.0.
The sign-off command's power report gives each instance, and ``make power-report``
sorts it into the groups below (scripts/power_report.py).

Budget by group
~~~~~~~~~~~~~~~

=====================  ====================  ====================  ====================  ====================
Group                  Partition, 2.0        Partition, 2.1        Top's own, 2.0        Top's own, 2.1
=====================  ====================  ====================  ====================  ====================
512x64 SRAMs           8.44 mW               8.44 mW               none                  none
256x16 SRAMs           0.29 mW               0.29 mW               0.08 mW               0.08 mW
registers              8.62 mW (2,411)       6.74 mW (2,425)       5.83 mW (1,540)       1.91 mW (1,552)
clock buffers          3.48 mW (456)         2.75 mW (599)         2.72 mW (291)         1.74 mW (357)
clock gates            0.09 mW (35)          0.12 mW (42)          0.07 mW (34)          0.15 mW (63)
other logic            1.81 mW               1.78 mW               2.01 mW               2.24 mW
total                  22.74 mW              20.12 mW              10.71 mW              6.12 mW
with four partitions                                               101.68 mW             86.59 mW
=====================  ====================  ====================  ====================  ====================

Release 2.0's figures are record pw1's, from the runs of record r5, and release 2.1's
come from runs bp23 and cs24 (records c2 and r6).
Counts are cells.
A flop on a running clock takes about 5.5 uW at 128 MHz and one behind a closed gate
about 0.5 uW, so the clock pins are the largest lever.
The ES is busy at line rate, and the ingress banks and the pointer RAM are enabled only
in cycles that read or write them, so the SRAMs give nothing more.

Clock gating
~~~~~~~~~~~~

A register group that holds its value in most cycles is clocked through the
``clock_gate`` wrapper (see Clocks and modes).
The rules are these.

* A gated group has at least 8 flops, and groups with one enable share a gate.
* A gate's enable comes from a register or from a cone of a few gates, because the
  enable is checked at the gate's clock pin, which is earlier in the tree than its flops.
  Where the exact enable is deep, a wider one from registers is used, which opens the gate
  more often and loads the same values.
* A counter's enable takes its event and its clearing write alike, so that an event in
  the clearing cycle is kept where the *Interface* says so.
* A gate over registers with a reset is also open while ``rst_n`` is low, so that a
  reset held from power-up loads them.
* The capture registers of the ingress banks and of the plan SRAMs load straight from
  ``A_DOUT`` under a gate that a register of the read in the cycle before opens, as the
  ES read buffer's entries do.
* Every gate is open while ``scan_en`` is high, so shift clocks every flop and the chains
  stay as they were.
* The spare flops stay on the free ``clk``, so that a metal-only change can use them.

=============================  ============================================================  =====
Unit                           Groups behind a new gate                                      Flops
=============================  ============================================================  =====
ingress buffer                 bank capture registers, one gate a bank                       128
egress                         queue counts, head-ready flags, waiting and occupancy counts  142
queues                         counts, residuals, beam counts, occupancy; VOQ bitmaps        156
ingress                        low half of the assembly register                             32
pointer store                  PR capture register                                           16
allocator                      slot pool, charge counts, ranking, choices, entry data        356
planner                        serve, reserved, open, half-match and grant registers         268
plan store                     capture registers, address, write data, ``SWAP_MISSES``       80
registers                      voted copies, ``SCRUB_COUNT``                                 79
register port                  access and read data                                          37
request table and slot timer   signalled slots and targets, frame and slot counts            68
=============================  ============================================================  =====

The partition has 42 gates over 1,698 of its 2,355 function flops, and the top 63 gates
over 1,344 of its 1,506.
The registers that load from the crossbar, the demodulator and the modulator pins in
every cycle (``rx_data``, ``in_data``, ``mod_data``) stay on the free clock, because their
valid flags arrive too late in the cycle for a gate.

Clock tree and sizing
~~~~~~~~~~~~~~~~~~~~~

Each clock gate is placed at the middle of the registers that it drives before the tree
is built.
Where the placer had left it, a gate of 64 registers could sit 180 um from them, and
the tree ran its gated branch back across the block.
Placing the gates took 0.41 ns out of the partition's tree, so the tree stage puts pad
cells between the clock pin and the tree until the mean arrival at the registers is
release 2.0's within 0.02 ns, and fails beyond 0.05 ns (see Clock tree).
The partition's tree is built of buffers alone, up to ``sg13g2_buf_8``, which saved 0.2 mW
against the stock tree of inverters and ``sg13g2_buf_16`` in run bp20, and the routed
window of run bp23 is 0.235 ns of its 0.3 ns.
The same choice at the top made the tree 0.15 ns slower than release 2.0's, so the top
keeps the stock one.

After setup repair on the global routes, cells on paths with slack are sized down with
0.1 ns of setup kept for detailed routing.
The cells of the top's crossbar paths are left alone there, because the sizing took
the top's share of a crossbar pair to 4.317 ns without a bound and to 4.064 ns under a
bound of 6.0 ns.
The load repair after routing keeps each net's slew 20% under its limit too, because a
sized-down driver of a 310 um net reached 2.685 ns against 2.507 ns with sign-off's
wires.

Sizes and margins
-----------------

Cell counts
~~~~~~~~~~~

=========================  ========  ======  =========  ===============  ===========
Level                      Estimate  Copies  Synthesis  Placed function  Spare cells
=========================  ========  ======  =========  ===============  ===========
``beam_port``              15,000    4       10,659     14,342           392
``cell_switch`` own logic  14,000    1       8,518      12,981           266
total                      74,000            51,154     70,349           1,834
=========================  ========  ======  =========  ===============  ===========

The estimates count cells as placed.
Placed counts are the sign-off command's of runs bp9 and cs8, with the spare-gate
clusters counted apart, and synthesis counts come from the synthesis script under
tools/ at the slow corner, buffers and tie cells included.
Placement adds port buffers, repair buffers, the clock tree, hold buffers and the top's
antenna diodes, so the design places 70,349 cells, 95% of the planned 74,000, and the
planned size stands.
Release 1.1 places the same cells, since its change uses spare gates alone.
Its RTL synthesizes to 10,647 cells in the partition and 8,551 in the top, the netlists
that its equivalence checks take as reference.
Release 2.0 changes the RTL and adds two spare flops to every cluster.
Its RTL synthesizes to 10,128 cells in the partition and 8,456 in the top, and it
places 14,486 cells a partition and 13,018 at the top, 70,962 in all with the
spare cells, in runs bp17 and cs17.

Partition and die
~~~~~~~~~~~~~~~~~

In the kit's LEF the 512x64 is 784.48 x 191.34 um (150,102 um²) and the 256x16 is
236.8 x 118.78 um (28,127 um²).
The macros of one partition take 3 x 150,102 + 28,127 = 478,433 um².
The synthesized standard cells take 192,136 um², and scan flops, the clock tree, repair
and hold buffers add about 18%, so the final cells take about 227,000 um².
Utilization is 52%, counted as standard cells and macros over the partition core, so the
core needs (478,433 + 227,000) / 0.52 = 1,357,000 um².

The height is set by the SRAM stack: a spine band of 32 rows (120.96 um) for the
crossbar and planner registers, the three 512x64 rows with routing bands of 90 and 60 um
between them, and an outer band of 70 um for the modem logic, 922.32 um in all.
The width then follows from the area, 1,357,000 / 922 = 1,470 um for this estimate.
The layout flow computes both from the synthesized netlist at the floorplan stage, and
run bp7 gave a core of 1,554.72 x 922.32 um (a partition of 1,564.32 x 929.88 um),
which reached 51.5% on the final layout.

Release 2.0 keeps that outline.
Its smaller netlist would give a core of 1,544.64 um by the rule, so the flow keeps the
core of 1,554.72 x 922.32 um, which the rule's core must fit, and places every pin from
release 1.0's positions.
Its partition's cells take 265,906 um² with the spare cells at 51.9% utilization in
run bp17, against 262,928 um² and 51.7% in release 1.1, and the top's 199,477 um² in run
cs17, against 197,363 um².

The die width is two partitions, the channel and two edge rows, and the height is two
partitions, the spine and two edge rows.
With the partitions of run bp7 and a spine of 302.4 um this gives 3,259.20 x 2,222.64 um
in run cs5, or 1.47:1.
A spine of 283.5 um would give 1.48:1 but overflowed global routing by 259 tracks after
the clock tree, against 42 at 302.4 um.
The spine holds the top's logic (139,140 um² at synthesis) and the two plan SRAMs
(2 x 28,127 um²) and carries the crossbar wiring.

SRAM read slack
~~~~~~~~~~~~~~~

The slow-corner Liberty of the 512x64 gives 6.42 to 6.73 ns from clock to output, about
6.45 ns at the load and slew of a register next to the pins, and about 6.8 ns with 5%
OCV.
At 7.8125 ns the slack into that register is

  7.8125 - 6.8 (read with OCV) - 0.26 (uncertainty) - 0.3 (scan flop setup) - 0.2
  (OCV on the clock branches that the SRAM and its register do not share) = about
  0.2 ns,

which is left for the wire from the pins, so no logic fits between an SRAM output and
its register.

Every SRAM read is therefore captured in a register at the ``A_DOUT`` pins with nothing
in front of it.
The pin registers of IB0, IB1 and the plan SRAMs take the pins with no enable, under a
clock gate that a register of the read in the cycle before opens (see Power).
Their consumers take the word in the cycle after the read, while the SRAM still holds
its output.
PR's pin register already worked this way.
The entries of the egress read buffer load straight from the ES pins, each under its own
clock gate, with no pin register or second register (see Read buffer).
Each SRAM is also clocked no later than the registers that capture its read (see Clock
tree).

The worst 512x64 read into its capture register keeps +0.157 ns in the flow's final
timing of run bp17, against +0.078 ns in the baseline run bp11, which still had the
enables in front of the pin registers and no SRAM clock schedule.
Run bp14, whose SRAMs led by up to 0.17 ns, kept +0.337 ns, but its clock window was
0.261 ns, and the release keeps the window at 0.196 ns instead (record c1).

The 256x16 read takes about 5.0 to 5.3 ns, which leaves about 1.7 to 2 ns.
PR and plan data are registered at the pins as well, and the SEC-DED decode stays in the
next cycle, so that the decode and the logic that uses a pointer do not share that
remainder.

Hold buffers
~~~~~~~~~~~~

The slow-corner Liberty gives SRAM data and address hold times of up to about 1.1 ns at
ordinary slews.
A register next to the SRAM gives about 0.37 ns from clock to output with the early
derate, so about 0.8 ns must be added.
That is two ``sg13g2_dlygate4sd3_1`` cells (about 0.6 ns each at the slow corner) per
input.
A partition has 255 such inputs (64 data, 9 address and 3 enables on each 512x64, 16
data, 8 address and 3 enables on PR), which gives 510 cells of 16.33 um², or
8,328 um².
That is 2.6% of the partition's 315,000 um² of cells, against the limit of 10%.
The bit-mask and BIST inputs are tied off and need none.

Allocator time
~~~~~~~~~~~~~~

The allocator makes one output decision a cycle.
Even a rebuild that visits all 4 outputs of all 256 entries takes 1,024 cycles, half of
the 2,048-cycle frame, and with the parity rule only 512 decisions are needed.
The rebuild therefore finishes well before the frame boundary, and ``SWAP_MISSES``
stays at zero in normal operation.
