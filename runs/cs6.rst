Run cs6: the top routed to GDS, flat timing and a whole sign-off run
====================================================================

Run cs6 took the top from synthesis to GDS in the project's build folder, on the views of
the routed partition of run bp7 and the die of run cs5 (3,259.20 x 2,222.64 um).
It started from commit cce50f4 with ``rtl/`` unchanged against it and
``tb/cell_switch_tb.sv`` edited in the working tree.
Synthesis gave 8,508 standard cells (139,182 um²) with 1,502 registers, and six macros.
Runs cs6a to cs6h were made on the way and are kept in the table of runs.

Antenna diodes at the partitions
--------------------------------

The top's clock stage now ends with a step of its own, ``flow/cell_switch/before_routing.tcl``,
which writes the same database before global routing.
It puts an ``sg13g2_antennanp`` 2 um outside the partition edge beside each partition
input, and one beside each top gate that a partition output drives, and legalizes them::

  Partition antenna diodes: 580 at partition inputs, 1407 at gates that partitions drive

The step takes only pins of the signal type, which leaves out the partitions' clock pins,
so 145 of each partition's 146 inputs have a diode.
The diodes take 10,800 um².
The partition's abstract does carry antenna figures (gate area on 145 inputs, diffusion
area on its 175 outputs), so the router's own antenna check counts the gates behind the
partition pins as well.
Only its ``test_mode`` input, which nothing inside reads, has no gate area.

Cells without a load
--------------------

The first routed run, cs6e, stopped ``make clock-report-flat`` with a driver that had no
parasitics::

  Error: 1 drivers in cell_switch have no parasitics in its extracted SPEF, see build/checks/timing/clock_flat_unannotated.txt
   rebuffer12/X

Repair during placement had left a chain of eleven buffers (``rebuffer2`` to
``rebuffer12``) behind a tie cell on the plan SRAMs' tied BIST inputs, and by detailed
placement none of them drove anything that the chain was built for.
The last buffer had no load and so no wire.
The same step now removes buffers and tie cells without a load, pass by pass, before it
adds the diodes.
Run cs6f removed the last buffer alone and left ``rebuffer11`` without a load, and cs6g
removed the eleven buffers and left the tie cell, so the step now repeats until nothing is
found::

  Removed 12 cells without a load: rebuffer12 rebuffer11 rebuffer10 rebuffer9 rebuffer8 rebuffer7 rebuffer6 rebuffer5 rebuffer4 rebuffer3 rebuffer2 _14586_

After cs6, the only nets of the final DEF with a single connection are the unread inputs
``reg_wdata[10]`` to ``reg_wdata[15]``.

Global routing
--------------

With the diodes in, the committed layer adjustments left an overflow of 46 tracks in the
spine between x 1,100 and 1,300 um, one or two a tile on Metal3 and Metal5, where cs5 had
42.
Each run below changed the layer that the congestion report named over capacity, and was
judged at global routing:

======  =========================================  ========  ==========  ========
Run     Adjustments (Metal2, 3, 4, 5)              Overflow  WNS (ns)    Hold (ns)
======  =========================================  ========  ==========  ========
cs6a    0.65, 0.5, 0.15, 0.15                      46        +1.174      +0.090
cs6b    0.65, 0.4, 0.15, 0.15                      14        +1.245      +0.083
cs6c    0.65, 0.3, 0.15, 0.1                       4         +1.196      +0.074
cs6d    0.6, 0.25, 0.15, 0.1                       2         +1.223      +0.065
cs6e    0.55, 0.25, 0.15, 0.1                      0         +1.222      +0.071
cs6h    0.55, 0.25, 0.15, 0.1, cells removed       1         +1.227      +0.065
cs6     0.55, 0.25, 0.1, 0.1, cells removed        0         +1.210      +0.066
======  =========================================  ========  ==========  ========

The overflow moves by a tile or two with any change of the netlist.
Once the dead cells were gone, one Metal4 tile at x 1,793 um was one track over, and Metal4
is now derated as Metal5.
The router's tightest tile in cs6 is at 103% of what detailed routing can fill, and none of
the die is over 100%.
TopMetal1 stays at 0.15.
Runs cs6g and cs6h went on to detailed routing in the same make call with an overflow of 2
and 1, and neither is a run of record.

