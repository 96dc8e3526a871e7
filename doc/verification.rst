Verification
============

The switch is verified at the top by one self-checking testbench (``cell_switch_tb``),
written from the *Specification* and the *Interface*, and by the reference model in
Python.
The sign-off command runs the testbench on the RTL (bench), counts its coverage and draws
mutants from the RTL of each level.
The partition is tested where it stands, through the top's testbench, with its four
copies as ``dut.u_port0`` to ``dut.u_port3``.

Testbench runs
--------------

Every run checks that each cell reaches exactly the beams of its corrected bitmap, never
another beam and never twice, in order per source, queue, beam and channel, whole and
with ``first`` on word 0 alone, and that a modulator word stays stable until it is taken.
At its end each run reads every port counter over the register port and reconciles it
with the scoreboard.

=======================  ==========================================================================
Run                      What it adds
=======================  ==========================================================================
``test=workload``        full line rate on all four ports; prints ``FIGURE cell_interval`` (16.00)
``test=reset``           switch reset in mid-cell on every beam, a held register access across the
                         reset, an access on every port in the first cycle after it, a controller
                         reset alone in mid-traffic, FRAME_COUNT stepping at 2,048 cycles, and a
                         test-mode phase that resets from the pin
``test=reservation``     reservations of both slot parities under best-effort contention, served in
                         full in every frame and within a bound of their slots; none with the
                         allocator disabled
``test=multicast``       multicast with one destination stalled and another reserved, the expiry
                         after one frame and its count, expiry timing per port
``test=register``        switch reset at 24 phases of a read and a write, controller reset at 20
                         phases, majority voting with every bit of every copy flipped, scrub count,
                         counters cleared by a write, request clamping, unused addresses
``test=pointer``         single and double pointer errors on every port with transfers in flight and
                         modulators stalling in mid-cell; every egress filled to xoff and drained
                         in round-robin order before and after the restarts
``test=backpressure``    one modulator stalled, with high- and low-class traffic to the other beams
                         delivered without loss thanks to the destination limit
``test=ingress``         the model's 51 header vectors, 36 of each header and framing event per
                         port, signaling from all ports at once, the admission order, port and
                         switch enables
``test=mixed``           random multicast traffic with pauses and stalls
=======================  ==========================================================================

The nine runs take about 13 s of simulation in all.

Results
-------

Figures from the sign-off command on the frozen RTL (commit f1856f6), from the whole runs
of runs bp8 and cs7 (record r1):

=========================  ==============================  ==============================
Check                      ``cell_switch``                 ``beam_port``
=========================  ==============================  ==============================
bench                      9 of 9 runs pass                9 of 9 runs pass
coverage, lines            99.6% (1,693 of 1,699)          100% (1,041 of 1,041)
coverage, branches         96.7% (652 of 674)              97.0% (394 of 406)
mutants, all               28 of 30 caught (93%)           27 of 30 caught (90%)
mutants, control           15 of 20 caught (75%)           16 of 20 caught (80%)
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
A queue-order failure after a switch reset, seen once on the partition's netlist in a
bench version that has since changed, could not be reproduced; it is listed as a
weakness.

One more weakness was found by a probe: from one random start of the RTL (not a check
that the sign-off command makes), port 2's counters ended far off, because its reset
had powered up low and never fell, and the counters' clock gate stayed closed while the
reset was low, so the simulator never applied the asynchronous reset.
Hardware applies it by level, so this is a simulation effect; it was first left
unchanged, and the same effect then failed the top's gate-level run, which led to the
counter gate change above.

Surviving mutants
-----------------

A surviving mutant gets a better test.
These survived every test written so far, with the reason found:

=======================================  =========================================================
Mutant                                   Reason
=======================================  =========================================================
egress free-list count, decrement        not shown by filling every egress from its free list
condition stuck at 1                     before and after restarts; the proof did not decide it
egress spare index bit 4 stuck at 0      the spare path is taken only when a spare is added in
                                         the cycle a cell arrives, which the fixed crossbar
                                         timing never does
restart wait counting cycles, not slots  not shown by restarts under full-rate traffic; may need
                                         a full ingress after more than 128 cells
port slot counter bit 0                  feeds only a head's time stamp and an equality test
egress push kept across a reset          the extra free-list entry is reached only with all 64
                                         cells in use, which xoff prevents
queue 7 residual not updated             queue 7 holds only cells whose lowest beam is 3, so every
                                         grant empties the residual
SRAM pin register loaded every cycle     the SRAM output holds its value between reads
egress link shortcut stuck at 0          the link write precedes the next-head read in the same
                                         slot, so only a narrow timing case could show it
transmit step condition inverted         not analysed yet
injection bit position                   any position gives the same single or double error
transmit valid stuck at 1                the crossbar opens only in granted cycles, when valid is
                                         high anyway
counter clock-gate enable stuck at 1     changes power only
egress depth restart value, bit 4        drawn in the partition's run on bp8; not analysed yet
inverted
egress link pending register loaded      drawn in the partition's run on bp8; not analysed yet
on every cycle (``link_event`` stuck
at 1)
=======================================  =========================================================

What the testbench does not check
---------------------------------

* Which cell is dropped under congestion, only how many.
* Anything visible only at partition ports: the grant rules slot by slot, the crossbar's
  cycle timing and rotating-start fairness (the transfer bound has its own check,
  ``make transfer-bound``).
* Events that must meet in one cycle: a register write with a signaling cell on one
  request entry, an injection with a write, a counter increment with a clearing write.
* Counters past 32 for expiry, pointer and discard counts, and saturation at 0xFFFF.
* A reserved queue with a multicast head, and requests that fill a parity (rows 21 and
  22 of the *Design review*).
* Scan shift, which ``make scan-LEVEL`` covers on the placed netlists.
