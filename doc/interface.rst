Interface
=========

The switch has one clock domain for traffic (``clk``, 128 MHz in release 2.0, or
115.2 MHz in the mission's grade) and one for the register port (``ctl_clk``, 28.8 MHz,
asynchronous to ``clk``).
Cycle numbers count ``clk`` edges.
Cycle 0 of a slot is the cycle in which ``slot_sync`` is high, and the first cycle after
the switch reset ends is cycle 0 of slot 0 of frame 0.

Cell format
-----------

A cell is 64 bytes.
It travels as 16 words of 32 bits on the modem buses and as 8 words of 64 bits inside
the switch, where word k holds bus word 2k in bits 31:0 and bus word 2k+1 in bits 63:32.
Bus word 0 is the header.

===========  ===================  =====================================================
Bits         Field                Use
===========  ===================  =====================================================
31           priority             1 is the high class, 0 the low class
30:27        destination bitmap   bit 27 is beam 0, bit 30 is beam 3
26:24        downlink channel     must be below ``DOWNLINK_CHANNELS`` (8)
23:22        cell type            0 user, 1 signaling, 2 idle, 3 reserved
21:6         connection label     carried, not interpreted
5:0          check bits           SEC-DED code over bits 31:6
===========  ===================  =====================================================

The check bits are a Hamming (31,26) code with an overall parity bit.
Number the code positions 1 to 31 and place the data bits 6 to 31 of the header, in
ascending order, at the positions that are not powers of two (3, 5, 6, 7, 9, ... 31).
Check bit ``h[i]`` (header bit i, i = 0 to 4) is the even parity of every data position
whose number has bit i set.
Header bit 5 is the even parity of header bits 31:6 and 4:0, so that the whole 32-bit
header has even parity.
Odd overall parity means a single error.
A nonzero syndrome then names the code position to correct, and a zero syndrome means
that the overall parity bit (header bit 5) is wrong.
A nonzero syndrome with even overall parity is a double error.

Bus word 1 of a signaling cell carries a bandwidth request:

======  =============  ======================================================
Bits    Field          Use
======  =============  ======================================================
7:0     slots          slots per frame, 0 to 128 (a larger value counts as 128)
9:8     beam           destination beam
10      class          1 high, 0 low
======  =============  ======================================================

Top ports
---------

=========================  =====  ===========  ================================================
Port                       Dir    Clock        Use
=========================  =====  ===========  ================================================
``clk``                    in     .            switch clock, 7.8125 ns, or 8.68 ns at 115.2 MHz
``rst_n``                  in     async        switch reset, low active
``ctl_clk``                in     .            controller clock, 34.72 ns
``ctl_rst_n``              in     async        controller reset, low active
``dmd<b>_data[31:0]``      in     ``clk``      demodulator word of beam b
``dmd<b>_first``           in     ``clk``      word 0 of a cell
``dmd<b>_valid``           in     ``clk``      word valid
``dmd<b>_ready``           out    ``clk``      port accepts a word
``mod<b>_data[31:0]``      out    ``clk``      modulator word of beam b
``mod<b>_first``           out    ``clk``      word 0 of a cell
``mod<b>_valid``           out    ``clk``      word valid
``mod<b>_ready``           in     ``clk``      modulator accepts a word
``reg_req``                in     ``ctl_clk``  register request
``reg_we``                 in     ``ctl_clk``  1 write, 0 read
``reg_addr[9:0]``          in     ``ctl_clk``  word address
``reg_wdata[15:0]``        in     ``ctl_clk``  write data
``reg_ack``                out    ``ctl_clk``  acknowledge
``reg_rdata[15:0]``        out    ``ctl_clk``  read data, valid while ``reg_ack`` is high
``scan_en``                in     .            scan shift enable
``test_mode``              in     .            test mode
``scan_in[19:0]``          in     .            chain inputs
``scan_out[19:0]``         out    .            chain outputs
=========================  =====  ===========  ================================================

