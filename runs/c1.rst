Record c1: closing release 2.0 at 7.8125 ns (bp11 to bp17, cs10 to cs17)
=========================================================================

Release 2.0 runs the switch clock at 128 MHz.
Seven layouts of both levels were made on the way, each from a commit of its own, in a
build folder of its own at four threads (bp15 and cs14 at eight), and taken to GDS.
Each stage's setup endpoints were then sorted into path classes with
``make path-classes-LEVEL PATH_CLASS_STAGE=STAGE``, which times the saved stage at the slow
corner as the flow did: scan flops, clock gates, 5% OCV and 0.26 ns of setup uncertainty,
ideal clocks before the tree and propagated ones from it on, and scan enable free where
the flow leaves it free.

=====  =====  ========  ============================================================
Runs          Commit    What changed
=====  =====  ========  ============================================================
bp11   cs10   82b2213   baseline: the 2.0 RTL (release 1.1's rules folded in) with
                        release 1.1's flow, every budget derived from the period
bp12   cs11   aefbef5   every SRAM read captured at the pins with no enable in front;
                        the egress read buffer's five entries load from ``A_DOUT``
bp13   cs12   abd7127   each SRAM clocked no later than its capture registers after
                        the tree; scan enable timed against ``ctl_clk`` at the top
bp14   cs13   6aa79fd   the SRAM clocks scheduled on the global routes instead, with
                        a lead of 0.03 ns and the clock window kept
bp15   cs14   f6a0882   two spare flops in each spare cluster
bp16   cs15   b342235   release 1.0's core and pins kept; loadless repair cells removed;
                        a late SRAM clock given a buffer of its own first
bp17   cs16   eb6f747   that buffer only on a net that no clock gate drives
bp17   cs17   100e48a   release 2.0: the top's crossbar paths bounded in its setup
                        repair, and more hold at the scan inputs' first registers
=====  =====  ========  ============================================================

The baseline's spare cluster check stopped with release 1.1's radius of 150 um (one
register had no cluster within it), so bp11 was run with 160 um, as bp14 was.
bp15 to bp17 have 150 um again, with the clusters' macro clearance given up only where
no clear spot covers a register.

Baseline
--------

With release 1.1's flow the partition misses at placement, on ideal clocks, by 0.394 ns
and meets timing from the clock tree on (+0.098 ns), and +0.078 ns after routing.
The top meets timing at placement and misses by 6.367 ns at the tree, on 47 endpoints::

  Startpoint: scan_en (input port clocked by clk)
  Endpoint: u_reset.u_controller_sync.stage1$_DFF_PN0_ (rising edge-triggered flip-flop clocked by ctl_clk)
                           3367.188 3367.188   clock clk (rise edge)
                           3367.840 3367.840   clock ctl_clk (rise edge)
                                      -6.364   slack (VIOLATED)

Failing setup endpoints by class, slow corner:

==================  ========================  ========================  ========================
Class               bp11 placement            bp11 clock tree           cs10 clock tree
                    (count, WNS, TNS in ns)   (count, WNS, TNS in ns)   (count, WNS, TNS in ns)
==================  ========================  ========================  ========================
SRAM read capture   0, +0.019, 0              0, +0.098, 0              0, +1.368, 0
SRAM input setup    0, +2.845, 0              0, +2.247, 0              0, +5.822, 0
logic depth         0, +1.014, 0              0, +1.274, 0              0, +1.281, 0
port                1, -0.118, -0.118         0, +0.230, 0              47, -6.367, -293.006
crossbar            1, -0.394, -0.394         0, +0.173, 0              0, +1.547, 0
register port       0, +0.269, 0              0, +0.231, 0              0, +2.100, 0
==================  ========================  ========================  ========================

The partition's two misses at placement are ``xbar_rx_data[30]`` into its receive register
and the ``voq_bitmap[22]`` output, both of which the clock tree's insertion at the port
registers takes back.
The baseline's worst class after routing is the SRAM read: the egress SRAM's word goes
through the enable of a pin register (``pin_data``, a flop with an enable) and then a
second register, +0.078 ns in all, and that second register is what the *Design review*,
row 24, finds to cost the drain its line rate.
No register-to-register path inside either level needed pipelining in the RTL: logic
depth passes from the tree on in every run, by at least +0.499 ns, so the transfer stays
at 5 cycles.

Causes and fixes
----------------

SRAM read capture (bp12)
  Each ingress bank's and plan SRAM's pin register now takes the pins in every cycle,
  and the egress read buffer's entries load straight from the ES SRAM's ``A_DOUT``, each
  under its own clock gate.
  With four entries the drain gave a cell every 18.08 cycles, because a word now spends
  three cycles from its read to the modulator, so the buffer holds five.
  At placement the class reads worse (five failing, -0.085 ns), since each pin now
  drives five entries, but after routing it gains 0.109 ns (+0.187 ns).

SRAM clocks (bp13, bp14)
  The tree builder clocks an SRAM like any other sink, so it can arrive after the
  registers that capture its read, which takes that time from a path with no room for
  logic.
  On the routed bp11 each partition SRAM was clocked 0.015 to 0.082 ns after its capture
  registers, and on bp12 the two ingress banks still 0.016 and 0.039 ns after them
  (``scripts/clock_report.tcl`` on those databases).
  bp13 moved such an SRAM clock pin up to two buffer levels ahead after the tree, and
  bp14 does it on the global routes instead, one level, with the leaf buffer sized up
  first, a lead of 0.03 ns, and the move kept only where the clock window keeps 0.05 ns
  of margin.
  The SRAM read class after routing went from +0.187 ns to +0.217 ns and then +0.337 ns.

Scan enable at the top (cs12)
  The flow leaves scan enable free so that the shift paths get hold repair.
  Its input delay named only ``clk``, and at 128 MHz ``clk`` and ``ctl_clk`` have no
  common period short of 3,367 ns, so the timer took a launch 0.65 ns before capture at
  the flops on ``ctl_clk``.
  At 115.2 MHz ``ctl_clk`` is exactly four switch periods, and the same paths had a whole
  period.
  Scan enable is now also timed against ``ctl_clk`` at those flops, and the paths between
  the clocks through it are false, since scan enable is static in the functional mode.
  The 47 endpoints pass at the tree (+0.848 ns).

Budgets
  Every port budget is derived from the period in the constraints (from bp11 on), and the
  top's pin-to-pin share of a crossbar path is judged by flat timing against 3.8 ns.

Outline and pins (bp16, cs15, bp17, cs16)
  The partition's core was sized from the netlist at the floorplan, and the smaller 2.0
  netlist made bp15 10.08 um narrower than release 1.1 (1,554.24 um against 1,564.32 um)
  and the top 20.16 um narrower, while the pin placer put 307 of the partition's 321
  pins elsewhere.
  Release 2.0 must keep the outline, the pins and the partition placement, so bp16 fixes
  the core at release 1.0's 1,554.72 x 922.32 um and places every pin of both levels from
  release 1.0's routed DEF.
  Die, pins and partition placement of bp16 and cs15, and of bp17 and cs16, equal those
  of release 1.1.
  The new placement left six repair buffers and inverters without a load, which no route
  reached, so flat timing stopped on their missing parasitics; they are now removed
  before detailed placement.
  With the SRAM clocks driven from the net ahead, ingress bank 1 came out 0.105 ns ahead
  of its capture registers and the partition's window 0.302 ns once routed and repaired,
  against 0.3 ns.
  bp16 gave a late SRAM clock a buffer of its own on the net that drives its earliest
  capture register's leaf buffer, and used the net ahead only with 0.08 ns of window
  margin on the global routes.
  The egress SRAM's capture registers are the read buffer's entries, each behind its
  clock gate, so its own buffer went onto a gated net, and the partition's whole sign-off
  run failed::

    FAIL  equiv        5 of 6 items passed, 132 s
            fail macros: 1 of 942 macro inputs differ from the synthesised netlist: u_egress.u_es.u_macro/A_CLK
    FAIL  gatesim      10 of 20 items passed, 279 s

  bp17 takes only capture registers that no clock gate drives, and an SRAM with none keeps
  its own leaf buffer unless the window allows the net ahead.
  bp17's SRAMs are 0.026 to 0.047 ns ahead of their capture registers and its window is
  0.196 ns.
  Commit 100e48a rebuilds bp17 to the byte.

Crossbar share and scan input hold at the top (cs17)
  Both whole sign-off runs passed on bp17 and cs16, but flat timing failed twice::

    FAIL top share of u_port1 to u_port2: 3.851 ns, budget 3.800 ns
    FAIL hold: WNS -0.014 ns, TNS -0.014 ns, 1 endpoints failing

  The top times a crossbar path through the partitions' views, which take less than
  their 1.2 ns budgets, so its repair left the worst path with single-drive buffers on
  0.22 pF and slews of 1.1 ns, using 3.851 ns between the pins with +1.95 ns of flat
  slack.
  The top's setup repair now holds every crossbar path to 6.4 ns in place of the period,
  a bound that the flow alone applies, which leaves the top about 3.5 ns from pin to pin.
  The hold miss ran from ``scan_in[17]`` to the first register of chain 17 at the fast
  corner.
  The chip's budgets count from the mean clock arrival of all the block's registers,
  which flat timing finds about 0.09 ns earlier than the top sees with the views, so the
  registers that the scan inputs feed now get 0.12 ns more hold in the flow's repair.
  On cs17 the top uses at most 3.267 ns of a crossbar path, and fast hold is +0.081 ns
  flat.

Before and after
----------------

Setup by class, slow corner, WNS in ns, after the clock tree and after routing.
No endpoint fails in any class after the tree in bp17 or cs17.
At placement, on ideal clocks, bp17 failed 42 logic-depth endpoints (-0.465 ns, TNS
-7.478 ns) and one crossbar input (-0.132 ns); the tree's insertion and its repair took
them all back, as in the baseline.
cs17 failed none at placement.

==================  ===========  ===========  ===========  ===========  ===========  ===========
Class               bp11 tree    bp17 tree    bp11 routed  bp12 routed  bp14 routed  bp17 routed
==================  ===========  ===========  ===========  ===========  ===========  ===========
SRAM read capture   +0.098       +0.033       +0.078       +0.187       +0.337       +0.157
SRAM input setup    +2.247       +2.410       +2.615       +1.885       +2.343       +2.573
logic depth         +1.274       +0.499       +1.610       +1.133       +1.331       +0.596
port                +0.230       +0.034       +0.186       +0.162       +0.162       +0.130
crossbar            +0.173       +0.105       +0.146       +0.115       +0.249       +0.202
register port       +0.231       +0.101       +0.250       +0.234       +0.261       +0.200
==================  ===========  ===========  ===========  ===========  ===========  ===========

==================  ===========  ===========  ===========  ===========  ===========
Class (top)         cs10 tree    cs12 tree    cs17 tree    cs10 routed  cs17 routed
==================  ===========  ===========  ===========  ===========  ===========
SRAM read capture   +1.368       +1.853       +1.685       +1.474       +1.747
SRAM input setup    +5.822       +5.806       +5.805       +5.818       +5.823
logic depth         +1.281       +0.953       +0.802       +1.374       +0.949
port                -6.367       +0.848       +0.555       +0.901       +0.484
crossbar            +1.547       +1.775       +1.316       +1.387       +1.271
register port       +2.100       +3.282       +3.253       +3.071       +3.130
==================  ===========  ===========  ===========  ===========  ===========

The SRAM clocks are scheduled after the tree, so the partition's SRAM read class at the
tree stage gains nothing from them, and gains on the global routes.
bp17's SRAM reads keep less than bp14's, because its SRAMs lead their capture registers
by 0.026 to 0.047 ns instead of up to 0.17 ns, which keeps the clock window at 0.196 ns
where bp14's was 0.261 ns.
Keeping release 1.0's pins took a few tens of picoseconds from the partition's port
paths and about 0.4 ns from the top's ports, whose pins the placer no longer moves to
their logic.

Run figures
-----------

Final flow figures of each run, and release 1.1's sign-off figures at 8.68 ns (bp10,
cs9).
Cell area counts spare cells; utilization is the flow's.

