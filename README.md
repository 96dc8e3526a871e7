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

![Routed top level, run cs45](runs/cs45_cell_switch.png)

The picture shows the routed top of run cs45, release 2.4's: the four partitions in the
quadrants, the south pair mirrored, and the spine with the top's logic and the two plan
SRAMs at its west end.

**Status: release 2.4, signed off at 128 MHz (7.8125 ns) and therefore at 115.2 MHz, and
release 3.4 of the 144 MHz derivative, signed off at 6.944 ns, both commit 86eb7f2
(record r11).**
Releases 2.4 and 3.4 mend the arbitration of releases 2.3 and 3.3: while an output's
start pointer held the turn of an input that another grant took again, the next input in
order won every arbitration of the output, and the other inputs' heads expired.
Arbitration now starts from one past the output's last winner while the turn is held.
Releases 2.3 and 3.3 mended two faults of the planner of releases 2.2 and 3.2: an output's
start pointer that moved past its winner even when an input ahead of it had been taken by
another grant of the slot, which starved that input under periodic loads, and a hold of
arbitration after a reserved grant that never ended with `EGRESS_RESERVE` at 64 or more.
Releases 2.2 and 3.2 mended five earlier faults of the RTL: arbitration in a fixed output
order, a reservation that was never served again after a modulator stall, read data that
a short switch reset could change while the controller side took it, clock gates that
stayed shut during reset, and design assertions that looked back across a short reset.
Each fault has a bench beside the unit benches that fails on the earlier rule.
The partitions' layouts are those of releases 2.1 and 3.1 to the byte, and the tops are
laid out anew, with the same pins, outlines and power grids and the mean clock arrival of
release 2.4 within 0.05 ns of release 2.0's, so the chip can take the new views in place
of the old ones.
Release 2.1 lowered the power of release 2.0 on the workload at 128 MHz by 11.5% in a
partition and 14.8% for the top with its partitions, against the goal of 10%, and release
2.4 keeps that goal.
The release runs of `make signoff SIGNOFF_RUN_FLAGS=--release` on clean clones, with and
without `PRODUCT=144`, built both levels and their hand-off views, and the sign-off
command's whole runs ended in SIGNOFF PASS on the partition and on the top of each
product with the release bars and nothing open; the kit's whole DRC deck ran clean on
every level in runs of their own, and flat timing at both corners, the clock reports and
every other own check passed in the same runs.
Each configuration of release 2.4 takes the 128 MHz limits ahead of the mission's
115.2 MHz limits, and a limit's period is the longest that the design may be timed at, so
the same run signs the design off at 115.2 MHz too.
The pending list is empty.
Not done: metal and active fill and the kit's density rules, which are left to the
chip's assembly (see the *Integration notes*, section "Fill and density").
Open items and known weaknesses are listed in the *Integration notes*, section "Known
weaknesses and open items", and in the *Release notes*; open in releases 2.4 and 3.4 are
unequal shares where an input that another grant took keeps its turn (375, 188 and 187
cells in the case of the *Release notes*), and the heads of an input whose reservation
takes it in every slot in which another output is free, which get no turn there and
expire.
Because the order of the outputs moves after every slot, an input that two outputs want
can serve one of them twice in a row; `shared_input_tb`, which asks for strict turns that
no requirement states, fails in 2 of its 800 random patterns and stays outside
`make unit-tests`.
The tools that the project needs, with their versions and the step each runs, are in
`tools/README.rst`; the sign-off command `signoff` is one of them.

Each figure below names the run or check that made it; the runs and their records are
in runs/, record pw1 gives release 2.0's power, record c2 the power recovery of release
2.1, record r6 release 2.1's sign-off run, record r9 the release runs of releases 2.2
and 3.2, record r10 those of releases 2.3 and 3.3, and record r11 those of releases 2.4
and 3.4.

## Targets and results