Modem buses
~~~~~~~~~~~

A word moves in every cycle in which valid and ready are both high.
A cell is 16 words, and ``first`` is high with word 0 alone.
The demodulator may pause between any two words.
The port keeps ``dmd<b>_ready`` high, except while the switch domain is in reset or
the port is disabled.
Disabling the port keeps a cell in progress open, and the cell continues when the port is
enabled again.
The ingress takes the first word with ``first`` set after a reset as the start of a cell.
A word 0 that arrives before the previous cell is complete ends that cell, which is
dropped and counted as broken, and starts a new cell.
Words that arrive with ``first`` low while no cell is open are discarded.

The modulator side keeps ``mod<b>_valid`` and the word stable until ``mod<b>_ready``
takes it, sends the 16 words of a cell in order, and sets ``mod<b>_first`` with word 0
alone.
After a switch reset the first word sent on every modulator bus is a word 0.

Register port
~~~~~~~~~~~~~

The register port is a four-phase handshake on ``ctl_clk``.

1. The controller sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``.
2. The switch performs the access and raises ``reg_ack``. For a read, ``reg_rdata`` is
   valid from the cycle in which ``reg_ack`` rises until ``reg_ack`` falls.
3. The controller drops ``reg_req``. ``reg_we``, ``reg_addr`` and ``reg_wdata`` must stay
   stable from the rise of ``reg_req`` until ``reg_ack`` rises.
4. The switch drops ``reg_ack``. The next request may rise once ``reg_ack`` is low.

An access takes at most 12 ``ctl_clk`` cycles from the rise of ``reg_req`` to the rise
of ``reg_ack`` while the switch domain runs.
A write to a read-only address or to an unused address is acknowledged and ignored.
A read of an unused address returns 0.

Resets
------

``rst_n`` and ``ctl_rst_n`` are asserted asynchronously and released through
synchronizers.
The top and all four partitions leave the switch reset in the same ``clk`` cycle.

========================  ======================================================================
Event                     Outcome
========================  ======================================================================
switch reset              Every port drops ``dmd<b>_ready`` and ``mod<b>_valid`` at once.
                          Buffers, queues, counters, request table, plans and registers return
                          to their reset values. Cells in flight are lost. ``reg_ack`` falls
                          within three ``ctl_clk`` cycles and then stays low while the switch
                          domain is in reset. An access that the switch domain finished just
                          before the reset may still be acknowledged in those cycles, with its
                          read data valid. ``reg_rdata`` keeps its last value. Such an access
                          is not performed again after the reset.
access during the         An access whose request is pending, or arrives, while the switch
switch reset              domain is in reset is held and performed after the reset ends, on
                          the reset register values. The switch domain starts no access before
                          the 20th ``clk`` edge after ``rst_n`` rises, and the held access is
                          acknowledged within 10 ``ctl_clk`` cycles of that rise.
controller reset alone    Traffic, counters and configuration are untouched. ``reg_ack`` falls.
                          A write whose request had reached the switch domain completes, and
                          one that had not is dropped. The controller reads back to find out.
first cycle after either  ``dmd<b>_ready`` is a register and rises at the first edge after the
reset                     switch reset ends, so a word offered in the first cycle is taken in
                          the second. A register request raised in the first ``ctl_clk`` cycle
                          after either reset ends is performed.
========================  ======================================================================

The switch reset reaches the controller side through a synchronizer on ``ctl_clk`` in
both its assertion and its release, so that ``reg_ack`` and ``reg_rdata`` never change
asynchronously to ``ctl_clk``.
The read-data registers on both sides have no reset.

Registers
---------

Every register is 16 bits wide, and unused bits read 0.
Three registers are critical.
They are held in three copies with a majority read, and a copy that disagrees with the
other two is rewritten in the next cycle, which increments ``SCRUB_COUNT``.
A write sets all three copies.