======  ===========  ==========  ===========  ==============  ======
Run     Setup (ns)   Hold (ns)   Clock        Cells (um²)     Util.
                                 window (ns)                  (%)
======  ===========  ==========  ===========  ==============  ======
bp10    +0.233       +0.096      0.215        262,928         51.7
bp11    +0.078       +0.080      0.187        266,166         51.8
bp12    +0.115       +0.073      0.169        261,242         51.9
bp13    +0.114       +0.067      0.282        261,475         51.9
bp14    +0.162       +0.079      0.261        260,519         51.9
bp15    +0.207       +0.070      0.254        265,672         52.2
bp16    +0.127       +0.078      0.199        264,437         51.8
bp17    +0.090       +0.081      0.196        265,906         51.9
cs9     +1.248       +0.106                   197,363         84.4
cs10    +0.901       +0.099                   198,248         84.4
cs11    +0.887       +0.114                   197,127         84.4
cs12    +0.749       +0.093                   197,367         84.4
cs13    +0.765       +0.070                   193,968         84.3
cs14    +1.086       +0.104                   201,913         84.4
cs15    +0.604       +0.104                   199,711         84.4
cs16    +0.488       +0.060                   199,319         84.4
cs17    +0.488       +0.111                   199,477         84.4
======  ===========  ==========  ===========  ==============  ======

