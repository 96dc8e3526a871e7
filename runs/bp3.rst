Runs bp3 to bp5: clock tree and global routing of the partition
===============================================================

The partition's flow now goes on from detailed placement to a clock tree stage and a
global routing stage, each saving its database (``6_clock``, ``7_route``).
The tree starts at the clock pin in the middle of the spine edge, with at most eight
sinks a leaf and the skew bounded at the partition's window of 0.3 ns.
After the tree the functional SDC is read again with ``clock_tree_built`` set, so that
the port budgets count from the mean clock arrival, and scan enable is left free so that
the shift paths get hold repair.
Setup is repaired first, then hold at the slow and fast corners with a margin of 0.1 ns
for the SRAM inputs.

Run bp3 took the placement of bp2 through both stages:

==========================  ================  ================
Stage                       bp3               bp4
==========================  ================  ================
tree latency                1.24 to 1.54 ns   1.20 to 1.51 ns
tree skew                   0.294 ns          0.305 ns
after the tree, WNS         -4.104 ns         -6.236 ns
after repair, WNS           +0.001 ns         +0.001 ns
after repair, hold WNS      -0.017 ns         +0.003 ns
global route, WNS           +0.004 ns         -0.033 ns
global route, TNS           0.000 ns          -0.208 ns
global route, hold WNS      -0.072 ns         -0.118 ns
global route, overflow      160               47
cell area                   253,363 um²       255,832 um²
utilization                 51.3%             51.5%
==========================  ================  ================

Before repair the worst paths ran from ``scan_en``, which is first timed here.
In bp3 its tree, built at the scan stitch and buffered again by placement, took 7.4 ns
from the pin to the scan enable pins, where 3.3 ns were left after its input delay of
4.34 ns.
Setup repair rebuilt it.

The global routing overflow of bp3 sat again at IB0's east end, over the whole height of
the spine band (x 806 to 849 um, 132 of the 160 tracks), where the clock pin and the
root of the tree now add their wires to the funnel of run bp1.
Run bp4 raised the spine band to 32 rows (120.96 um).
The partition became 1,460.16 x 990.36 um at the same 52.0% projected utilization, the
route estimate after placement fell from 63 to 12 and the global routing overflow from
160 to 47.

.. image:: bp4_beam_port.png
   :width: 600

What bp4 leaves
---------------

The partition does not meet timing at global routing yet.
The setup misses are all outputs to the spine (``voq_valid``, ``voq_bitmap``, up to
-0.033 ns) and crossbar inputs (``xbar_rx_data``, -0.006 ns), which have 1.2 and 1.0 ns
from the pin.
Hold repair put a delay cell on each such output, and the register's late clock runs
0.29 ns behind the early clock of the reference register that the budget counts from::

  1.654    1.654   clock network delay (propagated)
  0.382    2.037 v u_queues.voq_valid[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
  0.355    2.391 v hold4852/X (sg13g2_dlygate4sd1_1)
  1.367   10.047   clock network delay (propagated)
 -7.480    2.359   output external delay
          -0.033   slack (VIOLATED)

The worst hold miss is an SRAM data input at the fast corner, -0.118 ns into IB1's
``A_DIN[61]``, with 0.368 ns of hold time, and the crossbar and grant inputs follow at
-0.085 ns.
These paths met hold after the clock tree stage and missed once the wires were estimated
from global routes.
The tree's skew of 0.305 ns is over the window of 0.3 ns, before routing adds to it.

Run bp5 added a setup and hold repair on the global routes to the routing stage, with an
incremental route of the nets it touched.
Hold improved to -0.036 ns and the overflow to 36, but setup did not close, and the
misses moved to the crossbar inputs:

==========================  =========  =========
After global routing        bp4        bp5
==========================  =========  =========
WNS                         -0.033 ns  -0.031 ns
TNS                         -0.208 ns  -0.665 ns
hold WNS                    -0.118 ns  -0.036 ns
overflow                    47         36
cell area (um²)             255,832    258,948
==========================  =========  =========

The remaining misses are all on port registers behind the 1.0 and 1.2 ns budgets::

  1.554    1.554   clock network delay (propagated)
  7.680    9.234 v input external delay
  0.240    9.478 v hold5461/X (sg13g2_dlygate4sd1_1)
  1.359   10.039   clock network delay (propagated)
 -0.332    9.448   library setup time
          -0.031   slack (VIOLATED)

The budget counts from a reference register, and its late clock (1.554 ns) and the
capturing register's early clock (1.359 ns) share no common path that the timer can
credit, so about 0.15 ns of clock OCV falls inside the 1.0 ns.
With 0.33 ns of setup time and 0.26 ns of uncertainty, the input register then has about
0.25 ns for its wire and for the delay cell that hold needs, since the input's minimum
delay is 0.
The worst hold misses are the same kind of path at the fast corner (``slot_sync`` to
``u_timer.slot_cycle``, -0.036 ns).
Repair cannot meet both sides of so narrow a window.
The next runs should clock the port registers from one branch of the tree next to the
reference register, so that more of their clock path is shared, and bound the skew
below 0.3 ns to leave room for routing.
Detailed routing has not been run, so there is no DRC count.

Worst placed paths of bp4, by unit (ideal clocks, slow corner):

================================================================  ========
Path                                                              Slack
================================================================  ========
``slot_sync`` pin to ``u_timer.slot_cycle``                       +0.15 ns
``u_queues.voq_bitmap`` to ``scan_out``                           +0.27 ns
ES read data to ``u_egress.u_read_buffer.pin_data``               +0.28 ns
``u_transmit.xbar_tx_data`` to ``scan_out``                       +0.28 ns
IB0 read data to ``u_buffer.g_bank[0].pin_data``                  +0.34 ns
``u_ingress.bod_beam`` to its pin                                 +0.46 ns
``u_queues.count`` to ``u_queues.residual``                       +0.93 ns
``u_timer.slot_cycle`` to ``u_pointers.pr_write_data``            +1.65 ns
``u_restart.restart`` to ``u_counters``                           +2.10 ns
================================================================  ========

Worst placed paths of the top in run cs3, on the views of bp4:

================================================================  ========
Path                                                              Slack
================================================================  ========
``u_timer.slot_cycle`` to ``u_timer.frame_count``                 +0.30 ns
``u_timer.slot_cycle`` to ``u_plans.swap_misses``                 +0.54 ns
``u_port3/scan_out[2]`` to ``scan_out[14]``                       +0.71 ns
``u_planner.grant_valid_q`` to ``u_planner.reserved_q``           +1.14 ns
``scan_in[15]`` to ``u_port3/scan_in[3]``                         +1.34 ns
``u_register_port`` to ``u_requests``                             +1.53 ns
``u_allocator.slot`` to ``u_allocator.ahead``                     +1.66 ns
``u_plans`` read data to ``u_plans.capture``                      +2.52 ns
``u_crossbar.route_source`` to ``u_port2/xbar_rx_data``           +2.64 ns
================================================================  ========
