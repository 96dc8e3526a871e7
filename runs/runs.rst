Layout runs
===========

Each run of the layout flow that decided something is listed here, with its record.
Timing is at the slow corner with 5% OCV and 0.26 ns setup uncertainty, and hold is the
worst of the slow and fast corners with 0.05 ns.
Up to detailed placement the clocks are ideal; from the clock tree on they are
propagated.
Overflow is the global router's count of tracks over the derated capacity, from the route
estimate after detailed placement or from the global routing stage.
Cell area counts standard cells only, without fill, and utilization is cells and macros
over the core.
At the top the partitions count as macros, so its utilization is not a target.
From detailed routing on, timing is on extracted wires at nominal RC, and DRC is the
router's count of violations after its last iteration.
A blank cell means that the run did not report the figure.

====  ==========  =======  ===========  ==============  ========  ========  =========  ========  ==========  ===========  =========
Run   Date        Commit   Level        Stage reached   WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC         Cells (um²)  Util. (%)
====  ==========  =======  ===========  ==============  ========  ========  =========  ========  ==========  ===========  =========
p1                none     beam_port    route estimate                                 1,404     not routed
p2    2026-12-21  2cbef72  beam_port    route estimate  -0.097    -0.097               105       not routed  215,340      45.1
t1                none     cell_switch  route estimate                                 4,750     not routed
t2                none     cell_switch  route estimate                                 2,947     not routed
t3                none     cell_switch  route estimate                                 983       not routed
t4    2026-12-21  2cbef72  cell_switch  route estimate  +0.601    0.000                691       not routed  179,333      85.9
bp1   2026-12-21  dde37cc  beam_port    route estimate  +0.124    0.000                751       not routed  239,145      50.3
bp2   2026-12-21  dde37cc  beam_port    route estimate  +0.162    0.000     -0.643     63        not routed  240,031      50.4
cs1   2026-12-21  dde37cc  cell_switch  route estimate  +0.771    0.000                48        not routed  179,087      86.1
cs2   2026-12-21  dde37cc  cell_switch  route estimate  +0.586    0.000     -0.358     36        not routed  180,063      86.1
bp3   2026-12-21  dde37cc  beam_port    global route    +0.004    0.000     -0.072     160       not routed  253,363      51.3
bp4   2026-12-21  dde37cc  beam_port    global route    -0.033    -0.208    -0.118     47        not routed  255,832      51.5
bp5   2026-12-21  dde37cc  beam_port    global route    -0.031    -0.665    -0.036     36        not routed  258,948      51.7
cs3   2026-12-21  dde37cc  cell_switch  route estimate  +0.300    0.000     -0.361     43        not routed  179,615      86.3
bp6a  2026-12-21  a0a5f23  beam_port    global route    -0.003    -0.008    -0.127     6         not routed  261,079      51.6
bp6b  2026-12-21  a0a5f23  beam_port    global route    -0.119    -7.890    -0.099     12        not routed  265,303      51.9
bp6c  2026-12-21  a0a5f23  beam_port    global route    +0.006    0.000     +0.001     5         not routed  260,294      51.5
bp6d  2026-12-21  a0a5f23  beam_port    global route    -0.014    -0.084    +0.022     5         not routed  259,131      51.4
bp6e  2026-12-21  a0a5f23  beam_port    global route    0.000     0.000     -0.117     1,180     not routed  261,009      51.6
bp6f  2026-12-21  a0a5f23  beam_port    global route    +0.003    0.000     0.000      210       not routed  257,587      51.3
bp6g  2026-12-21  a0a5f23  beam_port    global route    +0.019    0.000     -0.045     468       not routed  258,153      51.4
bp6h  2026-12-21  a0a5f23  beam_port    global route    -0.044    -1.502    -0.035     18        not routed  258,752      51.3
bp6i  2026-12-21  a0a5f23  beam_port    global route    -0.033    -0.388    -0.064     80        not routed
bp6   2026-12-21  a0a5f23  beam_port    sign-off run    0.000     0.000     +0.032     10        0           257,752      51.3
bp7   2026-12-21  a0a5f23  beam_port    sign-off run    +0.019    0.000     +0.039     10        0           259,613      51.5
cs4   2026-12-21  a0a5f23  cell_switch  route estimate  +0.581    0.000     -0.376     481       not routed  182,226      85.8
cs4a  2026-12-21  a0a5f23  cell_switch  route estimate  +0.575    0.000     -0.358     62        not routed  182,955      84.9
cs4b  2026-12-21  a0a5f23  cell_switch  route estimate  -0.187    -0.187    -0.370     17        not routed  182,908      84.2
cs4c  2026-12-21  a0a5f23  cell_switch  route estimate  +0.471    0.000     -0.377     10        not routed  182,452      82.7
cs5   2026-12-21  a0a5f23  cell_switch  global route    +1.203    0.000     +0.077     42        not routed  181,088      84.1
cs5a  2026-12-21  a0a5f23  cell_switch  global route    +0.644    0.000     +0.068     259       not routed  187,799      84.9
cs6a  2026-12-21  cce50f4  cell_switch  global route    +1.174    0.000     +0.090     46        not routed  192,023      84.3
cs6b  2026-12-21  cce50f4  cell_switch  global route    +1.245    0.000     +0.083     14        not routed  194,250      84.3
cs6c  2026-12-21  cce50f4  cell_switch  global route    +1.196    0.000     +0.074     4         not routed  191,922      84.3
cs6d  2026-12-21  cce50f4  cell_switch  global route    +1.223    0.000     +0.065     2         not routed  191,884      84.3
cs6e  2026-12-21  cce50f4  cell_switch  GDS             +1.261    0.000     +0.107     0         0           192,127      84.3
cs6f  2026-12-21  cce50f4  cell_switch  GDS             +1.232    0.000     +0.101     0         0           192,101      84.3
cs6g  2026-12-21  cce50f4  cell_switch  GDS             +1.341    0.000     +0.090     2         0           193,958      84.3
cs6h  2026-12-21  cce50f4  cell_switch  GDS             +1.271    0.000     +0.094     1         0           191,983      84.3
cs6   2026-12-21  cce50f4  cell_switch  sign-off run    +1.272    0.000     +0.099     0         0           191,915      84.3
bp8a  2026-12-21  f1856f6  beam_port    GDS             +0.014    0.000     +0.027     1         0           262,268      51.7
cs7a  2026-12-21  f1856f6  cell_switch  GDS             +1.148    0.000     +0.104     2         0           189,937
bp8   2026-12-21  a2375d0  beam_port    sign-off run    +0.014    0.000     +0.027     1         0           262,281      51.7
cs7   2026-12-21  a2375d0  cell_switch  sign-off run    +1.153    0.000     +0.103     2         0           195,667      84.3
bp9a  2026-12-21  014a171  beam_port    GDS             +0.059    0.000     +0.098               0           259,247      51.8
bp9b  2026-12-21  014a171  beam_port    GDS             +0.124    0.000     +0.068     864       0           259,713      51.8
bp9c  2026-12-21  014a171  beam_port    global route    +0.133    0.000     +0.073     4         not routed
bp9d  2026-12-21  014a171  beam_port    GDS             -0.026    -0.228    -0.027     4         0
bp9   2026-12-21  a73308f  beam_port    sign-off run    +0.177    0.000     +0.085     10        0           262,928      51.7
cs8   2026-12-21  a73308f  cell_switch  sign-off run    +1.249    0.000     +0.079     0         0           197,363      84.4
bp10  2026-12-22  010ee74  beam_port    sign-off run    +0.177    0.000     +0.085               0           262,928      51.7
cs9   2026-12-22  010ee74  cell_switch  sign-off run    +1.249    0.000     +0.079               0           197,363      84.4
bp11  2026-12-22  82b2213  beam_port    GDS             +0.078    0.000     +0.080               0           266,166      51.8
cs10  2026-12-22  82b2213  cell_switch  GDS             +0.901    0.000     +0.099     2         0           198,248      84.4
bp12  2026-12-22  aefbef5  beam_port    GDS             +0.115    0.000     +0.073     1         0           261,242      51.9
cs11  2026-12-22  aefbef5  cell_switch  GDS             +0.887    0.000     +0.114     2         0           197,127      84.4
bp13  2026-12-22  abd7127  beam_port    GDS             +0.114    0.000     +0.067     3         0           261,475      51.9
cs12  2026-12-22  abd7127  cell_switch  GDS             +0.749    0.000     +0.093     1         0           197,367      84.4
bp14  2026-12-22  6aa79fd  beam_port    GDS             +0.162    0.000     +0.079     1         0           260,519      51.9
cs13  2026-12-22  6aa79fd  cell_switch  GDS             +0.765    0.000     +0.070     2         0           193,968      84.3
bp15  2026-12-22  f6a0882  beam_port    sign-off run    +0.207    0.000     +0.070     2         0           265,672      52.2
cs14  2026-12-22  f6a0882  cell_switch  sign-off run    +1.086    0.000     +0.104     3         0           201,914      84.4
bp16  2026-12-22  b342235  beam_port    sign-off run    +0.127    0.000     +0.078     23        0           264,437      51.8
cs15  2026-12-22  b342235  cell_switch  GDS             +0.604    0.000     +0.104     1         0           199,711      84.4
bp17  2026-12-22  eb6f747  beam_port    sign-off run    +0.090    0.000     +0.081     23        0           265,906      51.9
cs16  2026-12-22  eb6f747  cell_switch  sign-off run    +0.488    0.000     +0.060     1         0           199,319      84.4
cs17  2026-12-22  100e48a  cell_switch  sign-off run    +0.488    0.000     +0.111     1         0           199,477      84.4
bp18  2026-12-22  3eaa335  beam_port    clock tree      +0.023    0.000     +0.044               not routed
bp19  2026-12-22  02d8202  beam_port    power run       +0.030    0.000     +0.078               0           258,632      52.0
cs18  2026-12-22  02d8202  cell_switch  power run       +0.429    0.000     +0.084               0           190,162      84.3
bp20  2026-12-22  10e8a18  beam_port    power run       +0.078    0.000     +0.083               0           255,270      51.8
cs19  2026-12-22  10e8a18  cell_switch  clock tree                                               not routed
bp21  2026-12-22  094159d  beam_port    sign-off run    +0.078    0.000     +0.083               0           255,313      51.8
cs20  2026-12-22  094159d  cell_switch  sign-off run    +0.350    0.000     +0.083               0           191,820      84.4
bp22  2026-12-22  8ba92ec  beam_port    sign-off run    +0.043    0.000     +0.084     358       0           257,209      52.0
cs21  2026-12-22  8ba92ec  cell_switch  GDS             +0.581    0.000     +0.080               0           191,180      84.4
bp23  2026-12-22  e1a41d0  beam_port    sign-off run    +0.054    0.000     +0.083     358       0           257,224      52.0
cs22  2026-12-22  977fd4f  cell_switch  GDS             +0.531    0.000     +0.080               0           190,632      84.4
cs23  2026-12-22  13661c2  cell_switch  GDS             +0.539    0.000     +0.082               0           190,595      84.4
cs24  2026-12-22  e1a41d0  cell_switch  sign-off run    +0.248    0.000     +0.080               0           191,465      84.4
bp24  2026-12-23  d2b4654  beam_port    global place                                             not routed
bp25  2026-12-23  d2b4654  beam_port    global route    -0.073                         4,171     not routed
bp26  2026-12-23  d2b4654  beam_port    global route    -0.871                         2,663     not routed
bp27  2026-12-23  755453d  beam_port    detail place                                             not routed
bp28  2026-12-23  755453d  beam_port    global route    -0.076                         1,990     not routed
bp29  2026-12-23  755453d  beam_port    global route    -0.123                         1,044     not routed
bp30  2026-12-23  755453d  beam_port    global route    -0.150                         555       not routed
bp31  2026-12-23  755453d  beam_port    global route    -0.055    -2.189    +0.060     424       not routed
bp32  2026-12-23  755453d  beam_port    global place                                             not routed
bp33  2026-12-23  755453d  beam_port    detail place                                             not routed
bp34  2026-12-23  755453d  beam_port    global route    -0.128    -6.836    +0.080     293       not routed
bp35  2026-12-23  755453d  beam_port    global route    -0.147    -4.808    +0.053     29        not routed
bp36  2026-12-23  92e5b52  beam_port    global route    +0.034    0.000     +0.068     7         not routed
bp37  2026-12-23  92e5b52  beam_port    GDS             -0.011    -0.106    +0.078     0         0
bp38  2026-12-23  92e5b52  beam_port    GDS             -0.000    -0.000    +0.076     0         0
cs25  2026-12-23  92e5b52  cell_switch  GDS             +0.127    0.000     +0.097     0         0
bp39  2026-12-23  e0d8394  beam_port    sign-off run    +0.013    0.000     +0.079     0         0
cs26  2026-12-23  e0d8394  cell_switch  GDS             +0.096    0.000     +0.107     0         0
cs27  2026-12-23  e0d8394  cell_switch  sign-off run    -0.027    -0.069    +0.111     0         0
bp40  2026-12-23  dd77d90  beam_port    sign-off run    +0.031    0.000     +0.072     0         0           270,117      49.4
cs28  2026-12-23  dd77d90  cell_switch  sign-off run    +0.550    0.000     +0.072     0         0           198,530      85.3
bp41  2026-12-23  fb9357b  beam_port    global route    -0.067    -1.336    +0.036     0         not routed  268,918      51.9
bp42  2026-12-23  fb9357b  beam_port    global route    +0.059    0.000     +0.071     14        not routed  270,814      52.0
bp43  2026-12-23  5da9b52  beam_port    sign-off run    +0.039    0.000     +0.076     0         0           269,166      51.9
cs29  2026-12-23  a9bb3e6  cell_switch  sign-off run    +0.387    0.000     +0.079     0         0           195,444      84.8
cs30  2026-12-23  e441e06  cell_switch  sign-off run    +0.382    0.000     +0.090     0         0           192,863      84.8
cs31  2026-12-23  b7c1180  cell_switch  sign-off run    +0.370    0.000     +0.087     0         0           192,936      84.8
cs32  2026-12-23  e689d48  cell_switch  GDS             +0.069    0.000     +0.078               0
cs33  2026-12-23  e689d48  cell_switch  GDS             +0.351    0.000     +0.081               0
cs34  2026-12-23  2707e86  cell_switch  sign-off run    +0.303    0.000     +0.124               0           216,790
cs35  2026-12-23  2707e86  cell_switch  GDS             +0.276    0.000     +0.087               0
cs36  2026-12-23  e3c75ab  cell_switch  sign-off run    +0.593    0.000     +0.095               0           209,745      84.5
cs37  2026-12-23  e3c75ab  cell_switch  sign-off run    +0.389    0.000     +0.089               0           213,609      85.0
cs38  2026-12-24  05f633f  cell_switch  GDS             +0.273    0.000     +0.092               0
cs39  2026-12-24  05f633f  cell_switch  GDS             +0.448    0.000     +0.068               0
cs40  2026-12-24  a247cf2  cell_switch  global route    +0.381    0.000     -0.015               not routed
cs41  2026-12-24  0973b80  cell_switch  sign-off run    +0.274    0.000     +0.100               0           213,170      85.0
cs42  2026-12-24  0973b80  cell_switch  sign-off run    +0.444    0.000     +0.091               0           214,939      84.6
cs43  2026-12-24  f4cfc3b  cell_switch  final stage     +0.353    0.000     +0.102               0           217,606      84.7
cs44  2026-12-24  f4cfc3b  cell_switch  sign-off run    +0.407    0.000     +0.107               0           226,568      85.1
cs45  2026-12-24  b87ea82  cell_switch  sign-off run    +0.500    0.000     +0.087               0           223,801      84.7
====  ==========  =======  ===========  ==============  ========  ========  =========  ========  ==========  ===========  =========

