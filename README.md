# Gaur-PSW four-beam cell switch

The switch is the routing matrix of a regenerative payload for a four-beam satellite:
four beam port partitions (`beam_port`) take 64-byte cells from their demodulators,
correct the header, queue cells in eight virtual output queues, and hand them over a
4x4 64-bit crossbar in the top (`cell_switch`) to the egress buffer of the destination
beam, which drains them to its modulator.
The top also holds the slot planner, the bandwidth-on-demand allocator that rebuilds a
256-slot reservation plan every 2,048-cycle frame, and a register port on the
controller's clock.
The design is in IHP SG13G2 at 115.2 MHz (8.68 ns), with 18 SRAMs: four in each
partition and the two plan SRAMs in the top.

![Routed top level, run cs6](runs/cs6_cell_switch.png)

The picture shows the routed top of run cs6: the four partitions in the quadrants, the south pair
mirrored, and the spine with the top's logic and the two plan SRAMs at its west end.

**Status: the partition is signed off, the top is not.** Both levels are routed to GDS
with no router, DRC, LVS or antenna violation.
The partition's whole sign-off run on run bp7 ends in SIGNOFF PASS (29 checks, metal
fill and density aside).
The top's whole run (run cs6) ended in SIGNOFF FAIL on the gate-level simulation, whose
cause (RTL assertions that fired before any reset) has since been fixed; it has not been
repeated, so its gate-level, levels and record checks stay open.
The open items are listed in `signoff/pending`, and each figure below names the run or
check that made it (see the table of runs in runs/).

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at the slow corner, 5% OCV, 0.26 ns uncertainty | slack >= 0 at 8.68 ns | partition +0.071 ns, top +1.001 ns | sign-off of runs bp7, cs6 |
| Hold at the slow and fast corners | slack >= 0 | partition +0.055 ns, top +0.119 ns | sign-off of runs bp7, cs6 |
| Flat timing across both levels, extracted | slack >= 0 | setup +0.545 ns, hold +0.048 ns; crossbar port 1 to 2 +3.873 ns, 2 to 1 +4.490 ns | `make flat-timing`, run cs6 |
| Sustained throughput, worst port | at most 16.0 cycles a cell | 16.00 cycles | bench run `test=workload` |
| Transfer from ingress SRAM read to egress SRAM write | at most 7 cycles | 5 cycles | `make transfer-bound` |
| Clock insertion through both levels | at most 5.1 ns | 1.999 ns | `make clock-report-flat`, run cs6 |
| Clock skew over the domain | at most 0.7 ns | 0.333 ns; 0.181 ns in a partition | `make clock-report-flat`, run cs6 |
| Partition utilization | 52% | 51.5% | run bp7 |
| Outline | about 1.5:1 | 1.47:1 (3,259.20 x 2,222.64 um) | run cs6 |
| Channels between partitions | at most 40 um | 39.84 um | run cs6 |
| Hold buffers | under 10% of cell area | 2.7% in the partition | run bp7 |
| Static IR drop | 3% over both levels | 0.091% partition + 0.071% top | sign-off of runs bp7, cs6 |
| Routing, DRC, LVS, antennas | no violation | none at either level | sign-off of runs bp7, cs6 |
| Power on the workload | | 20.45 mW a partition, 90.93 mW the top with its partitions | sign-off of runs bp7, cs6 |
| Cells | about 74,000 planned | 51,083 at synthesis (4 x 10,649 + 8,487) | `make synth` |
| SRAMs | 18 | 18 | `make synth` |

The planned size was an estimate: with `DOWNLINK_CHANNELS` at 8, its largest accepted
value, the partition synthesizes to about 10,600 cells, and the specification's size
table is corrected to the counts.

## Using the repository

The test command, which continuous integration runs through `.ci/run`, is

    make check

It checks the locked limits, lints the RTL, tests the reference model, runs the
sign-off command's design, bench and mutant checks on both levels, holds the
constraints to the limits before routing (`--early`), takes the partition through
global placement with the floorplan and scan checks, and proves that placed netlist
equal to the RTL.
It takes about 12 minutes on 15 cores, most of it in the two mutant checks.

Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis of both levels into `build/LEVEL/synth/` |
| `make sim` | the top-level testbench in Verilator and in the simulator |
| `make place-beam_port`, `make place-cell_switch` | floorplan through detailed placement, a database per stage |
| `make clock-LEVEL`, `make global-route-LEVEL` | clock tree and global routing |
| `make detail-route-LEVEL`, `make eco-LEVEL`, `make route-LEVEL`, `make gds-LEVEL` | detailed routing, repair on extracted wires, fill and final database, GDS |
| `make views-beam_port` | the partition's LEF abstract, Liberty per corner and GDS for the top |
| `make clock-report-LEVEL`, `make flat-timing` | clock report and flat timing across both levels |
| `make own-checks` | the project's own checks: four-state reset, scan shift, transfer bound, outline, channels, hold buffers, IR sum |
| `make own-check-cases` | the same checks on bad inputs, each of which must fail |
| `make early` | the sign-off command's constraint checks before routing |

Keep `build/` outside the checkout (for example a link to a folder under `/var/cache`),
so that a fresh clone starts from an empty build.

## What you need

- The IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2` and the OpenROAD flow scripts' IHP
  platform in `$FLOW_HOME/platforms/ihp-sg13g2` (technology LEF and RC rules).
- The sign-off command `signoff`, which is the project's sign-off: only its
  SIGNOFF PASS counts as signed off.
- The team's synthesis, layout, simulation and equivalence tools, listed with their
  versions and the step each runs in `tools/README.rst`. All their command lines stand in
  `tools/`.
- Verilator, OpenROAD (pictures), KLayout, Python 3 with pytest, and GNU make.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/`, `tests/` | top-level testbench, the project's own check benches and their bad inputs |
| `model/` | reference model in Python |
| `constraints/` | SDC of both levels for the `func` and `shift` modes |
| `flow/` | layout flow: floorplan, power grid, scan, placement, clock tree, routing |
| `scripts/` | floorplan and target checks, scan chain lengths, IR sum |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design files that the sign-off command reads |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of layout runs, their records and layout pictures |
| `tools/` | synthesis script, tool make include, equivalence job |
