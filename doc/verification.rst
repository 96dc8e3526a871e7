Verification
============

The switch is verified at the top by one self-checking testbench (``cell_switch_tb``),
written from the *Specification* and the *Interface*, and by the reference model in
Python.
The sign-off command runs the testbench on the RTL (bench), counts its coverage and draws
mutants from the RTL of each level.
The partition is tested where it stands, through the top's testbench, with its four
copies as ``dut.u_port0`` to ``dut.u_port3``.
Three unit benches check the registers that keep an event in the cycle of their clearing
write, which release 1.1 brought in and release 2.0 holds in its RTL, and two more check
the allocator's slot pool and the reset of release 2.1's gated partition counts.
Two reset benches check the top's gated registers and the whole top under short resets,
and four benches of the whole top check the grant rules and the register port's read data
across a short reset.

Testbench runs
--------------

Every run checks that each cell reaches exactly the beams of its corrected bitmap, never
another beam and never twice, in order per source, queue, beam and channel, whole and
with ``first`` on word 0 alone, and that a modulator word stays stable until it is taken.
At its end each run reads every port counter over the register port and reconciles it
with the scoreboard.
The runs clock ``clk`` at 7.8125 ns, release 2.0's period, and ``ctl_clk`` at 34.72 ns.

=======================  ==========================================================================
Run                      What it adds
=======================  ==========================================================================
``test=workload``        full line rate on all four ports; prints ``FIGURE cell_interval`` (16.00)
``test=reset``           switch reset in mid-cell on every beam, a held register access across the
                         reset, an access on every port in the first cycle after it, a controller
                         reset alone in mid-traffic, FRAME_COUNT stepping at 2,048 cycles, and a
                         test-mode phase that resets from the pin
``test=reservation``     reservations of both slot parities under best-effort contention, served in
                         full in every frame and within a bound of their slots; the even parity of
                         outputs 0 and 2 filled to 112 and to 128 slots, each reservation carrying
                         what the allocator's walk gives it; a reserved queue of multicast cells
                         whose heads appear in slots of both parities, each cell out in its frame's
                         reserved window; none with the allocator disabled
``test=multicast``       multicast with one destination stalled and another reserved, the expiry
                         after one frame and its count, expiry timing per port
``test=register``        switch reset at 24 phases of a read and a write, controller reset at 20
                         phases, majority voting with every bit of every copy flipped, scrub count,
                         counters cleared by a write, request clamping, unused addresses; a
                         signaling cell and an increment each swept across a write of the same
                         entry or counter, and a copy flip next to a write
``test=pointer``         single and double pointer errors on every port with transfers in flight and
                         modulators stalling in mid-cell, 40 more single errors that take
                         POINTER_CORRECTED past 32; every egress filled to xoff and drained in
                         round-robin order before and after the restarts
``test=backpressure``    one modulator stalled, with high- and low-class traffic to the other beams
                         delivered without loss thanks to the destination limit; congestion with
                         two beams held, where every cell's fate is predicted from the admission
                         order and over 32 low-priority and destination drops are counted;
                         EXPIRY_DROPS past 32 with every egress held for two frames
``test=ingress``         the model's 51 header vectors, 36 of each header and framing event per
                         port, signaling from all ports at once, the admission order, port and
                         switch enables
``test=mixed``           random multicast traffic with pauses and stalls
``test=backlog``         a double pointer error on each port while two backlogged queues take its
                         grants in turn, so that the restart begins with a cell on the crossbar
=======================  ==========================================================================

The nine runs of release 1.0 simulate 2.81 ms in all, against 2.20 ms before the checks of the
reserved multicast queue, the filled parity, the swept requests, the congestion and the
pointer corrections were added (measured with the simulator).
In the sign-off command's bench check (Verilator, 2 threads, a loaded machine) the nine
runs took 17.8 s of wall time, all passing, against 14.5 s for the bench before these
checks (commit a73308f) in the same command.

Counter saturation has a run of its own, ``test=saturation``, outside the sign-off runs
because it takes 9.1 ms of simulation (about 18 s in the simulator): 65,551 reserved-type
cells on every port drive ``INVALID_DROPS`` past 0xFFFF, every port must read 0xFFFF with
``CELLS_IN`` at 0, and after a clearing write one more cell must read 1.
``make sim-saturation`` runs it, in continuous integration and in ``make signoff``, and
``make sim-saturation-case`` runs it on a copy of the RTL whose counters wrap, where it
must fail (each port then reads 15).

The wrapper bench ``partition_monitor_tb`` instantiates the testbench and checks every
slot at the partition ports: one queue per output, grants within the sampled residual and
``voq_valid``, no output or queue in two consecutive slots, ``egress_xoff``, each
reservation of the plan that the allocator's walk builds from the written requests, the
look-ahead, high class first, rotating start from the pointer or, while the pointer holds
a taken port's turn, from one past the last winner, work conservation, at most six wins
of the same class past a waiting port, the crossbar words in cycles 4 to 11 and the
status that follows each grant.
The bound is six because each other port can win twice past a waiting one, once in its
own turn and once while the pointer holds a taken port's turn.
It runs outside the sign-off command, whose design check refuses a bench that refers
inside ``dut``, as ``make sim-monitor`` (about 28 s in the simulator on two threads), and
``make sim-monitor-case`` checks that it fails on a wrong plan.
All ten runs pass under it at both periods, ``+monitor_fault=plan`` makes
``test=reservation`` fail, and ``+monitor_fault=start`` or ``fair`` make ``test=pointer``
fail.
In ``test=reservation`` it counts 4 reserved slots lost because the queue had a grant in
the slot before, which the *Specification* allows (section "Planner").
Note that the top holds ``grant_valid`` for the whole slot, so the monitor judges grants in
cycle 0 alone.

