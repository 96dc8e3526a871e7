Run bp1: the narrower partition
===============================

Run bp1 was the first placement of the partition with eight downlink channels (10,223
cells at synthesis) and with the width taken as core area over height where the SRAM
stack sets the height.
The floorplan came out at 52.0% projected utilization::

  Core: (222763 um2 of cells * 1.18 + 478434 um2 of macros) / 0.52 = 1425567 um2
  Core: 937.44 um high for the SRAM stack in place of 899.64 um
  Core: 1521.12 um wide to keep the utilization at the stack's height

Placement met timing with +0.124 ns, but the route estimate counted 751 tracks over
capacity, against 105 in run p2.
Binned by 100 um, the overflow sat in two places:

=======================================  =========  =========
Area                                     Direction  Overflow
=======================================  =========  =========
west die edge beside IB0, y 75 to 275    upright    577
spine band at IB0's east end, x 725-825  level      174
=======================================  =========  =========

The upright overflow was in the 25 um between the die edge and IB0, where each 7.2 um
gcell had 15 to 17 tracks and 22 to 23 wires::

  violation type: Vertical congestion
          comment: capacity:15 usage:22 congestion:7
          bbox = (0.0000, 100.8000) - (7.2000, 108.0000) on Layer -

Its nets were the crossbar receive data (``u_egress.rx_data``) and their input buffers.
Their pins and registers sit in the spine band under IB0, and they are written into ES at
the west of the third row, so the shortest way runs straight up the west edge.
The level overflow was the spine band funnelling the wires from the pins under IB0 to the
logic column east of it, over the full 75.6 um height of the band.
The layout picture showed the logic packed in the columns east of IB0 and around PR,
with the east half of the second and third rows nearly empty.

.. image:: bp1_beam_port.png
   :width: 600

Run bp2 widened the west channel of IB0 and ES to 50 um (``west_channel``), which adds
about 60 upright tracks against a shortfall of about 21, and raised the spine band to
27 rows (102.06 um), about 70 more level tracks against a shortfall of about 22.
Both keep the utilization at 52%, since the width follows from the height.

==================  ======================  ======================
Figure              bp1                     bp2
==================  ======================  ======================
core                1,521.12 x 937.44 um    1,479.36 x 963.90 um
overflow            751                     63
WNS at placement    +0.124 ns               +0.162 ns
hold WNS            not reported            -0.643 ns (ideal clock)
cell area           239,145 um²             240,031 um²
utilization         50.3% placed            50.4% placed
==================  ======================  ======================

The floorplan check passed on both, with 53.3% and 53.4% projected from the placed cell
area and the growth of 1.18, inside its 52 +/- 3% (the growth there also counts the
buffers that placement has already added).
Run bp2 left its overflow at IB0's east end in the spine band, which run bp3 took up
once the clock tree was in.

Worst placed paths of bp1, by unit (ideal clocks, slow corner):

==========================================================  =========
Path                                                        Slack
==========================================================  =========
``slot_sync`` pin to ``u_timer.slot_cycle``                 +0.12 ns
``u_queues.voq_bitmap`` to ``scan_out``                     +0.20 ns
``u_transmit.xbar_tx_data`` to ``scan_out``                 +0.22 ns
``xbar_rx_first`` pin to ``u_egress.rx_first``              +0.28 ns
ES read data to ``u_egress.u_read_buffer.pin_data``         +0.39 ns
==========================================================  =========

Every path under +0.4 ns runs to or from a pin with the 1.0 or 1.2 ns budget of the
spine ports, or from an SRAM's read data to its pin register.