Runs p2 and t4 used the RTL with four downlink channels and the kit's own LEF views.
Runs p1 and t1 to t3 were made on settings before the flow's first commit, and only their
overflow was kept.
Runs from bp1 on used the RTL of commit dde37cc (eight downlink channels, 10,223 cells in
the partition at synthesis), the platform's LEF views and the flow changes that their
records describe.
At detailed placement bp4 reached +0.153 ns, a hold WNS of -0.658 ns and an overflow of
12, and bp3 (as bp2) reached +0.162 ns, -0.643 ns and 63.
Runs from bp6a on used the RTL of commit a0a5f23 (10,645 cells in the partition at
synthesis), with the flow changes that records bp6 and bp7 describe, made on top of that
commit.
Runs bp6b to bp6d rebuilt the clock tree on the placement of bp6a.
Runs bp6 and bp7 went on through detailed routing to a whole sign-off run, and their
timing is that of the last flow stage, which the sign-off figures of record bp7 confirm.
Runs bp9a to bp9d were made on commit 014a171 with the flow changes that record r2
describes, before they were committed; bp9 and cs8 are commit a73308f, rebuilt at four
threads with the same figures.
Record r2 ran their sign-off checks but DRC and the functional ones, and the release run of
record r3 rebuilt both on commit 50aa468 with the same figures and signed them off whole.
Runs cs4 to cs4c placed the top on the views of bp6, and cs5 and cs5a on those of bp7,
cs5a with a spine of 283.50 um.
Runs from cs6a on used the RTL of commit cce50f4 and the views of bp7, with the flow
changes that record cs6 describes, and were made in the project's build folder.
Runs cs6e to cs6h and cs6 went on to GDS, and their timing is that of the last flow stage,
with scan enable held.