Detailed routing and repair
---------------------------

The detailed router of cs6 started from 275 violations and had none left at its sixth
iteration.
It put 104 jumpers on 102 nets, and the antenna check after routing found nothing, so no
diode repair ran::

  [INFO DRT-0199]   Number of violations = 275.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO GRT-0302] Inserted 104 jumpers for 102 nets.
  Antenna violations after routing: 0

The repair on extracted wires found no setup or hold violation, and padded 30 endpoints
that met hold by too little at the plan SRAMs' inputs with 23 hold buffers and 3 resized
cells.
It routed 6 nets again, and the router was clean at its second iteration.

======================  ==========  ==========
Stage                   WNS (ns)    Hold (ns)
======================  ==========  ==========
detailed placement      +1.004      -0.355
after the tree          +1.035      +0.042
global routing          +1.210      +0.066
detailed routing        +1.130      +0.099
after the repair        +1.130      +0.099
final                   +1.272      +0.099
======================  ==========  ==========

The last row has scan enable held as in the functional mode, and the others leave it free.
The final layout has 12,761 cells in 191,915 um², 78,885 fill cells, 1,501,542 um of wire
and 102,440 vias.
``make gds-cell_switch`` merged the partition's GDS of run bp7 into the top's GDS, and the
partition was not built again.

GDS merge
---------

In the first merged GDS the two south partitions, placed ``FS``, lay 930 um below the die,
and the layout measured 3,259.20 x 3,122.28 um:

=====================  ===============================  ===============================
Partition              Before                           After
=====================  ===============================  ===============================
``u_port2``            60.48, -899.64 to 1,624.80,      60.48, 30.24 to 1,624.80,
                       30.24                            960.12
``u_port3``            1,664.64, -899.64 to 3,228.96,   1,664.64, 30.24 to 3,228.96,
                       30.24                            960.12
=====================  ===============================  ===============================

The merge script passes its LEF files to KLayout's DEF reader, which looks for a relative
path in the DEF's folder and skips a LEF that it can't find without an error.
The partition's abstract was given relative to the project, so KLayout never read it,
knew no size for ``beam_port`` and mirrored the south pair about their placement points.
The SRAMs' LEFs have absolute paths and were placed right.
The make rule now gives the abstract by its absolute path.
Runs cs6e to cs6h have the wrong GDS, and only the GDS of cs6 was made again.

Clocks through both levels
--------------------------

``make clock-report-flat`` on cs6 and bp7, arrivals midway between early and late:

=================================  ==============  ==============  ==========
Figure                             slow            fast            Limit
=================================  ==============  ==============  ==========
insertion of ``clk``               1.999 ns        0.869 ns        5.1 ns
window in each partition           0.181 ns        0.070 ns        0.3 ns
window over partitions and spine   0.333 ns        0.126 ns        0.55 ns
skew of ``clk``                    0.333 ns        0.126 ns        0.7 ns
spine registers and plan SRAMs     1.905-1.999 ns  0.832-0.869 ns
partition clock pins               0.852-0.864 ns  0.386-0.402 ns
insertion of ``ctl_clk``           0.327 ns        0.149 ns        5.1 ns
skew of ``ctl_clk``                0.005 ns        0.003 ns        0.7 ns
=================================  ==============  ==============  ==========

The earliest pins are the partitions' pointer RAM clocks (1.665 ns slow) and the latest
the request table registers of the spine (1.999 ns).

Flat timing
-----------

``make flat-timing`` times both levels flat on extracted wires, one corner a session:

==================  ===========  ===========
Corner              Setup WNS    Hold WNS
==================  ===========  ===========
slow                +0.545 ns    +0.263 ns
fast                +3.191 ns    +0.048 ns
==================  ===========  ===========

The worst setup path is the read of ``u_port2``'s first ingress bank into its pin register,
and the worst hold path runs from ``dmd3_data[2]`` to ``u_port3``'s ingress register.
No path fails and TNS is 0 at both corners.
The crossbar pairs between ports 1 and 2:

