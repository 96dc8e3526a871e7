Integration notes
=================

Gaur-PSW is delivered as one hard block, ``cell_switch``, that contains four placed
copies of the hardened partition ``beam_port`` around a spine with the crossbar, the
planner, the allocator and the register port.
You place it as a macro of 3,259.20 x 2,222.64 um, feed its clocks and resets from the
southwest corner and connect the modem buses on its north and south edges.
The design itself is described in the *Specification*, and the ports and registers
in the *Interface*.

This page describes release 2.4, which mends release 2.3's arbitration on a new layout
of the top, release 2.3, which mended two faults of release 2.2's arbitration, release
2.2, which mended five faults of release 2.1's RTL, and release 2.1, which lowers the
power of release 2.0 at 128 MHz (7.8125 ns) on new layouts of both levels.
The next section lists what you see change from release 2.3, the ones after it what
release 2.3 changed from release 2.2 and release 2.2 from release 2.1, and the following
ones what release 2.1 changed from release 2.0 and release 2.0 from release 1.1.
Release 2.1's sign-off figures come from its release run, record r6, and release 2.0's
from record r5.
A figure of release 2.1 names its run, bp23 of the partition or cs24 of the top.
A figure on this page that names record r3, or its runs bp9 of the partition and cs8 of
the top, was measured on release 1.0's layouts, which release 1.1 kept under the
metal-only ECO of record eco1, and stands for release 1.1.
A figure of release 2.0 names its run, bp17 of the partition or cs17 of the top, which
record r5 signed off.
Release 3.0 adds a derivative of the block at 144 MHz on 256x64 SRAMs, with an outline,
pins and views of its own, which section "The 144 MHz derivative" describes.

Release 2.4 against release 2.3
-------------------------------

Release 2.4 is release 2.3 with the arbitration mended where an output's start pointer
holds the turn of an input that another grant takes again (*Release notes*, releases 2.4
and 3.4), and release 3.4 is the same change to the 144 MHz derivative of release 3.3.
Its ports, pin positions, outline, partition placement, power grid, registers and modes
are release 2.3's, and the partition's layout is release 2.1's to the byte (run bp23).
The top is laid out anew (run cs45), so the chip can take release 2.4's views in place
of release 2.3's.

===============================  ==========================================================
Hand-off item                    Release 2.4 against release 2.3
===============================  ==========================================================
pins, outline, partition         unchanged
placement, power grid
partition's views                unchanged, from the same layout
function                         while the start pointer holds a taken input's turn,
                                 arbitration starts from one past the last winner, as the
                                 *Interface* states it
top's LEF                        written from the new layout, with the same pins and
                                 outline
top's Liberty, netlist, GDS,     from the new layout, with 9,938 cells after synthesis
SPEF                             against 9,300, and two buffers ahead of each partition's
                                 clock pin
SDC                              unchanged
mean clock arrival               within 0.05 ns of release 2.0's at each level, at both
                                 corners: top -0.012 ns slow and -0.009 ns fast over its
                                 registers
power on the workload            20.12 mW a partition and 87.03 mW in all
===============================  ==========================================================

Time the block again with release 2.4's top views, because the top's paths, hold margins
and the partitions' clock latency from the top's pin are not the same as release 2.3's,
although every budget still holds.

Release 2.3 against release 2.2
-------------------------------

Release 2.3 is release 2.2 with two faults of the planner mended (*Release notes*,
releases 2.3 and 3.3), and release 3.3 is the same change to the 144 MHz derivative of
release 3.2.
Its ports, pin positions, outline, partition placement, power grid, registers and modes
are release 2.2's, and the partition's layout is release 2.1's to the byte (run bp23).
The top is laid out anew (run cs42), so the chip can take release 2.3's views in place
of release 2.2's.

===============================  ==========================================================
Hand-off item                    Release 2.3 against release 2.2
===============================  ==========================================================
pins, outline, partition         unchanged
placement, power grid
partition's views                unchanged, from the same layout
function                         the start pointer's move after an arbitration grant, and
                                 no hold of arbitration with ``EGRESS_RESERVE`` at 64 or
                                 more, as the *Interface* states them
top's LEF                        written from the new layout, with the same pins and
                                 outline
top's Liberty, netlist, GDS,     from the new layout, with 9,300 cells after synthesis
SPEF                             against 9,205
SDC                              unchanged
mean clock arrival               within 0.05 ns of release 2.0's at each level, at both
                                 corners: top -0.019 ns slow and +0.033 ns fast over its
                                 registers
power on the workload            20.12 mW a partition and 86.67 mW in all
===============================  ==========================================================

Time the block again with release 2.3's top views, because the top's paths and hold
margins are not the same as release 2.2's, although every budget still holds.

Release 2.2 against release 2.1
-------------------------------

Release 2.2 is release 2.1 with five faults of the RTL mended (*Release notes*, releases
2.2 and 3.2), and release 3.2 is the same change to the 144 MHz derivative of release
3.1.
Its ports, pin positions, outline, partition placement, power grid, registers and modes
are release 2.1's, and the partition's layout is release 2.1's to the byte (run bp23).
The top is laid out anew (run cs36), so the chip can take release 2.2's views in place
of release 2.1's.

===============================  ==========================================================
Hand-off item                    Release 2.2 against release 2.1
===============================  ==========================================================
pins, outline, partition         unchanged
placement, power grid
partition's views                unchanged, from the same layout
function                         the arbitration order, the reservations' egress rule and
                                 the register port after a switch reset, as the
                                 *Interface* states them
top's LEF                        written from the new layout, with the same pins and
                                 outline
top's Liberty, netlist, GDS,     from the new layout, with 9,205 cells after synthesis
SPEF                             against 8,214
SDC                              the comment of the read data's hold exception alone
mean clock arrival               within 0.05 ns of release 2.0's at each level, at both
                                 corners: top -0.013 ns slow and +0.028 ns fast over its
                                 registers
power on the workload            20.12 mW a partition and 86.54 mW in all
===============================  ==========================================================

After a switch reset, the register port starts a held access 14 ``clk`` cycles later
than release 2.1 did (*Interface*, section "Resets").
Time the block again with release 2.2's top views, because hold margins at its ports
are not the same as release 2.1's, although every budget still holds.

Release 2.1 against release 2.0
-------------------------------

Release 2.1 is release 2.0 with less power on the workload at 128 MHz.
Its function, names, modes, ports, pin positions, outline, partition placement, power
grid and spare cells are release 2.0's, so the chip can take release 2.1's views in
place of release 2.0's without another change.
The layouts of both levels are new, because release 2.1 gates the clock of most
register groups in the RTL.

===============================  ==========================================================
Hand-off item                    Release 2.1 against release 2.0
===============================  ==========================================================
pins, outline, partition         unchanged
placement, power grid
function, registers, modes       unchanged
LEF of both levels               written from the new layouts, with the same pins and
                                 outline
Liberty of both levels           from the new layouts, with new arcs and power
netlist, GDS, SPEF               from the new layouts, with 42 clock gates in a partition
                                 and 63 in the top
SDC                              unchanged
partition's port budgets         unchanged
mean clock arrival               within 0.05 ns of release 2.0's at each level, at both
                                 corners, over all registers and the port registers
power on the workload            20.12 mW a partition and 86.59 mW in all, against
                                 22.74 and 101.68 mW
===============================  ==========================================================

The chip's tree was balanced to release 2.0's views, and every port budget counts from
the mean clock arrival at the block's registers.
Release 2.1 therefore holds that arrival to release 2.0's: each level's flow puts pad
cells between its clock pin and its tree, sizes them and the tree's first cells on the
extracted wires after routing, and each level's clock report judges the routed level
against release 2.0's figures of record r5 within 0.05 ns at both corners.

=================================================  ==================  ==================
Mean clock arrival, slow and fast corner           Release 2.0 (r5)    Release 2.1 (r6)
=================================================  ==================  ==================
partition registers, from its clock pin            1.465, 0.630 ns     1.463, 0.613 ns
partition port registers                           1.446, 0.626 ns     1.445, 0.607 ns
top's own registers, from its clock pin            2.633, 1.132 ns     2.600, 1.176 ns
top's port registers                               2.644, 1.134 ns     2.605, 1.174 ns
=================================================  ==================  ==================

Insertion, skew and the windows in the section "Clocks" change with the new trees, and
record r6 gives release 2.1's figures beside release 2.0's.
The timing views change with the layouts.
Time the block again with release 2.1's Liberty and SPEF, because hold margins at its
ports are not the same as release 2.0's, although every budget still holds.