Runs bp8a and cs7a used the frozen RTL of commit f1856f6 (10,672 cells in the partition at
synthesis), and bp8 and cs7 the same RTL with the load repair after routing of commit
a2375d0; record r1 describes them.
Both were built from a clean checkout, and their timing is that of the last flow stage.
The partition's whole sign-off run failed on bp8a and passed on bp8.
Run cs7's cell area is the sign-off command's, and cs7a's that of the hold-buffer check.

Runs bp10 and cs9 are release 1.1's ECO, made on bp9 and cs8 as release 1.1's commit
rebuilds them from release 1.0's scripts (record eco1), and their commit is release 1.1's,
which record r4 signed off.
Their timing is that of the ECO stage's final timing, and they have no overflow figure,
since only the changed nets were routed, on a grid of their own.
Their DRC count is the router's for the changed nets.

Runs bp11 to bp17 and cs10 to cs17 are release 2.0's, at 7.8125 ns, each built from its
commit in a build folder of its own at four threads, bp15 and cs14 at eight, and taken to
GDS; record c1 describes them and gives their failing endpoints by path class.
Their timing is that of the last flow stage, and their cell area counts the spare cells.
Run bp11 used a spare cluster radius of 160 um, as commit 6aa79fd does, because release
1.1's 150 um left one register of the 2.0 netlist without a cluster; the global router
gave no final overflow figure for it.
The whole sign-off runs of bp15 and cs14 passed, but their outline and pins had moved
from release 1.1's.
The partition's whole sign-off run of bp16 failed, because its egress SRAM was clocked
from a gated net, and cs15 was not signed off.
Both whole runs passed on bp17 and cs16, but flat timing found the top's share of a
crossbar path over its budget and a hold miss at a scan input.
Release 2.0 is bp17, which commit 100e48a rebuilds to the byte, and cs17, which record r5
signed off.

