=============================================
Run 01: first synthesis and the lane count
=============================================

1. Purpose
==========

The first synthesis of the whole RTL sets ``LANES``. The plan takes 4 lanes and
allows 8, and the count at this point is reported against the planned 50,000
cells. Both values were synthesized with ``flow/synth.tcl`` on the SS RVT and
LVT libraries (``make synth LANES=4`` and ``LANES=8``), and timed with
``flow/report_timing.tcl`` on the netlist alone (no wires, ideal clocks, 5 %
derates and the func SDC).

2. Result
=========

The counts per unit before flattening are shown below (``cell_count.txt`` of
each run).

==================  =============  =============
Unit                LANES = 4      LANES = 8
==================  =============  =============
h_filter            15,135         27,049
v_filter            14,426         29,750
model_unit          13,904         13,904
block_stats         13,833         13,866
decision_ctrl       6,273          6,273
var_accum           4,733          5,311
job_queue           4,301          4,301
eval_sequencer      3,505          3,479
resid_lane          3,227          6,317
align_shifter (2)   4,758          5,250
other units         10,155         10,511
Total cells         94,250         126,011
Flops               8,833          10,039
Cell area (um2)     11,064         14,627
Setup WNS at SS     +68.5 ps       +6.2 ps
==================  =============  =============

``LANES`` stays at 4, the value nearer to 50,000 cells. Both counts are under
the 150,000 that the size check allows (1.5 times the locked 100,000), but the
4-lane design is 1.9 times the plan's estimate. The excess lies mainly in the
units that the plan sized at 30,000 cells together (filters, residual and
statistics: 51,000 here), in ``block_stats``, which accepts an 8x8 result every
cycle and holds four squarers, and in the job and decision storage (about
2,300 flops for queued jobs and evaluation slots).

An earlier model unit with three wide multipliers and two table back ends came
to 17,603 cells in a synthesis of the unit alone. It was rebuilt to share one
table, interpolator and a 29x16 multiplier between the DC and AC parts, which
brought it to 13,904 cells in the full synthesis at the same latency of 18
cycles.

3. Notes
========

The worst path at SS runs from the sequencer's reference select through the
reference multiplexer into the horizontal filter's products, because the
multiplexer, the tap lookup and the 8x9 multiply share one stage. It had
68.5 ps of slack before placement. Placement and scan decide whether that
stage must be cut.