Unit benches of the clearing writes
-----------------------------------

A restart, a scrub or a missed swap that falls in the cycle of the write that clears its
register is kept (*Interface*, section "Registers").
Each of these registers has a unit bench that drives its module alone, places the event
in the clearing cycle and sweeps it over the cycles next to it.

===================  =====================  ======================================================
Bench                Module                 Checks
===================  =====================  ======================================================
``sticky_clear_tb``  ``port_counters``      a restart one cycle before, in and after the clearing
                                            cycle of ``STATUS`` (reads 0, 1, 1), a restart in the
                                            clearing cycle of a set bit, writes to other
                                            addresses, and a port counter cleared under an
                                            increment, from 6 and from 0xFFFF (reads 0)
``scrub_clear_tb``   ``switch_registers``   a clearing write of ``SCRUB_COUNT`` in and after the
                                            cycle of a scrub (reads 1, 0), also from 0xFFFF,
                                            writes of ``LOW_THRESHOLD`` and ``CONTROL`` in the
                                            cycle of a scrub, and saturation after 65,537 scrubs
``swap_clear_tb``    ``switch_plan_store``  a clearing write of ``SWAP_MISSES`` one cycle before,
                                            at and after a missed frame boundary (reads 1, 1, 0),
                                            at a boundary that swaps (reads 0), also from 0xFFFF,
                                            and ``PLAN_STATUS`` over two swaps
===================  =====================  ======================================================

The top's ports cannot place any of these events in the clearing cycle.
The clearing write crosses from ``ctl_clk``, which is asynchronous to ``clk``, so the
register port does not fix the ``clk`` cycle in which the write is performed.
A restart begins once the damaged entry is read and the departing cell has left, so its
cycle depends on the cells in transit.
A scrub needs an upset in the clearing cycle, and an injected flip takes a register
access of its own.
A missed swap cannot be made at the top at all, because the allocator always finishes a
plan before the frame ends, so ``swap_clear_tb`` holds the slot position at the last
cycle of the frame to saturate the count.

The benches stand in tests/ and run in the simulator on the RTL in ``rtl/``, with
``clk`` at 7.8125 ns.
``make unit-tests`` runs them there, where each passes.
``make unit-tests-case`` runs them on a copy of the RTL with
``tests/cases/clear_wins.patch`` applied, which restores release 1.0's rule that the
clearing write wins, and there each must fail with its message:

===================  =====================================================================
Bench                Failure under release 1.0's rule
===================  =====================================================================
``sticky_clear_tb``  ``BENCH FAIL STATUS bit 0 with the restart in the clearing cycle:
                     read 0, expected 1``
``scrub_clear_tb``   ``BENCH FAIL SCRUB_COUNT cleared in the cycle of the scrub: read 0,
                     expected 1``
``swap_clear_tb``    ``BENCH FAIL SWAP_MISSES cleared at the frame boundary: read 0,
                     expected 1``
===================  =====================================================================

On release 1.0's RTL the sticky and swap benches failed in their two meeting cases
alone, and the scrub bench in its two meeting cases and the count that follows them.
Both targets are steps of continuous integration (``make check``) and own checks of
``make signoff``.
The three benches are also extra benches of the sign-off configurations of release 2.0,
``sticky_clear_tb`` at both levels and the other two at the top, so that the coverage
and mutants checks count them.
The sign-off bench check runs the top testbench alone, and a release run counts the
top testbench alone for coverage and mutants too.
The reference model runs one ``clk`` cycle of a write and the events that meet it
(``Registers.cycle``), and its tests cover the same cases (``make model-test``).
Release 1.1 ran the same benches on a patched copy of the sources, with release 1.0's
RTL as their bad input.

Unit benches of release 2.1
---------------------------

Two unit benches came with the review of release 2.1's clock gates (*Design review*, rows
35 and 40).
Both run in ``make unit-tests`` on the RTL in ``rtl/``.

======================  =============================  ==============================================
Bench                   Modules                        Checks
======================  =============================  ==============================================
``allocator_pool_tb``   ``switch_allocator``           three rebuilt plans, with every request table
                                                       entry at 1 to 5 slots, then at 0 to 3 slots and
                                                       9 for entry 22, then with the allocator
                                                       disabled. Each entry must get exactly its
                                                       requested slots, so each pool entry must count
                                                       down to zero.
``reset_gate_tb``       ``port_queues``,               a reset that starts low and never falls, as a
                        ``port_egress``                partition's reset does in a gate-level run whose
                                                       top reset register powers up at 0, with the
                                                       event flops low and the gated counts at 5.
                                                       Every count, ``voq_bitmap`` and ``voq_valid``
                                                       must read 0 after the reset.
======================  =============================  ==============================================

``make unit-tests-case`` runs ``allocator_pool_tb`` on a copy of the RTL with
``tests/cases/pool_entry_stuck.patch`` applied, in which pool entry 22 never counts down,
and there it must fail with ``BENCH FAIL frame 1, 1 to 5 slots each: entry 22 (source 2,
output 3, class 0) got``.
It reports 110 slots for a request of 5 in the first frame and 119 for 9 in the second.

``reset_gate_tb`` failed on the first release 2.1 RTL, in which the queue state gate,
the status bitmap gate and the egress count gate stayed closed while ``rst_n`` was low:
the counts read 5 (``voq_bitmap`` 0x55555555, ``beam_full`` and ``voq_valid`` unknown)
after the reset.
The three enables now take ``!rst_n`` too, and the bench passes.
``make unit-tests-case`` runs it on a copy of the RTL with
``tests/cases/reset_closes_gates.patch`` applied, which takes ``!rst_n`` out of the three
enables again, and there it must fail with ``BENCH FAIL queue occupancy after the reset:
read 5, expected 0``.
The four-state reset check (``make xcheck-rtl``) cannot find this, because the reset's
fall from X is an edge that resets every register.