Runs bp18 to bp23 and cs18 to cs24 are release 2.1's, each built at four threads, and
record c2 describes them.
Run bp18 took release 2.0's RTL through the clock tree with the gates placed at their
registers' middle.
Runs bp19 to bp21 and cs18 and cs20 were made in build folders of their own, with the
flow changes that their record names on top of their commits, before those were
committed; a power run is a sign-off run of the power check alone.
Run cs19 stopped at the clock tree, whose mean arrival it missed by 0.149 ns.
The whole sign-off run of bp22 failed on one net whose parasitics sign-off's extraction
split, and flat timing failed on cs20, cs22 and cs23.
Release 2.1 is bp23 and cs24.
Their timing is that of the last flow stage, and bp22's and bp23's overflow is that of
the first global route, which detailed routing cleared.

Runs bp24 to bp40 and cs25 to cs28 are the 144 MHz derivative's, at 6.944 ns, each built
at four threads with ``make PRODUCT=144``, and record c4 describes them.
Runs bp24 to bp36 were made on the flow changes that record c4 names on top of their
commits, before those were committed, and their timing is that of the global routes.
Runs bp37 to bp40 and cs25 to cs28 went on to GDS, and their timing is that of the last
flow stage.
Release 3.0 is bp40 and cs28.

Runs bp41 to bp43 and cs29 to cs31 are release 3.1's new floorplan of the derivative, built
the same way, and record c5 describes them.
Runs bp41 to bp43 were made on the flow changes that record c5 names on top of commit
fb9357b, before those were committed in commit 5da9b52, and bp41's and bp42's timing is
that of the global routes.
bp43 was built again, to the byte, by the sign-off runs of commits a9bb3e6, e441e06 and
b7c1180, which built cs29, cs30 and cs31; cs30's run failed flat timing on the top's
crossbar share.
The sign-off run of commit 6c7dc3b, which record c5 gives, built bp43 and cs31 again
with the same figures, and wrote their rows of ``signoff.csv``.
Release 3.1 is bp43 and cs31.

