Record pw1: power of release 2.0 on the workload at 128 MHz
===========================================================

Release 2.1 must draw at least 10% less power than release 2.0, so release 2.0's power is
split here by cell group, by unit and by register group before any change.
The figures come from the release run of record r5 (bp17 and cs17), whose sign-off runs
timed the ``test=workload`` run of the bench at the typical corner: 22.74 mW a partition
and 101.68 mW for the top with its four partitions.
Nothing was rebuilt for this record.

How the tables were made
------------------------

The tables were written from the release build's sign-off run folders with::

  make power-report POWER_RUN_DIR=/var/cache/gaur-rel/signoff

which runs ``scripts/power_report.py`` on each level's power report
(``power/instances.tsv``), its activity (``activity/activity.tcl``), its clocks
(``power/mode.sdc``), its netlist (``layout/final.v``) and its ``report.json``.
The CSV files beside this record (``pw1_beam_port_128_groups.csv``, ``_units.csv``,
``_registers.csv`` and the same for ``cell_switch_128``) are that command's output in
``build/checks/power/``, copied unchanged and renamed, and are not edited by hand.

* A clock buffer is a buffer, inverter or delay cell that the trace of a clock from its port reaches
  through buffers, inverters, delay cells and clock gates, so it drives clock pins. Names play no part.
* A register is a flip-flop or latch of the kit. Clock gates are ``sg13g2_slgcp`` and
  ``sg13g2_lgcp``. Fill, tie and antenna cells are counted apart.
* A unit is the first level of an instance's hierarchical name. A cell without one
  (synthesis and repair cells) takes the unit that most of its loads belong to, traced
  through other such cells. What drives only ports or partition pins is "logic to ports
  and partitions", and the registers outside any unit, with the logic they attract, are
  "top-level registers".
* A register group is an instance name without its bit indices and ``$`` suffix, with
  generate indices shown as ``[*]``. The spare flops form one group. Clock activity is
  rising clock edges at the register's clock pin per cycle of its clock, and data activity
  is output toggles per cycle. The clock's frequency is half its port's toggle rate
  (128.006 MHz for ``clk``, 28.800 MHz for ``ctl_clk``).
* The groups add up to the report's ``power_mw`` within 1 uW at both levels, or the script
  fails. At the top each partition counts with the 22.74 mW of the partition's own run.

Partition
---------

===========================  ======  =====  =====
Group                        Cells   mW     %
===========================  ======  =====  =====
SRAM 512x64                  3       8.44   37.1
SRAM 256x16                  1       0.29   1.3
registers                    2,411   8.62   37.9
clock buffers                456     3.48   15.3
clock gates                  35      0.09   0.4
other logic                  10,831  1.81   8.0
fill, tie and antenna cells  40,262  0.00   0.0
total                        53,999  22.74  100.0
===========================  ======  =====  =====

Clock buffers and clock gates add up to the report's clock power (3.571 mW), registers to
its sequential power and the other logic to its combinational power.

=============================  ======  =========  ====  ====
Unit                           Cells   Registers  mW    %
=============================  ======  =========  ====  ====
u_egress                       5,354   1,038      9.34  41.1
u_buffer                       946     203        4.89  21.5
clock tree                     456     0          3.48  15.3
u_pointers                     1,044   157        1.47  6.5
u_queues                       2,547   405        1.23  5.4
u_ingress                      585     130        1.00  4.4
u_transmit                     366     93         0.46  2.0
spare cells                    412     60         0.34  1.5
u_counters                     1,627   279        0.18  0.8
top-level registers            148     31         0.17  0.8
u_timer                        39      11         0.07  0.3
logic to ports and partitions  175     0          0.07  0.3
u_restart                      38      4          0.03  0.1
fill, tie and antenna cells    40,262  0          0.00  0.0
=============================  ======  =========  ====  ====

Of the 2,411 registers, 1,377 take over 3 uW each, 7.84 mW in all.
These groups of at least 8 flops are clocked in over 90% of the cycles and change in under
10% of them, 597 flops and 3.35 mW:

===============================  =====  =====  =====  =====
Register group                   Flops  Clock  Data   mW
===============================  =====  =====  =====  =====
``u_buffer.g_bank[*].pin_data``  128    1.00   0.086  0.794
``u_egress.count``               112    1.00   0.001  0.624
``spare_*_flop_*``               60     1.00   0.000  0.341
``u_queues.count``               56     1.00   0.002  0.308
``u_queues.voq_bitmap``          32     1.00   0.003  0.175
``u_queues.residual``            32     1.00   0.003  0.175
``u_queues.beam_count``          28     1.00   0.004  0.153
``u_pointers.raw_data``          16     1.00   0.032  0.092
``u_egress.head_ready``          16     1.00   0.006  0.088
``u_counters.csr_rdata``         16     1.00   0.006  0.076
``u_egress.spare_cell``          12     1.00   0.013  0.062
``u_buffer.pending_address``     9      1.00   0.041  0.045
``low_threshold_q``              8      1.00   0.000  0.044
``u_ingress.low_threshold``      8      1.00   0.000  0.044
``restart_lost_step``            8      1.00   0.000  0.044
``u_queues.expired``             8      1.00   0.000  0.044
``u_queues.occupancy``           8      1.00   0.023  0.043
``u_queues.voq_valid``           8      1.00   0.012  0.043
``u_pointers.ingress_depth``     8      1.00   0.019  0.041
``u_pointers.ingress_count``     8      1.00   0.002  0.041
``u_ingress.bod_slots``          8      1.00   0.006  0.037
``u_timer.slot_count``           8      1.00   0.031  0.036
===============================  =====  =====  =====  =====

Top
---

===========================  ======  ======  =====
Group                        Cells   mW      %
===========================  ======  ======  =====
SRAM 256x16                  2       0.08    0.1
registers                    1,540   5.83    5.7
clock buffers                291     2.72    2.7
clock gates                  34      0.07    0.1
partitions                   4       90.96   89.5
other logic                  9,413   2.01    2.0
fill, tie and antenna cells  79,797  0.00    0.0
total                        91,081  101.68  100.0
===========================  ======  ======  =====

Without its partitions the top draws 10.71 mW.
Clock buffers and clock gates add up to the report's clock power (2.790 mW).

=============================  ======  =========  =====  ====
Unit                           Cells   Registers  mW     %
=============================  ======  =========  =====  ====
u_port0                        1       0          22.74  22.4
u_port1                        1       0          22.74  22.4
u_port2                        1       0          22.74  22.4
u_port3                        1       0          22.74  22.4
clock tree                     291     0          2.72   2.7
u_allocator                    2,717   369        2.12   2.1
logic to ports and partitions  1,913   0          1.77   1.7
u_planner                      2,468   468        1.69   1.7
u_registers                    790     126        0.69   0.7
u_plans                        449     91         0.59   0.6
u_register_port                818     91         0.31   0.3
u_requests                     1,369   304        0.30   0.3
spare cells                    256     38         0.21   0.2
u_timer                        105     32         0.20   0.2
u_crossbar                     69      12         0.07   0.1
u_reset                        35      9          0.04   0.0
fill, tie and antenna cells    79,797  0          0.00   0.0
=============================  ======  =========  =====  ====

Of the 1,540 registers, 1,037 take over 3 uW each, 5.62 mW in all.
The groups below are clocked in over 90% of the cycles and change in under 10% of them,
938 flops and 4.91 mW:

