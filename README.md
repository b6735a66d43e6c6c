# Monarch-IMD

Monarch-IMD is the inter mode decision unit of a camera SoC's VP9 real-time
encoder. For each block chosen by motion search it evaluates up to eight inter
candidates (zero, nearest, near and new, for the last and golden references)
against a 64x64 source superblock and a 128x128 window of each reference, with
the regular, smooth and sharp 8-tap kernels, and sends one decision record per
block with the reference, mode, vector, filter, transform size, skip and RD
cost. It is hardened flat on ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C) with nine
`fakeram_256x128` SRAMs. Release 1.2 added a second speed grade of the same
block, at 1.2 GHz. Release 1.3 is a new layout of the 1.1 GHz grade, with two
RTL fixes (window framing after a cut-short job, and STATUS.queued), a supply
grid that ends on M7 under the SoC's M8 and M9, reset budgets in shift
mode, and cells downsized off the critical paths in the ECO. The 1.2 GHz
grade has not been built from it.

![Routed layout of run 19: the bank wall at the west edge with the tile strip
beside it, the four lane columns of slice-placed registers around the monitor
keep-out, the source bank, the control and model logic to the east, and the
M7 supply pins in brown](doc/layout.png)

The picture is made by `make image-final` from the final database of run 19
(release 1.3) and scaled to 800 pixels wide.

## Targets

### 1.1 GHz grade