Runs cs32 to cs37 are the tops of releases 2.2 (even numbers, 7.8125 ns) and 3.2 (odd
numbers, 6.944 ns), each built at four threads on the partitions of releases 2.1 and 3.1,
which the same commits built again to the byte (bp23 and bp43); record r9 describes
them.
cs32 and cs33 carried the first arbitration with rotating turns and a start pointer that
stayed at an input which had asked and gone to an earlier turn; their timing is that of
the last flow stage.
cs34 and cs35 added the register port, reset gate and assertion mends. cs34's sign-off run
failed the electrical check, since setup repair had taken the buffer off ``reg_req``, and
the record check on the new figures, and its own checks failed the partition port
monitor, which holds each pointer to one past the last winner. cs35's sign-off run was
stopped when the pointer rule went back, and its timing is that of the last flow stage.
cs36 and cs37 move each pointer past its winner and carry the flow's port buffer step and
the top's clock root trim without its last pad. cs36's first repair stage on the
extracted wires stopped on a mean clock arrival 0.058 ns late at the fast corner, before
the trim could take the pad out. Their sign-off runs with ``--record`` passed and wrote their rows of
``signoff.csv``.
Releases 2.2 and 3.2 are bp23 with cs36 and bp43 with cs37.

Runs cs38 to cs42 are the tops of releases 2.3 (cs38, cs40 and cs42, 7.8125 ns) and 3.3
(cs39 and cs41, 6.944 ns), each built at four threads on the partitions of releases 2.1
and 3.1, which the same commits built again to the byte (bp23 and bp43); record r10
describes them.
cs38 and cs39 carried the mended pointer rule and hold, with the pointer move taken from
the last turn's grants; their timing is that of the last flow stage, and cs38's worst
path ran from the half match through the last two turns into a start pointer.
cs40 took the pointer move from each turn's requests and stopped at the global routing
stage, whose estimate put the top's mean clock arrival 0.061 ns late at the slow corner
and 0.102 ns at the fast one without any pad; its timing is that of the global routes
before repair.
cs41 and cs42 hold the mean arrival only on the extracted wires, where cs42's tree came
out -0.068 and +0.019 ns from release 2.0's before the trim and -0.027 and +0.031 ns
after it. cs41 was built at commit a247cf2 as well, with the same timing, since the
derivative holds no earlier release's mean. Their sign-off runs with ``--record`` passed
and wrote their rows of ``signoff.csv``.
Releases 2.3 and 3.3 are bp23 with cs42 and bp43 with cs41.

