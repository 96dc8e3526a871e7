Record eco1: release 1.1's metal-only ECO (runs bp10 and cs9)
=============================================================

Release 1.1 keeps an event that meets its clearing write in three registers: a port's
restart sticky bit, ``SCRUB_COUNT`` and ``SWAP_MISSES`` (the *Interface*, section
"Registers").
Release 1.0's layouts were rebuilt from their own scripts, and the ECO stage then wired
spare cells into both levels by the change lists ``eco/beam_port.changes`` and
``eco/cell_switch.changes``.
Run bp10 is the partition after the ECO, built on run bp9, and run cs9 the top, built on
run cs8 with the partition of bp10.
No cell was added, removed, moved or resized, the fillers and tie cells included.

The rebuilt release 1.0 layouts of both levels had record r3's SHA-256 (``make
base-gds``)::

  PASS beam_port: build/beam_port/layout/final.gds has the recorded SHA-256 3c11deec18081a062b46ed2eea3d8ebbb97f00b773be9f4cfc57e48f86d1cf80
  PASS cell_switch: build/cell_switch/layout/final.gds has the recorded SHA-256 d8701205a64e59cbf6457e0e21e2b8506b8841f4048545cde0b8ad7cb82f77f6

Changes
-------

Each change ORs the event into the next state of bit 0 while the clearing write is high.
The nets named below are release 1.0's, which the change lists hold to their drivers
before they edit anything.

===============  ===============================  ====================================================
Register         Spare cells                      Nets
===============  ===============================  ====================================================
``u_counters.``  ``spare_9_4`` (``nor2_2``) and   NOR of ``_08450_`` (the 1.0 next state) and
``sticky``       ``spare_9_0`` (``inv_2``),       ``net2521`` (the restart pulse after two repair
(partition)      cluster 9                        buffers), inverted onto the register's D
``u_registers.`` ``spare_2_2`` (``nand2_2``) and  NAND of ``_02162_`` and ``_02264_`` is the scrub;
``scrub_count``  ``spare_2_8`` (``mux2_2``),      the mux takes it in place of ``_04815_`` (the 1.0
``[0]`` (top)    cluster 2                        next state) while ``_04812_`` (the clearing write)
                                                  is high
``u_plans.``     ``spare_13_0`` (``inv_2``) and   the inverter gives the missed swap from
``swap_misses``  ``spare_13_8`` (``mux2_2``),     ``net2059``; the mux takes it in place of
``[0]`` (top)    cluster 13                       ``_04876_`` while ``_04871_`` (the clearing write)
                                                  is high
===============  ===============================  ====================================================

The scrub condition exists in release 1.0 only inside the saturating increment, where it
is ANDed with the count's not-all-ones term, so the NAND rebuilds it from its two halves.
A clearing write that meets a scrub then gives 1 even when the count stood at 0xFFFF, as
the 1.1 RTL says.