==========================  ============  ============  ============
Pair                        Setup, slow   Hold, slow    Hold, fast
==========================  ============  ============  ============
``u_port1`` to ``u_port2``  +3.873 ns     +2.045 ns     +0.815 ns
``u_port2`` to ``u_port1``  +4.490 ns     +1.449 ns     +0.533 ns
==========================  ============  ============  ============

Over every pair the least setup slack is +3.485 ns (``u_port0`` to ``u_port2``, slow)
and the least hold slack +0.498 ns (``u_port2`` to ``u_port3``, fast).
Between a partition and the spine it is +2.228 ns for setup and +0.162 ns for hold.

Antennas in the merged GDS
--------------------------

The kit's antenna deck, made stricter so that a gate counts as protected only by a diode on
its own net and not by a driver that a higher metal joins, found no marker in the top's
GDS with the four partitions in it.
It ran for 17 minutes with four threads.

Sign-off
--------

``signoff run signoff/cell_switch.toml --out build/signoff/cs_full`` ran for 35 minutes on
cs6 and ended in ``SIGNOFF FAIL``::

  SIGNOFF FAIL cell_switch (not signed off): 28 passed; failed: gatesim; open: levels, record; not applicable: frozen, rebuilt, faults

Before it, the configuration got ``patience = 3`` for the merged GDS, and lists
``reg_wdata[15:10]`` as unread inputs, since no register field lies above bit 9.
Three earlier starts were stopped when the layout changed under them, twice for the
cells without a load and once for the GDS merge, and the last of them had failed structure
on those six inputs.
The stale pending rows of the top that named a missing netlist or layout were removed
before the run.

=============================  ==========================================================
Figure                         cs6, from the sign-off run
=============================  ==========================================================
setup slack                    +1.001 ns, ``u_register_port.access_address[5]`` to
                               ``switch_read_data[0]`` at the slow corner
hold slack                     +0.119 ns, ``dmd3_data[2]`` into ``u_port3`` at the fast
                               corner
clock latency, mean            2.057 ns, the top's own registers
clock skew, port skew          0.059 ns, 0.016 ns
clock slew                     56 ps at the typical corner
router violations, DRC, LVS    0, 0 markers of 862 rules, 11 of 11 items
power                          90.93 mW on the workload, each partition counted with the
                               20.45 mW of run bp7
IR drop                        0.071% on VDD
cell area                      191,915 um², 84.3% with the partitions and SRAMs
wire                           1,501,864 um, 102,535 vias
mutants                        93% of all and 75% of the control mutants caught
=============================  ==========================================================

Every layout, timing and logic check passed, and so did the bench, coverage and mutants.
The slack is that of the partitions' timing views, so paths inside a partition are left
to the flat timing above.
The DRC deck ran on the top with the partitions as black boxes and without its density
rules.

Three checks stay open or failed, and stand in the pending list:

* gatesim: 9 of 18 items fail.
  Every test on the synthesized netlist fails from the third random start, where the
  partition's ``read pipeline latency`` assertion (``egress_read_buffer.sv`` line 234, in
  ``u_port0``) fires at 4 ns, during the power-on reset, because the random start leaves
  its checks armed.
  The routed netlist passes all nine tests from every start.
* levels: the whole run of the partition, ``build/signoff/bp_full``, is OPEN, and 17 RTL
  files of the partition and the spine had been edited in the working tree by the end of
  this run.
* record: the run was made without ``--record``, so ``runs/signoff.csv`` has no row of the
  top.

What was not run or checked
---------------------------

* The RTL and bench in the working tree changed while the sign-off run went on.
  The bench of commit 1af77bc was saved 16 seconds after the start, so the bench, gatesim
  and mutants checks ran on it.
  17 RTL files were edited between 10 and 26 minutes after the start, so the mutants
  check, which ran across those edits, may have read RTL that the layout was not made
  from, and the levels check did.
  The layout was not made again.
* ``make clock-report-cell_switch``, the top alone, was not run.
* The layout has no metal fill, and the density rules were not checked at either level.
* The partition clock pins have no antenna diode.
