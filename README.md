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

![Routed top level, run cs8](runs/cs8_cell_switch.png)

The picture shows the routed top of run cs8, release 1.0's, which release 1.1 keeps: the
four partitions in the quadrants, the south pair mirrored, and the spine with the top's
logic and the two plan SRAMs at its west end.
Release 1.1 changes only a few wires of it, which record eco1 draws.

**Status: release 1.1, signed off at both levels.** Release 1.1 is a metal-only ECO on
release 1.0's layouts that keeps an event meeting its clearing write in a port's restart
sticky bit, `SCRUB_COUNT` and `SWAP_MISSES`.
One release run of `make signoff` on a clean clone of commit 010ee74 (record r4) rebuilt
release 1.0's layouts with record r3's SHA-256, made the ECO on them and built the
hand-off views, and the sign-off command's whole runs of the ECO configurations ended in
SIGNOFF PASS on the partition (31 checks) and on the top (32 checks), with `frozen` and
the goals of no added, removed, resized or moved cell passing; the kit's whole DRC deck
ran clean on both levels in runs of their own, and flat timing, the clock report, the
hand-off read-back and every other own check passed in the same run.
The pending list is empty.
Not done: metal and active fill and the kit's density rules, which are left to the
chip's assembly (see the *Integration notes*, section "Fill and density").
Open items and known weaknesses are listed in the *Integration notes*, section "Known
weaknesses and open items".

Release 1.0's RTL is frozen at commit f1856f6 and stays in `rtl/`; release 1.1's change of
the RTL, model and tests is the patch in `eco/`, which make applies to a copy.
Each figure below names the run or check that made it; the runs and their records are
in runs/, and record r4 holds the release's sign-off run.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at the slow corner, 5% OCV, 0.26 ns uncertainty | slack >= 0 at 8.68 ns | partition +0.233 ns, top +1.248 ns | sign-off runs of record r4 |
| Hold at the slow and fast corners | slack >= 0 | partition +0.096 ns, top +0.106 ns | sign-off runs of record r4 |
| Flat timing across both levels, extracted | slack >= 0 | setup +0.608 ns, hold +0.022 ns; crossbar worst +3.085 ns (port 3 to 0) | `make flat-timing`, record r4 |
| Sustained throughput, worst port | at most 16.0 cycles a cell | 16.00 cycles | bench run `test=workload` |
| Transfer from ingress SRAM read to egress SRAM write | at most 7 cycles | 5 cycles | `make transfer-bound` |
| Clock insertion through both levels | at most 5.1 ns | 2.227 ns | `make clock-report-flat`, record r4 |
| Clock skew over the domain | at most 0.7 ns | 0.477 ns; 0.215 ns in a partition | `make clock-report-flat`, record r4 |
| Partition utilization | 52% | 51.7% | sign-off runs of record r4 |
| Outline | about 1.5:1 | 1.47:1 (3,259.20 x 2,222.64 um) | sign-off runs of record r4 |
| Outline goals of the limits | partition at most 1,455,000 um², top at most 7,245,000 um² | 1,454,630 um² and 7,244,028 um² | `goals` check, sign-off runs of record r4 |
| Channels between partitions | at most 40 um | 39.84 um | `make own-checks`, record r4 |
| Hold buffers | under 10% of cell area | 2.38% in the partition, 2.76% at the top | `make own-checks`, record r4 |
| Static IR drop | 3% over both levels | 0.066% partition + 0.074% top = 0.140% | sign-off runs of record r4 |
| Routing, DRC, LVS, antennas | no violation | none at either level; the kit's whole deck (862 rules) clean on both | sign-off runs of record r4 |
| Metal-only ECO | no cell added, removed, resized or moved | 0 at both levels; 5 and 15 nets routed again, on Metal1 to Metal4 | `frozen` and `goals`, record r4; record eco1 |
| Changed paths of the ECO, setup at the slow corner | slack >= 0 | +5.269 ns sticky bit, +3.123 ns `SCRUB_COUNT`, +2.181 ns `SWAP_MISSES` | `make eco-paths`, record r4 |
| Coverage, lines and branches | at least 90% each | 100% and 97.0% in the partition, 99.6% and 96.7% at the top | sign-off runs of record r4 |
| Mutants caught | 85% of all, 70% in control | partition 27 of 30 (90%), 17 of 20 in control (85%); top 28 of 30 (93%), 16 of 20 (80%) | sign-off runs of record r4 |
| Power on the workload | | 20.93 mW a partition, 93.09 mW the top with its partitions | sign-off runs of record r4 |
| Cells, placed | about 74,000 planned (15,000 a partition, 14,000 the top) | 70,349 (4 x 14,342 + 12,981), 95%; synthesis 51,154 | sign-off runs of record r3 |
| Spare cells, placed apart | | 1,834 (4 x 392 + 266) in 131 clusters; release 1.1 uses 2 gates in each partition and 4 at the top | sign-off runs of record r3; record eco1 |
| SRAMs | 18 | 18 | `make synth` |

The planned cell count is a placed estimate and stands: the design places 95% of it.