The table gives each target of the specification against the figure of run
19, the build of release 1.3's commit `290e1c9` by one `make signoff
THREADS=8` in a fresh clone with an empty build folder
(`runs/19_release_1_3_build.rst`), unless another run is named. The figures
come from its sign-off run unless the row says otherwise. Slack, power and
static drop rest on the SRAM's typical-only view, derated by 10 % at SS and
FF, and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, placed, SS, 5 % OCV | 909 ps, WNS no worse than -45 ps before RTL freeze | -41.8 ps before the freeze; run 19 placed at -52.1 ps, which the repairs closed (setup row) | runs/03, runs/19 |
| Setup, signed off, every mode | 0 ps or better at SS and FF | estimate: +6.6 ps at SS, +149.5 ps at FF in func, +1,555 ps in shift (slack 36 of 36 items) | runs/19 |
| Hold, signed off, every mode | 0 ps or better at SS and FF | estimate: +8.9 ps at SS, +6.5 ps at FF, in func and shift with the reset ports timed | runs/19 |
| Cells | about 50,000 (size check: 150,000 in the netlist) | 93,324 synthesized, 97,387 placed in the final database | runs/19 |
| Lanes | 2 to 8, planned at 4 (the plan allows 4 or 8, because 2 lanes take about 44,800 cycles for the superblock and miss 4K30) | 4 | runs/01 |
| 16x16 sub-pixel, cycles x lanes | at most 384 | 368 (92 x 4) | runs/19 (bench `test=workload`) |
| 16x16 full pixel, cycles x lanes | at most 256 | 256 (64 x 4) | runs/19 (bench `test=workload`) |
| All-8x8 superblock with its load | at most 35,948 cycles | 23,599 | runs/19 (bench `test=workload`) |
| Starting utilization | 54 % (53.5 to 54.5 %) | 54.37 % at the first placement, 55.2 % routed | runs/19 |
| Outline | 1.6:1 rectangle, at most 47,230 um2 | 272.592 x 170.370 um, 46,441 um2 | runs/19 |
| Lane registers off their slice | 0 after routing | 0 of 1,432 | runs/19 |
| Registers at a port, from the clock's mean | within 5 % of the period or 30 ps | 21.6 ps at most for `clk` (bar 45.45 ps) and 4.9 ps for `cfg_clk` in func at SS (clocks 16 of 16 items) | runs/19 |
| Line and branch coverage | at least 90 % | 99.7 % of lines, 99.0 % of branches | runs/19 |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 15 of 20 | runs/19 |
| Static IR drop per rail | at most 3 % | estimate: 0.80 % VDD, 0.78 % VSS at 98.1 mW, from the M7 pins | runs/19 |
| Block's supply grid | ends on M7, with M8 and M9 left to the SoC's grid | no supply or signal wire above M7 (routing 6 of 6 items); abstract check with M8 and M9 free | runs/19 |
| SLVT share | at most 35 % of cells | 4.1 % | runs/19 |
| DRC, LVS | no class of error beyond a stock block's | DRC 0 (3 of 3 items), LVS 7 of 7 items, detailed route 0 violations | runs/19 |

Release 1.1 had targets of its own, for area and power recovered from
release 1.0. Cell area and power stand as goals in
`signoff/monarch_imd.toml`, and `flow/hold_buffers.py` counts the hold
buffers in `make signoff`.

| Release 1.1 target | Release 1.0 | Release 1.1 | Release 1.3 |
|---|---|---|---|
| Hold buffers, at most 1,500 | 5,922 | 914 | 941 |
| Cell area, at most 12,400 um2 | 12,708.1 um2 | 12,367.8 um2 | 12,300.8 um2 |
| Power at the workload, no higher than 98.49 mW (estimate) | 98.49 mW | 98.08 mW (clock 11.88, registers 12.05, logic 10.08, SRAMs 64.06, leakage 1.25) | estimate: 98.08 mW (clock 11.88, registers 12.06, logic 10.08, SRAMs 64.07, leakage 1.26) |

### 1.2 GHz grade

The grade signs off against `signoff/monarch_imd_1200.toml` (`clk` at
833 ps, `cfg_clk` at 1,666 ps, the same outside delays at the ports, each
SRAM at 4.37 mW). It has not been built from release 1.3. Its figures below
come from run 16, which built it from release 1.2's commit `7b8941c`: release
1.2's netlist, without the two RTL fixes of release 1.3, and run 16's layout,
whose grid still reaches M8 and M9. The grade is **not signed off**. Besides
its setup and slew misses, that layout misses the limit of a grid that ends
on M7, and all three stand in `signoff/pending`. Slack, power and static
drop rest on the SRAM's typical-only view and are estimates.

| Target | Specification or grade goal | Measured | Run |
|---|---|---|---|
| Setup, signed off, every mode | 0 ps or better at SS and FF | estimate, **missed**: -12.0 ps at SS in func on 10 tile port paths; +151.5 ps at FF, +1,612 ps in shift | runs/16 |
| Hold, signed off, every mode | 0 ps or better at SS and FF | estimate: +28.5 ps at SS, +8.5 ps at FF | runs/16 |
| Slew | at most 0.32 ns | **missed**: 29 pins of one net at up to 0.363 ns | runs/16 |
| Block's supply grid | ends on M7 | **missed**: run 16's layout has VDD and VSS straps on M8 and M9 | runs/16 |
| Starting utilization | 53.5 to 54.5 % | **missed**: 54.58 %, after three attempts (a third timing pass reached 54.41 % but lost 40 ps at global route) | runs/15, runs/16 |
| Outline | at most 46,442 um2 (the released footprint) | 272.592 x 170.370 um, 46,441 um2 | runs/16 |
| Power at the workload | at most 110 mW | estimate: 107.34 mW (clock 12.91, registers 13.09, logic 11.50, SRAMs 69.84, leakage 1.29) | runs/16, after `e19c9ad` |
| Hold buffers | at most 1,500 | 823 | runs/16 |
| Static IR drop per rail | at most 3 % | estimate: 2.28 % VDD, 1.35 % VSS, from the M9 pins of run 16's grid | runs/16, after `e19c9ad` |
| SLVT share | at most 35 % of cells | 7.2 % | runs/16 |
| Lane registers off their slice | 0 after routing | 0 of 1,432 | runs/16 |
| DRC, LVS | no class of error beyond a stock block's | DRC 3 of 3 items, LVS 7 of 7 items, detailed route 0 violations | runs/16 |
| Throughput in cycles | as the 1.1 GHz grade | 92, 64 and 23,599 cycles (release 1.2's netlist and bench) | runs/16 |

![Routed layout of the 1.2 GHz grade in run 16: the same floorplan, bank
wall, strip, lane columns and keep-out as release 1.1](doc/layout_1200.png)

The picture is made by `make image-final GRADE=1200` from the grade's final
database of run 16 and scaled to 800 pixels wide.

Release 1.3 carries two of the grade's planned fixes in the shared flow:
the ECO reads its SPEF before its SDC, so that its threshold swaps see the
tile port paths as sign-off does, and the grid ends on M7. The grade's slow
net still needs buffers that split it on the routed database. None of its
misses is known to need an RTL change.

## Status

The RTL was frozen at commit `048b8b2` for releases 1.0 to 1.2, and changed
for release 1.3 in commits `0d80198` (window framing) and `80f9142`
(STATUS.queued), each with a bench case that fails on the earlier RTL. Later
RTL changes need a reason from a report, a review or a failing test.

Release 1.3's 1.1 GHz grade is signed off on run 19, one build of its
commit `290e1c9` from a fresh clone with an empty build folder: `make
signoff THREADS=8` gave SIGNOFF PASS with 29 checks passed and every own
script passing, and `signoff run --release` on that build folder gave
SIGNOFF PASS with record 21 of 21. `runs/signoff.csv` holds that build's
figures. `signoff/pending` holds only the 1.2 GHz grade's three open items.

Closed: the full-size RTL, its reference model and the self-checking testbench
(12 runs, every record and counter checked against the model), coverage and
mutants, the four-state Icarus run, and the whole flow to GDS and hand-off
views, with scan (8 chains and a lockup latch, put in clock-tree order once
the trees stand), both clock trees, repair with the kit's delay cells for
hold, an ECO stage on the routed database (cells with setup slack to spare
downsized for area and hold buffers added after a search at SS and FF, both
routed incrementally, then threshold swaps for setup and for slew), fill,
and the hand-off folder. Every change to a routed database is a stage of
`make signoff`, so no release needs an ECO script or metal patch of its own.

Known weaknesses, listed in the run records: the re-ordered chains have
6 % more flop-to-flop distance and 35 links longer than 60 um (run 12); the
ECO's check for wire ends that stop the incremental route reads only each
pin's preferred access point; the bench's limit of twelve runs left out the
second seeds of `framing` and `core_reset` when the two new cases came in;
the `status_queued` case states its value with a job waiting behind a
running one itself, since the model has no timing (run 17); and the area
recovery holds 60 ps of setup slack on each resized cell only on the
extraction before the ECO's route, after which only sign-off's timing was
read (runs 18 and 19). Run 10 classified release 1.0's other hold
buffers.

## Releases

| Release | Commit | Run | State |
|---|---|---|---|
| 1.0 | `4ecf532` | 08 | signed off; rebuilt from a clean clone of `f281726` in run 10 with SIGNOFF PASS |
| 1.1 | `aff7bed` | 12, 14 | signed off; `signoff run --release` at `a7b59fb`: SIGNOFF PASS, 29 passed, record 21 of 21; rebuilt in one build from `1265264` in run 14 with SIGNOFF PASS and equal databases |
| 1.2 | `7b8941c` (both grades' flow) | 16 | 1.1 GHz grade signed off (SIGNOFF PASS, `--release` PASS); 1.2 GHz grade built but not signed off (setup, slew, starting utilization) |
| 1.3 | `290e1c9` | 19 | 1.1 GHz grade signed off: one build of the commit from a fresh clone, SIGNOFF PASS, `--release` PASS; 1.2 GHz grade not built |

Release 1.3 changes the RTL (window framing, STATUS.queued), ends the supply
grid on M7, times the resets as tester pins in shift mode, fixes the
`tile_valid` capture registers beside their pin in both grades, adds the
slew stage after the ECO and downsizes cells for area in the ECO's fix
step. The commits after `290e1c9` change only records and documents.

Each release rebuilds from its commit in a fresh clone: check out the
commit, make `build` a link to an empty folder outside the checkout, and run
`make signoff THREADS=8`, and for release 1.2's second grade `make signoff
GRADE=1200 THREADS=8`, which builds into `build/grade_1200`. Two builds on
one 48-GB machine may run side by side, since their detailed routes wait
for each other (`ROUTE_LOCK`). Run 19 built release 1.3 so in 6,467 s,
alone on the machine. Run 16 took 8,055 s for release 1.2's 1.1 GHz grade and
7,486 s for its 1.2 GHz grade, side by side, and run 14 12,466 s for release
1.1 from `1265264`. Release 1.0 rebuilds from `4ecf532`; run 10 rebuilt it
from `f281726`, whose design files equal `4ecf532`'s, in 10,285 s. That
commit's GDS and view rules compare file dates, and its ECO retries once on
`DRT-1231`.

## Tools

The project needs `signoff` (the sign-off command installed on the machine),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3 and GNU
make, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. No file
of the platform is copied into the repository.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests, the four-state run, `signoff run --only
lock,design,bench,coverage,mutants`, the flow through placement with its
floorplan, slice and design checks, the scan stitch with its chain trace, and
`signoff run --early` on the placed database, and the same checks of the
1.2 GHz grade's constraints (section Speed grades). `.ci/run` starts these
parts together (`make -j 5`) with the 8 threads of the production build, so
the flow sets the time and CI's placed database is the production one. From
a fresh clone with an empty HOME, CI passed on commit `e13f6d7` in 692 s
(11.5 minutes), alone on the machine: synthesis took 68 s, the power grid
59 s and placement 459 s, while the function checks ran beside synthesis.
A CI trial that placed without the timing-driven passes took 635 s in
all, against 1,234 s with them at the time, but placement's repair took
starting utilization to 54.82 %, outside the floorplan check's window, so
CI keeps the production placement.

### Speed grades

`make` builds the 1.1 GHz grade in `build/`. `make GRADE=1200` builds the
1.2 GHz grade in `build/grade_1200/` with the settings of
`flow/grade_1200.mk`, which names every setting that differs from the 1.1
GHz grade with its reason, and signs it off against
`signoff/monarch_imd_1200.toml`. Both configurations include
`signoff/monarch_imd_common.toml`, and the functional SDC takes its periods
from the grade (`CLK_PERIOD_PS` and `CFG_CLK_PERIOD_PS`), so there is one SDC
for each mode. `make path-classes GRADE=1200 STAGE=9_groute` groups the
failing setup paths of a stage by unit and cause. CI also runs the design
check of the functional SDC at the 1.2 GHz grade's periods, the grade's
`signoff run --early` on the same placed database, and the grade settings
check with its failing cases (`tests/grade/run.sh`). `make handoff
GRADE=1200` gathers the grade's views in `build/grade_1200/handoff` and
checks that its LEF equals the 1.1 GHz grade's, since both grades share the
abstract and pins while their Liberty models differ.

`make signoff THREADS=8` builds the design to GDS and the hand-off views in
`build/`, which should be a link to a folder outside the checkout, then runs
`signoff run signoff/monarch_imd.toml` and the project's own checks (scan
shift simulation with its broken-chain case, the four-state run, the slice
check on the routed design, the SLVT share, the floorplan and utilization
check, the scan chain trace, the clock report and the hold-buffer count). It
fails if any of them fails, and `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`. The scan chains are re-ordered after the trees
(`8_order`), before any hold repair. The stages after routing are the ECO
(`make eco`: downsizing for area and hold buffers, routed incrementally,
then threshold swaps for setup and for slew), fill, the GDS and the views. Every stage, the GDS and the views
included, is redone only when the content of its inputs changes. In run 19,
from a fresh clone with an empty build folder and alone on the machine, the
make took 1 hour 48 minutes on 8 threads: synthesis and placement 10
minutes, the trees and their repairs 13, global route with its repair 7,
detailed route at 14 threads 23 (34 GB), the ECO 22, 20 of them in its fix
step (36 GB), fill, the GDS and the views 5, and `signoff run` with the
project's own checks 28. `make handoff RUN=name` gathers the
views, the slice script with its positions and settings, and the reference
model in `build/handoff` with a list of the files, and `make analyses` reports
the accumulator loops, the lane slices around the keep-out and the SLVT share
of the final database.

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, word layouts and registers
- `doc/design_review.rst`: the review findings and what covers them
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of runs and a record of each run that decided something
