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

![Routed top level, run cs7](runs/cs7_cell_switch.png)

The picture shows the routed top of run cs7: the four partitions in the quadrants, the south pair
mirrored, and the spine with the top's logic and the two plan SRAMs at its west end.

**Status: signed off at both levels.** One `make signoff` run on a clean clone of commit
74e12f2 (record r1) built both levels to GDS and their views, and the sign-off command's
whole runs ended in SIGNOFF PASS on the partition (29 checks) and on the top (31
checks); the project's own checks, flat timing across both levels and the clock report
passed in the same run.
The pending list is empty.
Not checked: the kit's density rules, since neither level has metal fill, which is left
to the chip's assembly (see the *Integration notes*, section "Not delivered").

The RTL is frozen at commit f1856f6.
Each figure below names the run or check that made it; the runs and their records are
in runs/, and record r1 holds the sign-off runs.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at the slow corner, 5% OCV, 0.26 ns uncertainty | slack >= 0 at 8.68 ns | partition +0.008 ns, top +1.030 ns | sign-off of runs bp8, cs7 |
| Hold at the slow and fast corners | slack >= 0 | partition +0.051 ns, top +0.114 ns | sign-off of runs bp8, cs7 |
| Flat timing across both levels, extracted | slack >= 0 | setup +0.472 ns, hold +0.070 ns; crossbar port 1 to 2 +3.399 ns, 2 to 1 +4.732 ns | `make flat-timing`, run cs7 |
| Sustained throughput, worst port | at most 16.0 cycles a cell | 16.00 cycles | bench run `test=workload` |
| Transfer from ingress SRAM read to egress SRAM write | at most 7 cycles | 5 cycles | `make transfer-bound` |
| Clock insertion through both levels | at most 5.1 ns | 1.967 ns | `make clock-report-flat`, run cs7 |
| Clock skew over the domain | at most 0.7 ns | 0.328 ns; 0.155 ns in a partition | `make clock-report-flat`, run cs7 |
| Partition utilization | 52% | 51.7% | run bp8 |
| Outline | about 1.5:1 | 1.47:1 (3,259.20 x 2,222.64 um) | run cs7 |
| Channels between partitions | at most 40 um | 39.84 um | run cs7 |
| Hold buffers | under 10% of cell area | 3.02% in the partition, 1.41% at the top | runs bp8, cs7 |
| Static IR drop | 3% over both levels | 0.094% partition + 0.080% top | sign-off of runs bp8, cs7 |
| Routing, DRC, LVS, antennas | no violation | none at either level | sign-off of runs bp8, cs7 |
| Coverage, lines and branches | at least 90% each | 99.6% and 96.7% at the top, 100% and 97.0% in the partition | sign-off of runs bp8, cs7 |
| Power on the workload | | 20.98 mW a partition, 93.54 mW the top with its partitions | sign-off of runs bp8, cs7 |
| Cells | about 74,000 planned | 51,120 at synthesis (4 x 10,672 + 8,432) | `make synth` |
| SRAMs | 18 | 18 | `make synth` |

The planned size was an estimate: with `DOWNLINK_CHANNELS` at 8, its largest accepted
value, the partition synthesizes to about 10,700 cells, and the specification's size
table is corrected to the counts.

## Using the repository

The test command, which continuous integration runs through `.ci/run`, is

    make check

It checks the locked limits, lints the RTL, tests the reference model, runs the
sign-off command's design, bench, coverage and mutant checks on both levels, holds the
constraints to the limits before routing (`--early`), takes the partition through
global placement with the floorplan and scan checks, and proves that placed netlist
equal to the RTL.
It took 15 min 51 s in a clean clone of commit 74e12f2 on 15 cores, beside a sign-off
run, most of it in the two mutant checks.

Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis of both levels into `build/LEVEL/synth/` |
| `make sim` | the top-level testbench in Verilator and in the simulator |
| `make place-beam_port`, `make place-cell_switch` | floorplan through detailed placement, a database per stage |
| `make clock-LEVEL`, `make global-route-LEVEL` | clock tree and global routing |
| `make detail-route-LEVEL`, `make eco-LEVEL`, `make route-LEVEL`, `make gds-LEVEL` | detailed routing, repair on extracted wires, fill and final database, GDS |
| `make views-beam_port`, `make views-cell_switch` | each level's LEF abstract and Liberty per corner, one corner a session |
| `make views` | both levels to GDS, and the hand-off views of both (GDS, LEF, Liberty, netlist, SPEF, SDC, the partition's port budgets) in `build/handoff/` |
| `make signoff` | both levels from a clean build folder to GDS and views, the sign-off command's whole run on the partition and then on the top, and the project's own checks on the routed databases; it took 57 minutes on 15 cores (record r1) and passes only if both runs end in SIGNOFF PASS and every own check passes |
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
| `scripts/` | floorplan and target checks, scan chain lengths, IR sum, clock report, flat timing, port budgets |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design files that the sign-off command reads |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of layout runs, their records and layout pictures |
| `tools/` | synthesis script, tool make include, equivalence job |