## Release

Release 1.1 is commit 010ee74.
Its run of `make signoff SIGNOFF_RUN_FLAGS=--release` on a fresh clone with an empty
build folder is record r4, and the hand-off views in `build/handoff/` with their
`MANIFEST.csv` and `SHA256SUMS` come from that run (the manifest is in
`runs/r4_manifest.csv`).
Record eco1 describes its ECO, and the *Integration notes* list every hand-off file that
differs from release 1.0's, and why.
Release 1.0 is commit 50aa468, with record r3, and builds from its own commit.
The *Release notes* list what each release holds, its figures and what is open.

## Using the repository

The test command, which continuous integration runs through `.ci/run`, is

    make check

It checks the locked limits, lints the RTL, tests the reference model, runs the sign-off
command's design, bench, coverage and mutant checks on both levels with the 128 MHz
configurations, and runs the unit benches of the restart sticky bit, `SCRUB_COUNT` and
`SWAP_MISSES`, each of which must also fail on a copy of the RTL with release 1.0's rule,
where a clearing write wins over the event of its cycle.
It then runs the partition port monitor and the counter saturation run with their
bad-input cases, holds the constraints to the limits before routing (`--early`), takes the
partition through global placement with the floorplan and scan checks, and proves that
placed netlist equal to the RTL.
Each step prints its result, and `.ci/run` counts them.
It took 21 min from an empty build folder at commit c91e8cd on 15 cores (13 steps), beside
other runs.

Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis of both levels into `build/LEVEL/synth/` |
| `make sim` | the top-level testbench in Verilator and in the simulator |
| `make sim-monitor`, `make sim-saturation` | the partition port monitor around the bench, and the counter saturation run |
| `make unit-tests`, `make unit-tests-case` | the unit benches of the three registers on the RTL, and on the copy with release 1.0's rule, where each must fail |
| `make place-beam_port`, `make place-cell_switch` | floorplan through detailed placement, spare cells included, a database per stage |
| `make clock-LEVEL`, `make global-route-LEVEL` | clock tree and global routing |
| `make detail-route-LEVEL`, `make eco-LEVEL`, `make route-LEVEL`, `make gds-LEVEL` | detailed routing, repair on extracted wires, fill and final database, GDS, the top's with the renamed copies of its merge folded back |
| `make views-beam_port`, `make views-cell_switch` | the LEF abstract and Liberty per corner of each level, one corner a session |
| `make grade-sdc` | the SDC of both levels and modes for the 115.2 MHz grade in `build/sdc/115/` |
| `make views` | both levels' layouts and the hand-off views of release 2.0 (GDS, LEF, Liberty, netlist, SPEF, SDC of both speed grades, port budgets of each grade, clock latency, flat clock report) in `build/handoff/` with `MANIFEST.csv` |
| `make drc-full` | the kit's whole DRC deck on each level's GDS, in sign-off runs of their own |
| `make signoff` | both levels from a clean build folder to GDS and the views, the sign-off command's whole run of each level's 128 MHz configuration, the partition's and then the top's, the whole DRC deck in runs of their own, and the project's own checks; it passes only if both runs end in SIGNOFF PASS and every own check passes |
| `make clock-report-LEVEL`, `make flat-timing` | clock report and flat timing across both levels |
| `make view-timing`, `make handoff-timing`, `make handoff-gds` | the partition's views against its own timing, and the hand-off read back |
| `make equivalence-beam_port`, `make equivalence-cell_switch` | equivalence of the placed partition and of the routed top (partitions as boxes) with the RTL; `make signoff` proves the routed partition too |
| `make own-checks` | the project's own checks: four-state reset, scan shift, transfer bound, outline, channels, hold buffers, IR sum |
| `make own-check-cases`, `make timing-cases`, `make handoff-cases` | the same checks on bad inputs, each of which must fail |
| `make hunt-short`, `make hunt` | gate-level reset runs from random starts and reset phases (record h1) |
| `make early` | the sign-off command's constraint checks before routing |

Commit 010ee74 builds release 1.1 and commit 50aa468 release 1.0, each with its own
targets.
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
| `tb/`, `tests/` | top-level testbench, the partition port monitor, the project's own check benches and their bad inputs |
| `model/` | reference model in Python |
| `constraints/` | SDC of both levels for the `func` and `shift` modes |
| `flow/` | layout flow: floorplan, power grid, scan, placement, spare cells, clock tree, routing, ECO, GDS merge and fold, views |
| `scripts/` | floorplan and target checks, scan chain lengths, IR sum, clock report, flat timing, view and hand-off checks, port budgets, reset hunt |
| `signoff/` | sign-off configurations of both releases, locked limits and the pending list |
| `eco/` | release 1.1's patch of the RTL, model and tests, the ECO's change lists, and their make includes |
| `designs/` | design files that the sign-off command reads |
| `doc/` | specification, interface, integration notes, verification, design review and release notes |
| `runs/` | table of layout runs, their records and layout pictures |
| `tools/` | synthesis script, tool make include, equivalence jobs |
