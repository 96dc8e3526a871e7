Runs bp6 and bp7: detailed routing and whole sign-off runs of the partition
===========================================================================

The flow now goes on from global routing to four more stages, each with its own
database and make target:

======================  ========================  ==============================================
Target                  Database                  Step
======================  ========================  ==============================================
``detail-route-LEVEL``  ``8_detail_route.odb``    detailed routing on Metal2 to Metal5 with pin
                                                  access on Metal1, antenna repair
``eco-LEVEL``           ``9_eco.odb``             setup and hold repair on extracted wires, and
                                                  a new route of the nets that it touched
``route-LEVEL``         ``final.odb``             fill cells, ``final.def``, final timing and
                                                  the clock window check
``gds-LEVEL``           ``final.gds``             the DEF streamed with the cells' own layouts
``views-beam_port``     ``views/``                abstract, Liberty per corner and GDS for the
                                                  top
======================  ========================  ==============================================

The rows are filled with ``sg13g2_fill_*`` alone, since decap cells break the kit's
rule M1.b.
Parasitics are extracted with the kit's rules at nominal RC.
The GDS is streamed by KLayout through the platform's layer map, which writes every pin
shape on its metal's drawing layer as well as on its pin layer, with a label.
The timing views are written from the routed database and its extracted parasitics, one
corner a session, from a copy of the functional SDC without ``set_driving_cell``.

Run bp6 is the partition of record bp6 taken through these stages, and run bp7 the same
with a buffer on every port (below).
The detailed router of bp7 started from 116 violations and had none left at its sixth
iteration, and it closed 73 antenna violations with metal bridges::

  [INFO DRT-0199]   Number of violations = 116.
  [INFO DRT-0199]   Number of violations = 11.
  ...
  [INFO DRT-0199]   Number of violations = 0.
  [INFO GRT-0302] Inserted 61 jumpers for 60 nets.
  [INFO GRT-0302] Inserted 14 jumpers for 13 nets.
  Antenna violations after routing: 0

==========================  ===========  ===========  ===========  ===========
Stage                       WNS bp6      hold bp6     WNS bp7      hold bp7
==========================  ===========  ===========  ===========  ===========
global routing              +0.018 ns    +0.009 ns    +0.009 ns    +0.040 ns
detailed routing            -0.013 ns    +0.019 ns    -0.005 ns    +0.028 ns
after the repair            0.000 ns     +0.032 ns    +0.019 ns    +0.039 ns
sign-off, slow and fast     +0.025 ns    +0.039 ns    +0.071 ns    +0.055 ns
==========================  ===========  ===========  ===========  ===========

The repair of bp7 resized 2 cells and added 53 hold buffers, and routed 17 nets again
without violations.
Its final layout has 14,443 cells in 259,613 um² (51.5% with the SRAMs) and 40,673 fill
cells.
The 602 hold cells take 6,964 um², 2.7% of the cell area.

Clock arrival windows
---------------------

The last stage reports the spread of the clock arrivals over every register and SRAM
clock pin at the slow and fast corners, midway between early and late, and stops when it
is over the partition's window of 0.3 ns.
For bp7::

  Clock window of clk at slow: 0.181 ns, from 0.927 ns at u_pointers.u_sram.u_macro/A_CLK to 1.108 ns at u_queues.g_queue[6].head_cell[5]$_DFFE_PP_/CLK
  Clock window of clk at fast: 0.070 ns, from 0.398 ns at u_pointers.u_sram.u_macro/A_CLK to 0.468 ns at u_queues.g_queue[6].head_cell[1]$_DFFE_PP_/CLK

The check was seen to fail on a copy of bp7's repaired database in which three delay
cells were put in front of the clock pin of ``u_egress.rx_data[0]``::

  Clock window of clk at slow: 1.838 ns, from 0.927 ns at u_pointers.u_sram.u_macro/A_CLK to 2.765 ns at u_egress.rx_data[0]$_DFF_P_/CLK
  Error: the clock arrivals spread over 1.838 ns, more than the window of 0.300 ns

Sign-off of bp6
---------------

The first whole run, ``signoff run signoff/beam_port.toml``, on bp6 ended in
``SIGNOFF FAIL``.
Most of the failed checks had passed and failed only on rows of the pending list that
named a missing layout.
These checks failed on the layout or the design:

==============  ====================================================================
Check           Cause
==============  ====================================================================
electrical      169 ports met logic with no buffer between (``port_buffers``), such
                as ``bod_beam[0]``: the flow put no buffer on the ports
structure       ``test_mode`` is an unread input, which the partition's port list
                keeps but nothing inside reads
gatesim         the bench failed on the synthesized and the routed netlist alike
mutants         12 of 20 control mutants were caught, 60% against 70%
record          no row in ``runs/signoff.csv`` yet
==============  ====================================================================