Release 2.0 against release 1.1
-------------------------------

Release 2.0 keeps every name, mode, port and pin position of release 1.1, and its
outline, partition placement and power grid.
You can therefore place it where release 1.1 stood, and the chip can take the views of
either grade.
The layouts are new, since release 2.0 changes the RTL and the flow builds both levels
afresh.
The flow keeps the partition's core at release 1.0's 1,554.72 x 922.32 um and places
every pin of both levels from release 1.0's routed layout, so the die, the pins and the
partition placement of runs bp17 and cs17 equal release 1.1's.

===============================  ==========================================================
Hand-off item                    Release 2.0 against release 1.1
===============================  ==========================================================
pins, outline, partition         unchanged
placement, power grid
LEF of both levels               written from the new layouts, with the same pins and
                                 outline
Liberty of both levels           from the new layouts
netlist, GDS, SPEF               from the new layouts
SDC                              both modes at 128 MHz as kept in constraints/, and at
                                 115.2 MHz with ``switch_period`` set to 8.68 ns ahead of
                                 the same text
partition's port budgets         one table for each grade, see "Partition budgets"
partition's clock latency        from the new layout, see "Hand-off views"
spare cells                      two spare scan flops with reset in every cluster, see
                                 "Spare cells"
clearing writes                  release 1.1's rule, now in the RTL (*Interface*, section
                                 "Registers")
===============================  ==========================================================

The top's port budgets are the chip's and do not change.
Every budget of the partition and every bound between the two clocks follows from the
switch clock period, so each grade's SDC gives the budgets of its own period.
Time the block with the SDC of the grade that your chip runs.
Both grades rest on the same sign-off run, because the sign-off configurations take the
128 MHz limits ahead of the mission's 115.2 MHz limits, and a limit's period is the
longest that the design may be timed at.

Views
-----

``make views`` builds the layouts of both levels and collects release 2.0's hand-off
views in ``build/handoff/LEVEL/``, with a ``SHA256SUMS`` list of every file.
``make views-beam_port`` and ``make views-cell_switch`` write each level's LEF abstract
and its Liberty for the slow, typical and fast corners from the routed database, each
corner in a session of its own and from an SDC without the driving cells.
The tools that make each view are listed under tools/.

=================  ===============  ======================================================
View               Levels           Notes
=================  ===============  ======================================================
GDS                both             the top's GDS contains the four partitions and all
                                    18 SRAMs; streamed without time stamps
LEF                both             abstract with pins, obstructions and power pins
Liberty            both             slow (1.08 V, 125 C), typical and fast corners, from
                                    the routed layout and its extracted parasitics
netlist            both             routed Verilog, with the SRAMs and partitions as
                                    macros
SPEF               both             extracted parasitics of the routed layout
SDC                both             ``func`` and ``shift`` modes of each grade, in
                                    ``LEVEL_func.sdc`` and ``LEVEL_shift.sdc`` at 128 MHz
                                    as kept in constraints/, and in ``LEVEL_115_func.sdc``
                                    and ``LEVEL_115_shift.sdc``, which set
                                    ``switch_period`` to 8.68 ns ahead of the same text
budgets            ``beam_port``    ``beam_port_budgets.csv`` at 128 MHz and
                                    ``beam_port_115_budgets.csv`` at 115.2 MHz: for each
                                    port pattern and mode, the external delay of the SDC
                                    and the time left inside the partition, written by
                                    ``scripts/budgets.tcl`` from that grade's SDC
=================  ===============  ======================================================

A rebuild from a clean checkout gives the same hand-off files byte for byte: two
rebuilds of the commit that added the GDS setting gave equal ``SHA256SUMS`` lists.
The top's Liberty times the paths between its ports and its own registers with the
partitions inside as given by their Liberty, so it leaves out paths inside a partition;
the flat timing of the *Verification* page covers those.

Hand-off views
--------------

``make views`` adds the files below to the views above, and writes ``MANIFEST.csv``,
which lists every hand-off file with its level, its corner or mode, its purpose and its
SHA-256.
``make handoff`` collects the folder again from views that are already built.

=================================  ===============  ==============================================
File                               Level            Contents
=================================  ===============  ==============================================
``beam_port_clock_latency.csv``    ``beam_port``    shortest and longest clock latency from the
                                                    ``clk`` pin to the registers, by corner, edge
                                                    and clock slew, as the Liberty views give it
``beam_port_sink_latency.csv``     ``beam_port``    earliest and latest clock latency from the
                                                    ``clk`` pin to the registers and SRAMs, midway
                                                    between early and late, at the slow and fast
                                                    corners for clock slews of 0 to 0.8 ns, timed
                                                    on the routed partition
``cell_switch_clock_report.txt``   ``cell_switch``  flat clock insertion and skew at the slow and
and ``.csv``                                        fast corners, for each partition clock pin and
                                                    each SRAM clock pin, and each SRAM's lag
                                                    behind the registers that capture its read
``MANIFEST.csv``                   both             the list of files
=================================  ===============  ==============================================

One SPEF serves all three corners at each level, because the kit's extraction rules
describe one process corner and the flow extracts once.
The corners differ in their Liberty alone.
Note that sign-off takes the slow corner's wires at 1.12 times the extracted capacitance,
which the hand-off SPEF does not include.

In release 1.1, at zero clock slew, the partition's views gave a clock latency of 0.797
to 1.036 ns at the slow corner, 0.512 to 0.670 ns at the typical corner and 0.347 to
0.467 ns at the fast corner, for the rising edge.
Release 2.0's partition is a new layout, so its latency comes with its views in
``beam_port_clock_latency.csv``, and record r5 holds the figures.

``make signoff`` reads the hand-off back with the checks below.
Each check must also reject a bad input, which the case target runs.

==================  ==================================================  ===========================
Check               Passes when                                         Bad input and case target
==================  ==================================================  ===========================
``view-timing``     the setup and hold slack of every port, taken from  slow view with
                    the partition's view, equals that of the            ``scan_out[1]`` 2.5 ns
                    partition's own timing within 10 ps, at the slow,   later,
                    typical and fast corners                            ``view-timing-delayed``
``handoff-timing``  the top's netlist and SPEF, read with the           slow view with the
                    partition's LEF and Liberty from the hand-off in a  ``mod_ready`` arcs 1.0 ns
                    fresh session, give the flow's setup WNS, setup     slower,
                    TNS and hold WNS within 5 ps                        ``handoff-timing-delayed``
``handoff-gds``     every partition and SRAM that the netlists place    GDS with the ``beam_port``
                    stands in the top's GDS with exactly the shapes of  cell emptied,
                    its source layout, layer by layer                   ``handoff-gds-emptied``, and
                                                                        with one Metal2 shape of
                                                                        the pointer SRAM moved by
                                                                        50 nm,
                                                                        ``handoff-gds-moved``
==================  ==================================================  ===========================

In release 1.1 the partition's views agreed with its own timing within 2.0 ps at every
corner, and the read-back gave the flow's +1.249 ns of setup and +0.079 ns of hold
(record r3).

GDS and its renamed cells
~~~~~~~~~~~~~~~~~~~~~~~~~

The GDS merge reads the kit's standard cell and SRAM layouts and, for the top, the
partition's own GDS, which holds the partition's SRAMs again.
When two of these files define a cell of the same name, the merge keeps both and renames
the second by appending ``$N``.
Release 1.0's top GDS holds 274 such copies, among them
``RM_IHPSG13_1P_256x16_c2_bm_bist$1``, the partitions' pointer SRAM.

Release 1.1 began to fold them, and release 2.0 folds its top GDS the same way.
``flow/fold_gds.py`` runs after the top's merge, and folds a copy that equals the cell of
the same name in every layer and datatype, in its labels and in the placement of its
subcells: every reference then points to the original, and the copy is removed.
On release 1.0's top GDS, 212 copies fold: the pointer SRAM, every standard cell, the
router's vias and the SRAM subcells that both SRAM layouts define alike.
62 renames stay, because the kit's ``RM_IHPSG13_1P_512x64_c2_bm_bist`` and
``RM_IHPSG13_1P_256x16_c2_bm_bist`` layouts define these subcells differently:

======================================  =============================  ========================
Cells                                   Layers that differ             Difference
======================================  =============================  ========================
29 ``RSC_IHPSG13`` cells,               Metal1 pin (8/2)               label alignment
``COLDRV13_FILL1C2``,
``DEC_LE_l1empty``, ``DEC_LE_l2empty``
5 ``lvsres_db`` cells                   text (63/0)                    label alignment
``RSC_IHPSG13_CDLYX1``,                 8/2, 8/25, 10/25, 63/0         label alignment
``CDLYX1_DUMMY``, ``DFPQD_MSAFFX2N``
22 bit cell, decoder, control and       GatPoly, Cont, Metal1 to       which subcells draw the
column cells                            Metal4, Via1 to Via3           shapes, and label
                                                                       alignment
======================================  =============================  ========================

In every one of them both definitions have the same flattened shapes and the same label
texts at the same places, so the renames that stay change neither DRC nor LVS.
The fold checks its own output: it compares every flattened layer with its input by XOR,
and the places and count of the labels, and stops on a difference.
Its report, ``build/cell_switch/layout/fold_report.txt``, lists every copy, folded or
kept, with the kit layout that it matches and the layers that differ, and ends with that
comparison.
On release 1.0's top GDS all 38 layers came out unchanged, and ``gds-fold-moved`` holds
the comparison to a partition GDS with one Metal2 shape moved.
Label texts are compared only by the exact comparison that decides each fold, not by the
flattened one.

The read-back (``make handoff-gds``) compares shapes.
Every cell that stands for an SRAM or partition that the netlists place must hold exactly
the shapes of its source layout, layer by layer and through its subcells: the kit's GDS
for an SRAM and the partition's hand-off GDS for ``beam_port``.
A renamed copy counts as its master, and a subcell is known by its name without the
``$N`` suffix and by its contents, so the renames that stay compare correctly.
A missing or unreadable source, or a source without the master's cell, fails the check.
Release 1.0's hand-off GDS passes folded and unfolded, and release 1.1's folded one
passes.

Release 1.1 against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This comparison is release 1.1's, for a chip that still holds release 1.0's views.
The SDC files, the partition's port budgets and its clock latency are the same as release
1.0's, byte for byte, and every other hand-off file differs (``make views`` of both
releases compared file by file).

=======================================  ====================================================
Files                                    Why they differ
=======================================  ====================================================
both netlists                            the spare gates of the ECO are connected, and the
                                         registers' new nets are added
both GDS and SPEF files                  the new wires of the changed nets, and at the top the
                                         folded copies; the SPEF files also carry the coupling
                                         that the new wires add to the nets beside them
``beam_port.lef``, ``cell_switch.lef``   the same pins, shapes and obstructions, with the
                                         supply pins listed first, because the ECO's database
                                         is read from its DEF
Liberty of both levels                   arcs within 1.4 ps of release 1.0's, through the
                                         coupling of the new wires (record eco1)
flat clock report                        arrivals within 1 ps of release 1.0's; where pins
                                         tie for the earliest or latest arrival, another of
                                         them may be named
=======================================  ====================================================

Pins
----

Every signal pin is a shape 0.20 um wide on the die edge that reaches 0.72 um into the
block.
The block's abstract obstructs Metal1 to TopMetal2 over the whole outline, so none of
your wires may cross it, and you reach every pin from outside.
Positions are those of the abstract of record r3, which release 2.0 keeps, measured from
the lower left corner.

==================  ======================================  ==============  ===============================
Group               Pins                                    Edge, layer     Position (um)
==================  ======================================  ==============  ===============================
beam 0 modulator    ``mod0_*`` (35)                         north, Metal4   x 201.02 to 405.70
beam 0 demodulator  ``dmd0_*`` (35)                         north, Metal4   x 1,170.62 to 1,249.54
beam 1 modulator    ``mod1_*`` (35)                         north, Metal4   x 1,805.18 to 2,009.86
beam 1 demodulator  ``dmd1_*`` (35)                         north, Metal4   x 2,774.78 to 2,853.70
beam 2              ``mod2_*``, ``dmd2_*``                  south, Metal4   as beam 0
beam 3              ``mod3_*``, ``dmd3_*``                  south, Metal4   as beam 1
clocks              ``clk``, ``ctl_clk``                    west, Metal3    y 399.4 and 398.6
resets              ``rst_n``, ``ctl_rst_n``                west, Metal3    y 364.1 and 397.7
register port       ``reg_*`` (45)                          west, Metal3    y 364.9 to 397.0, and
                                                                            ``reg_wdata[15:10]`` at y 40.6
                                                                            to 45.0
scan and test       ``scan_en``, ``test_mode``,             west, Metal3    y 328.8 to 363.4
                    ``scan_in[19:0]``, ``scan_out[19:0]``
supply              ``VDD``, ``VSS``                        TopMetal2       straps across the block, see
                                                                            Power
==================  ======================================  ==============  ===============================

That makes 140 pins on the north edge, 140 on the south edge and 91 on the west edge.
The direction, clock and use of each port are given in the *Interface*, section "Top
ports".
Inputs are timed as driven by ``sg13g2_buf_4``, and outputs as loaded with 20 fF.

Clocks
------

``clk`` (7.8125 ns, or 8.68 ns in the 115.2 MHz grade) and ``ctl_clk`` (34.72 ns) enter
on the west edge near the southwest corner.
Inside the block a trunk takes ``clk`` up the west edge row and along the spine to its
centre, and from there a balanced tree reaches the four partition clock pins and the
spine's registers and plan SRAMs.
Each partition has its own tree behind its clock pin, which sits at the middle of its
spine edge.
The top balances its sinks against the partition latency that the partition's Liberty
gives.
``ctl_clk`` reaches only the controller side of the register port in the spine.

Drive both clock pins at least as strongly as ``sg13g2_buf_4``, which the block's
timing assumes at every input.
Insertion is counted from the block's clock pin.

=================================================  ==============  ==============  =======
Figure                                             Slow corner     Fast corner     Limit
=================================================  ==============  ==============  =======
``clk`` insertion, pin to the latest sink          2.227 ns        0.939 ns        5.1 ns
``clk`` earliest sink                              1.750 ns        0.763 ns
``clk`` mean arrival at the registers              1.929 ns        0.851 ns
``clk`` skew over the domain                       0.477 ns        0.176 ns        0.7 ns
``clk`` window in each partition                   0.214 ns        0.106 ns        0.3 ns
``clk`` arrival at the four partition clock pins   0.902 to        0.396 to
                                                   0.940 ns        0.413 ns
partition latency, run bp9                         1.181 ns        0.495 ns
window for your registers on ``clk``               1.527 to        0.239 to
                                                   2.450 ns        1.463 ns
``ctl_clk`` insertion                              0.333 ns        0.153 ns        5.1 ns
``ctl_clk`` skew                                   0.012 ns        0.006 ns        0.7 ns
=================================================  ==============  ==============  =======

The figures are release 1.1's and come from the clock report of record r3, which times
both levels flat on their extracted wires, except the partition latency.
That is the mean arrival at the partition's registers from its clock pin, in the
partition's own sign-off of run bp9 with the pin driven by ``sg13g2_buf_4``.
The spine's registers see the clock about 0.25 ns after the partitions' at the slow
corner, which takes most of the skew.
Sinks are every flop and SRAM clock pin of the domain, 10,881 for ``clk`` and 47 for
``ctl_clk``.
Release 2.0 clocks each SRAM no later than the registers that capture its read, inside
the same windows (*Specification*, section "Clock tree"), and record r5 gives its
figures.
In runs bp17 and cs17 the window in a partition is 0.196 ns at the slow corner.
Release 2.1's figures, beside release 2.0's, are in record c2: insertion 2.649 ns, skew
0.346 ns and a partition window of 0.235 ns at the slow corner in runs bp23 and cs24.

The port budgets count from the mean clock arrival at the block's registers, and they
assume that the modem and controller registers on your side see their clock at that
same time.
If they do not, you must add the difference to the external delays of the
*Specification*, section "Timing budgets".
The skew limit of 0.7 ns covers the whole ``clk`` domain, your registers that exchange
data with the block included.
Such a register must therefore see the clock no earlier than the latest sink less 0.7 ns
and no later than the earliest sink plus 0.7 ns, counted from the block's ``clk`` pin,
which gives the window in the table.

``ctl_clk`` is asynchronous to ``clk``, and the register port is the only crossing.
The block's SDC bounds each path between the two clocks at one switch clock period
without a hold check, 7.8125 ns or 8.68 ns by grade, because each ends on a synchronizer
or on a held register that the synchronized handshake qualifies, and it cuts no other
path between them.
Keep these exceptions when you merge the SDC, and do not declare the two clocks as
asynchronous clock groups, because that would drop the bounds.
In the shift mode both pins carry a 40 ns tester clock, and the same bounds apply.

