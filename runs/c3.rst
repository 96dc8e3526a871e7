Record c3: the partition's first global route overflow and the power bought by sizing (bp23, cs24)
===================================================================================================

Both parts of this record were measured on copies of release 2.1's layouts, bp23 and cs24,
at four threads, with the flow of commit e1a41d0.
Neither changes release 2.1's flow or layouts.

Overflow of the first global route
----------------------------------

The first global route of bp22 and bp23 left 358 tracks over the derated capacity, and
detailed routing went on and finished with no violation.
The global routing stage, run again on a copy of bp23's ``6_clock.odb``, gave the same
``7_route.def`` to the byte.
``runs/c3_first_route.tcl`` repeats that first route with a congestion report and guides,
and it is run in the router with the environment of a flow stage (``run_layout_step`` in
``flow/flow.mk``) and an ``OUTPUT_DIR``.

Every one of the 358 tracks lies in the channel between the top edge of IB1 (y = 599.6 um)
and the bottom edge of ES (y = 661.5 um), in gcells from x = 741.6 to 849.6 um, where the
two banks overlap in x from 755.0 to 839.7 um.
The tightest gcells are at (806.4, 633.6) to (835.2, 662.4) um, at 104% of what detailed
routing can fill.
The banks' halos of 30 um leave the channel without a placement site, so no cell, pin,
spare cluster or hold buffer stands in it, and the banks block Metal1 to Metal4 on either
side.
A wire between the egress logic west of IB1 and a cell in the column east of ES must
therefore run through the channel on Metal3 or Metal5, which the flow derates by 50% and
15%.
The overflow is 296 tracks on Metal3, 56 on Metal5 and 3 each on Metal2 and Metal4, and
352 of the 358 are horizontal.
The router reports free tracks at every gcell over its derated capacity, which is why
detailed routing could clear it.

The reset fix of commit 9d6426c is what moved the egress across the channel.
Commits 009b7e1 and 9d6426c differ only in the three enables of *Design review* row 35,
and each was built from synthesis to the first global route in a build folder of its own:

============================================  ====================  ====================
Figure                                        009b7e1 (before)      9d6426c (reset fix)
============================================  ====================  ====================
cells at synthesis                            10,223                10,545
placed cells at global placement              11,930                12,281
spare cells (clusters)                        496 (31)              560 (35)
overflow of the first route                   2 tracks              431 tracks
tightest gcells                               (892.8, 115.2) um,    (806.4, 633.6) um,
                                              95%                   106%
nets across the channel at x = 820.8 um       172                   218
egress head registers east of ES              0 of 96               23 of 96
============================================  ====================  ====================

Synthesis of the fixed RTL came out with 315 more ``sg13g2_inv_1``, 150 more
``sg13g2_a22oi_1`` and 74 more ``sg13g2_buf_2``, and 43 fewer ``sg13g2_mux2_1``, and the
placement that followed put 23 of the egress head registers behind ``u_head_gate`` in the
column east of ES, with their gate at (714.2, 551.9) um west of IB1.
bp23 has the same placement to the byte, and its later tree changes take the overflow
from 431 to 358 tracks.
The script's count on bp23::

  Channel cut at x = 820.8 um, y = 599.6 to 661.5 um: 213 nets, 94 on Metal3, 119 on Metal5, 17 clock nets

Of bp23's 213 nets, 64 are egress register outputs with both functional and scan loads
(head registers, ``count[11][3]``, ES write data), 81 are driven by repair buffers, 17 are
branches of the egress gated clocks, 5 are scan links and 3 pass through hold buffers.
bp23 has 82 egress registers east of ES (35 of ``count``, 23 of ``head``, 12 of the read
buffer, 10 of the ES write data and 2 of ``head_ready``), and the commit before the fix had
97 there, but no head register.
The pointer SRAM lies at (271.7, 378.0) to (508.5, 496.8) um, well away from the channel.

.. image:: c3_bp23_congestion.png

The picture shows the channel, with ES at the top left, IB1 at the bottom right, and each
gcell of the congestion report marked in dark red.
``runs/c3_picture.tcl`` draws it in OpenROAD from ``6_clock.def`` and the report
(``LAYOUT_DIR``, ``REPORT`` and ``PICTURE``), and it was scaled to 32 colours as the other
pictures are.
OpenROAD's own global router finds no overflow on the same DEF, because it counts
capacity in its own way, so no heat map of its routes is given.