Figures are release 2.4's at 7.8125 ns, from the runs of record r11 on layouts bp23 and
cs45, unless the row says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Power on the workload at 128 MHz, typical corner | release 2.1's goal: at most 20.4 mW a partition and 91.5 mW in all, 10% under release 2.0 | 20.12 mW a partition and 87.03 mW in all; release 2.0: 22.74 and 101.68 mW (runs bp17 and cs17, record r5) | sign-off runs of record r11, `power_mw` goals |
| Setup at the slow corner, 5% OCV, 0.26 ns uncertainty | slack >= 0 at 7.8125 ns (and at 8.68 ns) | partition +0.173 ns, top +0.500 ns | sign-off runs of record r11 |
| Hold at the slow and fast corners | slack >= 0 | partition +0.066 ns, top +0.087 ns | sign-off runs of record r11 |
| Flat timing across both levels, extracted | slack >= 0 | slow: setup +0.170 ns, hold +0.242 ns; fast: setup +2.343 ns, hold +0.050 ns | `make flat-timing`, record r11 |
| Crossbar, top's share pin to pin | at most 3.8 ns | at most 3.705 ns on any pair; worst pair port 1 to port 2, slack +1.971 ns | `make flat-timing`, record r11 |
| Sustained throughput, worst port | at most 16.0 cycles a cell | 16.00 cycles | bench run `test=workload` |
| Transfer from ingress SRAM read to egress SRAM write | at most 7 cycles | 5 cycles | `make transfer-bound` |
| Clock insertion through both levels | at most 5.1 ns | 2.739 ns | `make clock-report-flat`, record r11 |
| Clock skew over the domain, SRAMs included | at most 0.7 ns | 0.331 ns; 0.235 ns in a partition (window 0.3 ns) | `make clock-report-flat`, record r11 |
| Mean clock arrival against release 2.0's | within 0.05 ns at each level | partition -0.002 ns slow, -0.017 ns fast; top -0.012 ns slow, -0.009 ns fast | `make clock-report-LEVEL`, record r11 |
| SRAM clocks against their capture registers | 512x64: no later; 256x16: read slack at least 0.3 ns | every 512x64 ahead by 0.039 to 0.167 ns; 256x16 read slack 1.316 to 1.910 ns | `make clock-report-flat`, record r11 |
| Partition utilization | 52% | 52.0% | sign-off runs of record r11 |
| Outline | about 1.5:1 | 1.47:1 (3,259.20 x 2,222.64 um), as release 1.1 | sign-off runs of record r11 |
| Outline goals of the limits | partition at most 1,455,000 um², top at most 7,245,000 um² | 1,454,630 um² and 7,244,028 um² | `goals` check, sign-off runs of record r11 |
| Channels between partitions | at most 40 um | 39.84 um | `make own-checks`, record r11 |
| Hold buffers | under 10% of cell area | 2.19% in the partition, 3.48% at the top | `make own-checks`, record r11 |
| Static IR drop | 1.5% per level, 3% over both | 0.109% partition + 0.079% top = 0.188% | sign-off runs of record r11 |
| Routing, DRC, LVS, antennas | no violation | none at either level; the kit's whole deck (862 rules) clean on both | sign-off runs of record r11 |
| Coverage, lines and branches | at least 90% each | 99.8% and 96.7% in the partition, 99.6% and 96.5% at the top | sign-off runs of record r11 |
| Mutants caught | 85% of all, 70% in control | partition 90% and 85%, top 86.7% and 85% | sign-off runs of record r11 |
| Cell area against release 2.1 | no blanket upsizing | partition 267,003 um² at 52.0%, as release 2.1; top 223,801 um² (2.1: 197,891 um²), from the planner's mends of releases 2.2 to 2.4 | sign-off runs of records r11 and r6 |
| Cells, placed | about 74,000 planned (15,000 a partition, 14,000 the top) | 73,763 (4 x 14,771 + 14,679), spare cells included | sign-off runs of record r11 |
| Spare cells | | partition 35 clusters (385 gates, 70 flops), as release 2.1; top 21 clusters (231 gates, 42 flops), one within 137.2 um of every register | runs bp23 and cs45 |
| SRAMs | 18 | 18 | `make synth` |

## The 144 MHz derivative (release 3.4)