===========  ==================  ======  ======  ==============================================
Address      Name                Access  Reset   Fields
===========  ==================  ======  ======  ==============================================
0x000        ``ID``              RO      0x5053  fixed identification
0x001        ``CONTROL``         RW, C   0x003F  bit 0 switch enable, bits 4:1 port enables
                                                 (bit 1 is port 0), bit 5 allocator enable
0x002        ``LOW_THRESHOLD``   RW, C   0x0060  bits 7:0: ingress occupancy from which low-class
                                                 arrivals are dropped
0x003        ``EGRESS_RESERVE``  RW, C   0x0010  bits 6:0: free egress cells at or below which
                                                 ``egress_xoff[1]`` is raised, kept for
                                                 high-class and reserved cells (64 and more
                                                 keep the whole egress for them)
0x004        ``SCRUB_COUNT``     RO, CW  0       rewrites of a disagreeing copy
0x005        ``INJECT``          WO      0       error injection, see below
0x006        ``PLAN_STATUS``     RO      0       bit 0 active plan SRAM, bit 1 active plan
                                                 valid, bit 2 shadow plan valid, bit 3 rebuild
                                                 done in this frame
0x007        ``SWAP_MISSES``     RO, CW  0       frame boundaries at which the rebuild had not
                                                 finished
0x008        ``FRAME_COUNT``     RO      0       frames since reset, bits 15:0
0x009        ``STICKY``          RO, CW  0       bits 3:0 pointer restart of port 0 to 3
0x040-0x05F  ``REQUEST``         RW      0       requested slots per frame of source s,
                                                 destination d and class c at 0x040 + 8s + 2d
                                                 + c, in bits 7:0 (a written value above
                                                 128 is stored as 128, and bits 15:8 of a write
                                                 are ignored)
0x100-0x17F  ``PORT_COUNTER``    RO, CW  0       counter n of port p at 0x100 + 32p + n
===========  ==================  ======  ======  ==============================================

RO is read-only, RW read and write, C critical, and CW means that any write clears the
register.
Counters are 16 bits and stop at 0xFFFF.
The port enable bit p and the switch enable must both be set for port p to accept cells
(``dmd<p>_ready`` high).
A disabled port still delivers cells that are already queued.
With the switch enable clear the planner makes no grants, and cells already in an egress
buffer still go to the modulator.
With the allocator enable clear every rebuild writes a plan with no reservation.

A write to ``INJECT`` triggers one injection and the register reads 0:

======  ============  ==============================================================
Bits    Field         Use
======  ============  ==============================================================
1:0     kind          0 none, 1 flip one copy of a critical register, 2 one-bit error
                      and 3 two-bit error on the next pointer RAM write of a port
3:2     target        for kind 1, 0 ``CONTROL``, 1 ``LOW_THRESHOLD`` or 2
                      ``EGRESS_RESERVE`` (other codes do nothing), and for kinds 2 and 3
                      the port
5:4     copy          for kind 1, copy 0 to 2 (other codes do nothing)
9:6     bit           the bit that is flipped, and kind 3 also flips bit (bit + 1) mod 16
                      of the 16-bit code word
======  ============  ==============================================================

Port counters, at n:

===  ========================  ===================================================================
n    Name                      Counts
===  ========================  ===================================================================
0    ``CELLS_IN``              cells stored and queued
1    ``HEADER_CORRECTED``      headers with a corrected single error
2    ``HEADER_UNCORRECTABLE``  cells dropped for a double header error
3    ``INVALID_DROPS``         cells dropped for an empty bitmap, a channel out of range or a
                               reserved type
4    ``BROKEN_CELLS``          cells cut short by a premature word 0, which no other counter
                               counts except ``HEADER_CORRECTED``