Timing budgets
--------------

Top ports
~~~~~~~~~

The modem and register ports of the top keep the external delays of the
*Specification*, section "Timing budgets", in the ``func`` mode.
The other ports are constrained as follows.

=============================================  ===========================  ===============
Ports                                          ``func``                     ``shift``
=============================================  ===========================  ===============
modem and register ports                       as in the *Specification*    20 ns outside
``scan_in[18:0]``, ``scan_out[18:0]``          3.5 ns outside, ``clk``      20 ns, ``clk``
``scan_in[19]``, ``scan_out[19]``              3.5 ns outside, ``ctl_clk``  20 ns,
                                                                            ``ctl_clk``
``rst_n``, ``ctl_rst_n``                       at most one switch clock     held released
                                               period from the pin to the
                                               synchronizer, release not
                                               timed
``scan_en``, ``test_mode``                     held at 0                    held at 1
=============================================  ===========================  ===============

The scan ports have no budget of their own and take the demodulator's in the ``func``
mode.
In the ``shift`` mode every port gets half of the 40 ns shift cycle outside.

Partition budgets
~~~~~~~~~~~~~~~~~

You need the partition's views only if you time or verify below the top.
The partition's abstract is 1,564.32 x 929.88 um (run bp9).
It has its 70 modem pins on the outer edge and its other 251 pins on the spine edge,
all on Metal4, obstructs Metal1 to TopMetal1, and has its supply pins on TopMetal1.
The partition is signed off alone against one constraint set, and
``beam_port_budgets.csv`` among the hand-off views lists it port by port at 128 MHz, and
``beam_port_115_budgets.csv`` at 115.2 MHz.
Times are in ns from the mean clock arrival at the partition's registers, and inside is
the period less the delay outside, before the clock uncertainty of 0.26 ns.
In the ``shift`` mode every port keeps its ``func`` delays, against the 40 ns shift
cycle.
The spine ports' inputs change no earlier than 0.2 ns after that arrival and their
outputs take at least 0.2 ns to the top's registers, so the top, not the partition,
carries the hold padding on those paths.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 10 20

   * - Partition ports
     - Outside, 7.8125 ns
     - Inside, 7.8125 ns
     - Outside, 8.68 ns
     - Inside, 8.68 ns
     - Outside is left to
   * - ``dmd_data``, ``dmd_first``, ``dmd_valid`` (in), ``dmd_ready`` (out)
     - 4.0
     - 3.8125
     - 4.0
     - 4.68
     - the chip, plus 0.5 ns for the top's port buffers and wires
   * - ``mod_data``, ``mod_first``, ``mod_valid`` (out), ``mod_ready`` (in)
     - 4.4
     - 3.4125
     - 4.4
     - 4.28
     - the chip, plus 0.5 ns for the top's port buffers and wires
   * - ``xbar_rx_``, ``grant_``, ``slot_sync``, ``cfg_``, ``csr_addr``, ``csr_we``,
       ``scan_in`` (in)
     - 6.6125
     - 1.2
     - 7.48
     - 1.2
     - the top
   * - ``xbar_tx_``, ``voq_``, ``egress_xoff``, ``bod_``, ``csr_rdata``, ``scan_out``
       (out)
     - 6.6125
     - 1.2
     - 7.48
     - 1.2
     - the top
   * - ``rst_n`` (in)
     - 3.906
     - 3.906
     - 4.34
     - 4.34
     - the top's reset register and its wire

The spine ports keep 1.2 ns inside in both grades, and the modem ports keep their delays
outside.
After the uncertainty the modem ports have 3.55 ns in and 3.15 ns out inside the
partition at 7.8125 ns.

The crossbar, planner, status, configuration and counter ports are registered at both
ends.
At 7.8125 ns the 5.4125 ns that they leave between two partitions holds the top's share
of 3.8 ns from pin to pin, the skew, the uncertainty and the OCV, with no margin, as the
*Specification* derives in section "Crossbar margin".
At 8.68 ns they left 6.28 ns, and release 1.1's top took 4.3 ns of it.

One set of budgets holds for the north partitions (R0) and the south ones (MX).
The budgets count at the partition pins from the mean arrival of the partition's own
clock, so they do not depend on where a partition sits.
The south pair is mirrored about the x axis rather than rotated, so every pin keeps its
x position and its edge, and the spine edge faces the spine in both orientations.
The same abstract and Liberty therefore serve all four copies.
The top's 3.8 ns covers its longest crossbar path, from port 1 to port 2 across the
diagonal, in either direction, and the top balances the four partition clock pins
against each other (see Clocks).
Release 1.1's flat timing bore this out, since the worst crossbar paths from north to
south and from south to north in the first table below were nearly equal.
That table is release 1.1's, and record r5 gives release 2.0's flat timing.

==========================================  =============  ===========  =================
Paths                                       Setup, slow    Hold, fast   Source
==========================================  =============  ===========  =================
crossbar, north to north (ports 0 and 1)    +3.303 ns      +1.310 ns    flat timing, r3
crossbar, north to south                    +3.215 ns      +1.323 ns    flat timing, r3
crossbar, south to north                    +3.085 ns      +1.382 ns    flat timing, r3
crossbar, south to south (ports 2 and 3)    +3.612 ns      +1.305 ns    flat timing, r3
partition outputs into the spine            +2.589 ns      +0.175 ns    flat timing, r3
spine into partition inputs                 +1.901 ns      +0.217 ns    flat timing, r3
inside a partition                          +0.608 ns      +0.085 ns    flat timing, r3
both levels flat, worst path                +0.608 ns      +0.022 ns    flat timing, r3
``beam_port`` alone, on its budgets         +0.233 ns      +0.096 ns    sign-off, bp9
``cell_switch`` alone                       +1.248 ns      +0.106 ns    sign-off, cs8
==========================================  =============  ===========  =================

Release 2.0 at 7.8125 ns gave these figures in its release run.

==========================================  =============  ===========  =================
Level                                       Setup, slow    Hold         Source
==========================================  =============  ===========  =================
inside a partition                          +0.157 ns      +0.081 ns    flat timing, r5
both levels flat, worst path                +0.157 ns      +0.081 ns    flat timing, r5
``beam_port`` alone, on its budgets         +0.137 ns      +0.078 ns    sign-off, bp17
``cell_switch`` alone                       +0.495 ns      +0.120 ns    sign-off, cs17
==========================================  =============  ===========  =================


Flat timing across both levels on extracted wires is the reference for sign-off.
The top's own sign-off times the partitions by their Liberty, which leaves out the paths
inside a partition, so its figure is an estimate.
In release 1.1 the partition's port registers sat within 0.108 ns of the mean clock
arrival that the budgets count from, against 0.5 ns allowed (sign-off of run bp9).
Release 1.1's worst flat hold path, +0.022 ns at the fast corner, ran from the top's
``scan_in[16]`` port to the first flop of chain 16 on its budget of 0 ns outside.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal.
The SRAM array supply (``VDDARRAY``) is joined to ``VDD`` inside the block.

=================  ===========================================================
Level              Grid and supply pins
=================  ===========================================================
``beam_port``      Metal1 rails, upright TopMetal1 straps, level Metal5 straps
                   over the standard cells, and Metal5 straps over each SRAM.
                   The supply pins are the TopMetal1 straps.
``cell_switch``    Metal1 rails, upright TopMetal1 and level TopMetal2 straps,
                   and Metal5 straps over both plan SRAMs joined to
                   TopMetal1. The supply pins are the TopMetal2 straps.
=================  ===========================================================

The top joins each partition where its TopMetal2 straps cross the partition's TopMetal1
supply pins, through the vias between the two layers.
Its TopMetal1 straps are cut over the partitions, which obstruct that layer.

The top's supply pins are 31 ``VDD`` and 30 ``VSS`` straps on TopMetal2, each 2.2 um
wide, that run level across the block from x 4.8 to 3,254.4 um.
Each net repeats every 75.6 um, and the two nets alternate 37.8 um apart.
TopMetal2 is the kit's top metal and the block obstructs every layer below it, so you
join your grid to the ends of these straps at the east and west edges, on TopMetal2.

