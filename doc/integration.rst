Integration notes
=================

Gaur-PSW is delivered as one hard block, ``cell_switch``, that contains four placed
copies of the hardened partition ``beam_port``.
You place it as a macro of 3,259.20 x 2,222.64 um (runs cs6 and cs7), feed its clocks and resets from the
southwest corner and connect the modem buses on its north and south edges.
The design itself is described in the *Specification*, and the ports and registers
in the *Interface*.

Views
-----

Both levels are signed off: one ``make signoff`` run from a clean checkout ended in
SIGNOFF PASS at both levels, with the project's own checks passing (record r1 of the
runs folder).

``make views`` builds both levels to GDS and collects the hand-off views in
``build/handoff/LEVEL/``, with a ``SHA256SUMS`` list of every file.
``make views-beam_port`` and ``make views-cell_switch`` write each level's LEF abstract
and its Liberty for the slow, typical and fast corners, each corner in a session of its
own and from an SDC without the driving cells.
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
SDC                both             ``func`` and ``shift`` modes, as kept in constraints/
budgets            ``beam_port``    ``beam_port_budgets.csv``: for each port pattern and
                                    mode, the external delay of the SDC and the time left
                                    inside the partition, written by
                                    ``scripts/budgets.tcl`` from the partition's SDC
=================  ===============  ======================================================

A rebuild from a clean checkout gives the same hand-off files byte for byte: two
rebuilds of the commit that added the GDS setting gave equal ``SHA256SUMS`` lists.
The top's Liberty times the paths between its ports and its own registers with the
partitions inside as given by their Liberty, so it leaves out paths inside a partition;
the flat timing of the *Verification* page covers those.

Partition abstracts and budgets
-------------------------------

You need the partition views only if you time or verify below the top.
The ``beam_port`` LEF has the modem pins on its outer edge and all other pins on its
spine edge, with the clock pin at the middle of the spine edge.
It blocks Metal1 to Metal5 and has its supply pins on TopMetal1.
The same abstract serves the north partitions (R0) and the south partitions (MX), and
one set of budgets holds in both orientations.
The budgets are given in the *Specification*, section "Timing budgets".

Flat timing across both levels, with extracted parasitics, is the reference for
sign-off.
Timing of the top on the partition's Liberty is an estimate.

Clocks
------

``clk`` (8.68 ns) and ``ctl_clk`` (34.72 ns) enter on the west edge at the southwest
corner, next to the resets, the register port and the scan ports.
``ctl_clk`` is asynchronous to ``clk``.
In shift mode both run at 40 ns.

Inside the block, insertion is at most 5.1 ns from the clock pin to any flop or SRAM
clock pin, and skew is at most 0.7 ns over the whole domain.
The clock report gives insertion and skew per partition pin and SRAM.

The port budgets count from the mean clock arrival at the block's registers.
They assume that the modem and controller registers on your side are clocked from the
same balanced tree.
If they are not, you must add the difference in clock arrival to the external delays of
the *Specification*, section "Timing budgets".

Power
-----

The block has one supply pair, VDD and VSS, at 1.2 V nominal.
The SRAM array supply (VDDARRAY) is joined to VDD inside the block.

=================  ===========================================================
Level              Grid
=================  ===========================================================
``beam_port``      Metal5 and TopMetal1, with Metal5 straps over each SRAM
``cell_switch``    TopMetal1 and TopMetal2, reaching the partitions'
                   TopMetal1 pins from TopMetal2
=================  ===========================================================

Connect your grid to the top's TopMetal2 straps.
The static IR drop limit of 3% per rail is used up inside the block, 1.5% in the top and
1.5% in each partition, so the drop of your own grid must be budgeted separately.

Pins
----

The modem buses of beams 0 and 1 are on the north edge, each beside its partition, and
those of beams 2 and 3 are on the south edge.
The clocks, resets, register port and scan ports are on the west edge at the southwest
corner.
Counts per edge are in the *Specification*, section "Pins".
Inputs are timed as driven by ``sg13g2_buf_4``, and outputs as loaded with 20 fF.

Modes and case analysis
-----------------------

=========  ===========  =============  =========================
Mode       ``scan_en``  ``test_mode``  Clocks
=========  ===========  =============  =========================
``func``   0            0              ``clk`` 8.68 ns,
                                       ``ctl_clk`` 34.72 ns
``shift``  1            1              both 40 ns
=========  ===========  =============  =========================

Hold ``scan_en`` and ``test_mode`` low in the mission mode.
Capture runs with ``scan_en`` low and ``test_mode`` high at the shift clock.
Its paths are the functional paths, which ``func`` times at 8.68 ns, and the reset
bypass, through which the tester drives the resets from the pins.
No separate capture mode is constrained.

Scan
----

Scan is full, with 20 chains at the top ports, and each chain stays in one clock domain.

=============  =========================  ===========  ================================
Chains         ``scan_in``, ``scan_out``  Clock        Flops
=============  =========================  ===========  ================================
0 to 3         bits 3:0                   ``clk``      port 0
4 to 7         bits 7:4                   ``clk``      port 1
8 to 11        bits 11:8                  ``clk``      port 2
12 to 15       bits 15:12                 ``clk``      port 3
16 to 18       bits 18:16                 ``clk``      top
19             bit 19                     ``ctl_clk``  top, controller side
=============  =========================  ===========  ================================

Port p uses ``scan_in[4p+3:4p]`` and ``scan_out[4p+3:4p]``.
Chains are stitched by placement, so their lengths are known only after the first
placed run.
Clock gates pass the clock while ``scan_en`` is high, and the reset synchronizers are
bypassed while ``test_mode`` is high.

Reset sequencing
----------------

``rst_n`` resets the switch domain and ``ctl_rst_n`` the controller domain.
Both are asserted asynchronously and released through synchronizers inside the block,
so you may assert and release them in any order and at any time.
Keep both asserted until the clocks are stable after power-up.

The top and all four partitions leave the switch reset in the same ``clk`` cycle, and
``dmd<b>_ready`` rises at the first edge after it.
The outcome of each reset alone is given in the *Interface*, section "Resets".

After a switch reset
~~~~~~~~~~~~~~~~~~~~

All registers return to their reset values.
The switch, the ports and the allocator are enabled, so traffic flows at once, but the
requests are zero and frame 0 runs without reservations.
If the controller uses other values than the reset values, it must write ``CONTROL``,
``LOW_THRESHOLD``, ``EGRESS_RESERVE`` and the ``REQUEST`` entries again.
It can read ``ID`` (0x5053) to see that the block answers.
Counters restart from zero.

After a controller reset
~~~~~~~~~~~~~~~~~~~~~~~~

A controller reset alone leaves traffic, counters and configuration untouched.
A write in progress may or may not have been performed, because it completes only if
its request had already reached the switch domain.
The controller must therefore read back the register that it was writing, and write it
again if the value is wrong.
``reg_ack`` is low after the reset, and the next request may be raised in the first
``ctl_clk`` cycle after the reset ends.

Not delivered
-------------

* Metal fill. Neither level carries fill shapes, so the kit's density rules have not
  been checked at either level; fill is left to the chip's assembly, where the
  density windows span the whole die.