Release 3.0 added a second product beside release 2.1, the same switch at 144 MHz
(6.944 ns) for an 18 Msym/s modem.
The 512x64 SRAM reads too slowly for that clock, so each 512x64 memory of a partition is
built from two 256x64 SRAMs, 30 SRAMs in all.
Its function, ports, registers and testbench are release 2.4's, and its outline, pins and
views are its own (see the *Integration notes*, section "The 144 MHz derivative").
It builds from the same sources into `build/144`, and its release run is

    make PRODUCT=144 signoff SIGNOFF_RUN_FLAGS=--release

Every other target takes `PRODUCT=144` in the same way.

Release 3.1 lays the derivative out again with the same RTL, on a floorplan with PR under
IB1 in the east column: the partition is 1,738.56 x 971.46 um at 51.9% utilization, the
specification's 52% within one point, against release 3.0's 49.4%, and the die
3,607.68 x 2,305.80 um, 4.1% smaller, within the locked area goals.
It splits a crossbar transfer 1.0 ns out, 3.3 ns in the top and 1.2 ns in, so the
receive registers are clocked at the mean arrival, and estimates the top's wires from the
kit's extraction rules, which removed most of the spine clock's error from the global
routes to the routed tree (record c5; *Release notes*, release 3.1).
Release 3.1 is commit 86fa9c8 with record r8, and release 3.0 commit 80653e8 with record
r7, each building from its own commit.
Release 3.2 brought release 2.2's mends of the RTL to the derivative (commit 391213d,
record r9), release 3.3 brought release 2.3's (commit 13bbc39, record r10), and release
3.4 brings release 2.4's, each on release 3.1's partition layout, equal to the byte, and a
new layout of the top (runs cs37, cs41 and cs44).
Release 3.4 is commit 86eb7f2, and its release run on a clean clone (record r11, 43 min)
gave SIGNOFF PASS on both
derivative configurations with the locked area goals, every own check and the kit's whole
DRC deck.

![Routed top level of the derivative, run cs44](runs/cs44_cell_switch.png)

The picture shows the routed top of run cs44, with the east partitions mirrored; the
partition's picture is `runs/bp43_beam_port.png`.