The specification limits the static IR drop to 3% per rail.
Because the drops of the two levels add, each level is given 1.5%, and each level's
drop is computed with ideal supplies at its own supply pins.

======================================  =====================  ======================
Figure                                  ``beam_port`` (bp9)    ``cell_switch`` (cs8)
======================================  =====================  ======================
share of the 3% limit                   1.5%                   1.5%
worst static drop, ``VDD``              0.066% (0.791 mV)      0.074% (0.891 mV)
worst static drop, ``VSS``              0.056% (0.677 mV)      0.071% (0.854 mV)
sum of the two levels' worst drops      0.140%, IR sum check
power on the workload, typical corner   20.93 mW               93.09 mW with the
                                                               partitions
average current at 1.2 V                17.4 mA                77.6 mA with the
                                                               partitions
======================================  =====================  ======================

The figures are release 1.1's, from the sign-off runs of record r3, and the sum is that
of the project's IR sum check in the same record.
Release 2.0 keeps the grid, and record r5 gives its figures.
Release 2.1 keeps it too, and takes 20.12 mW a partition and 86.59 mW in all on the
workload at 128 MHz, with a static drop of 0.109% in the partition and 0.110% at the top
(runs bp23 and cs24, record r6).
The drop in your grid up to the top's TopMetal2 straps is not part of these figures, and
you must budget it on the chip side.
The power comes from the ``test=workload`` bench run at full line rate on all four ports,
with activity from a simulation without cell delays, so glitch power is left out.

Reset sequencing
----------------

``rst_n`` resets the switch domain and ``ctl_rst_n`` the controller domain.
Both are asserted asynchronously and released through synchronizers inside the block,
so you may assert and release them in any order and at any time, with no timing
relation to either clock.
Keep both asserted until the clocks are stable after power-up.

While the switch domain is in reset, ``dmd<b>_ready`` and ``mod<b>_valid`` are low, so
no word moves on a modem bus, and ``reg_ack`` falls within three ``ctl_clk`` cycles and
stays low.
The top and all four partitions leave the switch reset in the same ``clk`` cycle, and
``dmd<b>_ready`` rises at the first edge after it.
The outcome of each reset alone, and of an access caught by a reset, is given in the
*Interface*, section "Resets".

After a switch reset
~~~~~~~~~~~~~~~~~~~~

All registers return to their reset values.
The switch, the ports and the allocator are enabled, so traffic flows at once, but the
requests are zero and frame 0 runs without reservations.
If the controller uses other values than the reset values, it must write ``CONTROL``,
``LOW_THRESHOLD``, ``EGRESS_RESERVE`` and the ``REQUEST`` entries again.
It can read ``ID`` (0x5053) to see that the block answers.
Counters restart from zero.
An access whose request was pending during the reset is performed after it, on the
reset values.

After a controller reset
~~~~~~~~~~~~~~~~~~~~~~~~

A controller reset alone leaves traffic, counters and configuration untouched.
A write in progress may or may not have been performed, because it completes only if
its request had already reached the switch domain.
The controller must therefore read back the register that it was writing, and write it
again if the value is wrong.
``reg_ack`` is low after the reset, and the next request may be raised in the first
``ctl_clk`` cycle after the reset ends.

In test mode
~~~~~~~~~~~~

While ``test_mode`` is high the reset synchronizers are bypassed, so the tester drives
both resets straight from the pins.
Hold both resets released while the chains shift, as the ``shift`` constraints assume.

Modes and scan
--------------

=========  ===========  =============  =========================
Mode       ``scan_en``  ``test_mode``  Clocks
=========  ===========  =============  =========================
``func``   0            0              ``clk`` 7.8125 ns, or
                                       8.68 ns at 115.2 MHz,
                                       ``ctl_clk`` 34.72 ns
``shift``  1            1              both 40 ns (25 MHz)
=========  ===========  =============  =========================

Hold ``scan_en`` and ``test_mode`` low in the mission mode.
Capture runs with ``scan_en`` low and ``test_mode`` high at the shift clock.
Its paths are the functional paths, which ``func`` times at the switch clock period, and
the reset bypass, through which the tester drives the resets from the pins.
No separate capture mode is constrained.

Scan is full, with 20 chains at the top ports, and each chain stays in one clock domain.
Clock gates pass the clock while ``scan_en`` is high.

=============  =========================  ===========  ======================  ==============
Chains         ``scan_in``, ``scan_out``  Clock        Flops                   Length, each
=============  =========================  ===========  ======================  ==============
0 to 3         bits 3:0                   ``clk``      port 0                  588
4 to 7         bits 7:4                   ``clk``      port 1                  588
8 to 11        bits 11:8                  ``clk``      port 2                  588
12 to 15       bits 15:12                 ``clk``      port 3                  588
16 to 18       bits 18:16                 ``clk``      top                     485
19             bit 19                     ``ctl_clk``  top, controller side    47
=============  =========================  ===========  ======================  ==============

Port p uses ``scan_in[4p+3:4p]`` and ``scan_out[4p+3:4p]``, which pass through the top
to the partition's own ``scan_in[3:0]`` and ``scan_out[3:0]``.
The lengths are those of the scan check of record r3, which shifted a pattern through
every chain of the final netlists of both levels, 1,280 shifts with ``scan_en`` and
``test_mode`` high, and found each pattern out after exactly the chain's length.
The chains shift in parallel, so a full load of the 10,910 scan flops takes 588 shifts,
23.52 us at 25 MHz.
Chains are stitched in placement order, so their lengths can change from one layout run
to the next.
The lengths above are release 1.1's, and record r5 gives those of release 2.0's layouts.
No test patterns have been generated for the block, so its fault coverage is not known.

Fill and density
----------------

Both levels are delivered without metal or active fill, and only the standard-cell rows
carry filler cells.
The kit's density rules were therefore not run at either level, and the chip's assembly
must do the following:

1. Fill Activ, GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2 over the whole die,
   inside the block's outline as well, on the merged GDS. A fill step that reads the
   block's abstract sees every layer obstructed and leaves the block empty.
2. Bring every 800 x 800 um window within the kit's local density rules (AFil.g2,
   AFil.g3, MFil.h and MFil.k) and the die within its global ones. Many such windows lie
   wholly inside the block, and only fill inside it can bring them into range.
3. Run the kit's density rules on the filled chip.
4. Extract the block again with the fill in place and repeat the flat timing. Fill adds
   capacitance that the delivered SPEF does not hold, and the partition's setup slack on
   its budgets at 7.8125 ns is +0.173 ns (run bp23, record r6).

The block sets no keep-out outside its outline, and its GDS holds no fill-exclusion
layer.
Fill inside the outline must keep the kit's spacing to every shape of the block, the
SRAM macros included.
The block's own density has not been measured against the rules.

Spare cells
-----------

Both levels hold spare clusters for metal-only changes.
The flow fixes them on legal sites at the end of global placement, once the registers
have settled, so that every register has a cluster within 150 um of its centre.
It picks the sites to cover each register within 140 um, because detailed placement
still moves registers by a few microns, and it checks the 150 um both at the end of
global placement and after detailed placement.
Each cluster holds 11 gates, two scan flops with reset and three tie cells in two rows,
the gates and ties in one and the flops in the row above.

====================  =====  ============================================================
Cell                  Count  Use
====================  =====  ============================================================
``sg13g2_inv_2``      2      inversion, small buffering
``sg13g2_nand2_2``    2      two-input NAND
``sg13g2_nor2_2``     2      two-input NOR
``sg13g2_a21oi_2``    1      AND-OR invert
``sg13g2_o21ai_1``    1      OR-AND invert
``sg13g2_mux2_2``     1      two-input mux
``sg13g2_xor2_1``     1      XOR
``sg13g2_buf_4``      1      buffering a longer or heavier net
``sg13g2_sdfrbpq_1``  2      a register bit, a pipeline stage or a state bit
``sg13g2_tielo``      3      ties the gates' inputs and the flops' D low, at most eight
                             inputs each
====================  =====  ============================================================

The counts below are those that the global placement stage printed for release 2.0's
layouts, runs bp17 and cs17.
A new placement of either level may give more or fewer clusters.

========================  ========  =====  =====  =========  ==========  ==================
Level                     Clusters  Gates  Flops  Tie cells  Area        Share of the cell
                                                                         area
========================  ========  =====  =====  =========  ==========  ==================
``beam_port``             30        330    60     90         8,383 um²   3.55%
``cell_switch``           19        209    38     57         5,309 um²   2.98%
========================  ========  =====  =====  =========  ==========  ==================