Neither bench is an extra bench of the sign-off configurations, so the sign-off
command's coverage and mutants checks do not count them.

Reset benches
-------------

Two benches check the rules of the *Integration notes*, section "Reset sequencing", and
both run in ``make unit-tests`` at the product's ``clk`` period (7.8125 ns, or 6.944 ns
under ``PRODUCT=144``).

=======================  ============================  ============================================
Bench                    Modules                       Checks
=======================  ============================  ============================================
``top_reset_gate_tb``    ``switch_request_table``,     a reset that starts low and never falls, as
                         ``switch_planner``            the top's reset does in a gate-level run
                                                       whose reset synchronizer powers up at 0, with
                                                       the 32 ``REQUEST`` entries at 0xA5 and the
                                                       planner's status sample and plan entries set.
                                                       Each must read 0 during the reset.
``short_reset_tb``       ``cell_switch``               full-rate traffic on all four ports and 32
                                                       ``rst_n`` pulses of 50 ps to 60 ns at 16
                                                       phases of ``clk``, once in mission mode
                                                       and once in test mode, where the pulse
                                                       bypasses the synchronizers. Every beam must
                                                       deliver cells within 300 cycles of each
                                                       reset and 98 cells in 1,600 cycles after the
                                                       last, and no design assertion may fire.
=======================  ============================  ============================================

``top_reset_gate_tb`` failed on the RTL whose request table entry gates and planner
sample and entry gates did not take ``!rst_n``, with every entry at 0xA5 after 16 cycles of
reset.
``make unit-tests-case`` runs it on a copy of the RTL with
``tests/cases/top_reset_closes_gates.patch`` applied, which takes ``!rst_n`` out of those
three enables again, and there it must fail with ``BENCH FAIL REQUEST entry 0 during the
reset: read a5, expected 0`` and the same lines for ``sample_valid`` and ``entry_current``.

``short_reset_tb`` failed on the RTL whose checks were armed at the first edge after the
reset: "allocation result not taken in cycle 7" fired after 7 of the 32 resets, and in test
mode the read buffer's latency check and the checks of the ingress, ingress buffer and
transmit fired too.
A check that looks back k cycles before it starts now waits for k edges after the reset.
``make unit-tests-case`` runs it on a copy of the RTL with
``tests/cases/egress_checks_armed_early.patch`` applied, which arms the two egress checks
of the pointer store results as before, and there it must fail with ``allocation result
not taken in cycle 7``.
Each of its runs takes about a second.
Neither bench is an extra bench of the sign-off configurations.

Benches of the grant rules and the register port
-------------------------------------------------

These benches drive the whole top from the *Interface* alone, through
``tests/top_harness.sv``, which feeds each demodulator bus without gaps, checks every
cell at the modulators and carries each cell's source, class and sequence in word 1.
They run in ``make unit-tests`` at the product's ``clk`` period, each in a few seconds
but for ``skipped_turn_tb`` and its 640 patterns, which take about two minutes, and
``held_turn_tb`` and its 200, which take about 40 s.

==========================  ==========================================================
Bench                       Checks
==========================  ==========================================================
``arbitration_start_tb``    all four ports at full rate, high class, port p sending its
                            i-th cell to beam (i (p + 1) + p) mod 4, so that output 3 is
                            offered twice its rate. From cycle 4,000 to 16,000, port 0
                            must get its offered cells at modulator 3 and each of ports 1
                            to 3 at least 5/8 of an equal share of the rest, and no port
                            may count ``EXPIRY_DROPS``.
``backlog_rounds_tb``       one port's backlog of 60 low-class cells for beams a < b < c
                            in turn, held by ``EGRESS_RESERVE`` at 127 and released by
                            writing 16, for every triple and every port. The cells must
                            reach the modulators at one a slot (at most 480 cycles from
                            the first to the last).
``stall_reservation_tb``    one source at full rate in the high class and one in the
                            low class with N reserved slots (N of 20 to 60, four cases),
                            and a modulator stall of 1,300 to 1,700 cycles in frame 4.
                            The reserved source must get N cells (within 2) in frames 2
                            and 3 and again in frames 7 and 8.
``skipped_turn_tb``         ports 0 and 1 on beam 1 and port 3 on beams 1 and 2 in turn,
                            all at full rate in the high class. From cycle 4,000 to 16,000
                            each of ports 0, 1 and 3 must get at least 123 cells of
                            output 1 (half an equal share of the cells that port 3's
                            beam 2 cells leave), and no port may count
                            ``EXPIRY_DROPS``. Then ports 0 to 3 on beams (3, 3, 3, 2, 2),
                            (3), (0, 2, 2, 1, 1, 3) and (2, 3, 2, 3, 2, 2), where port 2
                            must get its 125 cells at output 3 within two, and 640 random
                            periodic patterns of one to six beams a port (seed
                            0x5EED0034), where no port may count ``EXPIRY_DROPS`` and a
                            port with a backlog at an output all through the window must
                            get at least one cell a frame there.
``whole_reserve_tb``        one source at full rate in the high class and one in the
                            low class with N reserved slots, with ``EGRESS_RESERVE`` at
                            64, 96 or 127 (four cases, N of 20 to 60). From frame 2 on,
                            the reserved source must get N cells a frame (within 2), the
                            high-class source at least 125 - N, ``STATUS`` bit 2 must
                            read high, and the high-class source may count no
                            ``EXPIRY_DROPS``.
