Design review
=============

The plan was reviewed before any design work, with only the requirements and the plan as
input, by working concrete cases through it and recomputing its budgets.
Rows 1 to 15 are the faults found then, each with its failing case.
Rows 16 to 20 come from a second reading of the plan after those fixes.
Row 23 is the change of release 1.1.
Each fix is part of the *Specification* and, where it shows at the ports, of the
*Interface*.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A switch reset in mid-cell leaves the demodulator holding word 5, which the port
       takes as a header. Each later cell on that beam is misframed, and the modulator
       side loses alignment the same way.
     - serious
     - A ``first`` flag with word 0 on both modem buses. After a reset or a premature
       word 0 the ingress discards words until the next ``first`` and counts the broken
       cell.
     - ``test=reset``
   * - 2
     - Output 3 is reserved for port 0 in even slots. An arbitrated grant of output 3 in
       an odd slot blocks the next reserved slot by the rule against consecutive slots,
       and port 0 can lose all of its reservation.
     - serious
     - The planner reads the plan one slot ahead, and arbitration in slot s never grants
       an output reserved in slot s+1 to a queue that can use it.
     - ``test=reservation``
   * - 3
     - After reset the active plan SRAM holds its power-up contents. All ones reserves
       all outputs for port 3, so one unicast cell reaches two beams, and the grants are
       unknown in a four-state simulation.
     - serious
     - A valid flag per plan SRAM, cleared by reset and set by a finished rebuild. A plan
       without its flag counts as unreserved, and no input gets two grants in a slot.
     - Each bench run checks that no cell reaches a beam outside its bitmap
       (``test=workload``, ``test=reservation``). The four-state reset check
       (``make xcheck-rtl xcheck-netlist``) passes, and the partition's gate-level runs
       from random and all-ones starts pass; the top's have not been repeated since
       the assertions were fixed.
   * - 4
     - ``rst_n`` is asserted within one ``ctl_clk`` period after the switch side raised
       its acknowledge. ``reg_ack`` rises while the switch domain is in reset, with
       cleared read data.
     - serious
     - The switch reset also resets the controller side of the acknowledge path. An
       access caught by the reset stays pending and is performed after it. Row 20
       completes this fix.
     - ``test=register``
   * - 5
     - A double-bit pointer error restarts the buffer manager while a cell is half
       written into ES cell 5. The counter later hands out cell 5 again, two queues point
       at it, and one cell is sent twice and the other never. The ingress fails the same
       way.
     - serious
     - The restart quiesces first. Queues are reported empty, ``egress_xoff[0]`` is
       raised, transfers in progress finish and are dropped, pending free pushes are
       discarded, and only then do the counters restart.
     - ``test=pointer``
   * - 6
     - A multicast head to beams 1 and 3 sits in beam 1's queue while beam 3 is in xoff.
       A reserved grant on output 1 resends the cell to beam 1 or wastes the slot, and
       the head can block its queue for good.
     - serious
     - A grant must name beams in the head's residual bitmap. A multicast head blocks
       its queue until served, and a beam still unserved after one frame is dropped and
       counted.
     - ``test=multicast``
   * - 7
     - Skew split as 0.3 + 0.25 + 0.15 ns with SRAM clocks 0.3 ns early. A late flop in
       port 1 and an early SRAM clock pin in port 2 differ by 0.8 to 1.1 ns, over the
       0.7 ns limit.
     - serious
     - Skew is budgeted as arrival windows of 0.3 ns per partition with its SRAMs,
       0.55 ns over all partitions and the spine, and 0.15 ns in reserve, with SRAM
       clocks on time.
     - The clock report through both levels (``make clock-report-flat``) on run cs7:
       0.155 ns per partition, 0.328 ns over the partitions and the spine, insertion
       1.967 ns at the slow corner (0.181, 0.333 and 1.999 ns on run cs6). Passes.
   * - 8
     - IB0 and IB1 side by side take 1,639 of 1,640 um and leave no halo. Their 70 um gap
       (about 175 tracks) must carry 183 to 240 signals between the spine band and the
       outer band.
     - serious
     - One 512x64 per row on alternating sides, which leaves about 830 um of width per
       row, with each pin edge facing logic.
     - The floorplan check in CI (halos, legal macros, pin sides), which passes, and the
       global-route overflow of the partition in runs p1 and bp1 to bp5 (36 tracks in
       run bp5).
   * - 9
     - A controller reset 60 ns after a write request. The register is already written,
       but the controller never sees the acknowledge, and clearing the holding registers
       could write a wrong address.
     - serious
     - A write that reached the switch domain completes, and one that had not is
       dropped. The controller reads back, and ``ctl_rst_n`` does not clear the holding
       registers.
     - ``test=register``
   * - 10
     - The egress read buffer of four words counted the word being sent, so the drain
       stalled one cycle in eight.
     - minor
     - Four buffered words plus the word being sent, and a read only when its word will
       find room.
     - ``test=workload``, whose ``cell_interval`` figure must be at most 16 cycles.
   * - 11
     - The plan named a synthesis command for keeping the three copies of each critical
       register, which belongs with the tool scripts.
     - minor
     - The plan states the need, and the synthesis script under tools/ holds the
       setting.
     - The synthesis report keeps three registers for each critical bit. The sign-off
       command's equivalence check passes at both levels (record r1), and the
       partition's placed netlist is proved equal to its RTL in CI.
   * - 12
     - The two plan SRAMs have their supply pins on vertical Metal4, which neither
       TopMetal1 nor TopMetal2 straps reach reliably.
     - minor
     - Metal5 straps over both plan SRAMs, joined to TopMetal1.
     - The sign-off macro and power-grid checks at the top pass on runs cs6 and cs7.
   * - 13
     - The crossbar budget took 0.3 ns of OCV, where 5% on the unshared clock and data
       paths is about 0.65 ns.
     - minor
     - Budget corrected, with about 0.35 ns left.
     - Flat timing of the routed crossbar paths on run cs7: port 1 to port 2 +3.399 ns
       setup, +0.944 ns hold at the fast corner; port 2 to port 1 +4.732 ns and
       +0.593 ns. Passes.
   * - 14
     - A beam whose modulator stalls fills the shared ingress buffers with its cells, and
       low-class cells for the other beams are dropped.
     - minor
     - None at first, because the high class keeps 32 cells of room. Row 16 shows that
       all beams can stop and adds the destination limit.
     - ``test=backpressure``
   * - 15
     - The modulator outputs would miss by about 1 ns if the 3.9 ns budget counted from
       the clock pin, with 4.4 ns of insertion.
     - not a fault
     - Budgets count from the mean clock arrival at the registers, because the modems
       share the balanced tree. The plan now says so.
     - The sign-off constraints and slack checks at the top (+1.030 ns setup, +0.114 ns
       hold on run cs7) and flat timing (+0.472 ns setup, +0.070 ns hold). Pass.
   * - 16 (second reading)
     - One stalled modulator fills all ingress buffers with cells for its beam, and all
       four beams stop.
     - serious
     - Each port lets the two queues of one destination beam hold at most 64 of its 128
       cells, and ``DESTINATION_DROPS`` counts the rest.
     - ``test=backpressure``
   * - 17 (second reading)
     - A grant that crosses a head's one-frame expiry sends the next cell to the wrong
       beam. An expiry can also fall in a slot whose departure needs the same pointer
       accesses.
     - serious
     - The port withdraws the status of that queue, and for one slot of all queues, until
       no grant decided on the old status can arrive. It honours a grant that does arrive,
       and expires only in a slot whose dequeue and free-push accesses are unused.
     - ``test=multicast``
   * - 18 (second reading)
     - A buffer restart overwrites the cell that is being sent to the modulator.
     - serious
     - The egress keeps ``egress_xoff[0]`` raised and its allocation counter stopped
       until the last word of the departing cell has been read from ES, and the whole
       buffer manager restarts once it has.
     - ``test=pointer``, with the modulator stalled in mid-cell
   * - 19 (second reading)
     - Reservations three slots apart cut an output to two thirds of its rate and leave
       nothing for unreserved traffic.
     - serious
     - Each reservation of output o is placed in slots of parity o mod 2, the same in
       each frame.
     - ``test=reservation``
   * - 20 (second reading)
     - A switch reset changes ``reg_ack`` and ``reg_rdata`` asynchronously while the
       controller samples them.
     - serious
     - The switch reset reaches the controller side through a ``ctl_clk`` synchronizer
       in assertion and release, and the read-data registers on both sides have no
       reset.
     - ``test=register``
   * - 21 (found in unit tests)
     - A reserved queue whose head is a multicast cell is granted another output of
       that cell in slot t-1. The queue is then barred in slot t, or the head's residual
       bitmap no longer holds the reserved output, and the reservation of slot t is
       lost.
     - minor
     - None. The *Specification* bars a queue in the slot after its grant, because its
       status is stale then, and the look-ahead protects the output alone. The loss is
       therefore allowed, and a fix would need the planner to track the residual of a
       partly served head.
     - ``test=reservation`` (reserved multicast queue, every cell out in its reserved
       window). The wrapper bench ``partition_monitor_tb`` checks that every reserved slot
       is granted whenever the rules allow and counts 4 slots lost this way in that run.
   * - 22 (found in unit tests)
     - Requests that fill one parity of an output or a source to 124 or 128 slots. The
       allocator gives a tie to the lowest source, and 1 to 12 slots of such tables
       were left unserved in trials of 100 random tables.
     - minor
     - None. Tables that leave 16 slots of a parity spare were served in full in every
       trial, and the *Interface* states the limit.
     - ``test=reservation``, which fills the even parity of outputs 0 and 2 to 112 slots
       (served in full) and to 128 (one flow gets 59 of 60 slots, as the walk gives).
   * - 23 (release 1.1)
     - Fault management reads ``STICKY``, ``SCRUB_COUNT`` and ``SWAP_MISSES`` to decide on
       a recovery and then clears each with a write. A buffer restart, a scrub or a
       missed swap in the cycle of that write is cleared with it, so the controller never
       learns of the event and may leave a fault without recovery.
     - serious
     - Release 1.1 keeps the event: the sticky bit stays set, and either count reads 1
       after the write, also from 0xFFFF. The port counters keep the clear, since keeping
       an increment of up to 8 would need more gates than the spare cells of the
       metal-only change hold.
     - The unit benches ``sticky_clear_tb``, ``scrub_clear_tb`` and ``swap_clear_tb``
       (``make eco-tests``), which place the event in the clearing cycle. Each passes on
       release 1.1 and fails on release 1.0 (``make eco-tests-case``).

The bench runs are runs of the top-level testbench, named by their ``test`` plusarg.
All of them pass on the RTL in the sign-off bench check.
A run that fails stays in this table as a miss until it passes.

The review also recomputed these points and found them sound: the ingress bank
alternation, ES at 8 writes and 8 reads per 16 cycles, the pointer RAM schedule, the
5-cycle transfer inside the 7-cycle bound, the egress xoff reserve of 3 cells, the
allocator time, both SEC-DED codes and address maps, the die size, the pin counts per
edge, the 40 um channel, the SRAM read slack, the hold buffer estimate, the insertion
and IR splits, the layers against the SRAM LEF and the 20 scan chains.