The share is that of the function's own cells after global placement, 236,153 um² in the
partition and 178,147 um² at the top (runs bp17 and cs17).
Cell by cell, each level holds these spares.

====================  ======================  ======================
Cell                  Each partition          Top
====================  ======================  ======================
``inv_2``             60                      38
``nand2_2``           60                      38
``nor2_2``            60                      38
``a21oi_2``           30                      19
``o21ai_1``           30                      19
``mux2_2``            30                      19
``xor2_1``            30                      19
``buf_4``             30                      19
``sdfrbpq_1``         60                      38
====================  ======================  ======================

Release 1.1 used six spare gates of release 1.0 (record eco1).
Release 2.0 holds that change in its RTL and places new clusters, so all of its spares
are free.

Spare flops
~~~~~~~~~~~

The spare flops are ``sg13g2_sdfrbpq_1``, the scan flop with reset that the flow's scan
swap uses for the function's registers.
Their D input is tied low, and they carry no dont-touch, so that the tree builder takes
them as sinks of the ``clk`` tree.
Each flop takes ``clk``, the switch reset and ``scan_en`` from the branch of its nearest
register.
The switch reset is ``rst_n`` in the partition and the synchronized switch reset of the
``clk`` registers at the top.
The flops join the ``clk`` scan chains like any other register, so the chains stay
balanced within one flop and the top's chain 19 on ``ctl_clk`` holds none of them.
The chain check and the scan shift simulation cover them, and the equivalence checks
prove that they have no effect while ``scan_en`` is 0; the partition's proof starts from
two clock ticks of ``rst_n`` low, since the flops have no partner in the RTL.

With the gates of the same cluster, a flop supports these changes.

============================  ===============================================================
Change                        How the spares make it
============================  ===============================================================
A new register bit            the flop's D from the new next state, built of spare gates
A pipeline stage on one bit   the flop cut into the net, so that the bit arrives one cycle
                              later
A state bit                   the flop with the cluster's mux holding its value, and set or
                              clear terms from the other gates
============================  ===============================================================

A spare flop resets to 0 on the switch reset and runs on the ungated ``clk``.
A bit that must reset to 1 therefore takes an inverter at D and one at Q, and a register
with an enable takes the mux as its hold loop.
A change on the ``ctl_clk`` side of the top's register port has no spare flop, and a
change of more than two bits in one place takes the flops of neighbouring clusters.
When a change uses a flop, only its D pin and the loads of its Q change.
The flop keeps its clock, reset, scan enable and scan link, so the chains and their
lengths stay as they are.

Spare instances are named ``spare_C_N`` (cluster C, gate N), ``spare_C_flop_K`` and
``spare_C_tie_K``, their tie nets ``spare_C_low_K``, and the outputs of unused gates are
left open.

A metal-only change is made with the ECO stage scripts of the flow (``flow/eco_*``), as
release 1.1's was.
Release 1.1's make include, change lists and sign-off configurations of its ECO stand in
its commit, 010ee74, and the first change on release 2.0 brings back files of the same
form.

1. Write the RTL change as a patch in eco/, and synthesize the patched copy, which is the
   reference of the equivalence checks.
2. Write the gate-level change as a change list (``eco/LEVEL.changes``): each spare used,
   its function, the nets of its pins and the RTL line that it implements, and the
   release's nets that it reads, each held to its driver. Pick the cluster nearest the
   registers that the change touches (``spare_C_N`` by location in the DEF).
3. The ECO stage edits the routed database, routes the changed nets with every other wire
   held, and writes ``build/LEVEL/eco/final.odb`` and its DEF, netlist and SPEF.
4. Prove the netlist equal to the patched RTL, and run the
   level's ECO sign-off configuration, whose ``frozen`` table holds the base layers, pins,
   outline, clock tree and every routing layer but the changed nets to the release.

The ECO stage takes a gate as free while every input is tied low and its output is open,
and a flop while its D input is tied low.
A change list gives a flop a new net at D alone.
A change that reads the flop's Q adds loads to its scan chain net, which
``pin_net spare_C_flop_K Q`` names in the list, so the chain keeps the flop.
The ECO stage (``flow/eco.mk`` and the scripts that it names) stays in the tree but is
not part of the build of releases 2.2 and 3.2, whose layouts come from new runs.
At commit 754de89, ``make eco-trial`` runs a trial change of this kind on the routed
partition in ``ECO_BASE`` (``build/beam_port/layout`` by default), and
``make signoff-eco-trial`` judges it with ``signoff/beam_port_eco.toml`` (record eco2).
To use the stage on a later release, include ``flow/eco.mk`` in the Makefile again.

The 144 MHz derivative
----------------------

Release 3.0 adds a second block beside release 2.1, for a chip that runs the switch clock
at 144 MHz (6.944 ns), and release 3.1 lays it out again on a smaller die.
Its module, ports, function, registers and modes are those of the 128 MHz product of the
same commit, so the chip's connections and the controller's software stay as they are.
Its outline, pins and views are its own, so you cannot put it in place of release 2.1
without a new floorplan and new timing of the chip.
The *Specification* describes it in section "The 144 MHz derivative".
The figures below come from release 3.1's release run, record r8, on runs bp43 of the
partition and cs31 of the top.
Releases 3.2, 3.3 and 3.4 keep release 3.1's outline, pins, partition layout and power
grid, and lay out the top anew for the mends of the RTL (runs cs37, cs41 and cs44), with
the figures given in the *Release notes*.

==================================  ==========================================================
Hand-off item                       Derivative against release 2.1
==================================  ==========================================================
ports and function                  unchanged, with the same names, modes and registers
outline                             3,607.68 x 2,305.80 um (1.56:1), against 3,259.20 x
                                    2,222.64 um
pins                                on the same edges, at the positions of the derivative's
                                    LEF
power grid                          the same layers and supply pins, across the new outline
GDS, LEF, Liberty, netlist, SPEF    from the derivative's layouts, with 30 SRAMs
SDC                                 both modes at 6.944 ns, and no SDC of a slower grade
partition's port budgets            at 6.944 ns, with new crossbar shares (see below)
mean clock arrival                  the derivative's own, not held to release 2.0's
power on the workload               21.42 mW a partition and 92.24 mW in all at 144 MHz, with
                                    no goal
==================================  ==========================================================

Changes from release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~

A chip built on release 3.0's views must take release 3.1's in full: the outline, the
pins and the clock latency all move, while ports, function and budgets at the top stay.

=============================  ================================  ================================
Item                           Release 3.0 (r7, bp40 and cs28)   Release 3.1 (r8, bp43 and cs31)
=============================  ================================  ================================
die                            3,607.68 x 2,404.08 um, 1.50:1    3,607.68 x 2,305.80 um, 1.56:1
partition, below the top       1,738.56 x 1,020.60 um            1,738.56 x 971.46 um
modem pins, north edge         on the north edge                 98.28 um lower with the edge,
                                                                 and up to 231.36 um along it
modem pins, south edge         on the south edge                 up to 231.36 um along it
clocks, resets, register port  on the west edge at the           unchanged, within 0.84 um
and scan                       southwest corner
``clk`` insertion, slow/fast   2.827 / 1.246 ns                  2.242 / 1.018 ns
``clk`` mean at the registers  2.599 / 1.152 ns                  2.110 / 0.955 ns
partition's crossbar shares    1.0 ns out, 0.9 ns in             1.0 ns out, 1.2 ns in
views                          record r7's                       every file new (record r8's
                                                                 manifest)
=============================  ================================  ================================

Below the top, every partition pin but ``clk`` and ``test_mode`` moved along its edge:
``voq_``, ``grant_`` and ``slot_sync`` up to 550 um east toward PR, which now stands in
the east column, and the modem pins on the outer edge 49.14 um lower with it.
The partition's clock latency from its pin to its registers is 1.145 to 1.381 ns at the
slow corner and 0.496 to 0.600 ns at the fast corner, against release 3.0's 1.161 to
1.452 ns and 0.490 to 0.622 ns, whose latest registers were the crossbar receive
registers behind their own clock buffers.

Outline and pins
~~~~~~~~~~~~~~~~