Runs cs43 to cs45 are the tops of releases 2.4 (cs43 and cs45, 7.8125 ns) and 3.4
(cs44, 6.944 ns), with the held turn's stand-in ranking, each built at four threads on
the partitions of releases 2.1 and 3.1 (bp23 and bp43); record r11 describes them.
cs43 stopped at its last stage on the flow's joint clock window, 0.609 ns against 0.55 ns
at the slow corner, and its timing is that of the flow's last stage.
cs45 buffers the partitions' clock pins after routing, as the derivative's top does.
The sign-off runs of cs44 and cs45 with ``--record`` passed and wrote their rows of
``signoff.csv``.
Releases 2.4 and 3.4 are bp23 with cs45 and bp43 with cs44.

The pictures in this folder are the layout pictures that ``make place-LEVEL`` writes, and
for bp8, cs7, bp9, cs8, bp17, cs17, bp23, cs24, bp40, cs28, bp43, cs31, cs36, cs37, cs41,
cs42, cs44 and cs45 the routed ones that ``make route-LEVEL`` writes, scaled to 700 pixels and
32 colours with ``convert -resize 700x -colors 32``.
Record c3's picture and record c5's maps are drawn by scripts of their own, which the
records name.

Records
-------

=========================  ===================================================================
Record                     Subject
=========================  ===================================================================
`p1 <p1.rst>`_             bands between the partition's SRAM rows
`t1 <t1.rst>`_             channels, plan SRAMs and the west edge row of the top
`bp1 <bp1.rst>`_           the narrower partition: west channel and spine band
`cs1 <cs1.rst>`_           the top's netlist made with old partition views
`e1 <e1.rst>`_             constraints before routing, and the scan output budget at the top
`bp3 <bp3.rst>`_           clock tree and global routing of the partition (bp3 to bp5)
`bp6 <bp6.rst>`_           the port registers' budgets and the 1.5:1 outline (bp6a to bp6, cs4)
`bp7 <bp7.rst>`_           detailed routing, GDS, views and whole sign-off runs of the partition
`cs5 <cs5.rst>`_           clock tree and global routing of the top
`cs6 <cs6.rst>`_           the top routed to GDS, flat timing and a whole sign-off run
`ci1 <ci1.rst>`_           the continuous integration target from a clean build folder
`r1 <r1.rst>`_             the frozen RTL rebuilt from a clean checkout (bp8a to cs7) and the
                           whole sign-off runs of both levels