Figures are the derivative's at 6.944 ns, from the runs of record r11 on
layouts bp43 and cs44, unless the row says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at the slow corner, 5% OCV, 0.26 ns uncertainty | slack >= 0 at 6.944 ns | partition +0.146 ns, top +0.407 ns | sign-off runs of record r11 |
| Hold at the slow and fast corners | slack >= 0 | partition +0.065 ns, top +0.107 ns | sign-off runs of record r11 |
| Flat timing across both levels, extracted | slack >= 0 at 6.944 ns | slow: setup +0.496 ns, hold +0.257 ns; fast: setup +1.793 ns, hold +0.076 ns | `make PRODUCT=144 flat-timing`, record r11 |
| Crossbar, top's share pin to pin | at most 3.3 ns, with 1.0 ns out of and 1.2 ns into the partitions | at most 2.746 ns on any pair; worst pair +2.694 ns (port 2 to port 0) | `make PRODUCT=144 flat-timing`, record r10 |
| Modem and register port budgets | 3.5 ns outside the demodulator ports and 3.9 ns outside the modulator ports of the top, 14 ns each way on `ctl_clk` | met | sign-off runs of record r11 |
| Clock insertion through both levels | at most 5.1 ns | 2.274 ns | `make PRODUCT=144 clock-report-flat`, record r11 |
| Clock skew over the domain, SRAMs included | at most 0.7 ns; window 0.3 ns in a partition | 0.268 ns; 0.236 ns in a partition | `make PRODUCT=144 clock-report-flat`, record r11 |
| Clock window over the partitions and the spine | at most 0.55 ns | 0.268 ns | `make PRODUCT=144 clock-report-flat`, record r11 |
| SRAM clocks against their capture registers | 256x64: no later; 256x16: read slack at least 0.3 ns | ahead by 0.023 to 0.100 ns; 256x16 read slack 0.713 to 1.015 ns | `make PRODUCT=144 clock-report-flat`, record r11 |
| Hold buffers | under 10% of cell area | 2.07% partition, 2.49% top | `make PRODUCT=144 own-checks`, record r11 |
| Static IR drop | 1.5% per level, 3% over both | 0.107% partition, 0.082% top | sign-off runs of record r11 |
| Partition utilization | 52% within one point, (cell area + macro area) / core area | 51.9% | `goals` check, sign-off runs of record r11; the floorplan check after each placement step |
| Area | partition at most 1,700,000 um², die at most 8,370,000 um² (locked) | partition 1,738.56 x 971.46 um, 1,688,941 um²; die 3,607.68 x 2,305.80 um, 8,318,589 um² | `goals` check, sign-off runs of record r11 |
| Outline | 1.5:1 +/- 0.1 | 1.56:1 | `make PRODUCT=144 own-checks`, record r11 |
| Channels between partitions | at most 40 um | 39.84 um | `make PRODUCT=144 own-checks`, record r11 |
| Sustained throughput, worst port | at most 16.0 cycles a cell | 16.00 cycles | bench run `test=workload` |
| Transfer from ingress SRAM read to egress SRAM write | at most 7 cycles | 5 cycles | `make PRODUCT=144 transfer-bound` |
| Crossbar traversal | one cycle | one cycle | the RTL's stage assertions in the bench runs |
| Coverage, lines and branches | at least 90% each | 100.0% and 96.9% partition, 99.7% and 96.6% top | sign-off runs of record r11 |
| Mutants caught | 85% of all, 70% in control | partition 90% and 85%, top 86.7% and 85% | sign-off runs of record r11 |
| Equivalence of the netlists with the RTL | proved at both levels | proved at both levels | sign-off runs of record r11 |
| Routing, DRC, LVS, antennas | no violation | none at either level | sign-off runs of record r11 |
| The kit's whole DRC deck | no violation | 862 rules, clean at both levels | `make PRODUCT=144 drc-full`, record r11 |
| SRAMs | 30 | 30 | `make PRODUCT=144 synth` |
| Power on the workload at 144 MHz, typical corner | reported by group, no goal | 21.42 mW a partition, 92.71 mW in all | sign-off runs of record r11, `make PRODUCT=144 power-report` |

Open in release 3.4, as in release 3.1: cells are not sized down for power (the partition's flow keeps
+0.039 ns, under the 0.1 ns that it needs in hand); the top's crossbar bound and the
partition clock pin step are flow steps that sign-off does not see; the spine's registers
are clocked 0.038 ns later on the routed wires than the global routes foretell; and
release 2.1's floorplan check keeps its three points (*Release notes*, release 3.1).

## Release

Releases 2.4 and 3.4 are commit 86eb7f2, whose runs of `make signoff
SIGNOFF_RUN_FLAGS=--release`, with and without `PRODUCT=144`, on fresh clones with empty
build folders are record r11; the
hand-off views in `build/handoff/` and `build/144/handoff/` with their `MANIFEST.csv` and
`SHA256SUMS` come from those runs (the manifests are in `runs/r11_manifest.csv` and
`runs/r11_144_manifest.csv`).
The views hold an SDC of each grade: `LEVEL_func.sdc` and `LEVEL_shift.sdc` at 128 MHz,
and `LEVEL_115_func.sdc` and `LEVEL_115_shift.sdc` at 115.2 MHz.
The *Integration notes* list what the chip sees change from release 2.3, and the
*Release notes* what each release holds, its figures and what is open.

