Layout runs
===========

Each run of the layout flow that decided something is listed here, with its record.
Timing is at the slow corner with 5% OCV and 0.26 ns setup uncertainty, and hold is the
worst of the slow and fast corners with 0.05 ns.
Up to detailed placement the clocks are ideal; from the clock tree on they are
propagated.
Overflow is the global router's count of tracks over the derated capacity, from the route
estimate after detailed placement or from the global routing stage.
Cell area counts standard cells only, and utilization is cells and macros over the core.
At the top the partitions count as macros, so its utilization is not a target.
No run has reached detailed routing, so no DRC count exists yet.
A blank cell means that the run did not report the figure.

===  ==========  =======  ===========  ==============  ========  ========  =========  ========  ==========  ===========  =========
Run  Date        Commit   Level        Stage reached   WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC         Cells (um²)  Util. (%)
===  ==========  =======  ===========  ==============  ========  ========  =========  ========  ==========  ===========  =========
p1               none     beam_port    route estimate                                 1,404     not routed
p2   2026-12-21  2cbef72  beam_port    route estimate  -0.097    -0.097               105       not routed  215,340      45.1
t1               none     cell_switch  route estimate                                 4,750     not routed
t2               none     cell_switch  route estimate                                 2,947     not routed
t3               none     cell_switch  route estimate                                 983       not routed
t4   2026-12-21  2cbef72  cell_switch  route estimate  +0.601    0.000                691       not routed  179,333      85.9
bp1  2026-12-21  dde37cc  beam_port    route estimate  +0.124    0.000                751       not routed  239,145      50.3
bp2  2026-12-21  dde37cc  beam_port    route estimate  +0.162    0.000     -0.643     63        not routed  240,031      50.4
cs1  2026-12-21  dde37cc  cell_switch  route estimate  +0.771    0.000                48        not routed  179,087      86.1
cs2  2026-12-21  dde37cc  cell_switch  route estimate  +0.586    0.000     -0.358     36        not routed  180,063      86.1
bp3  2026-12-21  dde37cc  beam_port    global route    +0.004    0.000     -0.072     160       not routed  253,363      51.3
bp4  2026-12-21  dde37cc  beam_port    global route    -0.033    -0.208    -0.118     47        not routed  255,832      51.5
bp5  2026-12-21  dde37cc  beam_port    global route    -0.031    -0.665    -0.036     36        not routed  258,948      51.7
cs3  2026-12-21  dde37cc  cell_switch  route estimate  +0.300    0.000     -0.361     43        not routed  179,615      86.3
===  ==========  =======  ===========  ==============  ========  ========  =========  ========  ==========  ===========  =========

Runs p2 and t4 used the RTL with four downlink channels and the kit's own LEF views.
Runs p1 and t1 to t3 were made on settings before the flow's first commit, and only their
overflow was kept.
Runs from bp1 on used the RTL of commit dde37cc (eight downlink channels, 10,223 cells in
the partition at synthesis), the platform's LEF views and the flow changes that their
records describe.
At detailed placement bp4 reached +0.153 ns, a hold WNS of -0.658 ns and an overflow of
12, and bp3 (as bp2) reached +0.162 ns, -0.643 ns and 63.

The pictures in this folder are the layout pictures that ``make place-LEVEL`` writes,
scaled to 700 pixels and 32 colours with ``convert -resize 700x -colors 32``.

Records
-------

=========================  ===================================================================
Record                     Subject
=========================  ===================================================================
`p1 <p1.rst>`_             bands between the partition's SRAM rows
`t1 <t1.rst>`_             channels, plan SRAMs and the west edge row of the top
`bp1 <bp1.rst>`_           the narrower partition: west channel and spine band
`cs1 <cs1.rst>`_           the top's netlist made with old partition views
`e1 <e1.rst>`_             constraints before routing, and the scan output budget at the top
`bp3 <bp3.rst>`_           clock tree and global routing of the partition (bp3 to bp5)
`ci1 <ci1.rst>`_           the continuous integration target from a clean build folder
=========================  ===================================================================