The partition's cells other than spares shrank by 1.8% from bp11 to bp17 (262,203 to
257,523 um²), since the read buffer lost its pin registers and their enables.
The spare flops doubled the spare area, 8,383 um² in bp17 against 4,115 um² in bp14.
No run upsized cells beyond the flow's own repair, and bp17's utilization is 0.2 point
above release 1.1's.
The top's cells grew by 1.1% over release 1.1's.

Worst paths of release 2.0
--------------------------

Routed layouts bp17 and cs17, slow corner, extracted wires, each level timed alone as
the flow times it:

==================  ========  ======================================================================
Class               Slack     Worst path
==================  ========  ======================================================================
beam_port
SRAM read capture   +0.157    ``u_egress.u_es.u_macro/A_DOUT[58]`` to ``u_egress.u_read_buffer.g_buffer[1].entry_data[58]``
SRAM input setup    +2.573    ``u_transmit.grant_take`` to ``u_buffer.g_bank[0].u_sram.u_macro/A_MEN``
logic depth         +0.596    ``u_egress.rx_valid`` to ``u_egress.link_cell[3]``
port                +0.130    ``slot_sync`` to ``u_timer.slot_cycle[0]``
crossbar            +0.202    ``u_transmit.xbar_tx_data[7]`` to ``xbar_tx_data[7]``
register port       +0.200    ``cfg_inject_bit[2]`` to ``inject_bit_q[2]``
cell_switch
SRAM read capture   +1.747    ``u_plans.u_plan0.u_macro/A_DOUT[0]`` to ``u_plans.capture[0].word[0]``
SRAM input setup    +5.823    ``u_plans.memory_write[1]`` to ``u_plans.u_plan1.u_macro/A_WEN``
logic depth         +0.949    ``u_planner.half_match[41]`` to ``u_planner.grant_queue_q[6]``
port                +0.484    ``mod0_ready`` to ``u_port0/mod_ready``
crossbar            +1.271    ``u_crossbar.route_source[0]`` to ``u_port0/xbar_rx_data[22]``
register port       +3.130    ``u_registers.csr_addr[0]`` to ``u_port1/csr_addr[0]``
==================  ========  ======================================================================

Flat timing of record r5 on bp17 and cs17 gives +0.157 ns of setup and +0.244 ns of hold at
the slow corner, and +2.441 ns and +0.081 ns at the fast one.
The worst crossbar pair is port 1 to port 2 at +2.584 ns, with 3.146 ns of it in the top,
and no pair uses more than 3.267 ns of the top's 3.8 ns.
Every partition SRAM is clocked 0.026 to 0.047 ns ahead of its capture registers, and the
partition's clock window is 0.196 ns, against 0.3 ns.

.. image:: bp17_beam_port.png

.. image:: cs17_cell_switch.png

Not run
-------

The sign-off command's whole runs were made on bp15 and cs14, on bp16 (which failed), on
bp17 with cs16 and with cs17, and record r5 holds the release run on bp17 and cs17.
The earlier runs have the flow's figures alone, and the baseline was not signed off.