5    ``LOW_PRIORITY_DROPS``    low-class cells dropped at the low-priority threshold
6    ``FULL_DROPS``            cells dropped with the ingress buffer full
7    ``DESTINATION_DROPS``     cells dropped at the destination limit
8    ``SIGNALING_CELLS``       signaling cells received
9    ``EXPIRY_DROPS``          residual beams dropped after one frame at a queue head
10   ``POINTER_CORRECTED``     corrected single errors in pointer RAM reads
11   ``POINTER_RESTARTS``      buffer restarts after a double pointer error
12   ``RESTART_LOST``          cells dropped by buffer restarts
13   ``XBAR_SENT``             cells sent into the crossbar (one per grant)
14   ``XBAR_RECEIVED``         cells received from the crossbar
15   ``MOD_SENT``              cells sent to the modulator
16   ``STATUS``                bit 0 restart sticky (a write clears it), bit 1
                               ``egress_xoff[0]``, bit 2 ``egress_xoff[1]``
17   ``INGRESS_OCCUPANCY``     RO: cells held in the ingress buffer
18   ``EGRESS_OCCUPANCY``      RO: cells held in the egress buffer
===  ========================  ===================================================================

``STICKY`` reads bit 0 of each port's ``STATUS``, and a write to ``STICKY`` clears the
restart sticky bit of every port.
A flip injected above the width of a critical register still counts one scrub.

The header is judged in this order: a double error drops the cell
(``HEADER_UNCORRECTABLE``), a reserved type drops it (``INVALID_DROPS``), an idle cell is
dropped without being counted, a signaling cell forwards its request and counts
``SIGNALING_CELLS`` without the bitmap and channel checks, and a user cell with an empty
bitmap or a channel out of range is dropped (``INVALID_DROPS``).
A corrected single error counts ``HEADER_CORRECTED`` whatever happens to the cell after.

Clearing writes
~~~~~~~~~~~~~~~

A write to a register marked CW clears it in one ``clk`` cycle of the switch domain, the
clearing cycle.
An event of the restart sticky bit, ``SCRUB_COUNT`` or ``SWAP_MISSES`` that falls in the
clearing cycle is kept, so that the controller still sees it after the clear.
A port counter keeps the rule of release 1.0, under which the clearing write wins.
Release 2.0 keeps the rule of release 1.1, and release 1.0 let the clearing write win in
all four cases.
The table gives what the register reads after such a write.

=======================  ================================  =======================  =============
Register                 Event in the clearing cycle       Releases 2.0 and 1.1     Release 1.0
=======================  ================================  =======================  =============
``STATUS`` bit 0, and    buffer restart of that port       1                        0
``STICKY`` bit p
``SCRUB_COUNT``          rewrite of a disagreeing copy     1, also from 0xFFFF      0
``SWAP_MISSES``          frame boundary without a swap     1, also from 0xFFFF      0
``PORT_COUNTER`` 0-15    increment of that counter         0                        0
=======================  ================================  =======================  =============

The clear of a port counter still wins because a counter can advance by up to 8 in one
cycle.
Keeping that increment would put a multiplexer on the low bits of all 16 counters of
every port.
In release 1.1, a metal-only change, that was far more gates than the spare cells held,
and release 2.0 keeps the counters' rule unchanged.

Ingress admission
-----------------

A cell with a valid header is admitted unless one of these holds, tested in this order:

1. The ingress buffer is full (128 cells), which counts ``FULL_DROPS``.
2. The queue's beam (the lowest beam in the bitmap) already holds 64 cells in this port,
   counted over both classes, which counts ``DESTINATION_DROPS``.
3. The cell is of the low class and the buffer holds at least ``LOW_THRESHOLD`` cells,
   which counts ``LOW_PRIORITY_DROPS``.

Occupancy counts a cell from its admission to the end of its last crossbar read.
The destination limit keeps room for the other beams when one modulator stalls.

Where requests meet
-------------------

=============================================  =================================================
Requests                                       Outcome
=============================================  =================================================
register write and a signaling cell on one     The register write is kept, and the signaling
``REQUEST`` entry in one cycle                 cell's value is lost.
signaling cells of several ports in one cycle  All are stored, because each source has its own
                                               entries.
``REQUEST`` change during a rebuild            The order is free: the rebuild reads each entry
                                               once, and the change reaches the plan by the
                                               next rebuild at the latest.