====================================  =====  =====  =====  =====
Register group                        Flops  Clock  Data   mW
====================================  =====  =====  =====  =====
``u_allocator.pool[*].slots``         256    1.00   0.000  1.404
``u_planner.serve_q``                 128    1.00   0.004  0.701
``u_planner.reserved_q``              48     1.00   0.000  0.266
``u_planner.half_match``              48     1.00   0.040  0.262
``spare_*_flop_*``                    38     1.00   0.000  0.210
``u_allocator.used``                  32     1.00   0.000  0.178
``u_plans.capture[*].word``           32     1.00   0.000  0.176
``u_allocator.ahead``                 28     1.00   0.000  0.154
``u_requests.signal_slots``           32     1.00   0.006  0.147
``u_plans.memory_data``               16     1.00   0.000  0.088
``u_allocator.entry_data``            16     1.00   0.000  0.088
``u_registers.scrub_count``           16     1.00   0.000  0.088
``u_plans.swap_misses``               16     1.00   0.000  0.088
``u_register_port.switch_read_data``  16     1.00   0.000  0.087
``u_planner.grant_bitmap_q``          16     1.00   0.024  0.086
``u_timer.frame_count``               16     1.00   0.000  0.084
``u_plans.memory_address``            16     1.00   0.031  0.075
``u_planner.grant_queue_q``           12     1.00   0.043  0.063
``u_requests.signal_target``          12     1.00   0.000  0.055
``u_register_port.access_data``       10     1.00   0.000  0.055
``u_register_port.access_address``    10     1.00   0.001  0.051
``u_allocator.second_choice``         8      1.00   0.000  0.045
``u_allocator.first_choice``          8      1.00   0.000  0.044
``u_allocator.eligible``              8      1.00   0.000  0.044
``u_registers.threshold_copy1``       8      1.00   0.000  0.044
``u_registers.threshold_copy0``       8      1.00   0.000  0.044
``u_registers.threshold_copy2``       8      1.00   0.000  0.044
``u_registers.cfg_low_threshold``     8      1.00   0.000  0.044
``u_crossbar.route_source``           8      1.00   0.048  0.041
``u_allocator.slot``                  8      1.00   0.032  0.038
``u_planner.start_pointer``           8      1.00   0.034  0.037
``u_timer.slot_index``                8      1.00   0.031  0.035
``u_register_port.reg_rdata``         16     1.00   0.001  0.020
``u_register_port.hold_data``         10     1.00   0.000  0.012
``u_register_port.hold_address``      10     1.00   0.005  0.012
====================================  =====  =====  =====  =====

Comparison and notes
--------------------

=======================================  ====================  ====================
Figure                                   Given before          This record
=======================================  ====================  ====================
partition                                22.74 mW              22.74 mW
partition registers                      8.62 mW, 2,411 flops  8.62 mW, 2,411 flops
partition flops over 3 uW                1,377, 7.84 mW        1,377, 7.84 mW
partition 512x64 SRAMs                   8.44 mW               8.44 mW
partition clock buffers                  3.46 mW, 454          3.48 mW, 456
partition other logic                    1.84 mW               1.81 mW
partition clock gates                    35                    35
top's own logic                          10.71 mW              10.71 mW
top registers                            5.83 mW               5.83 mW
top flops over 3 uW                      1,037                 1,037
top clock buffers                        2.72 mW               2.72 mW
top other logic                          2.01 mW               2.01 mW
top with partitions                      101.68 mW             101.68 mW
=======================================  ====================  ====================

The one difference is in the partition's clock buffers.
The global routing stage gives two SRAM clock pins a ``sg13g2_buf_8`` of their own
(``sram_clock5004`` and ``sram_clock5005``, 0.021 mW together), which the trace counts as
clock buffers because they drive the SRAMs' ``A_CLK``, and a count by the tree builder's
``clkbuf`` names leaves in other logic.
Without them the clock buffers are 3.46 mW in 454 cells and the other logic 1.84 mW.

The clock network (buffers and gates) takes 15.7% of a partition and the registers 37.9%,
as much as the three 512x64 SRAMs.
Every listed group sees the clock in every cycle: ``u_buffer.g_bank[*].pin_data`` (the
ingress banks' pin registers, which take the pins in every cycle since release 2.0), the
egress and queue counters, and the 60 spare flops are the largest.
At the top the allocator's slot pools, the planner's serve and reservation registers and
the plan SRAMs' pin registers (``u_plans.capture[*].word``) lead.
These tables give where power goes on this one workload; the activities of other
workloads were not looked at, and glitch power is left out, since the sign-off run's
activity comes from a simulation without cell delays.