``held_turn_tb``            output 1 reserved for port 3 in 128 slots a frame, ports 0 to
                            2 on beam 3 and port 3 on beam 1 but for its cells 387 to 429,
                            which go to beam 3, all at full rate in the high class from
                            cycle 8, so that output 3 is arbitrated only in slots in which
                            the reservation takes port 3. In frames 4 to 9 each of ports 0
                            to 2 must get at least 32 cells a frame at output 3, and none
                            may count ``EXPIRY_DROPS`` by frame 10. Then 200 random
                            patterns (seed 0x5EED0047) of the reserved port and output,
                            the burst's output, 20 to 60 cells and a start in cycles 1 to
                            16, checked the same way over four frames from two frames
                            after the burst.
``read_data_reset_tb``      at 6.944 ns, a 2 ns ``rst_n`` pulse swept in 0.5 ns steps
                            from 11 ns before to 8 ns after the ``ctl_clk`` edge that
                            first sees a read's acknowledge, at four phases of
                            ``ctl_clk`` (156 trials), with the reset's propagation to
                            the register port as a 3 ns delay. ``switch_read_data`` must
                            stay still from one ``clk`` period before each ``ctl_clk``
                            edge that loads ``reg_rdata`` to one period after it.
==========================  ==========================================================

``make unit-tests-case`` runs each on a copy of the RTL with one patch from
``tests/cases/``, where it must fail with the message given.

==========================  ===============================  ===============================
Bench                       Bad input                        Failure
==========================  ===============================  ===============================
``arbitration_start_tb``    ``fixed_order_past_winner``:     ``BENCH FAIL output 3 from
                            outputs arbitrated in the order  port 2: 0 cells`` and
                            0 to 3 in every slot, and the    ``BENCH FAIL EXPIRY_DROPS of
                            pointer always past the winner   port 2 reads``
``backlog_rounds_tb``       ``fixed_output_order.patch``:    ``BENCH FAIL port 0 to beams 0
                            outputs arbitrated in the order  1 2: 10.59 cycles a cell``
                            0 to 3 in every slot
``stall_reservation_tb``    ``reserve_behind_xoff.patch``:   ``BENCH FAIL output 0, port 2
                            reserved low-class grants held   reserved for 20 slots beside
                            by ``egress_xoff[1]``, no hold   port 1: 0 reserved cells at
                            on arbitration                   modulator 0 in frame 7``
``skipped_turn_tb``         ``pointer_past_winner.patch``:   ``output 1 from port 3: 0
                            the pointer always one past the  cells``, ``output 3 from port
                            winner                           2: 2 cells`` and expiries in
                                                             16 of the 640 patterns
``whole_reserve_tb``        ``hold_until_xoff_falls``:       ``0 cells of port 1 in frame
                            the hold after a reserved grant  3`` (each case gets one cell
                            whatever ``EGRESS_RESERVE``      in frame 2 and none after)
``held_turn_tb``            ``held_turn_without_stand_in``:  ``output 3 from port 1: 1 cells
                            arbitration always from the      in frame 4``, ``EXPIRY_DROPS``
                            pointer, which holds a taken     of ports 1 and 2 at 5 and 3,
                            input's turn                     and 108 of the 200 patterns
``read_data_reset_tb``      ``request_at_reset_end.patch``:  ``BENCH FAIL switch_read_data
                            a request taken as soon as the   changed`` (42 of 156 trials)
                            switch side leaves the reset
==========================  ===============================  ===============================

The reference model's tests (``make model-test``) hold the same grant cases at slot
level, with 24 random periodic patterns in place of 640 and 24 random variants of the
held turn in place of 200, and fail on the model's earlier rules.

``shared_input_tb`` (``make unit-test-shared-input``) checks strict turns between the
outputs that want one input: between two cells of a port at an output, the other ports'
cells there may not outnumber the outputs that want each of those ports, less one,
summed over them.
No requirement asks for strict turns, and the *Specification* does not state them.
The bench fails on the current RTL in 2 of its 800 random periodic patterns at both
periods (patterns 33 and 745, 3 cells against a bound of 2), where one output takes a
shared input twice while another waits with its start pointer on it, and no cell is lost.
It is kept as a listed failing bench outside ``make unit-tests`` (*Integration notes*,
section "Known weaknesses and open items").
The sweep of ``skipped_turn_tb`` catches a share that falls short but does not reach
zero only through the fixed cases, so it is a weaker check of fairness than of
starvation.
None of these benches is an extra bench of the sign-off configurations.

Read buffer of release 2.0
--------------------------

Release 2.0's egress read buffer loads its five entries straight from the ES pins, in
place of release 1.1's pin register and the second register behind it (*Specification*,
section "Read buffer").
The runs below check the buffer where it is tight.

=======================  ====================================================================
Run                      What it checks in the read buffer
=======================  ====================================================================
``test=workload``        the sustained rate at full line rate, whose ``FIGURE
                         cell_interval`` is 16.00 cycles a cell with five entries, where
                         four gave 18.08
``test=backpressure``    a modulator that stalls, so that the buffer fills and words in
                         flight must still find an entry
``test=mixed``           random pauses and stalls of the modulators
=======================  ====================================================================

In every run the buffer's assertions check the two rules that a stall tests.
No word arrives at a full buffer, unless a word leaves it in the same cycle (``read data
arrived at a full buffer``).
A word stays on the modulator bus, unchanged, until ``mod_ready`` takes it (``modulator
word changed before it was taken``).
Further assertions bound the read credits and the entry count by five, check the two
cycles from a read issue to its word at the pins, and check that the entry takes the
word that the pins held.
The *Design review* row on a second register after the ES capture rests on these runs
and assertions.