plan swap against an unfinished rebuild        No swap: the old plan stays active and
                                               ``SWAP_MISSES`` counts the frame.
an event and the write that clears its         See "Clearing writes" under Registers.
register in one cycle
critical write and a scrub in one cycle        The write wins on all three copies, and the
                                               scrub is not counted.
injection and a write to the same register     The write is performed first, then the flip.
pointer RAM accesses of one slot               Each of the eight access types has its own
                                               cycle of the slot, so they never meet.
grant for a queue whose head expires           The grant is honoured: a head is expired only
                                               after its status has been withdrawn for long
                                               enough that no grant for it can still arrive.
switch reset against a register access         See Resets.
=============================================  =================================================

Partition ports
---------------

Every output of the partition comes from a register, and every input of the partition
goes to a register or a static configuration input, except the modem handshakes
``dmd_ready`` and ``mod_valid`` which are registered too.

===========================  =====  ====================================================
Port                         Dir    Use
===========================  =====  ====================================================
``clk``                      in     switch clock
``rst_n``                    in     switch reset, released in step with the top
``scan_en``                  in     scan shift enable
``test_mode``                in     test mode
``scan_in[3:0]``             in     chain inputs
``scan_out[3:0]``            out    chain outputs
``dmd_data[31:0]``           in     as the top's ``dmd<b>_data``
``dmd_first``                in     as the top's
``dmd_valid``                in     as the top's
``dmd_ready``                out    as the top's
``mod_data[31:0]``           out    as the top's ``mod<b>_data``
``mod_first``                out    as the top's
``mod_valid``                out    as the top's
``mod_ready``                in     as the top's
``xbar_tx_data[63:0]``       out    crossbar word sent
``xbar_tx_valid``            out    crossbar word valid
``xbar_tx_first``            out    crossbar word 0
``xbar_rx_data[63:0]``       in     crossbar word received
``xbar_rx_valid``            in     crossbar word valid
``xbar_rx_first``            in     crossbar word 0
``voq_valid[7:0]``           out    queue q may be granted
``voq_bitmap[31:0]``         out    residual bitmap of queue q's head in bits 4q+3:4q
``grant_valid``              in     a grant, in cycle 0 of a slot
``grant_queue[2:0]``         in     granted queue
``grant_bitmap[3:0]``        in     granted beams, a subset of the residual bitmap
``slot_sync``                in     cycle 0 of every slot
``egress_xoff[1:0]``         out    bit 1 stops unreserved low-class grants, bit 0 every grant
``bod_valid``                out    a bandwidth request, one cycle
``bod_slots[7:0]``           out    requested slots per frame (at most 128)
``bod_beam[1:0]``            out    destination beam
``bod_class``                out    class
``cfg_enable``               in     port accepts cells
``cfg_low_threshold[7:0]``   in     ``LOW_THRESHOLD``
``cfg_egress_reserve[6:0]``  in     ``EGRESS_RESERVE``
``cfg_inject_single``        in     one-cycle pulse: one-bit error on the next pointer write
``cfg_inject_double``        in     one-cycle pulse: two-bit error on the next pointer write
``cfg_inject_bit[3:0]``      in     the bit of the code word that the injection flips
``csr_addr[4:0]``            in     counter address
``csr_we``                   in     one-cycle pulse: clear the addressed counter
``csr_rdata[15:0]``          out    counter at the address sampled two edges earlier
===========================  =====  ====================================================

Queue q is the queue of beam q/2 (integer division) and class q mod 2, so queue 1 is
beam 0, high class.

Planner timing
~~~~~~~~~~~~~~

The top presents ``grant_valid``, ``grant_queue`` and ``grant_bitmap`` from a register in
cycle 0 of a slot.
Word k of the granted cell leaves the partition on ``xbar_tx`` in cycle 4 + k of that
slot (``XBAR_TX_CYCLE`` in the design package), with ``xbar_tx_first`` on word 0, and the
top selects that source for every granted output in those cycles.
The destination partition registers ``xbar_rx`` at its pins.

