Design review
=============

The plan was reviewed before any design work, with only the requirements and the plan as
input, by working concrete cases through it and recomputing its budgets.
Rows 1 to 15 are the faults found then, each with its failing case.
Rows 16 to 20 come from a second reading of the plan after those fixes.
Row 23 is the change of release 1.1.
Rows 24 to 28 come from a reading of release 2.0's plan, and rows 29 to 34 from a review of
release 2.0's changes (the read buffer, the pin registers, the SRAM clock scheduling, the
spare flops and the budgets) with the requirements, the plan and the changes as input.
Rows 35 to 41 come from a review of release 2.1's clock gates, with the *Specification*,
the *Interface* and the change as input, by working each failing case through the RTL,
and rows 42 to 44 from the review of release 2.1's plan.
Rows 45 to 48 come from the review of release 3.0's plan, the 144 MHz derivative on
256x64 SRAMs, which worked failing cases through the whole plan with the kit's SRAM LEF
and Liberty for figures.
Rows 49 to 52 come from the review of release 3.1's plan, the derivative's new
floorplan at 52% utilization, which recomputed its stacks, passages and utilization from
release 3.0's layout bp40.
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
       (``make unit-tests``), which place the event in the clearing cycle. Each passes on
       release 1.1's rule and fails on a copy with release 1.0's (``make unit-tests-case``).
   * - 24 (release 2.0)
     - At 128 MHz a second register after the ES capture puts each read word one more
       cycle in flight. The room rule must count it, so a buffer of four words is one
       short and the drain falls to 7/8 of line rate; without the count, a low
       ``mod_ready`` overwrites words.
     - serious
     - The read buffer's entries load straight from ``A_DOUT``, each under its own clock
       gate, with no second register. A word still spends three cycles from its read to
       the modulator, so four entries gave a cell every 18.08 cycles, and the buffer has
       five entries and five read credits.
     - ``test=workload`` (``cell_interval`` 16.00) and ``test=backpressure`` on the 2.0
       RTL.
   * - 25 (release 2.0)
     - Crossbar budgets of 1.2 + 4.5 + 1.2 ns, with 0.7 ns of skew, 0.26 ns of
       uncertainty and 0.65 ns of OCV, need 8.51 ns. Each level can meet its own budget
       while the assembled path misses 7.8125 ns.
     - serious
     - The partition's spine budgets stay at 1.2 ns, and the top's pin-to-pin share
       drops to 3.8 ns (7.81 ns in all). The sum counts the uncertainty and the data
       path's OCV that each level's own timing already holds, so it is a bound with
       margin, not an exact fit.
     - Each level's sign-off at 7.8125 ns, and flat timing at 7.8125 ns, which judges the
       top's share of the worst path of every crossbar pair against 3.8 ns. On run cs17
       (records c1 and r5) the worst pair, port 1 to port 2, has 3.146 ns in the top, and
       no pair uses more than 3.267 ns.
   * - 26 (release 2.0)
     - The partition's worst path at 8.68 ns is a port path, which the rule for long
       paths did not cover, and it would fall to about -0.64 ns at 7.8125 ns.
     - serious
     - Every partition path to or from a port is held to the 7.4 ns rule with its
       external delay. With every budget derived from the period, the baseline at
       7.8125 ns failed two port endpoints at placement only (-0.394 ns crossbar input,
       -0.118 ns ``voq_bitmap``), and none after the tree.
     - The baseline runs bp11 and cs10 with failing endpoints by class (record c1), and
       the partition's sign-off at 7.8125 ns.
   * - 27 (release 2.0)
     - The SRAM read budget took 0.1 ns of setup, but a scan flop needs about 0.3 ns and
       clock branches moved for useful skew take about 0.2 ns of OCV.
     - minor
     - Budget corrected to about 0.2 ns for the wire from the pins, with the SRAM
       clocked ahead of its capture registers.
     - SRAM-to-capture paths in the partition's sign-off and in flat timing at
       7.8125 ns, and the clock report's SRAM lag.
   * - 28 (release 2.0)
     - A spare cluster at the west end of the spine can lie nearest to the ``ctl_clk``
       chain, so its spare flops would join chain 19 and mix two clocks in one chain,
       with a hold failure in shift.
     - minor
     - Spare flops join the nearest ``clk`` chain, never chain 19.
     - The scan chain check and the scan shift simulation, each clock shifted with the
       other held low, and its bad input with the clocks swapped.
   * - 29 (release 2.0 change)
     - The five-entry buffer loaded from ``A_DOUT`` is driven at line rate with
       ``mod_ready`` low 30 to 50% of cycles, a read issued while entries are held, and a
       reset in mid-word and in mid-cell.
     - minor
     - None needed. The credits always equal the words held plus the reads in flight, so
       an arriving word never lands on a held entry. A separate harness of the buffer
       and the SRAM model gave 16.00 cycles per cell and no data error in both
       simulators, and 454 errors with the entry gate enabled a cycle early.
     - ``test=workload``, ``test=backpressure`` and ``test=reset`` on the 2.0 RTL.
   * - 30 (release 2.0 change)
     - The ingress banks' and plan SRAMs' pin registers now take the pins in every cycle.
       A consumer that used a captured word after the cycle behind its capture would read
       a later word.
     - minor
     - None needed. Every consumer takes the word in the cycle after the capture, and
       ``A_DOUT`` changes only on a read: a bank is read at most every other cycle, and
       the planner samples a plan word once a slot.
     - ``test=workload``, ``test=reservation`` (plan swap in slots 254 and 255) and
       ``test=pointer``.
   * - 31 (release 2.0 change)
     - Moving an SRAM's clock pin a buffer level toward the root gives the ES a lead of
       0.168 ns where 0.03 ns was asked. The ES then sets the window over the partitions
       and the spine (0.454 ns against 0.55 ns), which neither level's move guard sees.
       A spine 0.1 ns later would break it.
     - minor
     - Closed. The top's flow now checks the window and the insertion over the spine and
       the partitions after the tree and at its last stage, with each partition's
       earliest and latest latency from its views, and stops on a miss. A move is still
       bounded by its own level's window alone, so a miss stops the flow rather than
       being avoided.
     - ``make clock-window``, whose bad input with the partition's latest latency 0.4 ns
       later must fail (``make clock-window-case``), and the flat clock report.
   * - 32 (release 2.0 change)
     - The pointer RAM and plan SRAMs are scheduled and held to a lag of 0 like the ES and
       the ingress banks, although their reads have about 1 ns of slack. A move refused by
       the window guard would fail the clock report on a path with room.
     - minor
     - Open. Scheduling and judging the lag for the 512x64 SRAMs alone, and the 256x16
       ones by their read slack, would close it.
     - The flat clock report at 7.8125 ns. No case yet has a late pointer RAM.
   * - 33 (release 2.0 change)
     - The partition's equivalence proof now starts from two ticks of ``rst_n`` low,
       because the spare flops have no partner in the RTL, and no bad input exercised
       that job.
     - minor
     - A netlist with one gate changed is run through the partition's job too, which must
       reject it.
     - ``make equivalence-case``.
   * - 34 (release 2.0 change)
     - A metal-only change that names a spare flop stops in the ECO stage, whose test of a
       free spare wants every input on a tie net and the output unloaded, while a spare
       flop's reset and scan enable are live and its output drives a chain.
     - minor
     - Closed. The ECO stage takes a flop as free while its D input is on a tie net,
       whatever its clock, reset and scan pins. A change gives the flop a new net at D
       alone, and a load of its Q joins the chain net, so the chain keeps the flop.
     - ``make eco-trial`` and ``make signoff-eco-trial``, a spare NAND and flop on the
       routed partition through the ECO sign-off configuration (record eco2), and
       ``make eco-case``, a flop whose D is driven by logic.
   * - 35 (release 2.1 change)
     - The partition's new gates of registers with reset stay closed while ``rst_n`` is
       low: the queue state gate (counts, residuals, beam counts, occupancy), the status
       bitmap gate and the egress count gate (queue counts, head flags, cells waiting,
       occupancy). In a gate-level run whose top reset register powers up at 0, the
       partition's reset never falls, every event flop is cleared at the first edge, and
       these registers keep their power-up values after the reset, so
       ``INGRESS_OCCUPANCY``, ``EGRESS_OCCUPANCY``, ``RESTART_LOST`` and the beam limits
       start wrong. The four-state reset check
       cannot see it, because a fall from X is an edge.
     - minor: a fault of the simulation models, not of the silicon
     - Each of the 298 flops behind the three gates has its ``RESET_B`` on ``rst_n`` in the
       partition's synthesized netlist (124 on the queue state gate, 32 on the bitmap gate
       and 142 on the egress count gate), and a low level there clears a flop in silicon
       without any clock edge. The power-up values survive only in the simulator, whose
       flop models act on an event at their inputs, and a reset that is low from the start
       gives none while the gate is closed.
       The three enables still take ``!rst_n`` (commit 9d6426c), as the top's release 2.1
       gates and the port counters' gate do, so that the gate-level runs from random
       starts begin where the chip does. The queue heads, tails and head times have no
       reset and are read only while their queue's count is not 0.
     - ``make unit-test-reset-gates``, which failed on the first release 2.1 RTL (the
       counts read 5 after the reset) and passes on the fixed one, and its bad input in
       ``make unit-tests-case``, a copy with the three enables as they were.
       ``make unit-test-top-reset-gates`` checks the top's request table and planner
       gates in the same way.
   * - 36 (release 2.1 change)
     - The plan capture registers now load only in the cycle after their own SRAM's read.
       In slots 254 and 255 of a swap the planner reads the shadow plan, whose capture
       register last loaded a frame earlier, and a reset right after a read leaves the old
       word, since ``read_done`` is reset.
     - minor
     - None needed. The capture loads in cycle 2 of the slot that reads the shadow plan,
       and the planner takes the entry in cycle 3 alone. After a reset the entry is hidden
       until a rebuild has finished and a new read has loaded the register.
     - ``test=reservation`` (swap in slots 254 and 255) and ``test=reset``.
   * - 37 (release 2.1 change)
     - ``SCRUB_COUNT`` and ``SWAP_MISSES`` are gated. A clearing write in the cycle of a
       scrub or of a missed swap must still leave 1, and a write to another address must
       not move the count.
     - minor
     - None needed. Each gate opens on the event and on the clearing write alike, and
       the register keeps its release 2.0 update rule.
     - ``make unit-tests`` (``scrub_clear_tb``, ``swap_clear_tb``) on the gated RTL, and
       their bad inputs with the clearing write winning (``make unit-tests-case``).
   * - 38 (release 2.1 change)
     - The planner's stage registers load only in cycles 0, 4 and 5. A change of
       ``switch_enable`` in cycle 6 or 7, or the start pointers moved at the end of
       cycle 7, would leave a stale serve map or half match for the grant.
     - minor
     - None needed. A change of ``switch_enable`` opens the serve and reservation gates in
       its first cycle, the half match loads in the cycle after every stage load and in
       cycle 0, so each stage holds what the free-running registers held whenever it is
       read.
     - ``test=ingress`` (``CONTROL`` written to 0x3E and back under traffic),
       ``test=reservation``, and ``make sim-monitor``, which checks the grants slot by slot.
   * - 39 (release 2.1 change)
     - The allocator ranks only while it runs. After the last step the rank registers
       keep the wrapped slot, and after a reset they keep their reset values until the
       first ``frame_start``.
     - minor
     - None needed. The cycle after the last step (``rebuild_finished``) still loads, the
       pool and the charge counts move only at ``frame_start`` or while running, and no
       pick reads the rank registers before step 1, which follows two loads after
       ``frame_start``.
     - ``test=reservation``, ``test=workload`` and ``make unit-test-pool``.
   * - 40 (release 2.1 change)
     - The sign-off mutant draw leaves pool entry 22 without its decrement (it never
       counts down) as a survivor (cs 15). The allocator then gives that request up to 128 slots
       a frame, and no bench run counts the slots of one request.
     - minor
     - A unit bench of the allocator rebuilds three plans and checks that every entry
       gets exactly its requested slots. The design is not changed.
     - ``make unit-test-pool``, and its bad input with entry 22 stuck
       (``make unit-tests-case``, entry 22 gets 110 slots of 5).
   * - 41 (release 2.1 change)
     - The request table's signaling registers, the register port's access and read data
       and the plan store's write data now hold their last loaded value instead of taking
       their inputs in every cycle. A consumer that read them without their valid would
       see an older request or access.
     - minor
     - None needed. The table writes an entry only under ``signal_valid``, the register of
       the same ``bod_valid`` that opens the gate, the register block and the controller
       take the access and read data under the same conditions as before, and the plan
       store writes only under ``entry_write``.
     - ``test=register`` (a signaling cell swept across a write of the same entry, and
       every register read back) and ``test=reservation``.
   * - 42 (release 2.1 plan)
     - A modulator's ready held low keeps its beam's egress in xoff, its queues drain by
       expiry alone, and high-class cells for that beam could fill every ingress buffer,
       after which every arrival for every beam is dropped.
     - serious against the plan's text; the design already has the fix
     - None new. Since release 1.0 two queues of one beam hold at most 64 of 128 cells,
       and the rest are counted in ``DESTINATION_DROPS``. The plan's text was stale.
     - ``test=backpressure`` (one modulator stalled with traffic to the other beams
       delivered, and two beams held with every cell's fate predicted and destination
       drops counted) on the release 2.1 RTL, in the sign-off bench runs of record r6.
   * - 43 (release 2.1 plan)
     - New gates and tree settings move the clock's mean arrival at the registers while
       insertion and every window hold. Each level's checks pass, but the chip's tree,
       balanced to release 2.0's views, loses the difference at the modulator outputs or
       the demodulator inputs' hold, so the views are not a drop-in swap.
     - serious
     - The mean arrival at each level's registers, and at its port registers, is held
       within 0.05 ns of release 2.0's at both corners: pads at the clock root and the
       size of the tree's first cells set it in the flow, and each level's clock report
       judges it against record r5.
     - ``make clock-report-partition`` and ``make clock-report-top`` in ``make signoff``
       (record r6: partition -0.002 and -0.017 ns, top -0.033 and +0.044 ns, slow and
       fast), their bad input ``clock-report-shifted`` in ``make timing-cases``, and the
       hand-off timing read-back (``make handoff-timing``).
   * - 44 (release 2.1 plan)
     - A window guard that adds only a partition's earliest latency passes a spine at
       4.40 ns and partition flops at 4.95 to 5.25 ns, although the spread is 0.85 ns and
       5.25 ns breaks the 5.1 ns insertion.
     - minor
     - The top's guard takes each partition's earliest and latest latency from its views
       and checks both ends of the 0.55 ns window and the insertion.
     - ``make clock-window`` in ``make own-checks``, its bad input with a partition's
       latest latency 0.4 ns later (``make clock-window-case``, which must fail), and the
       flat clock report (``make clock-report-flat``).
   * - 45 (release 3.0 plan)
     - The plan set each memory's two 256x64 macros back to back. All 346 signal pins of
       a 256x64 are on its south edge in Metal2 and no signal crosses a macro, so the two
       halves' pins faced away from each other 237.56 um apart, and one bit's two outputs
       met only round the end of the pair, over 1,785 um for ``A_DOUT[0]`` of a west
       pair. The read leaves about 0.73 ns after uncertainty, setup and clock OCV, not the
       plan's 1.1 ns, and the 2:1 select takes about 0.25 ns, so the ES read buffer, which
       has no register after the macros, fails by about 0.4 ns.
     - serious
     - The two macros face each other across a channel, the lower one mirrored with its
       pins north, and the select and capture registers, or the ES read buffer, are fixed
       in the channel over the data pins, with the input registers outside. The read
       budget is corrected to about 0.7 ns.
     - The partition's read paths by path class after placement and routing
       (``make PRODUCT=144 path-classes-beam_port``), every 256x64 read into its capture
       register and the ES read buffer in the partition's sign-off and flat timing of
       record r7 (+0.533 ns at worst), and the partition's layout
       picture.
   * - 46 (release 3.0 plan)
     - The plan split the crossbar as 1.1 + 3.6 + 0.9 ns with 0.55 ns of window, 0.26 ns
       of uncertainty and 0.5 ns of OCV, 6.91 ns in all. OCV on the data path (0.28 ns)
       and on the unshared clock branches of the larger die (about 0.34 ns) is about
       0.62 ns, which makes 7.03 ns, 0.09 ns over 6.944 ns on a diagonal transfer.
       Release 2.1's top already takes 3.523 ns, and wider partitions lengthen the worst
       route by about 252 um.
     - serious
     - The three shares fit in 5.5 ns: 1.0 ns out, 3.6 ns in the top and 0.9 ns in, 6.93
       ns with the window, the uncertainty and about 0.62 ns of OCV. The crossbar
       registers stay at the spine pins, and the crossbar pins take the inner half of
       each spine edge, so that the top's longest route is no longer than release 2.1's.
     - Flat timing at 6.944 ns at both corners with the top's share of every pair against
       3.6 ns (``make PRODUCT=144 flat-timing``, 2.519 ns at most in record
       r7), and each level's sign-off against its budgets.
   * - 47 (release 3.0 plan)
     - The plan built both products from one RTL, with its 6.944 ns fixes in the RTL (a
       wrapper body with two macros, a register stage in the top, shorter partition
       logic), and nothing chose between the bodies. The next ``make signoff`` of release
       2.1 would then build the derivative's RTL, and its netlist, chains, views and
       figures would leave runs bp23 and cs24.
     - serious
     - Every difference of the derivative is chosen by the build with ``PRODUCT=144``: an
       RTL patch applied to a copy, SDC variables set ahead of the committed text, and
       flow settings of its own. Release 2.1's layouts built from the release 3.0 commit
       must equal record r6's to the byte.
     - A build of release 2.1 from the release 3.0 commit whose DEFs of both levels equal
       record r6's (record r7), and release 2.1's equivalence check in
       continuous integration, as before.
   * - 48 (release 3.0 plan)
     - The plan added the derivative's outline to its configurations when its floorplan
       was frozen, where the requirements add the outline at the RTL freeze.
     - minor
     - The outline joins both derivative configurations as a goal on ``die_area_um2`` at
       the derivative's RTL freeze, after its first full pass.
     - The derivative's configurations at its release, with the goal set after the first
       full pass (runs bp37 to bp39 and cs25 to cs27) and set again on the corrected
       floorplan of runs bp40 and cs28, judged in the sign-off runs of record r7.
   * - 49 (release 3.1 plan)
     - The plan counted the east stack (IB1's pair and PR) at 730 um from the spine band,
       but IB1's lower macro stands at 453.60 um, so that IB0's and IB1's pairs flank no
       passage. PR above IB1 then needs a stack of 975.24 um, and with the 110 um gap the
       partition becomes 1,738.56 x 982.80 um (1,708,657 um²) and the die 8,400,411 um²,
       both over the area goals, at 50.7% by the floorplan check's rule.
     - serious
     - IB1 stays at 453.60 um, and PR goes in the east column's rows below IB1,
       unrotated with its pins south and clear of the column gap. The west stack then
       sets the height: 1,738.56 x 971.46 um and a die of 8,318,589 um².
     - The floorplan check after each placement step, with the placed partition's
       outline, and the ``goals`` check at both levels in the sign-off runs of record r8.
   * - 50 (release 3.1 plan)
     - The plan narrowed the column gap toward 60 um. ES's lower macro overlaps IB1's
       pair in height wherever ES stands, so every vertical wire between the lower half and
       ES's channel end or the outer band passes the west channel, the gap or the east
       clearance. A 100 um gap left 29 tracks of overflow there (bp35) and 110 um left 7
       (bp36).
     - serious
     - The gap stays at 110 um, and wherever both columns hold a macro the passage
       between them is at least 110 um (110.24 um with a west channel of 62 sites). The
       passage takes cells to 40% during global placement, which cleared the 14 tracks
       that bp42 left at the macros' corners on both sides of it.
     - The partition's global-route overflow of each run with its map (record c5: 14
       tracks in bp42, 0 in bp43), zero overflow before detailed routing, and the
       floorplan check's passage test with its bad inputs.
   * - 51 (release 3.1 plan)
     - The partition goal of 1,700,000 um² admits 50.95% by the floorplan check's rule,
       which is outside 52% +/- 1, and the check allowed 3 points either side, so it passed
       release 3.0's 49.4%.
     - minor
     - Utilization is judged on the routed layout from the sign-off figures, cell and
       macro area over the core, within one point of 52%. The floorplan check holds its
       estimate at placement to the same point with the growth still to come after each
       placement step.
     - The ``goals`` check on the sign-off utilization in the partition's sign-off run of
       record r8 (51.9%), and the floorplan check with its bad input of release 3.0's
       floorplan (``make PRODUCT=144 check-floorplan-release30-case``).
   * - 52 (release 3.1 plan)
     - The 60 um logic band between PR's pins and ES's back in bp40 holds 2.66 um of rows
       once both keep-outs are taken off, less than one row, so no cell faces PR's pins,
       and the floorplan check only tested that no macro lies within 60 um.
     - minor
     - The 60 um that every SRAM pin edge outside a pair must face are counted in rows
       outside the keep-outs, over the macro's pin span. PR's pins face 272.40 um of
       rows.
     - The floorplan check, with the bad input of release 3.0's floorplan, whose PR faces
       2.66 um of rows (``make PRODUCT=144 check-floorplan-release30-case``).