Every other check passed: routing (0 violations, opens and shorts), antenna, DRC and
LVS on the GDS, placement, grid, power (20.54 mW on the workload), IR drop (0.072% on
VDD), equivalence, crossings, coverage, the timing checks and the constraints.
Sign-off's slack was +0.025 ns for setup (``cfg_low_threshold[6]`` at the slow corner)
and +0.039 ns for hold (``slot_sync`` at the fast corner), and the port registers lay
within 0.050 ns of the mean clock arrival.

Run bp7 puts ``buffer_ports`` before the repair of the detailed placement stage, and the
partition's configuration lists ``test_mode`` as an unread input with its reason.

Sign-off of bp7
---------------

The second whole run, with ``--record``, ended in ``SIGNOFF OPEN``::

  SIGNOFF OPEN beam_port (not signed off): 26 passed; open: mutants, gatesim; not applicable: frozen, rebuilt, levels, goals, faults, record

It wrote the run's main figures to ``runs/signoff.csv``, so the record check had nothing
to compare yet.

=============================  ==========================================================
Figure                         bp7, from the sign-off run
=============================  ==========================================================
setup slack                    +0.071 ns, ``cfg_egress_reserve[2]`` at the slow corner
hold slack                     +0.055 ns, ``xbar_rx_data[21]`` at the fast corner
port registers from the mean   at most 0.075 ns (limit 0.5 ns with macros)
clock latency, mean            1.101 ns at the slow corner
clock slew                     58 ps at the typical corner (limit 150 ps)
router violations, DRC, LVS    0, 0 markers of 862 rules, 0 faults
antenna, opens, shorts         0, 0, 0
power                          20.45 mW on the workload at the typical corner
IR drop                        0.091% on VDD, 0.059% on VSS (limit 1.5%)
cell area                      259,613 um², 51.5% with the SRAMs
wire                           957,112 um, 110,096 vias
=============================  ==========================================================

Sign-off reads the slow corner at 1.12 times and the fast corner at 0.88 times the
extracted capacitance, where the flow times both at nominal RC.
Its slack came out 0.052 ns better than the flow's for setup and 0.016 ns for hold, and
the difference was not traced.
The DRC deck ran without its density rules, since the layout has no metal fill yet.

Two checks remain open, and both stand in the pending list:

* gatesim: none of the 18 netlist runs passes, on the synthesized netlist as on the routed
  one.
  From all ones the crossbar's ``one_source_per_output`` assertion fires at 4 ns, before
  reset is released, and from random starts the ``reset`` test sends cells out of queue
  order and the ``reservation`` test serves reservation 40 no times.
  The RTL passes every run, so the cause lies in registers without reset or in
  assertions that run during reset, not in the layout.
* mutants: 12 of the 20 control mutants are caught, 60% against 70%.

==========  ====================================  ======================================================
Survivor    Place                                 Change
==========  ====================================  ======================================================
92          ``pointer_store.sv`` line 277         bit 4 of a constant in the ``restart`` branch of
                                                  ``egress_depth``
96          ``port_transmit.sv`` line 83          ``pin_valid`` stuck at 1
97          ``port_restart.sv`` line 32           the last-cycle term of ``boundaries`` inverted
98          ``port_queues.sv`` line 124           ``slot_cycle == 3'd1`` inverted in ``drop_now``
99          ``port_egress.sv`` line 575           ``link_event`` stuck at 1 in ``link_pending_cell``
101         ``port_counters.sv`` line 60          ``g_counter[8].value`` never reset
102         ``pointer_store.sv`` line 228         bit 6 of a constant in the ``restart`` branch of
                                                  ``ingress_count``
104         ``port_counters.sv`` line 55          ``g_counter[0]``'s clock gate enable stuck at 1
==========  ====================================  ======================================================

What was not run or checked
---------------------------

* No flat timing of the partition inside the top was run.
* The top's GDS was not made, and the antenna diodes that the top's GDS may need beside
  the partition's inputs were not added, since sign-off does not see those antennas.
* The GDS has no metal fill, and the density rules were not checked.

Sign-off of bp7 after the assertion and bench fixes
---------------------------------------------------

The layout of bp7 was judged again at commit 7305185, after every RTL assertion was armed
by a reset and the testbench was strengthened against the surviving mutants.
The netlist is unchanged, because synthesis removes the assertions and their flags.
The whole run ended in ``SIGNOFF PASS``::

  PASS  gatesim      18 of 18 items passed
  PASS  mutants      2 of 2 items passed
  PASS  record       15 of 15 items passed
  SIGNOFF PASS beam_port: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Its figures equal those of the first run (setup +0.071 ns, hold +0.055 ns, 20.45 mW).
The DRC deck ran without its density rules, since the layout has no metal fill yet.