You place the derivative as a macro of 3,607.68 x 2,305.80 um (8,318,589 um²).
Its pins keep release 2.1's edges: the modem buses of beams 0 and 1 on the north edge and
those of beams 2 and 3 on the south edge, each beside its partition, and the clocks,
resets, register port and scan ports on the west edge at the southwest corner.
That makes 140 pins on the north edge, 140 on the south edge and 91 on the west edge.
The flow places them from these edge constraints on the new outline, so take their
positions from the derivative's ``cell_switch.lef``, not from the table in "Pins".
The abstract obstructs every layer over the outline, and the supply pins are TopMetal2
straps across it, as in release 2.1.

Below the top, each partition has its crossbar pins on the half of its spine edge that
faces the die's middle, and the east partitions are mirrored about the y axis (port 1 MY
and port 3 R180).
One abstract and one Liberty of the partition therefore serve all four copies.
The partition's abstract is 1,738.56 x 971.46 um, which you need only if you time or
verify below the top.

Clock latency
~~~~~~~~~~~~~

``clk`` and ``ctl_clk`` enter on the west edge as in release 2.1, and the trunk, the tree
to the four partition clock pins and each partition's own tree keep their structure.
The top's repair after routing would give each partition clock pin buffers of its own
until the partitions' registers are within 0.1 ns of the spine's mean, and in run cs31 it
gave none (record c5).

=================================================  ==========================  ==========================  =======
Figure                                             Slow corner                 Fast corner                 Limit
=================================================  ==========================  ==========================  =======
``clk`` insertion, pin to the latest sink          2.242 ns                    1.018 ns                    5.1 ns
``clk`` earliest sink                              1.961 ns                    0.893 ns
``clk`` mean arrival at the registers              2.110 ns                    0.955 ns
``clk`` skew over the domain                       0.281 ns                    0.125 ns                    0.7 ns
``clk`` window in each partition                   0.236 ns                    0.104 ns                    0.3 ns
partition latency, earliest to latest register     1.145 to 1.381 ns           0.496 to 0.600 ns
=================================================  ==========================  ==========================  =======

The figures come from the flat clock report of record r8, which the
hand-off holds as ``cell_switch_clock_report.txt``, and the partition latency from the
partition's sink latency table of run bp43, at a clock slew of 0.
The port budgets count from the mean arrival at the block's registers, and your registers
that exchange data with the block must see the clock within the window that "Clocks"
derives from the 0.7 ns skew limit.
The derivative's mean arrival is not release 2.1's, so balance the chip's tree to the
derivative's views.

Budgets at 6.944 ns
~~~~~~~~~~~~~~~~~~~

The top's modem and register ports keep the chip's external delays of the
*Specification*, section "Timing budgets", and the other top ports are constrained as in
"Timing budgets" above.
The resets and the register port's crossings are bounded at one switch clock period,
6.944 ns.

Below the top the partition's budgets are these.
Times are in ns from the mean clock arrival at the partition's registers, and inside is
the period less the delay outside, before the clock uncertainty of 0.26 ns.
``beam_port_budgets.csv`` among the derivative's hand-off views lists them port by port.

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 30

   * - Partition ports
     - Outside, 6.944 ns
     - Inside, 6.944 ns
     - Outside is left to
   * - ``dmd_data``, ``dmd_first``, ``dmd_valid`` (in), ``dmd_ready`` (out)
     - 4.0
     - 2.944
     - the chip, plus 0.5 ns for the top's port buffers and wires
   * - ``mod_data``, ``mod_first``, ``mod_valid`` (out), ``mod_ready`` (in)
     - 4.4
     - 2.544
     - the chip, plus 0.5 ns for the top's port buffers and wires
   * - ``xbar_rx_`` (in)
     - 5.744
     - 1.2
     - the top
   * - ``xbar_tx_`` (out)
     - 5.944
     - 1.0
     - the top
   * - ``grant_``, ``slot_sync``, ``cfg_``, ``csr_addr``, ``csr_we``, ``scan_in`` (in)
     - 5.744
     - 1.2
     - the top
   * - ``voq_``, ``egress_xoff``, ``bod_``, ``csr_rdata``, ``scan_out`` (out)
     - 5.744
     - 1.2
     - the top
   * - ``rst_n`` (in)
     - 3.472
     - 3.472
     - the top's reset register and its wire

A crossbar path takes 1.0 ns in the source partition, at most 3.3 ns in the top from pin
to pin and 1.2 ns in the destination, and with the 0.55 ns window, the uncertainty and
about 0.62 ns of OCV it takes 6.93 ns of the 6.944 ns period.
Flat timing of record r8 gives the top 2.790 ns at most.

Views
~~~~~

``make PRODUCT=144 views`` builds both levels of the derivative and collects its hand-off
views in ``build/144/handoff/LEVEL/``, with ``MANIFEST.csv`` and ``SHA256SUMS``.
The files are those of release 2.1 (see Views and Hand-off views), with these
differences:

* ``LEVEL_func.sdc`` and ``LEVEL_shift.sdc`` are written at 6.944 ns, the committed text
  with ``switch_period`` and, in the partition's, the crossbar shares set ahead of it.
  There is no ``LEVEL_115_`` SDC and no ``beam_port_115_budgets.csv``.
* ``beam_port_budgets.csv`` gives the budgets at 6.944 ns.
* The top's GDS holds the four partitions and all 30 SRAMs.

``make PRODUCT=144 signoff`` reads the hand-off back with the checks of "Hand-off views".

Known weaknesses and open items
-------------------------------

An item that names runs bp23 and cs24 or records r6 and c2 gives release 2.1's figures,
one that names runs bp40 and cs28 or records c4 and r7 concerns the 144 MHz derivative's
release 3.0, one that names runs bp43 and cs31 or records c5 and r8 its release 3.1,
one that names runs cs36 and cs37 or record r9 releases 2.2 and 3.2, one that names runs
cs41 and cs42 or record r10 releases 2.3 and 3.3, one that names runs cs44 and cs45 or
record r11 releases 2.4 and 3.4, and one that names records r3 or eco1 was found in
release 1.0 or 1.1 and still stands.