| Release | Clock | Commit | Record | Builds |
|---|---|---|---|---|
| 2.4 and 3.4 | 128 and 115.2 MHz, and 144 MHz, the derivative | 86eb7f2 | r11 | the held turn's arbitration mended in both products, on the partitions' layouts of releases 2.1 and 3.1 and new top layouts |
| 2.3 and 3.3 | 128 and 115.2 MHz, and 144 MHz, the derivative | 13bbc39 | r10 | two faults of the planner mended in both products, on the partitions' layouts of releases 2.1 and 3.1 and new top layouts |
| 2.2 and 3.2 | 128 and 115.2 MHz, and 144 MHz, the derivative | 391213d | r9 | five RTL faults mended in both products, on the partitions' layouts of releases 2.1 and 3.1 and new top layouts |
| 3.1 | 144 MHz, the derivative | 86fa9c8 | r8 | the derivative's layouts of both levels on a new floorplan at 52% utilization, in `build/144` |
| 3.0 | 144 MHz, a derivative on 256x64 SRAMs | 80653e8 | r7 | the derivative's first layouts of both levels, in `build/144` |
| 2.1 | 128 MHz and 115.2 MHz | abdaf25 | r6 | new layouts of both levels, with clock gating for power |
| 2.0 | 128 MHz and 115.2 MHz | 8978664 | r5 | new layouts of both levels |
| 1.1 | 115.2 MHz | 010ee74 | r4 | release 1.0's layouts with a metal-only ECO |
| 1.0 | 115.2 MHz | 50aa468 | r3 | the first layouts |

Each release builds from its own commit with its own `make signoff`; release 1.1's ECO
inputs live in that commit only, and the partition's metal-only ECO stage and its trial
(`flow/eco.mk`), which the new layouts do not need, stay in the tree outside the build and
run at commit 754de89.

## Using the repository

The test command, which continuous integration runs through `.ci/run`, is

    make check

It checks the locked limits, lints the RTL, tests the reference model, runs the sign-off
command's design, bench, coverage and mutant checks on both levels with the 128 MHz
configurations, and runs the unit benches of the restart sticky bit, `SCRUB_COUNT` and
`SWAP_MISSES`, each of which must also fail on a copy of the RTL with release 1.0's rule,
where a clearing write wins over the event of its cycle, and those of the allocator's
slot pool and of the gates of both levels under a reset that never falls, and the benches
of the whole top under short resets, of the arbitration at an overloaded output, with
one port's backlog for three beams, with an input that another output took and with a
turn held for an input that its reservation takes again, of a reservation after a
modulator stall and beside a reserve over the whole egress, and of the register port's
read data across a short reset, each with a bad input that must fail.
It then runs the partition port monitor and the counter saturation run with their
bad-input cases, holds the constraints to the limits before routing (`--early`), takes the
partition through global placement with the floorplan and scan checks, and proves that
placed netlist equal to the RTL.
For the 144 MHz derivative it then runs the same target under `PRODUCT=144`: the lint,
the sign-off command's lock, design and bench checks on both levels (coverage and mutants
are left to `make PRODUCT=144 signoff`), the unit benches, the port monitor and the
saturation run with their bad inputs, `--early` on both levels, the partition's global
placement with its floorplan checks and the floorplan check's two bad inputs, and the proof of
the placed partition.
Each step prints its result, and `.ci/run` counts them.
It took 28 min (1,672 s) from an empty build folder at commit 8cdde2b on 15 cores, 26
steps of which 13 are the derivative's, all passed.
The kept-turn bench's 640 random patterns take about 100 s a run and the held-turn
bench's 200 about 40 s, and each runs twice in each product, on the RTL and on its bad
input, which puts the run over the 20 minutes aimed at.

Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis of both levels into `build/LEVEL/synth/` |
| `make sim` | the top-level testbench in Verilator and in the simulator |
| `make sim-monitor`, `make sim-saturation` | the partition port monitor around the bench, and the counter saturation run |
| `make unit-tests`, `make unit-tests-case` | the unit benches of the three registers, the slot pool, the reset gates, the short resets, the grant rules and the register port's read data on the RTL, and on their bad inputs, where each must fail |
| `make unit-test-shared-input` | the bench of strict turns between the outputs that want one input, which no requirement states; it fails on the current RTL in 2 of its 800 patterns and stays outside `make unit-tests` |
| `make place-beam_port`, `make place-cell_switch` | floorplan through detailed placement, spare cells included, a database per stage |
| `make clock-LEVEL`, `make global-route-LEVEL` | clock tree and global routing |
| `make detail-route-LEVEL`, `make eco-LEVEL`, `make route-LEVEL`, `make gds-LEVEL` | detailed routing, repair on extracted wires, fill and final database, GDS, the top's with the renamed copies of its merge folded back |
| `make views-beam_port`, `make views-cell_switch` | the LEF abstract and Liberty per corner of each level, one corner a session |
| `make grade-sdc` | the SDC of both levels and modes for the 115.2 MHz grade in `build/sdc/115/` |
| `make views` | both levels' layouts and the hand-off views of release 2.4 (GDS, LEF, Liberty, netlist, SPEF, SDC of both speed grades, port budgets of each grade, clock latency at the pin and to the registers, flat clock report) in `build/handoff/` with `MANIFEST.csv` |
| `make drc-full` | the kit's whole DRC deck on each level's GDS, in sign-off runs of their own |
| `make signoff` | both levels from a clean build folder to GDS and the views, the sign-off command's whole run of each level's 128 MHz configuration, the partition's and then the top's, the whole DRC deck in runs of their own, and the project's own checks; it passes only if both runs end in SIGNOFF PASS and every own check passes |
| `make clock-report-LEVEL`, `make flat-timing` | clock report of a level, with its mean arrival against release 2.0's, and flat timing across both levels, with the top's share of each crossbar pair |
| `make path-classes-LEVEL PATH_CLASS_STAGE=STAGE` | a saved stage's setup endpoints by path class, with each class's failing count, WNS, TNS and worst path |
| `make view-timing`, `make handoff-timing`, `make handoff-gds` | the partition's views against its own timing, and the hand-off read back |
| `make equivalence-beam_port`, `make equivalence-cell_switch` | equivalence of the placed partition and of the routed top (partitions as boxes) with the RTL; `make signoff` proves the routed partition too |
| `make own-checks` | the project's own checks: four-state reset, scan shift, transfer bound, outline, channels, hold buffers, IR sum, power tables, shared clock window |
| `make power-report` | each level's sign-off power by cell group, unit and register group in `build/checks/power/`; `POWER_RUN_DIR` names another folder of sign-off runs |
| `make clock-window` | the window and insertion of `clk` over the top's spine and the partitions' registers, which the top's flow also checks after the tree and at its last stage |
| `make own-check-cases`, `make timing-cases`, `make handoff-cases` | the same checks on bad inputs, each of which must fail |
| `make hunt-short`, `make hunt` | gate-level reset runs from random starts and reset phases (record h1) |
| `make early` | the sign-off command's constraint checks before routing |