`r2 <r2.rst>`_             spare cells, the partition's Metal5 straps and its setup margin (bp9a
                           to bp9, cs8)
`r3 <r3.rst>`_             release 1.0: the release run of make signoff on a clean clone (bp9,
                           cs8)
`h1 <h1.rst>`_             the hunt for a queue-order failure after a switch reset, on the
                           routed netlists of bp8 and cs7
`eco1 <eco1.rst>`_         release 1.1's metal-only ECO on both levels (bp10, cs9)
`r4 <r4.rst>`_             release 1.1: the release run of make signoff on a clean clone
                           (bp10, cs9), and the two runs before it
`c1 <c1.rst>`_             closing release 2.0 at 7.8125 ns: the baseline and each fix by
                           path class (bp11 to bp17, cs10 to cs17)
`r5 <r5.rst>`_             release 2.0: the release run of make signoff on a clean clone
                           (bp17, cs17)
`pw1 <pw1.rst>`_           power of release 2.0 on the workload at 128 MHz, by cell group,
                           unit and register group (bp17, cs17)
`eco2 <eco2.rst>`_         a trial metal-only change on a spare flop of the partition (on
                           bp17)
`c2 <c2.rst>`_             power recovery of release 2.1 at 128 MHz: each run by cell group,
                           unit and path class (bp18 to bp23, cs18 to cs24)
`r6 <r6.rst>`_             release 2.1: the release run of make signoff on a clean clone
                           (bp23, cs24)
`c3 <c3.rst>`_             release 2.1's first global route overflow in the channel between
                           IB1 and ES, and the power bought by sizing for power (bp23, cs24)
`c4 <c4.rst>`_             the 144 MHz derivative's floorplan and closure, its first full pass
                           and its sign-off run (bp24 to bp40, cs25 to cs28)
`r7 <r7.rst>`_             release 3.0: the release runs of both products on a clean clone
                           (bp40, cs28; release 2.1's bp23 and cs24 to the byte)
`c5 <c5.rst>`_             release 3.1's floorplan of the derivative at 52% utilization, the
                           crossbar receive share, the spine clock and the top's crossbar
                           bound (bp41 to bp43, cs29 to cs31)
`r8 <r8.rst>`_             release 3.1: the release runs of both products on a clean clone
                           (bp43, cs31; release 2.1's bp23 and cs24 to the byte)
`r9 <r9.rst>`_             releases 2.2 and 3.2: the RTL mends, the top runs and the release
                           runs of both products on clean clones (bp23, cs36, bp43, cs37)
`r10 <r10.rst>`_           releases 2.3 and 3.3: the planner mends, the top runs and the
                           release runs of both products on clean clones (bp23, cs42, bp43,
                           cs41)
`r11 <r11.rst>`_           releases 2.4 and 3.4: the held turn's arbitration, the top runs
                           and the release runs of both products on clean clones (bp23,
                           cs45, bp43, cs44)
=========================  ===================================================================
