# Monarch-IMD

Monarch-IMD is the inter mode decision unit of a camera SoC's VP9 real-time
encoder. For each block chosen by motion search it evaluates up to eight inter
candidates (zero, nearest, near and new, for the last and golden references)
against a 64x64 source superblock and a 128x128 window of each reference, with
the regular, smooth and sharp 8-tap kernels, and sends one decision record per
block with the reference, mode, vector, filter, transform size, skip and RD
cost. It is hardened flat on ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C) with nine
`fakeram_256x128` SRAMs.

![Routed layout of run 06: the bank wall at the west edge with the tile strip
beside it, the four lane columns of slice-placed registers around the monitor
keep-out, the source bank, and the control and model logic to the east](doc/layout.png)

The picture is made by `make image-final` from the final database of run 06
and scaled to 800 pixels wide.

## Targets

The table gives each target of the specification against the figure of the
full sign-off run (run 06) unless another run is named. The design is **not
signed off**: the run gave SIGNOFF FAIL, and every failing item stands in
`signoff/pending` with its figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, placed, SS, 5 % OCV | 909 ps, WNS no worse than -45 ps before RTL freeze | WNS -41.8 ps, TNS -9.7 ns | runs/03 |
| Setup, signed off, every mode | 0 ps or better at SS and FF | -16.1 ps at SS, one endpoint (listed miss) | runs/06 |
| Hold, signed off, every mode | 0 ps or better at SS and FF | -4.4 ps at FF, three endpoints (listed miss) | runs/06 |
| Cells | about 50,000 (size check: 150,000 in the netlist) | 91,729 synthesized, 99,177 routed | runs/06 |
| Lanes | 4 or 8 | 4 | runs/01 |
| 16x16 sub-pixel, cycles x lanes | at most 384 | 368 (92 x 4) | runs/06 (bench `test=workload`) |
| 16x16 full pixel, cycles x lanes | at most 256 | 256 (64 x 4) | runs/06 (bench `test=workload`) |
| All-8x8 superblock with its load | at most 35,948 cycles | 23,599 | runs/06 (bench `test=workload`) |
| Starting utilization | 54 % | 50.7 % placed, 52.4 % routed (listed miss) | runs/03, runs/06 |
| Outline | 1.6:1 rectangle | 283.392 x 177.120 um, 50,194 um2 | runs/06 |
| Lane registers off their slice | 0 after routing | 0 of 1,424 | runs/06 |
| Registers at a port, from the clock's mean | within 30 ps | 42.6 ps late on two tile-count registers (listed miss) | runs/06 |
| Line and branch coverage | at least 90 % | passes | runs/06 |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 15 of 20 | runs/04 |
| Static IR drop per rail | at most 3 % | 3.56 % VDD, 3.16 % VSS (listed miss) | runs/06 |
| SLVT share | at most 35 % of cells | 1.2 % | runs/06 |
| DRC, LVS | no class of error beyond a stock block's | pass | runs/06 |

## Status

The RTL is frozen at commit `048b8b2` (`rtl/`, `sim/` and `design.json`).
Later RTL changes need a reason from a report, a review or a failing test, and
go through the ECO rules of the requirements.

Closed: the full-size RTL, its reference model and the self-checking testbench
(12 runs, every record and counter checked against the model), coverage and
mutants, the four-state Icarus run, and the whole flow to GDS and hand-off
views, with scan (8 chains and a lockup latch), both clock trees, repair,
routing with no violation, fill, DRC and LVS. `make signoff` has run every
check and every own script on the routed design (run 06).

Open: the items in `signoff/pending`. Setup (-16.1 ps, one endpoint), hold
(-4.4 ps, three endpoints), slew on 44 scan-in pins and 2 register clock pins,
22 unbuffered ports and one port-register offset need a repair round on the
routed database, the IR drop needs a denser grid over the wall, and the `rtl`
check needs registers that keep their RTL names through synthesis.

The design is 1.8 times the planned 50,000 cells. The filters, residual and
statistics units and the job and decision storage are larger than the plan's
estimates (runs/01). The count stays under the limit of the locked size check.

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
floorplan, slice and design checks, and `signoff run --early` on the placed
database. `.ci/run` starts these parts together (`make -j 5`) with the 8
threads of the production build, so the flow sets the time. On a machine
loaded by other jobs (load average about 13 on 15 cores) synthesis took 6
minutes, the power grid 3, placement 19 and the checks after it 4, about 33 in
all, while the function checks ran beside synthesis in 6. The two
timing-driven passes of global placement took 15 of the 19 minutes.

`make signoff THREADS=8` builds the design to GDS and the hand-off views in
`build/`, which should be a link to a folder outside the checkout, then runs
`signoff run signoff/monarch_imd.toml` and the project's own checks (scan
shift simulation with its broken-chain case, the four-state run, the slice
check on the routed design, the SLVT share, the floorplan and utilization
check, the scan chain trace and the clock report). It fails if any of them
fails, and `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. With 12 routing
threads (the default `ROUTE_THREADS`) the whole build took about 2 hours 20 minutes and
35 GB, of which detailed route took 57 minutes; sign-off took 33 minutes and
the own checks about 10. `make views` builds GDS, LEF, Liberty and SPEF at SS,
TT and FF (one corner a session), the netlist and the SDC of each mode.

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, word layouts and registers
- `doc/design_review.rst`: the review findings and what covers them
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of runs and a record of each run that decided something
