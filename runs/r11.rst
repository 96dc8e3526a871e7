Record r11: releases 2.4 and 3.4, the held turn's arbitration on new top layouts of both products
=================================================================================================

Both release runs ran on fresh clones of commit 86eb7f2 with empty build folders, beside
the locked limits, on 15 cores, side by side from start to end.
Commit 86eb7f2 is release 2.4 and, under ``PRODUCT=144``, release 3.4.

``make signoff SIGNOFF_RUN_FLAGS=--release`` passed in 42 min 32 s: SIGNOFF PASS on
``beam_port_128`` (30 checks) and ``cell_switch_128`` (31 checks) with the power goals,
the sign-off command's release bars, the locked limits compared, nothing open and the
record check against ``runs/signoff.csv``, the kit's whole DRC deck on both levels in
runs of their own, and every own check of the target.
``make PRODUCT=144 signoff SIGNOFF_RUN_FLAGS=--release`` passed in 42 min 53 s in the
same way on ``beam_port_144`` (30 checks) and ``cell_switch_144`` (31 checks), with the
locked area goals.
The verdicts, check lines and own checks are in ``r11_signoff.txt`` and
``r11_144_signoff.txt``, the clock reports in ``r11_clock_report.txt`` and
``r11_144_clock_report.txt``, flat timing in ``r11_flat_timing.txt`` and
``r11_144_flat_timing.txt``, and the hand-off manifests in ``r11_manifest.csv`` and
``r11_144_manifest.csv``, all written by ``release_excerpts.py`` from the runs' build
folders::

  beam_port_128: SIGNOFF PASS beam_port_128: 30 passed; not applicable: frozen, rebuilt, levels, faults
  cell_switch_128: SIGNOFF PASS cell_switch_128: 31 passed; not applicable: frozen, rebuilt, faults
  beam_port_144: SIGNOFF PASS beam_port_144: 30 passed; not applicable: frozen, rebuilt, levels, faults
  cell_switch_144: SIGNOFF PASS cell_switch_144: 31 passed; not applicable: frozen, rebuilt, faults

The mend
--------

Under release 2.3's rule an output's start pointer moved onto an input that another grant
of the slot took and stayed there while that input asked and was taken, so arbitration
from the pointer gave the output to the first requesting input after it every time.
With output 1 reserved for port 3 in 128 slots a frame, output 3 arbitrated only in the
slots of that reservation, and ports 0 to 2 loading beam 3 at full rate, a trace showed
pointer 3, requests from ports 0 to 2, port 3 asking and taken, and next pointer 3 in
every arbitration of output 3 from frame 4 on.

Each output now also keeps one past its last arbitration winner and a flag that its
pointer holds a taken input's turn.
While the flag is set and the held input asks in the turn's class, the turn ranks the
held input first and the others from one past the last winner, and the pointer stays.
The new bench ``held_turn_tb`` gives, in output 3's cells a frame from ports 0 to 3:

=========================  ====================  ====================
Frame                      Release 2.4           Release 2.3's rule
=========================  ====================  ====================
3 (the burst)              39 39 39 11           91 13 13 11
4                          43 43 42 0            126 1 1 0
5                          44 42 42 0            128 0 0 0
9                          44 42 42 0            127 0 1 0
``EXPIRY_DROPS`` at 10     0 0 0 6               0 5 3 6
random patterns failing    0 of 200              108 of 200
=========================  ====================  ====================

The figures are the same at 7.8125 and 6.944 ns.
The bench starts its cells in cycle 8: with the harness's usual start in cycle 1 every
full output is granted in the even slots and output 1's reservations sit in the odd ones,
so port 3's input is free when output 3 is arbitrated and release 2.3's rule passes.
Starts in cycles 5 to 12 show the fault, and each random pattern draws a start from 1 to
16.
Port 3's own cells for beam 3 expire under both rules, since output 3 is free only in
slots in which port 3's reservation takes it (*Integration notes*, "Known weaknesses and
open items").
The locked partition port monitor models the same rule with a bound of six wins past a
waiting port; its ten runs pass at both periods, and ``+monitor_fault=start`` and
``fair`` make ``test=pointer`` fail.

Top runs
--------

