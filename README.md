# Monarch-IMD

Monarch-IMD is the inter mode decision unit of a camera SoC's VP9 real-time
encoder. For each block chosen by motion search it evaluates up to eight inter
candidates (zero, nearest, near and new, for the last and golden references)
against a 64x64 source superblock and a 128x128 window of each reference, with
the regular, smooth and sharp 8-tap kernels, and sends one decision record per
block with the reference, mode, vector, filter, transform size, skip and RD
cost. It is hardened flat on ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C) with nine
`fakeram_256x128` SRAMs.

![Placed layout of run 03: the bank wall at the west edge, the four lane
columns of slice-placed registers around the monitor keep-out, the source bank
and the control and model logic to the east](doc/layout.png)

The picture is made by `make image` from the placed database of run 03 and
scaled to 800 pixels wide.

## Targets

The table gives each target of the specification against the figure measured
so far and the run that gave it. The design is **not signed off**: no
`signoff run` has yet given SIGNOFF PASS.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, placed, SS, 5 % OCV | 909 ps, WNS no worse than -45 ps before RTL freeze | WNS -41.8 ps, TNS -9.7 ns | runs/03 |
| Core clock, signed off | 909 ps at SS and FF, every mode | not run | |
| Cells | about 50,000 (size check: 150,000 in the netlist) | 91,912 placed | runs/01, runs/03 |
| Lanes | 4 or 8 | 4 | runs/01 |
| 16x16 sub-pixel, cycles x lanes | at most 384 | 368 (92 x 4) | bench `test=workload` |
| 16x16 full pixel, cycles x lanes | at most 256 | 256 (64 x 4) | bench `test=workload` |
| All-8x8 superblock with its load | at most 35,948 cycles | 23,599 | bench `test=workload` |
| Starting utilization | 54 % | 50.7 % (listed miss) | runs/03 |
| Outline | 1.6:1 rectangle | 283.392 x 177.120 um | runs/03 |
| Lane registers off their slice | 0 after routing | 0 of 1,424 after placement | runs/03 |
| Line and branch coverage | at least 90 % | passes | `signoff --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 15 of 20 | `signoff --only mutants` |
| Static IR drop per rail | at most 3 % | not run | |
| SLVT share | at most 35 % of cells | not run | |

## Status

Closed: the full-size RTL, its reference model and the self-checking testbench
(12 runs, every record and counter checked against the model), coverage and
mutants, the four-state Icarus run (`make fourstate`), and the flow through
placement on the bank-wall floorplan with the slice script, at 909 ps within
the 5 % allowed before RTL freeze. Open: the items in `signoff/pending`, the
routed design, the hand-off views and the full sign-off run. The back-end
stages (scan stitch, clock trees, repair, routing, views) took the pre-retime
placement through global route in run 05, and have not run on the landed
RTL. The RTL is not frozen.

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

It runs the reference model's tests, `signoff run --only
lock,design,bench,coverage,mutants`, the flow through placement with its
floorplan and slice checks, and `signoff run --early` on the placed database.
`make place` builds the placed database in `build/`, which should be a link to
a folder outside the checkout. A clean `make ci` with 8 threads took 47 minutes,
most of it synthesis (4 minutes), the power grid (3) and placement (25).

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, word layouts and registers
- `doc/design_review.rst`: the review findings and what covers them
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of runs and a record of each run that decided something