The planner samples ``voq_valid``, ``voq_bitmap`` and ``egress_xoff`` through one register
at the top's inputs, at the edge that ends cycle 4 of every slot, and decides the grants
presented in the next slot.
The partition's status outputs show the effect of a grant presented in slot s by
cycle 3 of slot s+1.
The planner therefore never grants a queue in slot s+1 that it granted in slot s.
A queue's ``voq_valid`` may fall while the queue still holds cells: the partition does
this before it expires a head, and a grant that was already decided is still served.

Grant rules
~~~~~~~~~~~

The planner grants output o in slot t to at most one queue, and each input to at most
one queue in a slot.
One grant may name several outputs of the same queue, which multicasts the head cell.
A grant names only beams that were in the sampled ``voq_bitmap`` of that queue.
Output o is never granted in two consecutive slots, and never while
``egress_xoff[0]`` of output o is high.
Reservations are not held back by ``egress_xoff[1]``.
While ``egress_xoff[1]`` is high, arbitration does not grant output o to a low-class
queue, and once a reservation has granted o while ``egress_xoff[1]`` was high,
arbitration grants o to no queue until ``egress_xoff[1]`` falls.
This hold does not apply while ``EGRESS_RESERVE`` is 64 or more, because the egress
then never has more free cells than the reserve and ``egress_xoff[1]`` stays high.

The plan entry of slot t holds 4 bits per output: bits 4o+3 valid, 4o+2 class and
4o+1:4o source port.
A valid entry reserves output o for queue (o, class) of the source, and the planner
grants it when the queue may be granted.
Every other output is granted by rotating-start arbitration over the input ports, high
class first.
The outputs are arbitrated one after another, each taking inputs that earlier outputs
of the slot left, and the order starts at the output after the first one that
arbitration granted in the previous slot (output 0 after reset).
Each output has a start pointer and keeps the port one past its last arbitration winner,
and reset sets both to port 0.
An input asks for output o in a class when one of its queues of that class could take
o, whether or not a reservation or an earlier output of the slot has taken the input.
After an arbitration grant, the pointer moves to the first input from it that asked for
the output in the winner's class.
That is one past the winner when the winner is that input, and otherwise the input that
was taken elsewhere, on which the pointer then holds that input's turn.
Arbitration takes the first input from the pointer that requests the output in the
class.
While the pointer holds a turn and its input asks in the class but is taken again,
arbitration takes the first requesting input from one past the last winner instead, and
the pointer stays, so the held input keeps its turn and the other inputs take theirs in
rotation meanwhile.
A reserved grant leaves the pointer, the held turn and the last winner as they are.
Arbitration skips an output that is reserved in slot t+1 to a queue that could use it,
so that no reservation is lost to the rule against consecutive slots.

Plans and the allocator
~~~~~~~~~~~~~~~~~~~~~~~

The allocator rebuilds the shadow plan from ``REQUEST`` in each frame and the plans swap
at the frame boundary when the rebuild finished.
A plan SRAM whose valid flag is clear counts as holding no reservation.
Reset clears both flags, and a finished rebuild sets its plan's flag.
The allocator places every reservation of output o in slots of parity o mod 2, so that
the slots of the other parity stay free for arbitration.
It walks the slots in order and, for each output of the slot's parity (lower output
first), reserves the
output for the source and class with the largest remaining request (high class first
on a tie, then the lowest source), skipping a source that already has an output in that
slot or 128 slots in the frame.
Requests are served in full while each output's requests, and each source's requests
in one parity, leave some slots spare: this held in every trial up to 112 of the 128
slots of a parity.
Requests that fill a parity to 124 or 128 slots can leave a few slots unserved,
because a tie goes to the lowest source and not to the source that has fewest choices
left.
A rebuild has finished when it is complete by the start of slot 254, where the planner
reads the first entries of the next plan.