Commit 8978664 builds release 2.0, commit 010ee74 release 1.1 and commit 50aa468 release 1.0, each with its own
targets; release 1.1's ECO inputs and its check of release 1.0's rebuilt GDS live there.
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
| `rtl/` | SystemVerilog of both levels, one module per file, and in `rtl/derivative_144/` the derivative's patch of the 512x64 wrapper |
| `tb/`, `tests/` | top-level testbench, the partition port monitor, the project's own check benches and their bad inputs |
| `model/` | reference model in Python |
| `constraints/` | SDC of both levels for the `func` and `shift` modes |
| `flow/` | layout flow: floorplan with the frozen pins, power grid, scan, placement, spare cells, clock tree, SRAM clock scheduling, routing, repair on extracted wires, GDS merge and fold, views; the stage scripts of a metal-only ECO, outside the build; the derivative's settings of each level |
| `scripts/` | floorplan and target checks, scan chain lengths, IR sum, clock report, flat timing, path classes, view and hand-off checks, port budgets, grade SDC, pin positions, reset hunt |
| `signoff/` | sign-off configurations of release 2.4 at both levels, with their power goals, those of the 144 MHz derivative, the partition's ECO configuration, the locked limits of the mission, of the 128 MHz grade and of the derivative, and the pending list |
| `designs/` | design files that the sign-off command reads |
| `doc/` | specification, interface, integration notes, verification, design review and release notes |
| `runs/` | table of layout runs, their records and layout pictures |
| `tools/` | synthesis script, tool make include, equivalence jobs |
