Run e1: constraints before routing, and the top's scan outputs
==============================================================

``make early`` was run on the partition's placed DEF of run bp2 (after the scan stitch)
and on the top's synthesized netlist.
The top passed, and so did an extra run on the top's placed DEF of run cs2.
The partition failed its sdc check on the scan ports::

  FAIL  sdc          18 of 20 items passed, 22 s
          fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 1 more: no [[timing.port]] gives input_ns (the SDC has [0, 7.68] ns as written at slow_1p08V_125C)
          fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 1 more: no [[timing.port]] gives output_ns (the SDC has [0, 7.48] ns as written at slow_1p08V_125C)

On the synthesized netlist the scan ports drive nothing and are not judged, so the
failure only appears once the chains are stitched.
The partition's functional SDC times the scan ports like the core ports (7.68 ns in,
7.48 ns out), and that is needed: ``scan_out`` carries the last flop of its chain in
functional mode too, and without a delay it is an unconstrained endpoint.
The fix is a budget in the partition's sign-off configuration, which this run could not
change.
These two entries, the same as the top's scan entries in form, made the same early run
pass (4 checks passed, verdict partial) on a copy of the configuration:

.. code-block:: toml

   # Scan ports are timed like the core ports in func mode.
   [[timing.port]]
   name = "scan_in*"
   modes = ["func"]
   input_ns = [0.0, 7.68]

   [[timing.port]]
   name = "scan_out*"
   modes = ["func"]
   output_ns = [0.0, 7.48]

Until they are added, ``make early`` and therefore ``make check`` fail at
``early-beam_port``.

Scan outputs at the top
-----------------------

In run t4 the top's ``scan_out`` ports missed in functional mode at global placement,
before the scan stitch and repair, by up to 1.73 ns (``u_port3`` to ``scan_out[13]``).
The top gives them the demodulator's 3.5 ns, as its sign-off configuration requires, and
the chains of ports 1 and 3 reach the southwest corner over about 3 mm.
The budget stays, and the wire is buffered: repair after the stitch meets it, and in the
runs with the narrower partition it was met at every stage.

============================  =========  =========  =========
Worst ``scan_out`` path       t4         cs2        cs3
============================  =========  =========  =========
before the stitch             -1.730 ns  +0.049 ns  +0.708 ns
after detailed placement                 +0.758 ns  +0.709 ns
============================  =========  =========  =========

In cs2 the worst path, ``u_port1/scan_out[2]`` to ``scan_out[6]``, runs through eight
repair buffers::

  0.000    0.000 ^ u_port1/clk (beam_port)
  2.359    2.359 ^ u_port1/scan_out[2] (beam_port)
  0.208    2.567 ^ rebuffer1135/X (sg13g2_buf_16)
  ...
  0.218    4.162 ^ scan_out[6] (out)
           4.920   data required time
           0.758   slack (MET)

The partition's slow timing view gives 2.36 ns from ``clk`` to ``scan_out[2]``, although
the partition's own timing of that pin is 0.61 ns (a flop and one buffer).
The view holds two arcs for ``scan_out[1]`` and ``scan_out[2]``, the first at 0.44 ns
and the second at 2.09 ns with no load.
Both chains end on a flop that also drives an output port (``voq_bitmap``,
``bod_slots``), and the two chains that end on inner flops have no such second arc.
The cause is not found, so the top's scan outputs are timed about 1.7 ns pessimistically;
they meet the budget all the same.
