Release notes
=============

Releases 2.4 and 3.4
--------------------

Releases 2.4 and 3.4 mend the arbitration of releases 2.3 and 3.3, in both products from
one commit.
Their ports, registers, modes, pins, outlines, floorplans and power grids are those of
releases 2.3 and 3.3, and the partitions' layouts built again from this commit equal
those of records r6 and r8 to the byte (runs bp23 and bp43).
The tops are laid out anew, as runs cs45 (release 2.4) and cs44 (release 3.4).

Releases 2.4 and 3.4 are commit 86eb7f2, and their release runs,
``make signoff SIGNOFF_RUN_FLAGS=--release`` with and without ``PRODUCT=144`` on fresh
clones with empty build folders, are record r11.
Releases 2.3 and 3.3 are still commit 13bbc39 with record r10.

Changes since releases 2.3 and 3.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* While an output's start pointer holds the turn of an input that asks again and is
  taken again by another grant of the slot, arbitration takes the first requesting input
  from one past the output's last winner, and the pointer stays. Before, the first
  requesting input after the held one won every such arbitration: with output 1 reserved
  for port 3 in the slots in which output 3 was free, and ports 0 to 2 loading beam 3,
  port 0 got 126 to 128 of output 3's 128 cells a frame, and ports 1 and 2 counted 5 and
  3 expiries by frame 10. Each of the three now gets 42 to 44 cells a frame, with no
  expiry, and the new bench's 200 random variants, 108 of which failed on the old rule,
  all pass.
* The 128 MHz top's repair stage after routing buffers the partitions' clock pins, as the
  derivative's does, so that the partitions' registers are clocked within 0.1 ns of the
  spine's mean. Run cs43, the first top with the mend, missed the flow's joint clock
  window at 0.609 ns against 0.55 ns; cs45 holds it at 0.331 ns with two buffers a pin.