Results
-------

Release 2.0's figures are in "Results of release 2.0" below.
The figures below are from the sign-off command on release 1.0's frozen RTL, from the
whole runs of record r3 (runs bp9 and cs8):

=========================  ==============================  ==============================
Check                      ``cell_switch``                 ``beam_port``
=========================  ==============================  ==============================
bench                      9 of 9 runs pass                9 of 9 runs pass
coverage, lines            99.6% (1,693 of 1,699)          100% (1,041 of 1,041)
coverage, branches         96.7% (652 of 674)              97.0% (394 of 406)
mutants, all               28 of 30 caught (93%)           27 of 30 caught (90%)
mutants, control           15 of 20 caught (75%)           17 of 20 caught (85%)
gatesim                    18 of 18 items pass             18 of 18 items pass
=========================  ==============================  ==============================

Coverage is counted over the nine bench runs, with 90% of lines and of branches as the
bar and no exclusion: the sign-off command leaves out only 6 points in constant
functions or in code that constants switch off.
Continuous integration runs coverage with the bench and mutants on every landing.
The six uncovered lines of the top are the plan store's swap-miss count and its clearing,
since the allocator always finishes a plan before the frame ends.
Of the 22 uncovered branches, 14 are the empty else of the assertion arming (no clock edge
comes before the first reset), and the rest are the swap-miss paths, the counter
saturation at 0xFFFF, two egress link and spare cases and the register port's idle
else; the list is the sign-off command's ``coverage/uncovered.txt``.

The top's gate-level run then failed from its third random start (record r1): each
partition's reset pin comes from a top register, which started at 0 and so never fell in
simulation, and the port counters' clock gates stayed closed through the reset, so the
counters kept their random values.
The counters' clock gates now also open while the reset is low, and the gate-level runs
of both levels pass, 18 of 18 items each.

The gate-level runs first failed because RTL assertions, gated by ``rst_n`` alone, fired
from an all-ones or random start before any reset had acted.
Every assertion process is now armed by a flag that only a reset sets, and the
partition's gate-level runs pass from every start.
A queue-order failure after a switch reset, seen once on the partition's synthesized
netlist, came from a testbench version that was never committed.
That version stalled beam 2 for an egress fill while cells that every port had just sent
to beam 2 were still in that egress, and the drain order check flagged them.
The same phase, rebuilt in a copy of the testbench, fails on the RTL as well (record h1).
A hunt with random starts then ran the switch resets on the routed netlists of runs bp8
and cs7 and on the synthesized partition, 67 reset runs at 40 reset phases and 9 register
runs, each from a start of its own, and none failed (``make hunt``, about 90 minutes).
``make hunt-short`` runs three of them, and ``make hunt-case`` sees the hunt fail on a
partition netlist whose round robin is stuck.

On the layouts of runs bp9 and cs8 the partition's gate-level run of ``test=pointer``
failed from its third random start, on the synthesized and on the final netlist alike:
port 3 counted its restart 8,830 cycles after the double error was injected, and the
bench had polled for 8,000.
The restart comes once the damaged entry is read and the departing cell has left, which
depends on the traffic and on the modulator's stalls, and the *Specification* sets no
bound on it, so the poll now allows 20,000 cycles.
The RTL run and the other starts passed the same poll.

One more weakness was found by a probe: from one random start of the RTL (not a check
that the sign-off command makes), port 2's counters ended far off, because its reset
had powered up low and never fell, and the counters' clock gate stayed closed while the
reset was low, so the simulator never applied the asynchronous reset.
Hardware applies it by level, so this is a simulation effect; it was first left
unchanged, and the same effect then failed the top's gate-level run, which led to the
counter gate change above.

Results of release 1.1
----------------------

Figures from the sign-off command on the release 1.1 copy of commit f8e7194, from
``make function-eco`` (``--only lock,design,bench,coverage,mutants``, 4 cores, 26 minutes
for both levels on a loaded machine), against release 1.0 (record r3).
Since that commit the unit benches have changed only in comments.

==================  ======================  ==============  ======================  ==============
Check               ``cell_switch``, 1.1    1.0 (r3)        ``beam_port``, 1.1      1.0 (r3)
==================  ======================  ==============  ======================  ==============
bench               10 of 10 runs pass      9 of 9          10 of 10 runs pass      9 of 9
coverage, lines     100% (1,699 of 1,699)   99.6%           100% (1,041 of 1,041)   100%
coverage, branches  97.3% (656 of 674)      96.7%           97.3% (395 of 406)      97.0%
mutants, all        28 of 30 caught (93%)   28 of 30        27 of 30 caught (90%)   27 of 30
mutants, control    16 of 20 caught (80%)   15 of 20        17 of 20 caught (85%)   17 of 20
==================  ======================  ==============  ======================  ==============

Coverage and mutants count the unit benches with the top testbench.
The top testbench alone, which is what a release counts, gives 99.6% of lines and 96.7%
of branches at the top and 100% and 97.0% in the partition, as in release 1.0, and the
same mutant figures.
``swap_clear_tb`` covers the plan store's swap-miss count and its clearing, which the
top cannot reach, and ``sticky_clear_tb`` the saturation of a port counter.
The 18 branches still uncovered at the top are the 14 empty elses of the assertion arming,
the two egress link cases and the spare case of the egress, and the register port's
idle else.
The gate-level runs of release 1.1 are not part of these figures.

Results of releases 2.4 and 3.4
-------------------------------

