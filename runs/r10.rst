Record r10: releases 2.3 and 3.3, two planner mends on new top layouts of both products
=======================================================================================

Both release runs ran on fresh clones of commit 13bbc39 with empty build folders, beside
the locked limits, on 15 cores, side by side from start to end.
Commit 13bbc39 is release 2.3 and, under ``PRODUCT=144``, release 3.3.

``make signoff SIGNOFF_RUN_FLAGS=--release`` passed in 36 min 25 s: SIGNOFF PASS on
``beam_port_128`` (30 checks) and ``cell_switch_128`` (31 checks) with the power goals,
the sign-off command's release bars, the locked limits compared, nothing open and the
record check against ``runs/signoff.csv``, the kit's whole DRC deck on both levels in
runs of their own, and every own check of the target.
``make PRODUCT=144 signoff SIGNOFF_RUN_FLAGS=--release`` passed in 36 min 50 s in the
same way on ``beam_port_144`` (30 checks) and ``cell_switch_144`` (31 checks), with the
locked area goals.
The verdicts, check lines and own checks are in ``r10_signoff.txt`` and
``r10_144_signoff.txt``, the clock reports in ``r10_clock_report.txt`` and
``r10_144_clock_report.txt``, flat timing in ``r10_flat_timing.txt`` and
``r10_144_flat_timing.txt``, and the hand-off manifests in ``r10_manifest.csv`` and
``r10_144_manifest.csv``, all written by ``release_excerpts.py`` from the runs' build
folders::

  beam_port_128: SIGNOFF PASS beam_port_128: 30 passed; not applicable: frozen, rebuilt, levels, faults
  cell_switch_128: SIGNOFF PASS cell_switch_128: 31 passed; not applicable: frozen, rebuilt, faults
  beam_port_144: SIGNOFF PASS beam_port_144: 30 passed; not applicable: frozen, rebuilt, levels, faults
  cell_switch_144: SIGNOFF PASS cell_switch_144: 31 passed; not applicable: frozen, rebuilt, faults

The mends
---------

The two faults of releases 2.2 and 3.2, each with the bench that fails on the earlier
rule (*Verification*):

* An output's start pointer moved past its winner in every slot, so an input ahead of
  the winner that another output of the slot had taken lost its turn, and under a
  periodic load lost it every time. Ports 0 and 1 on beam 1 and port 3 on beams 1 and 2
  in turn gave output 1 375, 375 and 0 cells between cycles 4,000 and 16,000, and port
  3's heads for beam 1 expired every frame. The pointer now moves to the first input from
  it that asked in the winner's class, which gives 375, 188 and 187 cells and no expiry.
  The locked partition port monitor models the same rule.
* An output that took a reserved cell while ``egress_xoff[1]`` was high held its
  arbitration until ``egress_xoff[1]`` fell, which never happens with ``EGRESS_RESERVE``
  at 64 or more: the high-class source got no cell after the first reserved grant. The
  planner now takes a flag that the reserve covers the egress and starts no hold then;
  the four cases of the new bench give the high-class source 128 - N cells a frame
  beside N reserved ones.

The partitions' netlists and layouts are those of releases 2.1 and 3.1.

Top runs
--------

==========  ==========  ==================  ====================================================
Run         Commit      Product             Result
==========  ==========  ==================  ====================================================
cs38, cs39  05f633f     2.3, 3.3            flow to GDS, setup +0.273 and +0.448 ns at the last
                                            stage, with the pointer move taken from the grants
cs40        a247cf2     2.3                 stopped at global routing on the estimated mean
                                            clock arrival, +0.061 ns slow and +0.102 ns fast
                                            without any pad
cs41        0973b80     3.3                 sign-off PASS with ``--record``, built again to the
                                            byte by the release run
cs42        0973b80     2.3                 sign-off PASS with ``--record``, built again to the
                                            byte by the release run
==========  ==========  ==================  ====================================================

cs38's worst setup path in the flow ran from the half match through the last two turns
and the winner's class into a start pointer (+0.273 ns). Taking the next pointer from
each turn's requests, as the first input that asked plus one where that input could take
the output, removed the wait for the grants and gave +0.544 ns in cs42's flow.

At the top of the 128 MHz product the mean clock arrival is held to release 2.0's.
On cs40's global routes the tree without any pad was 0.061 ns late at the slow corner,
beyond the 0.05 ns limit that the stage held, while placement estimates had put it 0.044
ns early. The same tree on the extracted wires of cs42 was -0.068 and +0.019 ns from
release 2.0's routed means, and the repair stage's trim took the tree's first cells to
``sg13g2_buf_8`` for -0.027 and +0.031 ns; the routed clock report gives -0.019 and
+0.033 ns. The global routing stage now sets the pads without failing, and the repair
stage on the extracted wires holds the limit.

Figures
-------

===============================  ==================  ==================  ==================  ==================
Figure                           cs42 (2.3)          cs36 (2.2, r9)      cs41 (3.3)          cs37 (3.2, r9)
===============================  ==================  ==================  ==================  ==================
top setup, hold (ns)             +0.444, +0.091      +0.593, +0.095      +0.274, +0.100      +0.389, +0.089
flat slow setup, hold (ns)       +0.170, +0.266      +0.170, +0.245      +0.463, +0.257      +0.480, +0.257
flat fast setup, hold (ns)       +2.452, +0.057      +2.447, +0.051      +1.794, +0.076      +1.797, +0.076
top's crossbar share (ns)        3.561               3.201               3.104               2.911
insertion, skew (ns)             2.672, 0.387        2.690, 0.415        2.419, 0.278        2.659, 0.253
synthesis cells, top             9,300               9,205               9,266               9,222
cell area, top (um²)             214,939             209,745             213,170             213,609
power in all (mW)                86.67               86.54               92.81               92.71
coverage, top, lines, branches   99.6%, 96.5%        99.6%, 96.5%        99.7%, 96.6%        99.7%, 96.6%
mutants, top, all and control    86.7%, 85.0%        90.0%, 85.0%        86.7%, 85.0%        90.0%, 85.0%
===============================  ==================  ==================  ==================  ==================

The sign-off runs with ``--record``, in a working build folder that held earlier runs, read
the top's coverage as 99.9% and 97.2% at 128 MHz and 100.0% and 97.3% at 144 MHz; the
release runs on empty build folders read the figures above, which the documents give.
The top's worst setup path at sign-off is the scan input port path ``scan_in[7]`` to
``u_port1/scan_in[3]`` at 128 MHz.
The partitions' figures are those of records r6 and r8.
Hand-off checksums: ``SHA256SUMS`` d04c82e1… (release 2.3) and 4ebcc788… (release 3.3);
DEFs bp23 52140b37…, cs42 d35b80c0…, bp43 72cebccc…, cs41 cb237432….
Not run: metal and active fill and the kit's density rules.
``shared_input_tb`` was not run in the release runs, since it stays outside ``make
unit-tests`` as a listed miss; it fails in 2 of its 800 patterns at both periods.
