Record eco2: a trial metal-only change on a spare flop of release 2.0
=====================================================================

The ECO stage used to refuse every spare flop, because its test of a free spare wanted
every input on a tie net and the output open, while a spare flop's clock, reset and scan
enable are live and its Q feeds the next scan input (*Design review*, row 34).
The stage now takes a flop as free while its D input is on a tie net, and a change gives
the flop a new net at D alone.
This record runs a trial change through the stage and the ECO sign-off configuration on
release 2.0's routed partition (run bp17, copied from record r5's build), at commit
4fd8e73 with four threads.
The trial is no release, and nothing at the ports or in the RTL's registers reads its flop.

Change
------

The change list is ``tests/cases/eco_trial_beam_port.changes``.
Cluster 1 lies about 10 um from bit 15 of counter 12, whose register drives a net of its
own name.

==================  =====================  ===============================================
Spare cell          Master                 Pins after the change
==================  =====================  ===============================================
``spare_1_2``       ``sg13g2_nand2_2``     A on ``u_counters.g_counter[12].value[15]``,
                                           B on ``scan_chain3_spare_1_flop_0`` (the flop's
                                           Q), Y on ``eco_trial_next``
``spare_1_flop_0``  ``sg13g2_sdfrbpq_1``   D on ``eco_trial_next``; CLK, RESET_B, SCE, SCD
                                           and Q as before
==================  =====================  ===============================================

The flop toggles while the counter bit is set and holds 1 otherwise.
Its Q stays on the chain net, which gains the NAND's B input, so chain 3 keeps the flop.
The stage routed five nets on Metal2 and Metal3, 182 um of wire and 57 vias, with no
violation at the router's last iteration, and the whole stage took about 10 s.

===============================  ============================================================
Net                              Change
===============================  ============================================================
``eco_trial_next``               new, NAND output to the flop's D
``u_counters.g_counter[12].``    gains the NAND's A, and the router routed it again on
``value[15]``                    Metal2 and Metal3, so it lost its Metal4 segment and two
                                 Via3 cuts
``scan_chain3_spare_1_flop_0``   gains the NAND's B
``spare_1_low_0``                loses the NAND's inputs, routed again
``spare_1_low_2``                loses the flop's D, routed again
===============================  ============================================================

Timing
------

The figures are the ECO stage's final timing on extracted wires, setup at the slow corner
and hold at the worst of both.

========================================  ==================  ==================
Figure                                    Before (bp17)       After the trial
========================================  ==================  ==================
worst setup slack                         +0.090 ns           +0.090 ns
total negative slack                      0.000 ns            0.000 ns
worst hold slack                          +0.081 ns           +0.081 ns
``spare_1_flop_0/D`` setup slack          none (tied)         +6.461 ns
``spare_1_flop_0/D`` hold slack           none (tied)         +0.192 ns
========================================  ==================  ==================

Sign-off and checks
-------------------

``make signoff-eco-trial`` ran ``signoff/beam_port_eco.toml`` with its own output folder
and the checks below.
The goals need the die area that the placement check measures, and the antenna check
judges the new wires, so both run beside the four that the change needs.
The verdict is ``SIGNOFF PARTIAL``, since the other checks were left out::

  PASS  placement    3 of 3 items passed, 8 s
  PASS  antenna      1 of 1 items passed, 15 s
  PASS  frozen       20 of 20 items passed, 44 s
  PASS  routing      6 of 6 items passed, 113 s
  PASS  lvs          11 of 11 items passed, 256 s
  PASS  drc          3 of 3 items passed, 415 s
  PASS  goals        5 of 5 items passed, 0 s

The ``frozen`` table starts from the base layout's DEF and lets only the five nets change.
No cell was added, removed, resized or moved.

The scan shift simulation of ``make scan-beam_port`` passed on the trial's netlist, with
the chain lengths of bp17's stitch (chain 3 of 603 flops holds the flop).

``make eco-case`` moves ``spare_1_flop_0``'s D to the counter bit and runs the trial's
list on that layout, which the stage refuses::

  Error: spare_1_flop_0 is not free, its D input is on u_counters.g_counter\[12\].value\[15\], not on a tie net
  checks: eco-driven-flop failed on the bad input, as it must

Release 2.0's script refused the trial's flop on the unchanged layout::

  Error: spare_1_flop_0 is not free, its output drives scan_chain3_spare_1_flop_0

Not checked
-----------

The trial's timing was not signed off (slack, electrical and the other timing checks), nor
were equivalence, gate-level simulation and the DRC deck's density rules run on it.
No view of the top was built on the trial's partition.