The release runs of record r11 ran the sign-off command's whole runs of both products on
the netlists of runs bp23 and cs45 (7.8125 ns) and bp43 and cs44 (6.944 ns):

============================  =================  =================  =================  =================
Check                         ``cell_switch``    ``beam_port``      ``cell_switch``,   ``beam_port``,
                                                                    144 MHz            144 MHz
============================  =================  =================  =================  =================
bench                         every run passes   every run passes   every run passes   every run passes
coverage, lines and branches  99.6% and 96.5%    99.8% and 96.7%    99.7% and 96.7%    100.0% and 96.9%
mutants, all and control      86.7% and 85%      90% and 85%        86.7% and 85%      90% and 85%
gate-level runs               20 of 20 items     20 of 20 items     20 of 20 items     20 of 20 items
============================  =================  =================  =================  =================

The top's survivors are cs 7, 15, 25, 27, 97, 98 and 107 at 128 MHz and cs 15, 25, 27,
31, 97, 98 and 107 at 144 MHz, each answered in section "Surviving mutants", and the
partition's are bp 3, 10, 31, 92, 96 and 99, as in release 3.1.
Every unit bench, the benches of the held turn, of the kept turn and of the reserve over
the whole egress among them, the port monitor, the saturation run and the short hunts
pass and fail on their bad inputs, and the equivalence proofs of both routed levels ran
in the same runs.
``shared_input_tb`` did not run in them, since it stays outside ``make unit-tests``.

Results of releases 2.3 and 3.3
-------------------------------

The release runs of record r10 ran the sign-off command's whole runs of both products on
the netlists of runs bp23 and cs42 (7.8125 ns) and bp43 and cs41 (6.944 ns):

============================  =================  =================  =================  =================
Check                         ``cell_switch``    ``beam_port``      ``cell_switch``,   ``beam_port``,
                                                                    144 MHz            144 MHz
============================  =================  =================  =================  =================
bench                         every run passes   every run passes   every run passes   every run passes
coverage, lines and branches  99.6% and 96.5%    99.8% and 96.7%    99.7% and 96.6%    100.0% and 96.9%
mutants, all and control      86.7% and 85%      90% and 85%        86.7% and 85%      90% and 85%
gate-level runs               20 of 20 items     20 of 20 items     20 of 20 items     20 of 20 items
============================  =================  =================  =================  =================

The surviving mutants are those of section "Surviving mutants".
Every unit bench, the benches of the kept turn and of the reserve over the whole egress
among them, the port monitor, the saturation run and the short hunts pass and fail on
their bad inputs, and the equivalence proofs of both routed levels ran in the same runs.
``shared_input_tb`` did not run in them, since it stays outside ``make unit-tests``.

Results of releases 2.2 and 3.2
-------------------------------

The release runs of record r9 ran the sign-off command's whole runs of both products on
the netlists of runs bp23 and cs36 (7.8125 ns) and bp43 and cs37 (6.944 ns):

============================  =================  =================  =================  =================
Check                         ``cell_switch``    ``beam_port``      ``cell_switch``,   ``beam_port``,
                                                                    144 MHz            144 MHz
============================  =================  =================  =================  =================
bench                         every run passes   every run passes   every run passes   every run passes
coverage, lines and branches  99.6% and 96.5%    99.8% and 96.7%    99.7% and 96.6%    100.0% and 96.9%
mutants, all and control      90% and 85%        90% and 85%        90% and 85%        90% and 85%
gate-level runs               20 of 20 items     20 of 20 items     20 of 20 items     20 of 20 items
============================  =================  =================  =================  =================

The surviving mutants carry the numbers and files of release 3.1's (bp 3, 10, 31, 92, 96
and 99, and cs 15, 26, 30, 97, 98 and 107); their answers were not reviewed again for the
changed sources.
Every unit bench, the new benches of the grant rules, the register port and the resets
among them, the port monitor, the saturation run and the short hunts pass and fail on
their bad inputs, and the equivalence proofs of both routed levels ran in the same runs.

Results of release 3.1
----------------------

Release 3.1 changes no RTL and no testbench, so the sign-off command's whole runs of the
derivative's configurations, in the run of ``make PRODUCT=144 signoff`` that record c5
describes, on the netlists of runs bp43 and cs31, gave release 3.0's verification
figures, with the bench at 6.944 ns:

============================  ================  ================
Check                         ``cell_switch``   ``beam_port``
============================  ================  ================
bench                         every run passes  every run passes
coverage, lines and branches  99.7% and 96.5%   100.0% and 96.8%
mutants, all and control      90% and 85%       90% and 85%
gate-level runs               20 of 20 items    20 of 20 items
============================  ================  ================