The bench runs are runs of the top-level testbench, named by their ``test`` plusarg.
All of them pass on the RTL in the sign-off bench check.
A run that fails stays in this table as a miss until it passes.
Row 35's unit bench failed on the first release 2.1 RTL and passes on the fixed one
(commit 9d6426c), which release 2.1 contains, so the table holds no miss.
Rows 45 to 48 are judged by the derivative's release run, record r7, and rows 49 to 52
by release 3.1's, record r8.

The review also recomputed these points and found them sound: the ingress bank
alternation, ES at 8 writes and 8 reads per 16 cycles, the pointer RAM schedule, the
5-cycle transfer inside the 7-cycle bound, the egress xoff reserve of 3 cells, the
allocator time, both SEC-DED codes and address maps, the die size, the pin counts per
edge, the 40 um channel, the SRAM read slack, the hold buffer estimate, the insertion
and IR splits, the layers against the SRAM LEF and the 20 scan chains.
The review of release 3.0's plan recomputed and found sound the macro area of a
partition (587,207 um²), the core of about 1,648,000 um² at 52%, the modem ports' 2.68 ns
in and 2.28 ns out inside the partition, the 256x16 read slack of 0.43 to 1.03 ns at
6.944 ns, and the registered half select for reads back to back, a read followed by a
write, and reset, as long as it loads at the read's own edge.
The review of release 3.1's plan recomputed and found sound release 3.0's core of
1,751,506 um² and its utilization (49.4% by sign-off, 48.8% by the floorplan check's rule
then), the 52% core of 1,665,360 um², the die formula (2W + 130.56) x (2H + 362.88)
against releases 2.1 and 3.0, the west stack without PR, the macro sizes and pin edges
against the kit's abstracts, the crossbar split of 1.0 + 3.3 + 1.2 ns (the top keeping
about 0.78 ns over its measured 2.519 ns, the receive path at the mean arrival about
+0.29 ns), the clock windows, the pointer read guard, and that nothing moved comes near
the scan shift or reset budgets.
