Record r9: releases 2.2 and 3.2, five RTL mends on new top layouts of both products
===================================================================================

Both release runs ran on fresh clones of commit 391213d with empty build folders, beside
the locked limits, on 15 cores, side by side from start to end.
Commit 391213d is release 2.2 and, under ``PRODUCT=144``, release 3.2.

``make signoff SIGNOFF_RUN_FLAGS=--release`` passed in 33 min 51 s: SIGNOFF PASS on
``beam_port_128`` (30 checks) and ``cell_switch_128`` (31 checks) with the power goals,
the sign-off command's release bars, the locked limits compared, nothing open and the
record check against ``runs/signoff.csv``, the kit's whole DRC deck on both levels in
runs of their own, and every own check of the target.
``make PRODUCT=144 signoff SIGNOFF_RUN_FLAGS=--release`` passed in 33 min 28 s in the
same way on ``beam_port_144`` (30 checks) and ``cell_switch_144`` (31 checks), with the
locked area goals.
The verdicts, check lines and own checks are in ``r9_signoff.txt`` and
``r9_144_signoff.txt``, the clock reports in ``r9_clock_report.txt`` and
``r9_144_clock_report.txt``, flat timing in ``r9_flat_timing.txt`` and
``r9_144_flat_timing.txt``, and the hand-off manifests in ``r9_manifest.csv`` and
``r9_144_manifest.csv``, all written by ``release_excerpts.py`` from the runs' build
folders::

  beam_port_128: SIGNOFF PASS beam_port_128: 30 passed; not applicable: frozen, rebuilt, levels, faults
  cell_switch_128: SIGNOFF PASS cell_switch_128: 31 passed; not applicable: frozen, rebuilt, faults
  beam_port_144: SIGNOFF PASS beam_port_144: 30 passed; not applicable: frozen, rebuilt, levels, faults
  cell_switch_144: SIGNOFF PASS cell_switch_144: 31 passed; not applicable: frozen, rebuilt, faults

The mends
---------

The five faults of releases 2.1 and 3.1, each with the bench that fails on the earlier
rule (*Verification*):

* The outputs were arbitrated in the order 0 to 3 in every slot, so a lower output always
  took a shared input first. Four ports at full rate with output 3 offered twice its rate
  gave output 3 188, 187, 0 and 375 cells from ports 0 to 3 between cycles 4,000 and
  16,000, and port 2's heads for beam 3 expired every frame; one port's backlog of 60
  cells for three beams left at one cell every 10.59 cycles. The turns now start after
  the first output that arbitration granted in the previous slot.
* A reserved low-class queue was refused while ``egress_xoff[1]`` was high, so after a
  modulator stall its egress stayed above the reserve and the reservation got no cell in
  any later frame. A reservation is now held back by ``egress_xoff[0]`` alone, and an
  output that takes a reserved cell above the reserve takes no arbitrated cell until the
  egress is below it. The first try, the ``egress_xoff[0]`` rule alone, left the egress
  at 60 cells and the reserved cells behind high-class ones: 0, 0, 9 and 20 cells in
  frames 5 to 8 for 20 reserved slots.
* A switch reset shorter than its own propagation let the register port perform a read
  again from the sixth edge after the reset, reloading ``switch_read_data`` at the
  ``ctl_clk`` edge that loaded ``reg_rdata`` at 6.944 ns (42 of 156 trials of the sweep).
  The switch side now starts no access before the 20th edge after ``rst_n`` rises.
* The request table's entry gates and the planner's status sample and plan entry gates
  stayed shut while ``rst_n`` was low, so a reset that never fell left their registers at
  their power-up values.
* Design assertions that look back up to 7 cycles were armed one edge after a reset, and
  a short reset let "allocation result not taken in cycle 7" fire after 7 of 32 resets.

The partition's mends are in its assertions alone, so its netlists and layouts are those
of releases 2.1 and 3.1.

Top runs
--------

==========  ==========  ==================  ====================================================
Run         Commit      Product             Result
==========  ==========  ==================  ====================================================
cs32, cs33  e689d48     2.2, 3.2            flow to GDS, setup +0.069 and +0.351 ns at the last
                                            stage, with the pointer that kept a skipped input's
                                            turn
cs34        2707e86     2.2                 sign-off FAIL: electrical (``reg_req`` without a
                                            buffer after setup repair) and record; the port
                                            monitor failed on the pointer rule
cs35        2707e86     3.2                 sign-off stopped when the pointer rule went back
cs36, cs37  e3c75ab     2.2, 3.2            sign-off PASS with ``--record``, built again to the
                                            byte by the release runs
==========  ==========  ==================  ====================================================

The locked partition port monitor holds each output's start pointer to one past its last
winner, so the pointer rule went back to that and the rotating turns alone carry the
fairness; the benches of both arbitration cases and the reference model pass with it.
cs36's first repair stage on the extracted wires stopped on a mean clock arrival 0.058 ns
late at the fast corner against release 2.0's, since every master of the last pad and of
the tree's first cells moved both corners alike. The trim now may take the last pad out:
-0.010 and +0.030 ns after it, -0.013 and +0.028 ns in the routed clock report.
The flow's port buffer step added no buffer in cs36 or cs37.

Figures
-------

===============================  ==================  ==================  ==================  ==================
Figure                           cs36 (2.2)          cs24 (2.1, r6)      cs37 (3.2)          cs31 (3.1, r8)
===============================  ==================  ==================  ==================  ==================
top setup, hold (ns)             +0.593, +0.095      +0.112, +0.108      +0.389, +0.089      +0.409, +0.090
flat slow setup, hold (ns)       +0.170, +0.245      +0.170, +0.205      +0.480, +0.257      +0.481, +0.257
flat fast setup, hold (ns)       +2.447, +0.051      +2.402, +0.021      +1.797, +0.076      +1.793, +0.076
top's crossbar share (ns)        3.201               3.523               2.911               2.790
insertion, skew (ns)             2.690, 0.415        2.649, 0.346        2.659, 0.253        2.242, 0.281
synthesis cells, top             9,205               8,214               9,222               8,204
cell area, top (um²)             209,745             197,891             213,609             199,083
power in all (mW)                86.54               86.59               92.71               92.24
coverage, top, lines, branches   99.6%, 96.5%        99.9%, 97.0%        99.7%, 96.6%        99.7%, 96.5%
===============================  ==================  ==================  ==================  ==================

The partitions' figures are those of records r6 and r8.
Hand-off checksums: ``SHA256SUMS`` d5c0cb09… (release 2.2) and 0463a7aa… (release 3.2);
DEFs bp23 52140b37…, cs36 e8fd75f2…, bp43 72cebccc…, cs37 60ae0255….
Metal and active fill and the kit's density rules were not run.