Coverage is the design's own bench's, which binds at a release; with the unit benches
that a recording run also counts, it reads 100.0% and 97.2% at the top and 100.0% and
97.1% in the partition.
The survivors are release 3.0's (bp 3, 10, 31, 92, 96 and 99, and cs 15, 26, 30, 97, 98
and 107), and the same answers stand.
Every unit bench, the port monitor, the saturation run and the short hunts pass and fail
on their bad inputs, the transfer bound is 5 cycles, and the equivalence proofs of both
routed levels and their bad inputs ran in the same run.
The floorplan check's new rules each fail on a bad input: release 3.0's floorplan
(utilization 49.4%, PR's pin edge facing 2.66 um of rows, a passage of 109.76 um) and the
pairs case (a passage of 100.16 um).

Results of release 3.0
----------------------

Figures from the sign-off command's whole runs of the 144 MHz derivative's configurations
in the run of ``make PRODUCT=144 signoff`` that record c4 describes, on the derivative's
RTL (release 2.1's with the ``sram_512x64`` wrapper on two 256x64 macros) and the
netlists of runs bp40 and cs28, with the bench at 6.944 ns.

============================  ================  ================
Check                         ``cell_switch``   ``beam_port``
============================  ================  ================
bench                         every run passes  every run passes
coverage, lines and branches  99.7% and 96.5%   100.0% and 96.8%
mutants, all and control      90% and 85%       90% and 85%
gate-level runs               20 of 20 items    20 of 20 items
============================  ================  ================

The draw and its survivors are release 2.1's (bp 3, 10, 31, 92, 96 and 99, and cs 15, 26,
30, 97, 98 and 107), since the wrapper's patch draws no mutant among them, and the same
answers stand.
Every unit bench, the port monitor and the saturation run pass on the derivative's RTL
and fail on their bad inputs, and the transfer bound is 5 cycles at the wrapper's ports.
The equivalence proofs of both routed levels and their bad inputs ran in the same run.

Results of release 2.1
----------------------

Figures from the sign-off command's whole runs of the 128 MHz configurations, with the
power goals, in the run of ``make signoff`` that record c2 describes, on the RTL of
release 2.1 and the netlists of runs bp23 and cs24; the release run of record r6 gives
the same figures.

============================  ================  ================
Check                         ``cell_switch``   ``beam_port``
============================  ================  ================
bench                         every run passes  every run passes
coverage, lines and branches  99.9% and 97.0%   99.8% and 96.8%
mutants, all and control      90% and 85%       90% and 85%
gate-level runs               20 of 20 items    20 of 20 items
============================  ================  ================

The survivors are bp 3, 10, 31, 92, 96 and 99 and cs 15, 26, 30, 97, 98 and 107.
bp 31 is release 2.0's bp 29 and cs 107 its cs 108, renumbered by the new expressions of
the gates, and cs 15 is answered by the slot pool's unit bench, which the sign-off
command does not count.
Every unit bench passes on the RTL and fails on its bad input, and the equivalence
proofs of both routed levels and their bad inputs ran in the same run.

Results of release 2.0
----------------------

Figures from the sign-off command's whole runs of the 128 MHz configurations in the
release run of record r5, on the RTL of release 2.0 and the netlists of runs bp17 and
cs17.

============================  ================  ================
Check                         ``cell_switch``   ``beam_port``
============================  ================  ================
bench                         every run passes  every run passes
coverage, lines and branches  99.9% and 97.1%   99.8% and 97.0%
mutants, all and control      93% and 85%       90% and 85%
gate-level runs               20 of 20 items    20 of 20 items
============================  ================  ================

Coverage and mutants count the top testbench alone, as a release does, against bars of
90%, 85% and 70%.
The survivors are bp 3, 10, 29, 92, 96 and 99 and cs 26, 30, 97, 98 and 108, each of
which survived release 1.0 and 1.1 too and is answered in the table below.
Release 1.1's cs 111, the read buffer's pin register loaded every cycle, has no
counterpart in release 2.0, whose read buffer has no pin register.
The equivalence proofs of both routed levels and their bad inputs ran in the same run.

Surviving mutants
-----------------

A surviving mutant gets a better test, or a reason why no test at the top ports can see
it.
Each mutant below survived the bench runs of commit 014a171 at one level or both, or
appears in an earlier list of this page.
The level and number are those of the sign-off command's draw (bp for ``beam_port``, cs
for ``cell_switch``).

=====================================  ============================================================
Mutant                                 Answer
=====================================  ============================================================
bp 97, cs 90: restart wait counting    caught by ``test=backlog``: the restart then starts while
cycles, not slot boundaries            a granted cell is still on the crossbar, and RESTART_LOST
                                       counts that delivered cell
bp 10: transmit step condition         caught by ``make sim-monitor``: ``xbar_tx_valid`` stays high
inverted                               outside granted slots, which the crossbar masks at the top
bp 96: transmit pin valid stuck at 1   caught by ``make sim-monitor``, as bp 10
bp 3: egress link shortcut stuck at 0  the extra head read returns the tail that the pending link
                                       already gave, so only a pointer error injected into that
                                       link write would be counted, and the *Specification* does
                                       not say whether that entry is read
bp 29: injection bit position never    a single flip is corrected and a flip of bits b and b+1 is
loaded                                 a double error at every b, so the flipped bit never shows
bp 92: egress depth restart value,     the depth is only compared with zero, and at every egress
bit 4 inverted                         allocation at least two cells are free
cs 26: egress depth decrement          as bp 92, and a depth that passes zero refuses one
condition stuck at 1                   allocation, which a spare in hand covers
cs 98: egress free push kept across    the extra entry lies at the bottom of the free list, which
a reset                                is reached only when no cell is free
bp 99: egress link pending register    the arriving cell number changes only at the next arrival,
loaded on every cycle                  two slots later, after the pending link has been sent
cs 30: egress spare index bit 4 stuck  the path is used only when a spare is added in the cycle
at 0                                   a cell arrives, and spares arrive in cycle 7, cells in 5
cs 97: port slot counter bit 0         the time stamp and its comparison see the same inverted
inverted                               bit, which still repeats every 2,048 cycles
cs 108: queue 7 residual not updated   every grant empties a queue 7 residual, the planner never
                                       grants the queue in the next slot, and the new head's
                                       bitmap replaces the stale one in cycle 7; a head served
                                       in the six cycles before its expiry could still withdraw
                                       the port's status for one slot, which no check sees