.. list-table::
   :header-rows: 1
   :widths: 46 32 22

   * - Item
     - State
     - Recorded in
   * - An input that another grant of the slot took keeps its turn at the output, but the
       next inputs in order win the output meanwhile. With ports 0 and 1 sending to beam 1
       at full rate and port 3 to beams 1 and 2 in turn, output 1 carries 375, 188 and 187
       cells from ports 0, 1 and 3 in 12,000 cycles, where each asks for at least 250.
     - open: every input with a backlog gets its turn and no head expires, as the
       Interface's grant rules state, but the shares are not equal
     - record r11; *Verification*, section "Benches of the grant rules and the register
       port"
   * - An input whose reservation takes it in every slot in which another output is free
       gets no turn at that output, and its heads for it expire. With output 1 reserved
       for port 3 in 128 slots a frame and output 3 arbitrated only in those slots, port
       3 counts 6 expiries of its 43 cells for beam 3 by frame 10 in ``held_turn_tb``.
     - open: the reservation is served first, as the Interface's grant rules state
     - record r11; *Verification*, section "Benches of the grant rules and the register
       port"
   * - The order of the outputs moves after every slot, so an input that two outputs want
       can serve one of them twice in a row while the other output waits with its start
       pointer on that input. No cell is lost. ``shared_input_tb``, which asks for strict
       turns between such outputs, fails in 2 of its 800 random patterns at both periods,
       with 3 cells against its bound of 2.
     - as designed: no requirement asks for strict turns; the bench stays outside
       ``make unit-tests``
     - record r10; *Verification*, section "Benches of the grant rules and the register
       port"
   * - At 128 MHz the crossbar budget adds up to 7.81 ns of the 7.8125 ns period, and
       each level must hold its own share.
     - The partition's sign-off on its 1.2 ns budgets keeps +0.173 ns (run bp23) and the
       top's +0.112 ns (run cs24). Flat timing of record r6 finds 3.356 ns in the top on
       the worst pair (port 3 to port 0) and at most 3.523 ns on any pair (port 2 to
       port 0), against 3.8 ns.
     - *Specification*, "Crossbar margin"
   * - At 7.8125 ns a 512x64 read leaves about 0.2 ns for the wire from the pins to its
       capture register, and no logic fits.
     - Every read is captured at the pins, and the worst (``A_DOUT[49]`` of the ES into
       the read buffer, in each partition) keeps +0.170 ns in flat timing of record r6.
     - *Specification*, "SRAM read slack"
   * - In release 3.0 of the 144 MHz derivative a crossbar receive register's 0.9 ns
       budget left about 0.09 ns of setup and hold slack together, and rested on clock
       buffers of its own that the sign-off command does not see.
     - Closed in release 3.1: the receive share is 1.2 ns and the top's 3.3 ns, and the
       receive registers are clocked by the tree alone, with +0.223 ns of setup and
       +0.186 ns of hold on the flow's extracted wires (run bp43).
     - record c5
   * - In release 3.0 routing made the spine's registers up to 0.2 ns later than the
       top's global routes foretold, and the top clocked each partition pin through two
       buffers that its repair after routing added.
     - The cause was the wire estimate, which priced Metal5 and TopMetal1 a third low on
       the clock trunk. The top now estimates from the kit's extraction rules, and the
       spine moves 0.038 ns from the global routes to the extracted wires (run cs31),
       most of the rest from the coupling of long Metal5 trunk nets. The buffering step
       stays as a guard and added no buffer in cs31.
     - record c5
   * - Release 3.0's partition was 49.4% utilized, under the specification's 52%, and
       the floorplan check passed it with 3 points of tolerance.
     - Closed in release 3.1: PR moved under IB1, and the partition is 51.9% utilized by
       the sign-off figures (run bp43). The check holds the derivative to one point, and
       fails release 3.0's floorplan.
     - record c5
   * - Release 3.0's bound of 6.3 ns on the top's crossbar paths through the views let
       the top's share reach about 4.8 ns, not the 3.4 ns that its settings stated;
       release 3.0's 2.519 ns met 3.6 ns without the bound holding it.
     - The bound is 4.7 ns in release 3.1, about 3.2 ns for the top, and flat timing
       judges the share against 3.3 ns: 2.790 ns at most (run cs31). The bound is a flow
       step that the sign-off command does not see.
     - record c5
   * - Release 2.1's frozen stack leaves IB1's pins 30.24 um of rows outside the keep-outs
       where IB1 overlaps IB0 in x, and ES's pins none where ES overlaps IB1, under the 60
       um that release 3.1 counts in rows.
     - Open. Release 2.1's layouts stay as they are, and the floorplan check judges them
       by the older test, no macro within two halos of a pin edge, and prints their rows.
       Their reads meet with +0.170 ns at worst (record r6).
     - record c5
   * - No flow step guarded the clock window over the partitions and the spine, which an
       SRAM driven from the net ahead in a partition can widen.
     - Closed in release 2.1: the top's flow checks both ends of the 0.55 ns window and
       the 5.1 ns insertion with each partition's earliest and latest latency from its
       views (``make clock-window``), after the tree and at its last stage.
     - *Design review*, rows 31 and 23 of the release 2.1 plan
   * - The 256x16 SRAMs were scheduled and held to a lag of 0 like the 512x64 ones.
     - Closed in release 2.1: they are moved only under 0.4 ns of read slack on the global
       routes, and the clock report holds their read slack to 0.3 ns.
     - *Design review*, row 32
   * - Release 2.1's mean clock arrival at the top's registers misses release 2.0's by
       -0.03 ns at the slow corner and +0.04 ns at the fast one, inside the 0.05 ns that
       the clock report allows. A pad moves the fast corner less than half as far as the
       slow one, so the two cannot both come nearer.
     - Passes; figures in record r6.
     - *Specification*, "Clock tree"
   * - The top's share of a crossbar path is held by flow steps that the sign-off command
       does not see: the 6.4 ns bound in setup repair, and the crossbar cells left alone
       while sizing for power. Flat timing judges it against 3.8 ns.
     - At most 3.523 ns in record r6.
     - record c2
   * - Flat hold at the fast corner is +0.021 ns, at the demodulator data inputs of a
       partition, against +0.081 ns in release 2.0.
     - Passes.
     - record r6
   * - Sign-off's extraction split one partition net's RC tree where two of the router's
       paths start at one point, although the routing check and the flow's own
       extraction found it whole. The repair stage after routing gives that net's scan
       load a buffer of its own.
     - Worked round for that net. Another layout can meet the same split, which the
       sign-off command's parasitics check reports.
     - record c2
   * - Release 2.1's layouts have 35 spare clusters in a partition and 23 at the top, where
       release 2.0's had 30 and 19, because the clusters are placed to cover every
       register of the new placement within 150 um. Each cluster is release 2.0's.
     - As built.
     - record c2
   * - The ECO stage took a spare as free only with every input tied and its output open,
       which no spare flop is.
     - Closed; a flop is free while its D is tied, and a trial change on a spare flop
       passes the ECO sign-off checks (record eco2).
     - *Design review*, row 34
   * - The egress read buffer has five entries where the plan named four.
     - Five keep the line rate, a cell every 16.00 cycles, where four gave one every 18.08
       cycles.
     - *Specification*, "Read buffer"
   * - A reserved queue whose head is a multicast cell can lose a reserved slot when
       another output of that cell was granted in the slot before, because a queue is
       barred in the slot after its grant.
     - Allowed by the *Specification*. ``test=reservation`` checks it, and the partition
       port monitor counts 4 such slots in that run.
     - *Design review*, row 21
   * - Request tables that fill one slot parity to 128 slots leave one slot unserved in
       one flow (59 of 60).
     - As the *Interface* states. ``test=reservation`` fills a parity to 112 and to 128
       slots and checks both outcomes.
     - *Design review*, row 22
   * - A queue-order failure after a switch reset, seen once on the partition's netlist.
     - Ruled out: it came from a testbench version that was never committed, and 76
       gate-level runs from random starts and reset phases passed.
     - record h1
   * - Surviving mutants: 6 of the partition's draw and 6 of the top's in release 1.1's
       runs, all of them survivors of release 1.0.
     - Each has an answer: two are seen by the partition port monitor, one by
       ``test=backlog``, added after release 1.0, and the others have a reason that no
       test at the ports can see them.
     - *Verification*, "Surviving mutants"
   * - Behaviour that the testbench does not check: the exact cycle in which two requests
       meet, an injection against a write of the same register, ``POINTER_RESTARTS`` and
       ``FULL_DROPS`` past 32. The grant rules are checked by the partition port monitor
       outside the sign-off bench, so they draw no mutant.
     - Not checked, each with its reason.
     - *Verification*, "What the testbench does not check"
   * - Uncovered code: the plan store's swap-miss count and its clearing and a few egress
       and idle branches.
     - Uncovered, with both levels above the 90% bar.
     - *Verification*, "Results"
   * - The restart after a double pointer error has no specified bound; one gate-level
       start took 8,830 cycles.
     - The bench waits up to 20,000 cycles.
     - *Verification*, "Results"
   * - Release 1.1's worst flat hold path, from the top's ``scan_in[16]`` to the first flop
       of chain 16, keeps +0.022 ns at the fast corner on its budget of 0 ns outside.
     - Passes.
     - record r3
   * - Metal and active fill, and the kit's density rules.
     - Not done and not checked.
     - "Fill and density" above
   * - Timing with fill in place.
     - Not checked.
     - "Fill and density" above
   * - Release 1.1's top GDS keeps 62 renamed SRAM subcells (``NAME$1``) that the kit's
       two SRAM layouts define differently.
     - Release 1.1 folds every other copy, and release 2.0 folds its GDS the same way. The
       62 have the same flattened shapes and labels, and the read-back compares shapes.
     - "GDS and its renamed cells" above
   * - The restart sticky bit, ``SCRUB_COUNT`` and ``SWAP_MISSES`` keep an event that
       meets a clearing write, which only unit benches of their modules place in one
       cycle. The port counters 0 to 15 keep release 1.0's rule, under which the clearing
       write wins.
     - As the *Interface* states. The unit benches run in continuous integration and in
       ``make signoff``, each with a bad input that restores release 1.0's rule.
     - *Verification*, "Unit benches of the clearing writes"
   * - The top's DRC and LVS take the partitions as black boxes, on the strength of the
       partition's passing run on the same GDS. The kit's SRAMs are black boxes at both
       levels.
     - Not checked inside the black boxes.
     - record r3
   * - IR drop is static, with ideal supplies at each level's pins.
     - Dynamic drop not analysed.
     - sign-off runs of record r3
   * - Power is at the typical corner, from a simulation without cell delays.
     - An estimate without glitch power.
     - sign-off runs of record r3
   * - The crossing check is structural. Pulse widths and the stability of held data are
       left to the testbench, and the shift mode is not searched.
     - Left to the bench runs.
     - sign-off runs of record r3
   * - No capture mode is constrained, and no test patterns have been generated.
     - Fault coverage not known.
     - "Modes and scan" above
