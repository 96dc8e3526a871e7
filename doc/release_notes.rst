Release notes
=============

Release 1.0
-----------

Release 1.0 delivers the Gaur-PSW four-beam cell switch in IHP SG13G2 at 115.2 MHz as
one hard block, ``cell_switch``, with four placed copies of the hardened partition
``beam_port``.
Both levels were built from a clean checkout and signed off in record r1, and the
figures below are that record's until the release record replaces them.

Contents
~~~~~~~~

==============  ===================================================================
Part            Contents
==============  ===================================================================
RTL             SystemVerilog of both levels, frozen at commit f1856f6, with the
                top-level testbench and the reference model
constraints     SDC of both levels for the ``func`` and ``shift`` modes
flow            synthesis, scan, floorplan, power grid, placement, clock tree,
                routing and repair scripts, with make targets that rebuild both
                levels from a clean checkout
sign-off        configurations and locked limits of both levels, and the project's
                own checks with their bad inputs
hand-off views  the files listed below, built by ``make views``
documents       specification, interface, integration notes, design review,
                verification and the run records
==============  ===================================================================

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes the views of each level to ``build/handoff/LEVEL/``, with a
``SHA256SUMS`` list of every file.
They are described in the *Integration notes*.

=================  ===========================================================
Level              Views
=================  ===========================================================
``cell_switch``    GDS with the four partitions and all 18 SRAMs, LEF,
                   Liberty (slow, typical, fast), netlist, SPEF, SDC
                   (``func``, ``shift``)
``beam_port``      GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF,
                   SDC (``func``, ``shift``), port budgets
=================  ===========================================================

Figures
~~~~~~~

All figures are from record r1, with runs bp8 (``beam_port``) and cs7
(``cell_switch``).
The limits are the specification's, except the coverage bar, which is the sign-off
command's.

==========================================  ================  ==================================
Figure                                      Limit             Record r1
==========================================  ================  ==================================
setup slack, slow corner, 5% OCV            at least 0        +0.008 ns partition, +1.030 ns top
hold slack, slow and fast corners           at least 0        +0.051 ns partition, +0.114 ns top
flat timing across both levels              at least 0        setup +0.472 ns, hold +0.070 ns
clock insertion through both levels         at most 5.1 ns    1.967 ns
clock skew over the domain                  at most 0.7 ns    0.328 ns
static IR drop, both levels                 3% per rail       0.094% + 0.080% = 0.173%
sustained throughput, worst port            16 cycles a cell  16.00 cycles
ingress read to egress write                at most 7 cycles  5 cycles
outline                                     about 1.5:1       3,259.20 x 2,222.64 um, 1.47:1
channels between partitions                 at most 40 um     39.84 um
partition utilization                       52%               51.7%
hold buffers, share of cell area            under 10%         3.02% partition, 1.41% top
coverage, lines and branches                at least 90%      100% and 97.0% partition, 99.6%
                                                              and 96.7% top
mutants caught                                                90% partition, 93% to 97% top
placed cells                                                  14,772 partition, 12,868 top
power on the workload, typical corner                         20.98 mW partition, 93.54 mW in
                                                              all
routing, DRC, LVS, antennas                 no violation      none at either level
==========================================  ================  ==================================

The top's mutant score differs between the two whole runs of record r1, because each run
draws its own mutants.

Open items
~~~~~~~~~~

* No metal or active fill is delivered, so the kit's density rules have not been run.
  The chip's assembly fills the die, the block included, and times the block again
  with the fill in place.
* The partition's setup slack is +0.008 ns, on an SRAM read into its pin register.
* Rows 21 and 22 of the *Design review* are open: a reserved multicast queue can lose
  a reserved slot, and request tables that fill one slot parity can leave a few slots
  unserved.
* Surviving mutants remain, three of them not analysed yet, and a queue-order failure
  seen once in an earlier bench version has not been reproduced.
* The layout of record r1 holds no spare cells.

The *Integration notes*, section "Known weaknesses and open items", list every open item
with its state.