==========  ==========  ==================  ====================================================
Run         Commit      Product             Result
==========  ==========  ==================  ====================================================
cs43        f4cfc3b     2.4                 last stage, setup +0.353 ns in the flow; stopped on
                                            the joint clock window, 0.609 ns against 0.55 ns
cs44        f4cfc3b     3.4                 sign-off PASS with ``--record``, built again to the
                                            byte by the release run
cs45        b87ea82     2.4                 sign-off PASS with ``--record``, built again to the
                                            byte by the release run
==========  ==========  ==================  ====================================================

cs43's tree met the joint window after the tree at 0.331 ns, on the estimates from the
extraction rules.
On the extracted wires the partitions' clock pins came 0.142 to 0.151 ns earlier and the
spine's latest register, ``u_reset.top_stage``, 0.124 ns later:

==================================  ===================  ===================
Slow corner                         after the tree       cs43, last stage
==================================  ===================  ===================
``u_port0`` clock pin               1.018 ns             0.873 ns
``u_port1`` clock pin               1.098 ns             0.947 ns
partitions' registers               2.274 to 2.580 ns    2.119 to 2.423 ns
spine's registers and SRAMs         2.511 to 2.604 ns    2.570 to 2.728 ns
joint window                        0.331 ns             0.609 ns
==================================  ===================  ===================

The derivative's top already buffers the partitions' clock pins in its repair stage after
routing, until the middle of the earliest partition's register latency is within 0.1 ns
of the spine's mean.
The 128 MHz top now takes the same step: in cs45 the earliest middle was 2.334 ns
against a mean of 2.668 ns, two ``sg13g2_buf_4`` a pin took it to 2.621 ns, and the
window closed at 0.331 ns.
The top's registers' mean arrival stayed within 0.012 ns (slow) and 0.009 ns (fast) of
release 2.0's.
cs44 needed no buffer: its earliest partition was 0.092 ns before the mean.

Figures
-------

===============================  ==================  ==================  ==================  ==================
Figure                           cs45 (2.4)          cs42 (2.3, r10)     cs44 (3.4)          cs41 (3.3, r10)
===============================  ==================  ==================  ==================  ==================
top setup, hold (ns)             +0.500, +0.087      +0.444, +0.091      +0.407, +0.107      +0.274, +0.100
flat slow setup, hold (ns)       +0.170, +0.242      +0.170, +0.266      +0.496, +0.257      +0.463, +0.257
flat fast setup, hold (ns)       +2.343, +0.050      +2.452, +0.057      +1.793, +0.076      +1.794, +0.076
top's crossbar share (ns)        3.705               3.561               2.746               3.104
insertion, skew (ns)             2.739, 0.331        2.672, 0.387        2.274, 0.268        2.419, 0.278
synthesis cells, top             9,938               9,300               10,009              9,266
cell area, top (um²)             223,801             214,939             226,568             213,170
power in all (mW)                87.03               86.67               92.71               92.81
coverage, top, lines, branches   99.6%, 96.5%        99.6%, 96.5%        99.7%, 96.7%        99.7%, 96.6%
mutants, top, all and control    86.7%, 85.0%        86.7%, 85.0%        86.7%, 85.0%        86.7%, 85.0%
===============================  ==================  ==================  ==================  ==================

The sign-off runs with ``--record``, in a working build folder that held earlier runs,
read the top's coverage as 99.9% and 97.2% at 128 MHz and 100.0% and 97.4% at 144 MHz;
the release runs on empty build folders read the figures above, which the documents give.
The 128 MHz top's largest crossbar share rose to 3.705 ns (port 1 to port 2), within its
3.8 ns, and flat timing's fast hold fell to +0.050 ns; the partitions' clocks come later
against the spine than in cs42, and neither figure was traced further.
The partitions' figures are those of records r6 and r8.
Hand-off checksums: ``SHA256SUMS`` 080eeceb… (release 2.4) and 9e2bf863… (release 3.4);
DEFs bp23 52140b37…, cs45 9763219c…, bp43 72cebccc…, cs44 ccfd6673….
Not run: metal and active fill and the kit's density rules.
``shared_input_tb`` was not run in the release runs, since it stays outside ``make
unit-tests``; it fails in 2 of its 800 patterns at both periods on the current RTL, in
the same patterns (33 and 745) as on release 2.3.