cs 111: read-buffer pin register       the SRAM holds its output between reads, so the register
loaded every cycle                     reloads the same word
bp 104: counter clock-gate enable      changes power only
stuck at 1
cs 25 (release 2.3): the planner's     caught by ``stall_reservation_tb``, where the reserved
``reserve_whole`` stuck at 1           source gets 9 cells in frame 7 against 20. The testbench
                                       has no modulator stall beside a reservation, and the
                                       command lists cs 25 as a survivor, as cs 15 below
cs 7 (release 3.3 at 144 MHz, 2.4      the planner reads a queue's bitmap only with its
at 128 MHz): a port's ``voq_bitmap``   ``voq_valid``, which reset clears. ``reset_xcheck_tb``
never reset                            on this mutant finds no unknown output in 8,155 checks
cs 15 (release 2.1): pool entry 22     caught by ``allocator_pool_tb`` (``make unit-test-pool``),
never counts down, bit 0 of the        where entry 22 gets 110 slots for a request of 5. The
constant in ``slots - 8'd1`` inverted  sign-off command's mutants check counts only the design's
                                       own benches, so it still lists cs 15 as a survivor: the
                                       unit bench is the project's answer, not the command's
=====================================  ============================================================

In the release runs of releases 2.3 and 3.3 (record r10, runs cs42 and cs41), the
mutants check passes at 86.7% of all drawn and 85.0% in control logic at the
top of each product, against 90.0% and 85.0% in release 2.2.
The top's survivors are cs 15, 25, 27, 31, 97, 98 and 107 at 128 MHz and cs 7, 15, 25,
27, 97, 98 and 107 at 144 MHz, where cs 27 and cs 31 are the changes listed above as
cs 26 and cs 30.
The partition's survivors are bp 3, 10, 31, 92, 96 and 99, as in release 3.1.

In the sign-off command's check of release 2.1's RTL (commit 02d8202,
``make bench-cell_switch``), every bench run and the coverage pass, and the mutants check passes at 93.3%
of all drawn and 85.0% in control logic, by the top testbench alone.
Its survivors are cs 15, 26, 97, 98 and 107 (cs 107 is the same change as release 2.0's
cs 108, the queue 7 residual), and cs 16 and 30 were set aside by the RAM rule and redrawn.

The free-cell figure comes from a probe outside the testbench, which read the partitions'
free-list state at every egress allocation in ``test=pointer``, ``multicast``,
``backpressure`` and ``reset`` and found at least two free cells each time.
The mutants behind ``make sim-monitor`` were checked with that bench built on the
sign-off command's mutated RTL, in ``test=workload``.

``test=backlog`` came after release 1.0, whose whole runs (record r3) caught 27 of 30 and
17 of 20 mutants in the partition and 28 of 30 and 15 of 20 at the top.
The sign-off command's mutants check (``--only lock,design,bench,mutants``), run on commit
1f5a7fd, which added ``test=backlog`` to commit dbac5cf, gives these figures, against the
same check on commit 014a171 before it:

===============  ========================  ============================
Level            All, caught of 30 drawn   Control, caught of 20 drawn
===============  ========================  ============================
``beam_port``    27 (27 before)            17 (16 before)
``cell_switch``  29 (28 before)            16 (15 before)
===============  ========================  ============================

At the top, cs 30 was set aside by the command's RAM rule and redrawn in that run, which
accounts for the extra mutant caught in the first column.
In those bench checks the runs took 14.4 s of wall time at the top on commit 1f5a7fd,
of which 0.8 s was ``test=backlog`` (97 us of simulation), against 13.3 s on commit
014a171.
The same checks with gate-level runs (``--only lock,design,bench,coverage,mutants,gatesim``)
on commit ebf127c, on the netlists of record r3, gave the same mutant figures, the same
coverage as record r3, and 20 of 20 gate-level items at each level.

In the release 1.1 runs of ``make function-eco`` one mutant lies in a changed register,
bp 4, the sticky bit's clear condition inverted, and it is caught.
The survivors are bp 3, 10, 29, 92, 96 and 99 and cs 26, 30, 97, 98, 108 and 111, which
survived on release 1.0 as well and are answered in the table above.
cs 30 survives in these runs, where the run on commit 1f5a7fd had set it aside by the
command's RAM rule and redrawn it, and cs 15 and cs 110 in the plan store's read capture
are set aside by that rule instead.

What the testbench does not check
---------------------------------

* The grant rules slot by slot, rotating start and the crossbar timing are checked only by
  the wrapper bench (``make sim-monitor``, in continuous integration and in
  ``make signoff``), because the sign-off bench cannot refer to the partition ports, so its
  checks draw no mutant.
  The transfer bound has its own check, ``make transfer-bound``.
* A register write and a signaling cell, or an increment and a clearing write, in exactly
  the same cycle. The ports do not show the cycle in which either reaches the switch, so
  the sweeps show one clean change of outcome across the meeting cycle but cannot tell
  which step was that cycle. ``sticky_clear_tb`` checks the increment in the clearing
  cycle at the port counters.
* An injection and a write to the same register, or a critical write and a scrub, in one
  cycle. Each needs its own register access, so they cannot meet at the ports.
  ``scrub_clear_tb`` checks a critical write in the cycle of a scrub at the register
  block.
* A restart, a scrub or a missed swap in the cycle of its clearing write, for the reasons
  under "Unit benches of the clearing writes", where the unit benches check them.
* POINTER_RESTARTS past 32, which would take 33 buffer restarts.
* FULL_DROPS past 32. Filling an ingress buffer takes a frame of arrivals, so heads expire
  while it fills and the fate of the cells after it can no longer be predicted. The
  ingress run counts 3 such drops.
* Scan shift, which ``make scan-LEVEL`` covers on the placed netlists.