The next layout, the 144 MHz derivative, must do two things that release 2.1 does not.
It must stop the global routing stage when the first route overflows by more than a bound
(the stage now runs with congestion allowed and goes on).
It must keep the egress registers on one side of the IB1 to ES channel, for example with a
placement region for ``u_egress`` west of IB1, or shorten the 84.7 um overlap of the two
banks.
The channel cannot simply be made wider, because the frozen outline of 922.32 um leaves
only about 7 um above the SRAM stack with its bands of 90 and 60 um.
None of these was tried.

Power bought by sizing for power
--------------------------------

No run of record c2 isolates the sizing step.
bp19 and cs18 brought it in with the gated RTL, and every later run kept it.
It was therefore measured here, on bp23 and cs24 and on the same layouts built again from
``6_clock.odb`` with ``power_recovery_percent`` at 0 in a scratch copy of each level's
settings (runs bp23n and cs24n).
At 0 the sizing call resizes nothing, where bp23's resized 385 cells (351 down) and
cs24's 187 (173 down).
Rebuilt with the committed settings, both levels came out with the release's
``final.def`` to the byte.
cs24n was placed on bp23's views, so the top's change is measured alone.
Power is the sign-off command's power check alone (``signoff run CONFIG --only power
--out build/signoff/NAME``) on each ``final.def``, with the workload at the typical
corner.
It gave release 2.1's figures again on bp23 and cs24 (20.119 and 86.594 mW), and on bp23n
and cs24n these lines::

  PASS  power        3 of 3 items passed, 109 s
  figures: power_mw=20.157

  PASS  power        4 of 4 items passed, 98 s
          note: each beam_port counts with the 20.12 mW of its own run
  figures: power_mw=86.58

The top's own logic is its total less four partitions of 20.119 mW.
The chip without the step at either level adds bp23n's partitions to cs24n's own logic,
since the top counts each partition at its own run's power.

================================  ==============  ==============  ====================
Power on the workload, mW         With sizing     Without         Saved by sizing
================================  ==============  ==============  ====================
partition                         20.119 (bp23)   20.157 (bp23n)  0.039 (0.19%)
top's own logic                   6.120 (cs24)    6.106 (cs24n)   -0.015 (-0.24%)
chip, top with four partitions    86.594          86.734          0.140 (0.16%)
================================  ==============  ==============  ====================

The partition's saving is in its combinational power (1.811 to 1.781 mW).
At the top the sizing costs 0.015 mW, since it sizes up cells as well as down and rebuilds
logic cones.

The step did not spend the top's margin.
Without it the top's sign-off setup falls to +0.052 ns, and flat fast hold to +0.020 ns
with the top alone rebuilt or +0.015 ns with both.
Release 2.1's margins against release 2.0's therefore come from the rest of release 2.1,
not from this step.

==============================================  ======================  ======================
Timing, sign-off slack check and flat timing    With sizing             Without
==============================================  ======================  ======================
partition sign-off setup, slow                  +0.173 ns (bp23)        +0.162 ns (bp23n)
partition sign-off hold, fast                   +0.066 ns               +0.065 ns
top sign-off setup, slow                        +0.112 ns (cs24),       +0.052 ns (cs24n),
                                                ``scan_in[12]`` to      ``access_address[4]``
                                                ``u_port3``             to the scrub gate
top sign-off hold, fast                         +0.108 ns               +0.109 ns
flat setup, slow                                +0.170 ns               +0.170 ns (cs24n),
                                                                        +0.158 ns (bp23n and
                                                                        cs24n)
flat hold, fast                                 +0.021 ns               +0.020 ns (cs24n),
                                                                        +0.015 ns (bp23n and
                                                                        cs24n)
top's share of a crossbar path, at most         3.523 ns                3.542 ns
partition cell area, last flow stage            257,224 um²             258,225 um²
top cell area, last flow stage                  191,465 um²             192,056 um²
==============================================  ======================  ======================

The worst flat hold path is ``dmd2_data[4]`` into ``u_port2/u_ingress.in_data[4]`` in every
case.
Flat timing ran as ``make flat-timing`` with ``TIMING_DIR`` and each level's
``TIMING_LAYOUT`` pointed at the copies, and it gave record r6's figures on bp23 and cs24.

Not checked
-----------

* bp23n and cs24n had no whole sign-off run, only the power and slack checks and flat
  timing, and they are not releases.
* ``make power-report`` tables were not made for bp23n and cs24n, so the saving is not
  split by cell group.
* The builds of commits 009b7e1 and 9d6426c stopped at the first global route.
* Why synthesis grew by 322 cells with the three new enable terms was not traced.
* No placement region, bank move or overflow bound was tried, and the 144 MHz derivative
  was not built.