Each ECO netlist was proved equal to the resynthesized 1.1 RTL by the project's own
equivalence jobs (``make equivalence-eco``), and the partition's ECO netlist was
rejected against release 1.0's RTL (``make equivalence-eco-case``)::

  Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 4 (beam_port)
  Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 6 (cell_switch)
  Verdict: NOT-EQUIVALENT (exit 1) (beam_port ECO netlist against release 1.0's RTL)

The top's ECO netlist against release 1.0's RTL ended undecided after seven minutes
(exit 2, no relation between the registers found without a named reset), so the top's
job keeps its bad input of one changed gate (``make equivalence-case``).

Routing
-------

The router moves other nets' wires to make way for new ones, even wires marked fixed.
The ECO stage therefore routes in a scratch session read from the edited DEF, in which
every routed net but the changed ones is held as special wires of the same shapes
(14,776 nets and 237,722 shapes in the partition, 12,231 and 228,716 at the top).
Global and detailed routing then see only the changed nets, on Metal2 and Metal3, and
their wires are spliced back into the edited DEF.
The pictures show the changed nets' wires (Metal2 red, Metal3 green) over the placement,
framed on their cells with 20 um around (``make eco-pictures``, scaled as the other
pictures of this folder).

.. image:: bp10_beam_port_eco.png
   :alt: Changed nets of run bp10 around spare cluster 9 of the partition

.. image:: cs9_cell_switch_eco.png
   :alt: Changed nets of run cs9 around spare clusters 2 and 13 of the top
A net that lost a pin is routed anew, and a net that only gained one keeps its wires and
gets a branch.

===============  ===========  ==============  =====================  ============
Level            Nets routed  Wire            Router violations      Antennas
===============  ===========  ==============  =====================  ============
``beam_port``    5            435 um, 40 vias 0                      0
``cell_switch``  15           976 um, 149 vias 0                     0
===============  ===========  ==============  =====================  ============

The nets routed are ``eco_sticky_next``, ``eco_sticky_next_n``, ``_08450_``, ``net2521`` and
``spare_9_low_0`` in the partition, and ``eco_scrub``, ``eco_scrub_count_next``,
``eco_swap_miss``, ``eco_swap_misses_next``, ``_02162_``, ``_02264_``, ``_04812_``,
``_04815_``, ``_04871_``, ``_04876_``, ``net2059`` and the tie nets ``spare_2_low_0``,
``spare_2_low_2``, ``spare_13_low_0`` and ``spare_13_low_2`` at the top.

The sign-off command's ``frozen`` check holds every layer to release 1.0's wires, vias
and fill, and excepts the changed nets by name, each with its reason in the ECO
configuration.
It found no change outside them, and these on them:

=======================  ===============  ===============
Layer                    ``beam_port``    ``cell_switch``
=======================  ===============  ===============
Metal1 (Via1 pads)       4 nets           7 nets
Via1                     4                7
Metal2                   5                15
Via2                     5                14
Metal3                   5                14
Via3                     1                2
Metal4                   1                2
Via4 to TopMetal2        0                0
=======================  ===============  ===============

Metal1 and Via1 change where the new wires reach the cells' pins, and Metal2 and Metal3
carry the new wires.
Metal4 and Via3 change only where a net that gains a pin had wires on Metal4 in
release 1.0: ``net2521`` in the partition, and ``_02162_`` and ``_02264_``, the two halves
of the scrub condition, at the top.
The router takes up a net whose wires lie above its top layer and routes it again on
Metal2 and Metal3, which removes those Metal4 wires and adds none.
Allowing Metal4 kept those wires but added new ones there (39 um in the partition and
176 um at the top), so Metal4 changed either way.
No other source of the scrub condition lies below Metal4 in release 1.0, so Metal4 and
Via3 are the least the top's change needs.

Timing of the changed paths
---------------------------

``make eco-paths`` times each changed register's D pin in a sign-off run of release 1.0's
layout (slack alone) and in the release's whole run, each corner in a session of its own
from the run's layout, parasitics and effective constraints.

===========================================  ======  ==============  ==============
Endpoint                                     Corner  Setup (ns)      Hold (ns)
                                                     before, after   before, after
===========================================  ======  ==============  ==============
``u_counters.sticky`` (partition)            slow    5.630, 5.269    0.717, 0.965
                                             fast    7.357, 7.230    0.259, 0.345
``u_registers.scrub_count[0]`` (top)         slow    3.882, 3.123    0.809, 1.043
                                             fast    6.702, 6.430    0.300, 0.361
``u_plans.swap_misses[0]`` (top)             slow    2.486, 2.181    0.719, 0.974
                                             fast    6.122, 5.999    0.256, 0.356
===========================================  ======  ==============  ==============

Each path gains one or two gates and the wire to a spare cluster nearby, and keeps over 2 ns of setup
slack, so no repair was needed.
The worst slack of each level did not move.

Spare cells
-----------

===============  ============  ============  ==================================================
Level            Used          Left          Left by kind
===============  ============  ============  ==================================================
``beam_port``    2 of 308      306           55 ``inv_2``, 56 ``nand2_2``, 55 ``nor2_2``, 28 each
                                             of ``a21oi_2``, ``o21ai_1``, ``mux2_2``,
                                             ``xor2_1`` and ``buf_4``
``cell_switch``  4 of 209      205           37 ``inv_2``, 37 ``nand2_2``, 38 ``nor2_2``, 17
                                             ``mux2_2``, 19 each of ``a21oi_2``, ``o21ai_1``,
                                             ``xor2_1`` and ``buf_4``
===============  ============  ============  ==================================================

The gates count without the three tie cells of each cluster, which stay in place and tie
the clusters' other inputs.

Views
-----

The partition's abstract of release 1.1 has the same pins, shapes and obstructions as
release 1.0's, with ``VDD`` and ``VSS`` listed first, because the ECO's database is read
from its DEF.
Its Liberty views differ from release 1.0's by at most 1.4 ps, in the ``rst_n`` arcs, and
by 0.03 ps or less elsewhere.
The new wires add coupling to the nets beside them: in the partition's SPEF, 124 nets
outside the change list gained or lost up to 1.6 fF.