* A new bench of the whole top checks the held turn, with release 2.3's rule as its bad
  input, and the partition port monitor models the new rule with a bound of six wins past
  a waiting port (*Verification*, section "Benches of the grant rules and the register
  port").

Figures
~~~~~~~

The figures are from runs bp23 and cs45 at 7.8125 ns (release 2.4) and bp43 and cs44 at
6.944 ns (release 3.4), in the sign-off runs of record r11, beside those of releases 2.3
and 3.3 (record r10).

=====================================  ===============================  ===============================
Figure                                 Release 2.4 (2.3)                Release 3.4 (3.3)
=====================================  ===============================  ===============================
setup slack, partition and top         +0.173 (+0.173), +0.500          +0.146 (+0.146), +0.407
                                       (+0.444) ns                      (+0.274) ns
hold slack, partition and top          +0.066 (+0.066), +0.087          +0.065 (+0.065), +0.107
                                       (+0.091) ns                      (+0.100) ns
flat timing, slow, setup and hold      +0.170 (+0.170), +0.242          +0.496 (+0.463), +0.257
                                       (+0.266) ns                      (+0.257) ns
flat timing, fast, setup and hold      +2.343 (+2.452), +0.050          +1.793 (+1.794), +0.076
                                       (+0.057) ns                      (+0.076) ns
top's share of a crossbar path         3.705 (3.561) ns at most         2.746 (3.104) ns at most
clock insertion, skew                  2.739 (2.672), 0.331 (0.387) ns  2.274 (2.419), 0.268 (0.278) ns
top's cells after synthesis            9,938 (9,300)                    10,009 (9,266)
top's cell area                        223,801 (214,939) um²            226,568 (213,170) um²
power on the workload, in all          87.03 (86.67) mW                 92.71 (92.81) mW
hold buffers, partition and top        2.19% (2.19%), 3.48% (3.91%)     2.07% (2.07%), 2.49% (3.35%)
static IR drop, partition and top      0.109% (0.109%), 0.079%          0.107% (0.107%), 0.082%
                                       (0.065%)                         (0.145%)
=====================================  ===============================  ===============================

The stand-in ranking, the held flags and the last winners cost the top about 640 cells
after synthesis and 4% to 6% of its cell area.

Open items
~~~~~~~~~~

* An input that another grant took keeps its turn, and the next inputs in order win the
  output meanwhile, so shares are not equal: with ports 0 and 1 on beam 1 and port 3 on
  beams 1 and 2 in turn, output 1 carries 375, 188 and 187 cells from ports 0, 1 and 3
  between cycles 4,000 and 16,000, where each asks for at least 250.
* An input whose reservation takes it in every slot in which another output is free gets
  no turn at that output: in the case above port 3 counts 6 expiries of its own cells for
  beam 3 by frame 10.
* ``shared_input_tb``, which asks for strict turns between the outputs that want one
  input, fails in 2 of its 800 random patterns at both periods and stays outside
  ``make unit-tests``. No requirement asks for those turns.
* Metal and active fill and the kit's density rules were not run, as in earlier
  releases.

Releases 2.3 and 3.3
--------------------

Releases 2.3 and 3.3 mend two faults of the planner of releases 2.2 and 3.2, in both
products from one commit.
Their ports, registers, modes, pins, outlines, floorplans and power grids are those of
releases 2.2 and 3.2, and the partitions' layouts built again from this commit equal
those of records r6 and r8 to the byte (runs bp23 and bp43).
The tops are laid out anew, as runs cs42 (release 2.3) and cs41 (release 3.3).

Releases 2.3 and 3.3 are commit 13bbc39, and their release runs,
``make signoff SIGNOFF_RUN_FLAGS=--release`` with and without ``PRODUCT=144`` on fresh
clones with empty build folders, are record r10.
Releases 2.2 and 3.2 are still commit 391213d with record r9.

Changes since releases 2.2 and 3.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* After an arbitration grant, an output's start pointer moves to the first input from it
  that asked for the output in the winner's class, so an input that a reservation or an
  earlier output of the slot took keeps its turn. With the pointer always moved past the
  winner, ports 0 and 1 on beam 1 and port 3 on beams 1 and 2 in turn gave output 1 375,
  375 and 0 cells, and port 3's heads for beam 1 expired every frame; 16 of the new
  bench's 640 random periodic loads failed in the same way.
* With ``EGRESS_RESERVE`` at 64 or more, a reserved grant no longer holds back the
  output's arbitration. Before, one reserved grant stopped high-class service at that
  output for good, since ``egress_xoff[1]`` never falls at such a reserve.
* The pointer move is computed from each turn's requests rather than from the grants,
  which took the pointer path, the top's worst in the flow, from +0.273 to +0.544 ns.
* The global routing stage no longer fails on its estimate of the top's mean clock
  arrival, and the repair stage after routing holds the limit on the extracted wires.
* New benches of the whole top check both faults, each with the earlier rule as a bad
  input, and the overloaded-output bench of release 2.2 takes release 2.1's rule whole
  as its bad input (*Verification*, section "Benches of the grant rules and the register
  port").

Figures
~~~~~~~

The figures are from runs bp23 and cs42 at 7.8125 ns (release 2.3) and bp43 and cs41 at
6.944 ns (release 3.3), in the sign-off runs of record r10, beside those of releases 2.2
and 3.2 (record r9).

=====================================  ===============================  ===============================
Figure                                 Release 2.3 (2.2)                Release 3.3 (3.2)
=====================================  ===============================  ===============================
setup slack, partition and top         +0.173 (+0.173), +0.444          +0.146 (+0.146), +0.274
                                       (+0.593) ns                      (+0.389) ns
hold slack, partition and top          +0.066 (+0.066), +0.091          +0.065 (+0.065), +0.100
                                       (+0.095) ns                      (+0.089) ns
flat timing, slow, setup and hold      +0.170 (+0.170), +0.266          +0.463 (+0.480), +0.257
                                       (+0.245) ns                      (+0.257) ns
flat timing, fast, setup and hold      +2.452 (+2.447), +0.057          +1.794 (+1.797), +0.076
                                       (+0.051) ns                      (+0.076) ns
top's share of a crossbar path         3.561 (3.201) ns at most         3.104 (2.911) ns at most
clock insertion, skew                  2.672 (2.690), 0.387 (0.415) ns  2.419 (2.659), 0.278 (0.253) ns
top's cells after synthesis            9,300 (9,205)                    9,266 (9,222)
top's cell area                        214,939 (209,745) um²            213,170 (213,609) um²
power on the workload, in all          86.67 (86.54) mW                 92.81 (92.71) mW
hold buffers, partition and top        2.19% (2.19%), 3.91% (2.62%)     2.07% (2.07%), 3.35% (3.27%)
static IR drop, partition and top      0.109% (0.109%), 0.065%          0.107% (0.107%), 0.145%
                                       (0.070%)                         (0.084%)
=====================================  ===============================  ===============================

Open items
~~~~~~~~~~

* An input that another grant took keeps its turn, but the next input in order wins the
  output meanwhile, so shares are not equal: in the first case above output 1 carries
  375, 188 and 187 cells from ports 0, 1 and 3, where each asks for at least 250.
* ``shared_input_tb``, which asks for strict turns between the outputs that want one
  input, fails in 2 of its 800 random patterns at both periods and stays outside
  ``make unit-tests``. No requirement asks for those turns.
* Metal and active fill and the kit's density rules were not run, as in earlier
  releases.

Releases 2.2 and 3.2
--------------------

Releases 2.2 and 3.2 mend five faults of the RTL in both products, release 2.1's switch
at 128 MHz and 115.2 MHz and the 144 MHz derivative of release 3.1, from one commit.
Their ports, registers, modes, pins, outlines, floorplans and power grids are those of
releases 2.1 and 3.1.
The partitions' netlists do not change, since the partition's mends are in its
assertions alone, and the partitions' layouts built again from this commit equal those
of records r6 and r8 to the byte (runs bp23 and bp43).
The tops are laid out anew, as runs cs36 (release 2.2) and cs37 (release 3.2).

Releases 2.2 and 3.2 are commit 391213d, and their release runs,
``make signoff SIGNOFF_RUN_FLAGS=--release`` with and without ``PRODUCT=144`` on fresh
clones with empty build folders, are record r9.
Release 3.1 is still commit 86fa9c8 with record r8, and release 2.1 commit abdaf25 with
record r6.

Changes since releases 2.1 and 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Arbitration takes the outputs one after another in an order that starts after the
  first output that arbitration granted in the previous slot, in place of the order 0 to
  3 in every slot.
  Four ports at full rate with output 3 offered twice its rate gave output 3 188, 187, 0
  and 375 cells from ports 0 to 3, and now give each port at least its share; one port's
  backlog for three beams now leaves at one cell a slot, against one every 10.59 cycles.
* A reserved grant is held back by ``egress_xoff[0]`` alone, and once an output takes a
  reserved cell while ``egress_xoff[1]`` is high, arbitration grants it nothing until
  ``egress_xoff[1]`` falls. Before, a reserved low-class queue got no cell in any frame
  after a modulator stall that had filled its egress.
* After a switch reset the register port starts no access before the 20th ``clk`` edge
  after ``rst_n`` rises, so an access that the controller side completes in the reset's
  wake is not performed again, and ``switch_read_data`` cannot change while
  ``reg_rdata`` takes it, at any ``clk`` period from 6.944 to 8.68 ns.
* The gates of the request table's entries and of the planner's status sample and plan
  entries open while ``rst_n`` is low, as every other gate of a register with reset
  does.
* Every design assertion that looks back k cycles waits for k edges after a reset, so
  that a reset shorter than its window no longer fires one.
* The layout flow buffers again an input port whose buffer setup repair took out, and the
  top's clock root trim may take the last pad out when no master brings the mean clock
  arrival within 0.05 ns of release 2.0's.
* The partition's metal-only ECO stage and its trial are out of the build; they run at
  commit 754de89.
* New benches of the whole top check each fault, each with a bad input on which it must
  fail (*Verification*, sections "Reset benches" and "Benches of the grant rules and the
  register port").

Figures
~~~~~~~

The figures are from record r9, the release runs, on runs bp23 and cs36 at 7.8125 ns
(release 2.2) and bp43 and cs37 at 6.944 ns (release 3.2), beside those of releases 2.1
(record r6) and 3.1 (record r8).

=====================================  ===============================  ===============================
Figure                                 Release 2.2 (2.1)                Release 3.2 (3.1)
=====================================  ===============================  ===============================
setup slack, partition and top         +0.173 (+0.173), +0.593          +0.146 (+0.146), +0.389
                                       (+0.112) ns                      (+0.409) ns
hold slack, partition and top          +0.066 (+0.066), +0.095          +0.065 (+0.065), +0.089
                                       (+0.108) ns                      (+0.090) ns
flat timing, slow, setup and hold      +0.170 (+0.170), +0.245          +0.480 (+0.481), +0.257
                                       (+0.205) ns                      (+0.257) ns
flat timing, fast, setup and hold      +2.447 (+2.402), +0.051          +1.797 (+1.793), +0.076
                                       (+0.021) ns                      (+0.076) ns
top's share of a crossbar path         3.201 (3.523) ns at most         2.911 (2.790) ns at most
clock insertion, skew                  2.690 (2.649), 0.415 (0.346) ns  2.659 (2.242), 0.253 (0.281) ns
top's cells after synthesis            9,205 (8,214)                    9,222 (8,204)
top's cell area                        209,745 (197,891) um²            213,609 (199,083) um²
power on the workload, in all          86.54 (86.59) mW                 92.71 (92.24) mW
hold buffers, partition and top        2.19% (2.19%), 2.62% (3.16%)     2.07% (2.07%), 3.27% (3.25%)
static IR drop, partition and top      0.109% (0.109%), 0.070%          0.107% (0.107%), 0.084%
                                       (0.110%)                         (0.091%)
=====================================  ===============================  ===============================

The turns of the arbitration cost the top about 1,000 cells after synthesis (12%) and 6%
to 7% of its cell area, in the stage registers that hold the serve map and the input
ranks in turn order and in the selects in front of them. Each top still meets its
outline, power and hold-buffer limits.

Open items
~~~~~~~~~~

* The port buffer step and the trim's pad removal are flow steps that sign-off judges
  only through their results; in the runs of record r9 the port buffer step added no
  buffer, and the trim took the top's last pad out in release 2.2.
* Metal and active fill and the kit's density rules were not run, as in earlier
  releases.

Release 3.1
-----------

Release 3.1 lays the 144 MHz derivative of release 3.0 out again on a smaller floorplan,
at the specification's 52% partition utilization, with the same RTL, cells, function,
names, modes and ports, and closes release 3.0's review findings.
The partition is 1,738.56 x 971.46 um at 51.9% utilization by the sign-off figures, against
release 3.0's 1,738.56 x 1,020.60 um at 49.4%, and the die 3,607.68 x 2,305.80 um, 4.1%
smaller.
Release 2.1's product, its configurations, layouts and figures do not change.

Release 3.1 is commit 86fa9c8, and its release run,
``make PRODUCT=144 signoff SIGNOFF_RUN_FLAGS=--release`` on a fresh clone with an empty
build folder, is record r8, which gives its sign-off figures.
Release 3.0 is still commit 80653e8 with record r7, and release 2.1 commit abdaf25 with
record r6.
Release 2.1's layouts built from commit 86fa9c8 equal record r6's to the byte, and record
r8 compares their DEFs.

Contents
~~~~~~~~

==============  ===================================================================
Part            Contents
==============  ===================================================================
RTL, testbench  release 3.0's, unchanged
constraints     the committed SDCs, with the partition's crossbar shares of 1.0 ns
                out and 1.2 ns in set ahead; the product SDCs and the synthesis are
                made again when the product's period or budgets change
flow            ``flow/LEVEL/settings_144.tcl`` and the partition's floorplan: PR
                under IB1 in the east column, the passage between the columns bounded
                to 40% cell density in global placement, the receive registers on the
                tree alone, the top's wires estimated from the kit's extraction rules
                and its crossbar paths bounded at 4.7 ns through the views
checks          the floorplan check holds the derivative to 52% within one point and
                to 60 um of free rows before each pin edge and 110 um of passage,
                with release 3.0's floorplan as its bad input
sign-off        ``beam_port_144`` and ``cell_switch_144`` with the locked area goals,
                and a goal of 51 to 53% on the partition's utilization
hand-off views  new files from the new layouts, in ``build/144/handoff``
==============  ===================================================================

Changes since release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~

* PR moves from the west column, between IB0's and ES's pairs, to the east column under
  IB1, unrotated with its pins south over 272.40 um of rows outside the keep-outs. IB1
  stays with its lower macro at 453.60 um, and the passage between the columns is
  110.24 um wherever both hold a macro (*Specification*, section "Floorplan and
  outline" of the derivative).
* The core is sized by the rule at 52% with the growth of release 3.0's layout, 1.227,
  which gives a core 963.90 um high and a partition 49.14 um lower.
* Global placement bounds the cells in the passage between the columns to 40% density,
  as in the channels, since the first global route of the new floorplan overflowed there
  (run bp42).
* A crossbar transfer's 5.5 ns is split 1.0 ns out of the source, 3.3 ns in the top and
  1.2 ns into the destination. The receive registers are clocked by the tree alone, and
  the clock buffers of their own, on the global routes and after routing, are gone.
* The top estimates its wires from the kit's extraction rules, which put the spine's
  estimated clock within 0.038 ns of the routed one (0.156 ns with the platform's values
  on release 3.0's floorplan). The partition clock pin step after routing stays as a guard
  and added no buffer.
* The top's setup repair bounds crossbar paths at 4.7 ns through the views, in place of
  6.3 ns, which had let the top's share reach about 4.8 ns; flat timing judges the share
  against 3.3 ns.
* The floorplan check holds the derivative's utilization to one point, estimated from the
  placed cells with the growth still to come, counts the 60 um before each SRAM pin edge
  in rows outside the keep-outs, checks the 110 um passage, and fails on release 3.0's
  floorplan.
* The locked limits hold the partition to 1,700,000 um² and the die to 8,370,000 um², and
  the configurations' own outline goals are dropped.
* The derivative's product SDCs and netlists are made again when its period or crossbar
  budget settings change.

The *Integration notes*, section "The 144 MHz derivative", list what the chip sees change
from release 3.0, and record c5 follows the runs.

Figures
~~~~~~~

Release 3.1's figures are from record r8, the release run, on runs bp43 (``beam_port``)
and cs31 (``cell_switch``) at 6.944 ns, beside release 3.0's of record r7 on bp40 and
cs28.

=====================================  ======================  ==============================  ==============================
Figure                                 Limit                   Release 3.1, r8                 Release 3.0, r7
=====================================  ======================  ==============================  ==============================
setup slack, slow corner, 5% OCV       at least 0              +0.146 ns partition,            +0.088 ns partition,
                                                               +0.409 ns top                   +0.374 ns top
hold slack, slow and fast corners      at least 0              +0.065 ns partition,            +0.073 ns partition,
                                                               +0.090 ns top                   +0.096 ns top
flat timing, slow corner               at least 0              setup +0.481 ns,                setup +0.495 ns,
                                                               hold +0.257 ns                  hold +0.279 ns
flat timing, fast corner               at least 0              setup +1.793 ns,                setup +1.815 ns,
                                                               hold +0.076 ns                  hold +0.079 ns
worst crossbar pair, setup             at least 0              +2.178 ns (port 0 to port 2)    +2.400 ns (port 2 to port 0)
top's share of a crossbar path         3.3 ns (3.0: 3.6 ns)    2.790 ns at most                2.519 ns at most
worst SRAM read into its register      at least 0              +0.520 ns (256x64)              +0.533 ns (256x64)
SRAM clocks against capture registers  no later; 256x16 read   ahead by 0.023 to 0.100 ns;     ahead by 0.025 to 0.162 ns;
                                       slack 0.3 ns            read slack 0.713 to 1.101 ns    read slack 0.761 to 1.099 ns
clock insertion through both levels    at most 5.1 ns          2.242 ns                        2.827 ns
clock skew over the domain             at most 0.7 ns          0.281 ns                        0.349 ns
clock window in a partition            at most 0.3 ns          0.236 ns                        0.291 ns
clock window, partitions and spine     at most 0.55 ns         0.281 ns                        0.349 ns
static IR drop                         1.5% per level          0.107% partition, 0.091% top    0.077% partition, 0.073% top
partition utilization                  52% within one point    51.9%                           49.4%
partition area                         at most 1,700,000 um²   1,688,941 um²                   1,774,374 um²
die                                    at most 8,370,000 um²,  3,607.68 x 2,305.80 um,         3,607.68 x 2,404.08 um,
                                       about 1.5:1             8,318,589 um² (1.56:1)          8,673,151 um² (1.50:1)
channels between partitions            at most 40 um           39.84 um                        39.84 um
hold buffers, share of cell area       under 10%               2.07% partition, 3.25% top      2.62% partition, 4.42% top
power on the workload, typical corner  reported by group       21.42 mW a partition and        21.59 mW a partition and
at 144 MHz                                                     92.24 mW in all                 92.56 mW in all
coverage, lines and branches           at least 90%            100.0% and 96.8% partition,     100.0% and 96.8% partition,
                                                               99.7% and 96.5% top             99.7% and 96.5% top
mutants caught, all and control        85% and 70%             90% and 85% at both levels      90% and 85% at both levels
sustained throughput, worst port       16 cycles a cell        16.00 cycles                    16.00 cycles
ingress read to egress write           at most 7 cycles        5 cycles                        5 cycles
DRC with the kit's whole deck          no violation            862 rules, clean at both        862 rules, clean at both
                                                               levels                          levels
=====================================  ======================  ==============================  ==============================

Open items
~~~~~~~~~~

* The partition's flow ends with +0.039 ns of setup, under the 0.1 ns that sizing down
  for power needs in hand, so no cell was sized down for power; the derivative has no
  power goal.
* The top's crossbar bound of 4.7 ns and the partition clock pin step are flow steps that
  the sign-off command does not see; flat timing, the flat clock report and the share
  against 3.3 ns judge their results.
* The spine's registers are still clocked 0.038 ns later on the routed wires than on the
  global routes, mostly from the coupling of long Metal5 trunk nets that no estimate sees
  (record c5).
* Release 2.1's floorplan check keeps three points of utilization and its older pin edge
  test, because its frozen layouts read 53.7% and 54.3% by the estimate and leave IB1's
  pins 30.24 um of free rows (*Integration notes*, known weaknesses).
* The open items of release 3.0 and 2.1 below stand where they concern the RTL, flow and
  checks that the products share.

Release 3.0
-----------

Release 3.0 adds a second product beside release 2.1, a derivative of the switch at
144 MHz (6.944 ns) for an 18 Msym/s modem.
The 512x64 SRAM reads too slowly for that clock, so each 512x64 memory of a partition is
built from two 256x64 macros.
The function, names, modes, ports and testbench are release 2.1's, and the outline, pins
and views are new.
It is built from the same sources with ``make PRODUCT=144`` into ``build/144``, and every
difference is chosen by the build, so release 2.1 stays the switch of the specification
and builds as it did.

Release 3.0 is commit 80653e8, and its release run,
``make PRODUCT=144 signoff SIGNOFF_RUN_FLAGS=--release`` on a fresh clone with an empty
build folder, is record r7, which gives its sign-off figures.
Release 2.1 is still commit abdaf25 with record r6.
Its layouts built from commit 80653e8 equal record r6's to the byte, and record r7
compares their DEFs.

Contents
~~~~~~~~

==============  ===================================================================
Part            Contents
==============  ===================================================================
RTL             a patch of the ``sram_512x64`` wrapper in ``rtl/derivative_144``,
                which builds it from two 256x64 macros with a registered half
                select, applied by make to a copy in ``build/144/rtl``
constraints     the committed SDCs, with ``switch_period`` at 6.944 ns and the
                partition's crossbar shares of 0.9 ns in and 1.0 ns out set ahead
flow            ``flow/LEVEL/settings_144.tcl``: SRAM pairs face to face round
                channels with their registers fixed beside the pins, crossbar pins
                on the inner half of the spine edge, the east partitions mirrored,
                the crossbar receive registers clocked after the mean arrival, and
                detailed routing only from global routes without overflow
sign-off        ``beam_port_144`` and ``cell_switch_144``, with limits of their own
                at 6.944 ns, and design descriptions that name the patched wrapper
                and the 256x64 macro
hand-off views  release 2.1's files from the derivative's layouts, with SDCs and
                port budgets at 6.944 ns alone, in ``build/144/handoff``
==============  ===================================================================

Changes since release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~

* Each 512x64 memory of a partition (IB0, IB1 and ES) is two 256x64 macros behind the
  same wrapper ports. An access enables the addressed macro alone, and a register of
  address bit 8, loaded at the edge of each read, selects the read data (*Specification*,
  section "Memories").
* The two macros of a memory face each other across a channel that holds the select
  register and the capture registers, or the ES read buffer, fixed over the data pins
  before global placement. IB0 and ES take the west column with PR between them, and IB1
  the east one, with a gap of 110 um between the columns.
* The partition's core is sized by release 2.1's rule with no frozen outline, and the
  pins of both levels are placed from their edge constraints.
* A crossbar path takes 1.0 ns out of the source partition, 3.6 ns in the top and 0.9 ns
  into the destination. The crossbar pins lie on the half of the spine edge toward the
  die's middle, and the top mirrors the east partitions about the y axis, so that its
  longest crossbar route is no longer than release 2.1's. The top's setup repair holds
  crossbar paths to 6.3 ns through the partitions' views.
* The other spine ports keep 1.2 ns at each end, and the modem ports keep the chip's
  budgets, which leave 2.684 ns in and 2.284 ns out inside the partition.
* The global routing stage gives the crossbar receive registers clock buffers of their
  own until they are clocked after the mean arrival, from which their 0.9 ns count, and
  the repair after routing gives a group one more where its setup needs it and its hold
  allows.
* The top's repair after routing gives every partition clock pin the same buffers until
  the partitions' registers are within 0.1 ns of the spine's routed mean, because routing
  made the spine's registers later than the global routes foretold.
* The mean clock arrival is the derivative's own and is not held to release 2.0's.
* Sizing down for power is off until setup and hold are met at both levels, and the
  derivative has no power goal.
* Detailed routing starts only from global routes without overflow.
* The outline joins both configurations as a goal on ``die_area_um2`` at the RTL freeze,
  after the first full pass (runs bp37 to bp39 and cs25 to cs27), and again on the
  floorplan that put PR clear of IB0's halo (runs bp40 and cs28).

The *Integration notes*, section "The 144 MHz derivative", list what the chip sees
change.

Figures
~~~~~~~

Release 3.0's figures are from record r7, the release run, on runs
bp40 (``beam_port``) and cs28 (``cell_switch``) at 6.944 ns, beside
release 2.1's of record r6 at 7.8125 ns.
The limits are the specification's, except the coverage and mutant bars, which are the
sign-off command's.

=====================================  ======================  ===================================================  ==============================================
Figure                                 Limit                   Release 3.0, r7                                      Release 2.1, r6
=====================================  ======================  ===================================================  ==============================================
setup slack, slow corner, 5% OCV       at least 0              +0.088 ns partition,                                 +0.173 ns partition, +0.112 ns top
                                                               +0.374 ns top
hold slack, slow and fast corners      at least 0              +0.073 ns partition,                                 +0.066 ns partition, +0.108 ns top
                                                               +0.096 ns top
flat timing, slow corner               at least 0              setup +0.495 ns,                                     setup +0.170 ns, hold +0.205 ns
                                                               hold +0.279 ns
flat timing, fast corner               at least 0              setup +1.815 ns,                                     setup +2.402 ns, hold +0.021 ns
                                                               hold +0.079 ns
worst crossbar pair, setup             at least 0              +2.400 ns (port 2 to port 0)                         +2.073 ns (port 3 to port 0)
top's share of a crossbar path         3.6 ns (2.1: 3.8 ns)    2.519 ns at most                                     3.523 ns at most
worst SRAM read into its register      at least 0              +0.533 ns (256x64)                                   +0.170 ns (512x64)
SRAM clocks against capture registers  no later; 256x16 read   ahead by 0.025 to 0.162 ns; 256x16 read slack        ahead by 0.039 to 0.167 ns; 256x16 read slack
                                       slack 0.3 ns            0.761 to 1.099 ns                                    1.316 to 1.863 ns
clock insertion through both levels    at most 5.1 ns          2.827 ns                                             2.649 ns
clock skew over the domain             at most 0.7 ns          0.349 ns                                             0.346 ns
clock window in a partition            at most 0.3 ns          0.291 ns                                             0.235 ns
clock window, partitions and spine     at most 0.55 ns         0.349 ns                                             passes at both corners
static IR drop                         1.5% per level          0.077% partition, 0.073% top                         0.109% partition, 0.110% top
partition utilization                  52%                     49.4%                                                52.0%
die                                    about 1.5:1             3,607.68 x 2,404.08 um (1.50:1)                      3,259.20 x 2,222.64 um (1.47:1)
channels between partitions            at most 40 um           39.84 um                                             39.84 um
hold buffers, share of cell area       under 10%               2.62% partition, 4.42% top                           2.19% partition, 3.16% top
power on the workload, typical corner  none for 3.0            21.59 mW a partition and 92.56 mW in all at 144 MHz  20.12 mW partition, 86.59 mW in all at 128 MHz
coverage, lines and branches           at least 90%            100.0% and 96.8% partition, 99.7% and 96.5% top      99.8% and 96.8% partition, 99.9% and 97.0% top
mutants caught, all and control        85% and 70%             90% and 85% at both levels                           90% and 85% at both levels
sustained throughput, worst port       16 cycles a cell        16.00 cycles                                         16.00 cycles
ingress read to egress write           at most 7 cycles        5 cycles                                             5 cycles
DRC with the kit's whole deck          no violation            862 rules, clean at both levels                      862 rules, clean at both levels
=====================================  ======================  ===================================================  ==============================================

Open items
~~~~~~~~~~

* At 144 MHz the crossbar budget adds up to 6.93 ns of the 6.944 ns period, and each
  level must hold its own share. The top's share rests on the 6.3 ns bound of its setup
  repair, which the sign-off command does not see, and flat timing judges it against
  3.6 ns (2.519 ns at most).
* The crossbar receive registers are clocked after the mean arrival by buffers that the
  global routing stage adds, which the sign-off command does not see. The partition's
  sign-off on its 0.9 ns budget judges the result.
* The derivative has no power goal, and its layouts are not sized down for power.
* The outline goal of the RTL freeze stands in the derivative's configurations and is not
  locked.
* The partition's utilization is 49.4%, under the plan's 52%. The two columns of 784.48
  um macros with the 110 um gap set the core's width and the west column's stack its
  height, so the core holds more than the rule asks.
* The crossbar receive registers keep +0.088 ns in the partition's sign-off. The 0.9 ns
  budget leaves about 0.09 ns of setup and hold slack together, and the clock buffers
  that divide it come from flow steps that the sign-off command does not see.
* The partition clock buffers of the top's repair after routing are a flow step that the
  sign-off command does not see; flat timing and the flat clock report judge the result.
* The outline grew by 34 um in height after the first RTL freeze, when PR was moved clear
  of IB0's halo and given a 60 um logic band, and the goals were set again (record c4).
* The open items of release 2.1 below stand for the derivative too, where they concern
  the RTL, flow and checks that both products share.

Release 2.1
-----------

Release 2.1 lowers the power of release 2.0 on the workload at 128 MHz by 11.5% in a
partition and 14.8% for the top with its partitions, against the goal of 10%.
Its function, names, modes, ports, pin positions, outline, partition placement, power
grid, spare cells and ``DOWNLINK_CHANNELS`` are release 2.0's, and the mean clock arrival
at each level's registers stays within 0.05 ns of release 2.0's, so the chip can take
release 2.1's views in place of release 2.0's.
It is a base-layer release with new layouts of both levels.

Release 2.1 is commit abdaf25, and its release run is record r6, which gives its
sign-off figures.
Release 2.0 is commit 8978664 (record r5), release 1.1 is commit 010ee74 (record r4) and
release 1.0 is commit 50aa468 (record r3), and each builds from its own commit.

Contents
~~~~~~~~

==============  ===================================================================
Part            Contents
==============  ===================================================================
RTL             clock gates over every register group that holds its value in most
                cycles, 42 in a partition and 63 in the top, with the ingress banks'
                and plan SRAMs' capture registers gated by the read of the cycle
                before
flow            each gate placed at the middle of its registers, the mean clock
                arrival held to release 2.0's by pads at the root and the size of
                the tree's first cells, a partition tree of buffers alone, cells
                sized down on paths with slack, the 256x16 SRAMs scheduled by their
                read slack, the top's clock window guarded, and a spare flop
                usable in a metal-only change
tests           unit benches of the allocator's slot pool and of the partition's
                gates under a reset that never falls, each with a bad input
sign-off        both 128 MHz configurations with the power goal, 20.4 mW a
                partition and 91.5 mW the top with its partitions
hand-off views  the files of release 2.0 from the new layouts
==============  ===================================================================

Changes since release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

* A register group of at least 8 flops that holds its value in most cycles is clocked
  through the ``clock_gate`` wrapper. Its enable comes from registers or a shallow
  cone, takes a counter's clearing write with its event, and is open while ``rst_n`` is
  low. Every gate is open while ``scan_en`` is high, and the spare flops stay on the free
  clock (*Specification*, section "Power").
* The flow places each clock gate at the middle of its registers before the tree, which
  took 0.41 ns out of the partition's tree. Pad cells at the root and the size of the
  tree's first cells then hold the mean clock arrival to release 2.0's, after the tree
  and on the global routes at the slow corner, and on the extracted wires after
  routing at both corners.
* The partition's tree is built of buffers up to ``sg13g2_buf_8``.
* After setup repair on the global routes, cells on paths with slack are sized down
  with 0.1 ns of setup in hand, and the top's crossbar paths held to 6.0 ns.
* The load repair after routing keeps slews 20% under their limits too, and gives the
  scan load of one partition net a buffer of its own, because sign-off's extraction
  split that net's RC tree.
* The 256x16 SRAMs are scheduled only when their read slack on the global routes is
  under 0.4 ns, and the clock report holds that slack to 0.3 ns in place of the lag.
* The top's flow checks the clock window and the insertion over the spine and each
  partition's earliest and latest latency from its views.
* The ECO stage takes a spare flop as free while its D input is tied low, and a trial
  change on a spare flop and a spare gate passes the ECO sign-off checks.

The *Integration notes*, section "Release 2.1 against release 2.0", list what the chip
sees change.

Figures
~~~~~~~

All figures are from record r6, the release run, on runs bp23 (``beam_port``) and cs24
(``cell_switch``) at 7.8125 ns, beside release 2.0's of record r5.
The limits are the specification's, except the power goals, which are this release's, and
the coverage and mutant bars, which are the sign-off command's.

=====================================  =================  ==============================================  ==============================================
Figure                                 Limit              Release 2.1, r6                                 Release 2.0, r5
=====================================  =================  ==============================================  ==============================================
power on the workload, typical corner  20.4 mW, 91.5 mW   20.12 mW partition, 86.59 mW in all             22.74 mW partition, 101.68 mW in all
setup slack, slow corner, 5% OCV       at least 0         +0.173 ns partition, +0.112 ns top              +0.137 ns partition, +0.495 ns top
hold slack, slow and fast corners      at least 0         +0.066 ns partition, +0.108 ns top              +0.078 ns partition, +0.120 ns top
flat timing, slow corner               at least 0         setup +0.170 ns, hold +0.205 ns                 setup +0.157 ns, hold +0.244 ns
flat timing, fast corner               at least 0         setup +2.402 ns, hold +0.021 ns                 setup +2.441 ns, hold +0.081 ns
worst crossbar pair, setup             at least 0         +2.073 ns (port 3 to port 0)                    +2.584 ns (port 1 to port 2)
top's share of a crossbar path         at most 3.8 ns     3.523 ns at most                                3.267 ns at most
clock insertion through both levels    at most 5.1 ns     2.649 ns                                        2.685 ns
clock skew over the domain             at most 0.7 ns     0.346 ns                                        0.369 ns
clock window in a partition            at most 0.3 ns     0.235 ns                                        0.196 ns
mean clock arrival against 2.0's       within 0.05 ns     partition -0.002 and -0.017 ns, top -0.033      (reference)
                                                          and +0.044 ns (slow and fast)
static IR drop                         1.5% per level     0.109% partition, 0.110% top                    0.098% partition, 0.088% top
partition utilization                  52%                52.0%                                           51.9%
cell area, spare cells included                           267,003 um² partition, 197,891 um² top          265,906 um² partition, 199,477 um² top
hold buffers, share of cell area       under 10%          2.19% partition, 3.16% top                      2.46% partition, 3.36% top
coverage, lines and branches           at least 90%       99.8% and 96.8% partition, 99.9% and 97.0% top  99.8% and 97.0% partition, 99.9% and 97.1% top
mutants caught, all and control        85% and 70%        90% and 85% at both levels                      90% and 85% partition, 93% and 85% top
sustained throughput, worst port       16 cycles a cell   16.00 cycles                                    16.00 cycles
ingress read to egress write           at most 7 cycles   5 cycles                                        5 cycles
DRC with the kit's whole deck          no violation       862 rules, clean at both levels                 862 rules, clean at both levels
=====================================  =================  ==============================================  ==============================================

Record c2 gives release 2.0's power analysis beside each run of release 2.1 by cell group
and unit, timing by path class, area and the clock figures.

Open items
~~~~~~~~~~

* The top's mean clock arrival is 0.044 ns later than release 2.0's at the fast corner,
  inside the 0.05 ns that the drop-in allows, because a pad cannot move the two corners
  apart.
* The top's share of a crossbar path, the mean clock arrival and the partition's buffered
  scan load rest on flow steps that the sign-off command does not see. Flat timing, the
  clock reports and the parasitics check judge their results.
* Release 2.1 has 35 spare clusters in a partition and 23 at the top, where release 2.0
  had 30 and 19, since the clusters follow the new placement. Each cluster is release
  2.0's.
* The registers that load from the crossbar, the demodulator and the modulator in every
  cycle, and the partition's configuration registers, stay on the free clock.
* The open items of release 2.0 below stand, but for the window guard, the 256x16 SRAM
  schedule and the spare flops in an ECO, which release 2.1 closes.

Release 2.0
-----------

Release 2.0 closes the same design at 128 MHz (7.8125 ns), the switch clock that a
16 Msym/s modem needs at eight times its symbol rate.
It is a base-layer release.
It holds release 1.1's three register changes in the RTL, where a port's restart sticky
bit, ``SCRUB_COUNT`` and ``SWAP_MISSES`` keep an event that meets their clearing write,
and it adds two spare scan flops with reset to every spare cluster.
``ctl_clk`` (28.8 MHz) and scan shift (25 MHz) do not change, and neither does
``DOWNLINK_CHANNELS``.

Names, modes, ports, pin positions, the outline, the partition placement and the power
grid stay those of release 1.1, so the chip can take either grade's views.
One layout serves both grades.
The sign-off configurations take the 128 MHz limits ahead of the mission's 115.2 MHz
limits, and a limit's period is the longest that the design may be timed at, so the
same sign-off run also signs the design off at 115.2 MHz.
The hand-off carries an SDC of each grade.

Release 2.0 is commit 8978664, and its release run is record r5, which gives its sign-off
figures.
Release 1.1 is commit 010ee74 (record r4) and release 1.0 is commit 50aa468 (record r3),
and each builds from its own commit.

Contents
~~~~~~~~

==============  ===================================================================
Part            Contents
==============  ===================================================================
RTL             release 1.1's register changes folded in, every SRAM read captured
                in a register at the pins with nothing in front of it, and an
                egress read buffer of five entries
constraints     SDC of both levels for the ``func`` and ``shift`` modes, with every
                budget and bound derived from one switch clock period
flow            the SRAM clocks scheduled ahead of their capture registers at the
                global routing stage, and spare clusters with two spare scan flops
                each
tests           the unit benches of the three registers in tests/, in continuous
                integration and in ``make signoff``, with a bad input that restores
                release 1.0's rule
sign-off        configurations of both levels with the 128 MHz limits ahead of the
                mission's 115.2 MHz limits
hand-off views  the files of release 1.1 from the new layouts, with the SDC and the
                partition's port budgets of each grade
==============  ===================================================================

Changes since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

* Every SDC sets ``switch_period`` once, 7.8125 ns unless a grade's SDC sets it first,
  and every budget follows from it. The partition's spine ports keep 1.2 ns inside, so
  their SDC delays are 6.6125 ns, and the partition's reset and scan enable trees get
  half the period. The modem ports keep their delays outside and have 3.55 ns in and
  3.15 ns out inside the partition. The register port crossings are bounded by one
  switch clock period.
* The crossbar's share at the top is 3.8 ns from pin to pin, and with the partition's
  1.2 ns at each end, the skew, the uncertainty and the OCV the path takes 7.81 ns. At
  115.2 MHz flat timing alone held the released crossbar, and at 128 MHz each level's
  own budgets must.
* At the top, scan enable is timed in the layout flow against ``ctl_clk`` at chain 19's
  flops, because 34.72 ns is no multiple of 7.8125 ns. Timed against ``clk`` alone, it
  drew a buffer and eight inverters from repair (run cs10).
* Every SRAM read is captured in a register at the ``A_DOUT`` pins with nothing in front
  of it, because the 512x64 read leaves about 0.2 ns of the period for the wire. The
  pin registers of the ingress banks and the plan SRAMs take the pins in every cycle,
  and the egress read buffer's entries load straight from the ES pins.
* The read buffer has five entries, not four. With four the workload run gave a cell
  every 18.08 cycles, and with five it gives one every 16.00 cycles.
* Each SRAM is clocked no later than the registers that capture its read. The global
  routing stage sizes up a late SRAM's leaf clock buffer, gives a pin that is still late
  a buffer of its own beside the leaf of its earliest capture register on the free
  clock, and drives a pin late even then from the net ahead of its leaf buffer, unless
  that would bring the clock window within 0.08 ns of its limit. The clock report judges
  every SRAM's lag behind its capture registers against 0.
* The top's setup repair holds every crossbar path to 6.4 ns through the partitions'
  views, so that the top uses at most its 3.8 ns from pin to pin, and the registers that
  the scan inputs feed get 0.12 ns more hold, since flat timing counts the chip's budgets
  from a mean clock arrival about 0.09 ns earlier than the top sees.
* The partition's core stays at release 1.0's 1,554.72 x 922.32 um, which the sizing rule
  from the smaller netlist must fit, and every pin of both levels is placed where release
  1.0 placed it, so that the outline, the pins and the partition placement stay those of
  release 1.1.
* The restart sticky bit, ``SCRUB_COUNT`` and ``SWAP_MISSES`` keep an event that meets
  their clearing write, as in release 1.1, now in the RTL rather than as an ECO.
* Every spare cluster holds two spare scan flops with reset.
* No stage was added. The transfer from ingress SRAM read to egress SRAM write keeps its
  5 cycles and the crossbar its one.

The *Integration notes*, section "Release 2.0 against release 1.1", list what the chip
sees change.

Figures
~~~~~~~

All figures are from record r5, the release run, on runs bp17 (``beam_port``) and cs17
(``cell_switch``) at 7.8125 ns, beside release 1.1's of record r4 at 8.68 ns.
The limits are the specification's, except the coverage and mutant bars, which are the
sign-off command's.

=====================================  ================  ==============================================  =============================================
Figure                                 Limit             Release 2.0, r5                                 Release 1.1, r4
=====================================  ================  ==============================================  =============================================
setup slack, slow corner, 5% OCV       at least 0        +0.137 ns partition, +0.495 ns top              +0.233 ns partition, +1.248 ns top
hold slack, slow and fast corners      at least 0        +0.078 ns partition, +0.120 ns top              +0.096 ns partition, +0.106 ns top
flat timing, slow corner               at least 0        setup +0.157 ns, hold +0.244 ns                 setup +0.608 ns, hold +0.099 ns
flat timing, fast corner               at least 0        setup +2.441 ns, hold +0.081 ns                 setup +3.234 ns, hold +0.022 ns
worst crossbar pair, setup             at least 0        +2.584 ns (port 1 to port 2)                    +3.085 ns (port 3 to port 0)
top's share of a crossbar path         at most 3.8 ns    3.267 ns at most                                not judged
clock insertion through both levels    at most 5.1 ns    2.685 ns                                        2.227 ns
clock skew over the domain             at most 0.7 ns    0.369 ns                                        0.477 ns
clock window in a partition            at most 0.3 ns    0.196 ns                                        0.215 ns
static IR drop                         1.5% per level    0.098% partition, 0.088% top                    0.066% partition, 0.074% top
partition utilization                  52%               51.9%                                           51.7%
cell area, spare cells included                          265,906 um² partition, 199,477 um² top          262,928 um² partition, 197,363 um² top
hold buffers, share of cell area       under 10%         2.46% partition, 3.36% top                      2.38% partition, 2.76% top
coverage, lines and branches           at least 90%      99.8% and 97.0% partition, 99.9% and 97.1% top  100% and 97.0% partition, 99.6% and 96.7% top
mutants caught, all and control        85% and 70%       90% and 85% partition, 93% and 85% top          90% and 85% partition, 93% and 80% top
power on the workload, typical corner                    22.74 mW partition, 101.68 mW in all            20.93 mW partition, 93.09 mW in all
sustained throughput, worst port       16 cycles a cell  16.00 cycles                                    16.00 cycles
ingress read to egress write           at most 7 cycles  5 cycles                                        5 cycles
DRC with the kit's whole deck          no violation      862 rules, clean at both levels                 862 rules, clean at both levels
=====================================  ================  ==============================================  =============================================

Power rises with the clock: at 128 MHz the workload carries 11% more cells a second, and
the partition's 22.74 mW is 1.09 times release 1.1's 20.93 mW.
Record c1 gives the baseline at 7.8125 ns, each fix and its effect on every path class,
and the worst path of each class.

Open items
~~~~~~~~~~

* The read buffer has five entries where the plan named four, since four gave a cell
  every 18.08 cycles.
* Three weaknesses of the SRAM clock scheduling and the spare flops stay open
  (*Design review*, rows 31, 32 and 34): no flow step guards the clock window over the
  partitions and the spine, the 256x16 SRAMs are scheduled and judged like the 512x64
  ones although their reads have about 1 ns to spare, and the ECO stage takes no spare
  flop as free.
* The open items of releases 1.1 and 1.0 below stand, but for the spare clusters
  without flops, which release 2.0 ends.

Release 1.1
-----------

Release 1.1 keeps an event that meets its clearing write in the three registers that
fault management reads to decide on recovery: a port's restart sticky bit (``STATUS``
bit 0, read together in ``STICKY``), ``SCRUB_COUNT`` and ``SWAP_MISSES``.
In release 1.0 the clearing write won, so a restart, a scrub or a missed swap in the
cycle of the write left no trace.
The port counters 0 to 15 keep release 1.0's rule, as the *Interface* says.

The change is a metal-only ECO on release 1.0's routed layouts, the first use of their
spare cells.
No cell was added, removed, moved or resized, at either level.
Release 1.1 is commit 010ee74.
A release run of ``make signoff`` on a fresh clone of that commit with an empty build
folder rebuilt release 1.0's layouts with record r3's SHA-256, made the ECO on them and
signed off both levels' ECO configurations with SIGNOFF PASS and nothing open, with the
kit's whole DRC deck clean in runs of their own and every own check passing (record
r4), and the figures below are that record's.

Contents
~~~~~~~~

==============  ===================================================================
Part            Contents
==============  ===================================================================
RTL             release 1.0's RTL, unchanged in rtl/, and release 1.1's patch of
                three modules, the model and the tests in eco/, which make applies
                to a copy
tests           one unit bench for each of the three registers, which fails on
                release 1.0 and passes on release 1.1
flow            release 1.0's flow, unchanged, and the ECO stage: a change list of
                each level in eco/, the edit, the routing of the changed nets with
                every other wire held, and the fold of the top's GDS
sign-off        an ECO configuration of each level with the same locked limits, a
                ``frozen`` table on release 1.0's layout and goals that hold the
                cells added, removed, resized and moved at 0
hand-off views  the files of release 1.0, rebuilt from the ECO's layouts
==============  ===================================================================

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

* Six spare gates are connected: two in each partition and four in the top (record
  eco1). Five nets in the partition and 15 in the top were routed again, on Metal1 to
  Metal4 and Via1 to Via3.
* The top's GDS folds the renamed copies that the merge makes of cells that two of its
  inputs define, and keeps 62 SRAM subcells that the kit defines two ways. The
  read-back of the hand-off compares shapes, not outlines.
* ``make signoff`` also rebuilds release 1.0's GDS and holds it to record r3's SHA-256,
  runs the kit's whole DRC deck on release 1.1's GDS, and times the changed paths
  before and after.

Release 1.1's hand-off files against release 1.0's are listed in the *Integration
notes*, section "Release 1.1 against release 1.0".

Figures
~~~~~~~

The limits are the specification's, except the coverage and mutant bars, which are the
sign-off command's.
Figures that the ECO did not move are those of release 1.0 below.

==========================================  ================  ==================================
Figure                                      Limit             Record r4
==========================================  ================  ==================================
setup slack, slow corner, 5% OCV            at least 0        +0.233 ns partition, +1.248 ns top
hold slack, slow and fast corners           at least 0        +0.096 ns partition, +0.106 ns top
flat timing across both levels              at least 0        setup +0.608 ns, hold +0.022 ns
changed paths, setup at the slow corner     at least 0        +5.269, +3.123 and +2.181 ns
changed paths, hold at the fast corner      at least 0        +0.345, +0.361 and +0.356 ns
cells added, removed, resized, moved        0                 0 at both levels
DRC with the kit's whole deck               no violation      862 rules, clean at both levels
clock insertion through both levels         at most 5.1 ns    2.227 ns
clock skew over the domain                  at most 0.7 ns    0.477 ns
static IR drop, both levels                 3% per rail       0.066% + 0.074% = 0.140%
coverage, lines and branches                at least 90%      100% and 97.0% partition, 99.6%
                                                              and 96.7% top
mutants caught                              85%, 70% control  90% and 85% partition, 93% and
                                                              80% top
power on the workload, typical corner                         20.93 mW partition, 93.09 mW in
                                                              all
==========================================  ================  ==================================

Open items
~~~~~~~~~~

* The open items of release 1.0 below stand, but for the renamed copies, which are
  folded or, where the kit defines a cell two ways, listed.
* The spare clusters hold no flop, so no metal-only change can add state. Spare flops
  are planned for the next release that changes the base layers.

Release 1.0
-----------

Release 1.0 delivers the Gaur-PSW four-beam cell switch in IHP SG13G2 at 115.2 MHz as
one hard block, ``cell_switch``, with four placed copies of the hardened partition
``beam_port``.
It is commit 50aa468.
A release run of ``make signoff`` on a fresh clone of that commit with an empty build
folder signed off both levels, with SIGNOFF PASS and nothing open at each and every own
check passing, in 39 minutes (record r3), and the figures below are that record's.

Contents
~~~~~~~~

==============  ===================================================================
Part            Contents
==============  ===================================================================
RTL             SystemVerilog of both levels, frozen at commit f1856f6, with the
                top-level testbench, the partition port monitor and the reference
                model
constraints     SDC of both levels for the ``func`` and ``shift`` modes
flow            synthesis, scan, floorplan, power grid, placement, spare cells,
                clock tree, routing, repair and view scripts, with make targets that
                rebuild both levels from a clean checkout
sign-off        configurations and locked limits of both levels, and the project's
                own checks with their bad inputs
hand-off views  the files listed below, built by ``make views``
documents       specification, interface, integration notes, design review,
                verification and the run records
==============  ===================================================================

Changes since record r1
~~~~~~~~~~~~~~~~~~~~~~~

* Spare-gate clusters in each partition (28) and along the spine (19), so that every
  register has one within 150 um, for metal-only changes.
* Level Metal5 straps over the partition's standard cells, so that its grid stands on
  Metal5 and TopMetal1.
* The partition's spine inputs get 1.2 ns, and the hold padding on spine ports moves to
  the top, which took the partition's setup slack from +0.008 to +0.233 ns.
* The outline of the RTL freeze is a goal in the locked limits of both levels.
* The top is proved equal to its RTL, the partition's views are compared with its own
  timing, and the hand-off is read back, each with a bad input that must fail.
* The testbench checks rows 21 and 22 of the *Design review*, requests that meet,
  which cells congestion drops, counters past 32 and their saturation, and the grant
  rules at the partition ports in a wrapper bench.

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes the views of each level to ``build/handoff/LEVEL/``, with a
``SHA256SUMS`` list and a ``MANIFEST.csv`` that gives each file's level, corner or mode,
purpose and SHA-256.
They are described in the *Integration notes*, and the manifest of record r3 is
``runs/r3_manifest.csv``.

=================  ===========================================================
Level              Views
=================  ===========================================================
``cell_switch``    GDS with the four partitions and all 18 SRAMs, LEF,
                   Liberty (slow, typical, fast), netlist, SPEF, SDC
                   (``func``, ``shift``), flat clock report
``beam_port``      GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF,
                   SDC (``func``, ``shift``), port budgets, clock latency
=================  ===========================================================

Figures
~~~~~~~

All figures are from record r3, with runs bp9 (``beam_port``) and cs8
(``cell_switch``).
The limits are the specification's, except the coverage and mutant bars, which are the
sign-off command's.

==========================================  ================  ==================================
Figure                                      Limit             Record r3
==========================================  ================  ==================================
setup slack, slow corner, 5% OCV            at least 0        +0.233 ns partition, +1.248 ns top
hold slack, slow and fast corners           at least 0        +0.096 ns partition, +0.106 ns top
flat timing across both levels              at least 0        setup +0.608 ns, hold +0.022 ns
clock insertion through both levels         at most 5.1 ns    2.227 ns
clock skew over the domain                  at most 0.7 ns    0.477 ns
static IR drop, both levels                 3% per rail       0.066% + 0.074% = 0.140%
sustained throughput, worst port            16 cycles a cell  16.00 cycles
ingress read to egress write                at most 7 cycles  5 cycles
outline                                     about 1.5:1       3,259.20 x 2,222.64 um, 1.47:1
channels between partitions                 at most 40 um     39.84 um
partition utilization                       52%               51.7%
hold buffers, share of cell area            under 10%         2.38% partition, 2.76% top
coverage, lines and branches                at least 90%      100% and 97.0% partition, 99.6%
                                                              and 96.7% top
mutants caught                              85%, 70% control  90% and 85% partition, 93% and
                                                              75% top
placed cells                                about 74,000      70,349 (14,342 a partition,
                                                              12,981 top), spare cells apart
spare cells                                                   392 a partition, 266 top
power on the workload, typical corner                         20.93 mW partition, 93.09 mW in
                                                              all
routing, DRC, LVS, antennas                 no violation      none at either level
==========================================  ================  ==================================

Open items
~~~~~~~~~~

* No metal or active fill is delivered, so the kit's density rules have not been run.
  The chip's assembly fills the die, the block included, and times the block again
  with the fill in place.
* The mutant of the restart's slot boundaries survives release 1.0; the bench run that
  catches it, ``test=backlog``, came after the release. The other survivors have a
  reason that no test at the ports can see them, or are seen by the partition port
  monitor, which checks the grant rules outside the sign-off bench, so its checks draw
  no mutant.
* The worst flat hold path, from the top's ``scan_in[16]``, keeps +0.022 ns.
* The top's GDS holds renamed second copies of the pointer SRAM and of shared SRAM
  subcells.

The *Integration notes*, section "Known weaknesses and open items", list every open item
with its state.
