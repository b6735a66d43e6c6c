=========================
Monarch-IMD specification
=========================

1. Design
=========

Monarch-IMD is the inter mode decision unit of the camera SoC's VP9 real-time
encoder. For each block chosen upstream by motion search it evaluates up to
eight inter candidates against the 64x64 source superblock and a 128x128 window
of the last and golden references, and sends one decision record to the entropy
packer. The block is hardened flat on ASAP7 as ``monarch_imd`` and closes at
1.1 GHz in the SS corner (0.63 V, 100 C). It holds about 93,000 cells after
synthesis and nine ``fakeram_256x128`` SRAMs. The SoC carries two instances on alternate superblock
rows, which covers 3840x2160 at 30 frames per second.

Data flows in one direction. A DMA engine loads the source superblock and both
reference windows through the tile port, and a window-complete command freezes
them. Motion search sends jobs through the job port, one per block, each with
its candidates. The sequencer turns every candidate into one or more
evaluations and sends one reference row per cycle to the interpolation lanes.
The residual and variance lanes reduce each row to per-8x8 sums, the model unit
turns the block totals into an RD cost, and decision control keeps the cheapest
evaluation and writes the record. Port signals, word layouts and the register
map are given in the Monarch-IMD interface description.

The top has one sizing parameter, shown below.

=========  =======  ======================================================
Parameter  Values   Meaning
=========  =======  ======================================================
``LANES``  4, 8     Pixel lanes, and the strip width in pixels (default 4)
``WIN``    LANES+7  Reference pixels per row read, derived
=========  =======  ======================================================

Two lanes would miss the 4K30 rate (section 7), so ``LANES`` is 4 or 8.

2. Units and pipeline
=====================

2.1 Units
---------

The units are listed below in data-flow order. One module is held in each
file. The cell counts are those of the first synthesis at ``LANES`` = 4 (run
01, 94,250 cells in all), which replaced the plan's estimate of 50,000. The
frozen netlist, with every RTL register kept, has 92,989 cells (run 07).

=====================  ====================================================  ========================================================  ======
Unit                   Modules                                               Function                                                  Cells
=====================  ====================================================  ========================================================  ======
Tile buffers           ``tile_write``, ``ref_buffer`` (2), ``src_buffer``    Write pipeline, window state, bank select, read address   6,935
Alignment              ``align_shifter`` (3)                                 ``WIN`` adjacent pixels out of two 16-pixel groups        4,758
Interpolation lanes    ``h_filter``, ``v_filter``, ``kernel_table``          8-tap horizontal then vertical pass                       29,561
Residual and variance  ``resid_lane``, ``var_accum``, ``block_stats``        Difference, square, 8x8 sums, block totals, tx and skip   21,793
Model unit             ``model_unit``, ``q10_table``                         Quotients, table interpolation, rate, distortion, cost    13,904
Decision control       ``job_queue``, ``eval_sequencer``, ``decision_ctrl``  Job framing, window gate, candidate order, best, records  14,079
Register bank          ``axi_regs``, ``event_counters``                      AXI4-Lite slave, settings, event counters                 2,919
Clock, reset and test  ``clock_gate``, ``reset_sync``, ``sram_256x128``      Wrappers of the ICG cell, synchronizers and SRAM macros   301
=====================  ====================================================  ========================================================  ======

2.2 Strips and rows
-------------------

A block is processed in vertical strips ``LANES`` pixels wide. Every cycle one
reference row is read. The two banks that hold the strip's two adjacent 16-pixel
column groups are read together, and the shifter returns the strip's pixels
plus seven more for the taps. A run of ``WIN`` pixels (at most 15) that starts
inside one group ends inside the next, so two adjacent groups always suffice,
and they always sit in different banks. The horizontal pass feeds a seven-row
history in each vertical lane. A strip of an evaluation with a sub-pixel
vertical phase reads H+7 rows, and one at full vertical pixel reads H rows.

A full-pixel axis runs through its pass with an identity kernel, which is
exact after rounding: tap 128 at the centre in the horizontal pass, and tap 128
on the newest row in the vertical pass, so that no vertical fill rows are
needed. Every evaluation
therefore has the same pipeline latency, and evaluations follow each other with
no idle cycle. Each row carries a side-band tag (emit, band, segment first and
last, 8x8 column, strip parity, last row of the evaluation, meta slot), whose
bit positions are fixed in ``imd_pkg``. The sequencer gives every evaluation at
least 16 row cycles, so the model unit never receives two inputs less than
16 cycles apart.

2.3 Pipeline
------------

The row pipeline is shown below, with cycle numbers relative to the read
request of a row in cycle 0. A signal of cycle k is a register output loaded at
the edge that ends cycle k-1.

=====  ============================  ==========================================================================
Cycle  Unit                          Content
=====  ============================  ==========================================================================
0      ``eval_sequencer``            Reference read request (reference, row, group, offset)
1      SRAM                          Address sampled at the edge that ends cycle 0
2      ``ref_buffer``                Captured bank words, east of the bank wall
3      ``align_shifter``             ``WIN`` pixels from the offset, last and golden
4      ``h_filter``                  Selected reference pixels, horizontal taps
5      ``h_filter``                  Products and vertical taps, source read request for the row due in cycle 8
6      ``h_filter``                  ``LANES`` horizontally filtered pixels, vertical taps
7      ``v_filter``                  Products
8      ``v_filter``, ``src_buffer``  Predicted pixels (emitting rows only), source pixels
9      ``resid_lane``                Difference
10     ``resid_lane``                Square, difference delayed
11     ``var_accum``                 Lane sums of difference and square
12     ``var_accum``                 8-row segment accumulators, one-cycle loop
13+    ``block_stats``               8x8 results, block totals, var, tx, skip (within 6 cycles)
..     ``model_unit``                Cost, at most 22 cycles after its input
=====  ============================  ==========================================================================

The model unit's cost must arrive at most 32 cycles after the last residual row
of the evaluation enters ``var_accum``, so that it is hidden under the next
evaluation's filter fill. An assertion in the RTL checks this bound, and another
checks the 16-cycle input spacing of the model unit. The model unit holds two
radix-4 quotient units (DC and AC) that produce 18 quotient bits in 9 steps.

2.4 Stage budget
----------------

A stage holds about 700 ps of logic at SS. The derivation is shown below.

=============================  ====
Item                           ps
=============================  ====
Clock period                   909
Setup uncertainty              -27
Scan flop clock-to-output      -100
Setup time                     -30
Clock variation                -15
Remainder                      737
Divided by 1.05 (late derate)  702
=============================  ====

An 8x9 multiply with its output register is one stage. An eight-input adder
tree with rounding and clipping is one stage, so each filter pass takes two
stages. Multiplies of 15 bits and more are split over two stages. The SRAM read
is alone in its stage (section 10).

3. Algorithm
============

The reference model (``model/imd_model.py``) implements this section bit for
bit, and the RTL must match it. All arithmetic is on integers, ``>>`` is an
arithmetic shift, and ``clip255`` limits a value to 0..255.

3.1 Candidates and evaluations
------------------------------

A job gives a block of W x H pixels at (bx, by) inside the superblock and up to
eight candidates. Candidate c = 4 x ref + mode, where ref 0 is last and 1 is
golden, and mode 0 is zero, 1 nearest, 2 near and 3 new. A zero-mode candidate
uses the vector (0, 0) whatever its word holds. No candidate is evaluable when
the size code is reserved (10 to 15) or the block leaves the superblock
(bx + W > 64 or by + H > 64). Such a job still gives a record, with found = 0.

Candidate c is eligible when it is present in the job's mask, enabled in
``cand_enable``, and inside the window (section 3.2). A present and enabled
candidate that fails the window check is not evaluated and is counted in
OUT_OF_WINDOW. Candidates run in the order c = 0, 1, 4, 2, 3, 5, 6, 7 (last
zero, last nearest, golden zero, last near, last new, golden nearest, golden
near, golden new), the order of the libvpx real-time mode picker.

A new candidate with a sub-pixel vector (fx or fy not 0) runs the regular
kernel, then smooth if ``smooth_en`` is set, then sharp if ``sharp_en`` is set.
Every other candidate runs the regular kernel only. Each pair of candidate and
kernel is one evaluation.

3.2 Window check
----------------

For each axis, with block start p = 32 + bpos in window coordinates, block
length S and vector component v in eighth pixels, the integer part is
i = v >> 3 and the phase is f = v & 7. The candidate is inside when, on both
axes::

    lo = p + i - (f != 0 ? 3 : 0)
    hi = p + i + S - 1 + (f != 0 ? 4 : 0)
    inside = (lo >= 0) and (hi <= 127)

3.3 Interpolation
-----------------

An evaluation with kernel K, phases (fx, fy) and integer parts (ix, iy) reads
the window of the candidate's reference. With p_x = 32 + bx and
p_y = 32 + by, the rows read are p_y + iy - 3 to p_y + iy + H + 3 when fy is
not 0, and p_y + iy to p_y + iy + H - 1 otherwise. Each row read, numbered k
from 0, gives W horizontal outputs and the vertical pass gives the prediction::

    h[k][x]    = clip255((sum(j = 0..7) T[K][fx][j] * P[row k][p_x + ix + x - 3 + j] + 64) >> 7)
    pred[y][x] = clip255((sum(j = 0..7) T[K][fy][j] * h[y + j][x] + 64) >> 7)   when fy != 0
    pred[y][x] = h[y][x]                                                       when fy == 0

With fx = 0 the taps are the identity, so h equals P exactly and pixels
outside the window get zero weight. The taps T[K][phase][0..7] are given below
for each eighth-pixel phase. They are VP9's sixteenth-pixel filters at even
indices, every row sums to 128, and 9-bit signed taps are needed because 128
occurs.

=====  ===============================  ==============================  ================================
Phase  Regular                          Smooth                          Sharp
=====  ===============================  ==============================  ================================
0      0, 0, 0, 128, 0, 0, 0, 0         0, 0, 0, 128, 0, 0, 0, 0        0, 0, 0, 128, 0, 0, 0, 0
1      -1, 3, -10, 122, 18, -6, 2, 0    -2, -2, 29, 63, 41, 2, -3, 0    -2, 5, -13, 125, 17, -6, 3, -1
2      -1, 4, -16, 112, 37, -11, 4, -1  -2, -3, 24, 62, 46, 5, -4, 0    -4, 9, -20, 115, 37, -13, 6, -2
3      -1, 5, -19, 97, 58, -16, 5, -1   -1, -4, 18, 59, 51, 9, -4, 0    -4, 10, -24, 100, 59, -19, 9, -3
4      -1, 6, -19, 78, 78, -19, 6, -1   -1, -4, 14, 55, 55, 14, -4, -1  -4, 11, -23, 80, 80, -23, 11, -4
5      -1, 5, -16, 58, 97, -19, 5, -1   0, -4, 9, 51, 59, 18, -4, -1    -3, 9, -19, 59, 100, -24, 10, -4
6      -1, 4, -11, 37, 112, -16, 4, -1  0, -4, 5, 46, 62, 24, -3, -2    -2, 6, -13, 37, 115, -20, 9, -4
7      0, 2, -6, 18, 122, -10, 3, -1    0, -3, 2, 41, 63, 29, -2, -2    -1, 3, -6, 17, 125, -13, 5, -2
=====  ===============================  ==============================  ================================

3.4 Residual statistics
-----------------------

The residual is d = src[by + y][bx + x] - pred[y][x]. Each 8x8 gives the sum of
d and the sum of d squared. The block gives the totals sum and sse, with
n = log2(W x H), and::

    var = sse - ((sum * sum) >> n)

The result is never negative. The largest sse, 4,096 x 255\ :sup:`2`, fits in
28 bits, and an 8x8 sum fits in 15 bits signed.

3.5 Transform size and skip
---------------------------

The largest transform is 8x8 (code 0) for 8x8, 8x16 and 16x8 blocks, 16x16 (1)
for 16x16, 16x32 and 32x16, and 32x32 (2) for the larger sizes. The transform
size is the largest one when ``txsel_en`` is set and sse > (var << tx_shift),
and 8x8 otherwise. For every transform block t of that size inside the block,
with n_t = 6, 8 or 10::

    e_dc_t  = (sum_t * sum_t) >> n_t
    var_t   = sse_t - e_dc_t
    dc_thr  = (dc_q * dc_q) >> dc_shift
    ac_thr  = (ac_q * ac_q) >> ac_shift
    skip    = skip_en and (for every t: var_t < ac_thr and e_dc_t < dc_thr)

3.6 Rate-distortion model
-------------------------

With skip set, rate is the candidate's signaling rate and the distortion is
sse. Otherwise the DC part (v = sse - var, qs = dc_q >> 3) and the AC part
(v = var, qs = ac_q >> 3) are each modelled as below, and rate is
r_dc + r_ac + signaling rate, distortion dd_dc + dd_ac::

    if v == 0:  r = 0, dd = 0
    xsq = min(((qs * qs << (n + 10)) + (v >> 1)) / v, 262143)
    u   = xsq + 64
    e   = floor(log2(u))                    6 .. 18
    m   = (u >> (e - 2)) & 3
    fr  = (u >> (e - 6)) & 15
    i   = 4 * (e - 6) + m                   0 .. 48
    rq  = (R[i] * (16 - fr) + R[i + 1] * fr + 8) >> 4
    dq  = (D[i] * (16 - fr) + D[i + 1] * fr + 8) >> 4
    r   = ((rq << n) + 1) >> 1              1/512 bit, half up
    dd  = (v * dq + 512) >> 10

The division is an integer division. The quotient xsq is x\ :sup:`2` x 1024,
where x is the quantizer step over the standard deviation of the part.

3.7 Rate and distortion table
-----------------------------

The tables R[0..49] and D[0..49] hold the entropy (bits per sample) and the
normalized distortion, both in Q10, of a unit-variance Laplacian source
quantized by a uniform quantizer of step Q with bins centred on multiples of Q
and reconstruction at the bin centres. Grid point i = 4(e - 6) + m lies at
X_i = 2\ :sup:`e` + m 2\ :sup:`e-2` - 64 (i = 49 has e = 18, m = 1), and the
table is evaluated at x\ :sup:`2` = max(X_i, 1) / 1024, x = Q.

The Laplacian density with unit variance is (λ/2) exp(-λ ``|t|``) with
λ = √2. With a = λx, q = exp(-a) and h = a/2, the zero bin (``|t| < Q/2``) has
probability p0 = 1 - exp(-h), and the k-th bin on each side has probability
c q\ :sup:`k-1` with c = exp(-h)(1 - q)/2. The entropy follows from the
geometric sums::

    R = -p0 log2(p0) - 2 (c/(1-q) log2(c) + c q log2(q) / (1-q)^2)

The distortion of the zero bin is the integral of t\ :sup:`2` f(t) over
``|t| < Q/2``. In the k-th bin, t - kQ ranges over the same interval and the
density carries the factor q\ :sup:`k`, so all outer bins add up to q/(1-q)
times one centred integral. With the integral of u\ :sup:`2` exp(-u) and λ\ :sup:`2` = 2 this
gives the closed form::

    D = (2 - exp(-h)(h^2 + 2h + 2)
         + q/(1-q) (exp(h)(h^2 - 2h + 2) - exp(-h)(h^2 + 2h + 2))) / 2

D tends to Q\ :sup:`2`/12 for a small step and to 1 for a large one. Each value
is rounded half up after scaling by 1,024. R fits in 16 bits (R[0] = 7,109) and
D in 11 bits (at most 1,024). The generator ``model/gen_q10_table.py`` computes
both with 60-digit decimal arithmetic, refuses a value within 10\ :sup:`-12` of
a rounding boundary, and writes ``model/q10_table.py`` and ``rtl/q10_table.sv``.
Its ``--check`` option fails when the committed files differ from a fresh run,
and a unit test compares the closed form with a direct sum over the bins.

3.8 Cost, best tracking and record
----------------------------------

The cost of an evaluation is kept at full width (38 bits)::

    cost = ((rate * rdmult + 256) >> 9) + (dist << 7)

Evaluations are compared in the order they run (candidate order, then kernel
order), on the full-width cost. An evaluation replaces the best only if its
cost is strictly lower, so on a tie the earlier candidate or kernel wins. The
record takes the best evaluation's reference, mode, vector, kernel, transform
size and skip, with the cost saturated to 2\ :sup:`31` - 1. A job with no
evaluation gives a record with found = 0 and every other bit 0.

4. Memories and window framing
==============================

The nine SRAMs are ``fakeram_256x128`` macros, each behind the
``sram_256x128`` wrapper. One word holds 16 pixels of one row. Read data
appears after the edge that samples ``ce`` = 1, holds while ``ce`` = 0, and a
write also reads the old word. The map is shown below.

========  =================================  =================================  ===================
SRAM      Instance                           Content                            Word address
========  =================================  =================================  ===================
L0 to L3  ``u_ref_last.g_bank[b].u_sram``    Last window, bank b = group mod 4  row x 2 + group / 4
G0 to G3  ``u_ref_golden.g_bank[b].u_sram``  Golden window, same map            row x 2 + group / 4
S         ``u_src.u_sram``                   Source superblock                  row x 4 + group
========  =================================  =================================  ===================

The kit's behavioural model ORs a write into the old word and returns X while
``ce`` is low. The project therefore simulates the macro with its own model
(``sim/fakeram_256x128.sv``), which replaces the word, holds the read data with
``ce`` low, returns the old word on a write and starts at 0.

The window is framed. Tile beats are written while the window is loading, and
the window-complete command makes it held. Jobs read only a held window, and
beats that arrive while it is held wait in the tile input buffer. The window is
released when the record of the job flagged last-of-window is taken at the
decision port, when a newer job drops it unused, or when a first-of-window job
of another number closes it and every evaluation started in it has ended. Tile
writes and job reads therefore never meet, and every job reads exactly the
window loaded for it.
A full reload is 2,304 beats (256 source, 1,024 last, 1,024 golden). The rules
for each beat and job are given in the Monarch-IMD interface description,
sections 3 and 4.

5. Clocks and resets
====================

The two clocks are listed below. SDC clock names equal the port names.

===========  ========  ===========================================  ===================================
Clock        Period    Source                                       Carries
===========  ========  ===========================================  ===================================
``clk``      909 ps    Port                                         Everything except the register bank
``cfg_clk``  1,818 ps  Port, ``clk`` divided by two at the SoC top  AXI4-Lite and the register bank
===========  ========  ===========================================  ===================================

The clocks are related with rising edges aligned. Paths between them are timed
as synchronous with a 909-ps window in both directions, and no synchronizer is
used. The counters live in the ``clk`` domain and are read directly by the
register bank, and the settings cross the other way. The ``cfg_clk`` tree is
built to the insertion delay of the ``clk`` tree, so that crossing bits do not
each need a hold buffer. The pin skew allowed between the two clocks is stated
in the integration notes and is carried in the SDC as inter-clock uncertainty.

Each domain has its own reset port and one ``reset_sync`` instance
(``u_rst_core`` for ``clk``, ``u_rst_cfg`` for ``cfg_clk``). Three plain flops
without reset or scan sample the port in turn. The port reset, taken after two
flops, synchronously clears only the handshake output registers of its domain.
The core reset, taken after three flops, synchronously clears every other
valid, state and counter register one cycle later, so that assertion reaches
every register on the same timed edge. Registers that hold only data have no
reset. There is no asynchronous clear anywhere in the design. Clock gates are
held open during reset, so that gated registers see their reset.

A reset of ``clk`` alone (``rst_n``) empties the job queue, the pipeline and
the record FIFO, clears the window state, the framing state and the event
counters, and keeps the SRAM contents and the register bank. After it the job
port discards words until a header flagged first-of-window, and the tile port
discards beats until a window-start command.

A reset of ``cfg_clk`` alone (``cfg_rst_n``) returns CONFIG and THRESH to their
defaults and drops any AXI transaction in flight. It is the AXI4-Lite
interface's ARESETn, so the master is reset with it as the protocol requires.
A job already accepted keeps the register values sampled at its header, and the
counters are not affected. The cycle-level behaviour at the ports is given in
the Monarch-IMD interface description, section 8.

6. Modes and scan
=================

There are two modes. In ``func`` both clocks run at the periods of section 5
with ``scan_mode`` and ``scan_en`` held low. In ``shift`` both clocks run at
5 ns (200 MHz) with ``scan_mode`` held high. The SoC bypasses its divider in
test, so ``cfg_clk`` also shifts at 5 ns. ``scan_en`` is not held constant in
either mode. It is an input timed on the shift clock and drives the test enable
(SE) of every clock gate, so shift and capture paths and the gates' enables are
all timed.

Scan is full. Every flop except the six reset synchronizer flops is a scan
flop, and the eight chains (``scan_in[7:0]`` to ``scan_out[7:0]``) are
balanced within 5 %. The chains are stitched after placement and get a lockup
latch where they change clock. The flops west of the bank wall come first, so
that only the first chain crosses the wall, into the tile strip from its scan
input and back, and each chain otherwise takes the flops of one vertical
stripe of the core. Once the clock trees are built, each chain takes its
flops in the depth-first order of the tree, so that consecutive flops share
a leaf or hang on sibling leaves and their links need few hold buffers. Every scan port has a buffer at its
pin. In the RTL ``scan_in`` is unused and
``scan_out`` is tied to 0. With ``scan_mode`` set, both synchronized resets are
taken directly from their reset ports.

7. Throughput
=============

The rate target follows from the frame. 3840x2160 is 60 x 34 superblocks, or
2,040 per frame, and two instances on alternate rows leave each 1,020 per frame.
At 30 frames per second and 1.1 GHz that is 35,948 cycles per superblock.

One evaluation of W x H takes W / ``LANES`` strips. A strip reads H + 7 rows
with a sub-pixel vertical phase and H rows at full pixel, and every evaluation
takes at least 16 row cycles. The planned figures at 4 lanes are compared
below with the targets. The targets of single evaluations scale as
4 / ``LANES``, and the superblock target does not.

=====================================================  ==========  =================  ======
Case                                                   Derivation  Cycles at 4 lanes  Target
=====================================================  ==========  =================  ======
16x16 sub-pixel evaluation, per kernel                 4 x 23      92                 96
16x16 full-pixel evaluation                            4 x 16      64                 64
8x8 sub-pixel evaluation                               2 x 15      30
8x8 full-pixel evaluation                              2 x 8       16
Superblock of 64 8x8 jobs, every candidate, with load  see below   23,552             35,948
=====================================================  ==========  =================  ======

In the superblock case each job holds two zero candidates at full pixel (16
cycles each) and ten sub-pixel evaluations (four nearest and near candidates,
and two new candidates with three kernels each) of 30 cycles. That is 332
cycles per job and 21,248 for 64 jobs, and with the 2,304-beat window load
23,552 cycles. At 2 lanes the same superblock needs 44,800 cycles, over the
target. The bench measures these figures on its sustained workload.

8. Floorplan
============

8.1 Outline
-----------

The SRAM is 16.72 x 84 um with every pin on one 84-um edge, on M4, and it
blocks M1 to M4 only. The requirements start at 54 % utilization in a 1.6:1
rectangle. The plan sized that rectangle for about 7,000 um\ :sup:`2` of
cells, but the frozen netlist needs 11,800 um\ :sup:`2` with its scan flops,
so the outline is derived from the measured area. With the 12,640
um\ :sup:`2` of the nine SRAMs, the taps and the port buffers, the first
placement holds about 24,600 um\ :sup:`2`, and 54 % of that is a core of
about 270.6 x 167.5 um. That core is two banks high (2 x 84 um) within half a
micron, so the bank wall fits it when the two banks of each column stand
within that half micron of each other. One
upright row of nine banks would leave no room for the filter array, and
turned banks put their pins on an edge that faces neither the lanes nor a
legal M4 exit.

The outline therefore follows a bank wall of two rows at the west edge, with
the north banks two M4 tracks (0.096 um) above the south banks. Abutted banks
put each north bank's lowest pin on the south bank's M4 obstruction, where no
wire can reach it without a spacing violation (run 07). The halo is a
standard-cell keep-out, so the banks of a column still have 2 um free of
cells around them, and no row fits between them. The derived sizes are given
below.

===========  =====================  ==========================================================================
Item         Value                  Derivation
===========  =====================  ==========================================================================
Core height  168.210 um             Two banks of 84 um, rounded up to 623 rows of 0.27 um
Core margin  1.08 um                Four rows, and 20 sites of 0.054 um
Die          272.592 x 170.370 um   1.6:1 on the die height, on the 0.432-um grid of sites and tracks
Die area     46,441 um\ :sup:`2`    Under the 47,230 um\ :sup:`2` goal
Core         270.432 x 168.210 um   45,489 um\ :sup:`2`
Bank rows    y 1.104 and 85.200 um  South row on the first M4 track above the core edge, north row two tracks above it
Bank wall    x 9.07 to 87.95 um     Four columns of 16.72 um with 4-um gaps (2-um halos), after the tile strip
===========  =====================  ==========================================================================

Utilization is taken at the first placement of the scan netlist: standard
cells (taps and port buffers included) plus SRAMs, over the core area. It is
53.7 % at the floorplan stage of runs 07 and 08, and 54.19 % and 54.18 % at
their first placements.
The target is 54 %, with a tolerance of half a point either way (53.5 to
54.5 %). A row more or less of core height, with the width following at
1.6:1, moves utilization by about 0.2 points, and the core cannot lose a row
without splitting the wall. Clock trees and timing repair add about two points
after the first placement, and these are not counted.

8.2 Placement
-------------

The regions are placed from west to east as follows:

* A strip about 8 um wide holds the tile input registers and the write-data
  drivers.
* The bank wall: column k holds Lk above Gk, two M4 tracks apart, against
  the core's north and south edges within the row grid's remainder. Every bank is mirrored so that its pins face east toward the
  lanes. Each row's write data is one shared bus per bit on M6, at the height
  of the write pins. Read data of the western banks crosses their neighbours on
  M6, using about 55 % of the tracks over the easternmost bank.
* Each reference's bank select, capture registers and shifter (last in the
  north half, golden in the south half). Capture registers that global
  placement leaves west of the wall's east halo are moved beside their bank's
  other capture registers before legalization, so that no read wire crosses
  the banks twice. The reference multiplexer is the first
  register stage of ``h_filter``, at the west edge of the lanes.
* The lanes, ``LANES`` columns over 85 um from 11 um east of the wall (x 99 to
  184 um) at full height, lane 0 westmost, with the 8x8 statistics and adder
  trees on their east side.
* S upright 12 um east of the lanes (x 195.9 um), with its pins facing west
  toward the lanes.
* The east region: job queue, decision control and model unit in the north,
  below the job pins, with the decision pins on the east edge. The register
  bank is in the south with the AXI pins. Clock, reset and scan pins are on the
  south edge near the middle.

Hold buffers for the SRAM inputs sit outside the 4-um gaps. Each lane's
registers are placed by the slice script in one column per lane, fixed before
global placement, and the columns step sideways around the keep-out. In the
routed database every lane register must lie within two sites of its scripted
position.

8.3 Keep-out
------------

The SoC's thermal and process monitor sits in an 18 x 18 um keep-out centred at
40 % of the die width and 55 % of its height. On the outline above it covers
x 100.0 to 118.0 um and y 84.7 to 102.7 um, across lanes 0 and 1. It gets a 2-um
placement halo (a 22 x 22 um hard blockage, with the rows cut and row slivers
under 5 um blocked) and a routing blockage on M1 to M4 over the 18 x 18 um.

9. Power
========

The grid has M1 and M2 followpins, M5 and M6 straps at 5.4 um, and M7 straps
in VSS and VDD pairs at the bank pitch (20.72 um), one pair centred on each
wall column. The block's grid ends on M7, and M8 and M9 carry the SoC top's
grid. The M7 straps are the block's supply pins, where the SoC's M8 straps
drop their vias. Each SRAM gets M5 straps over its M4 supply stripes and M6
straps that are kept sparse over the bank wall for the read wires. Those M6
straps lie on every fourth core M6 row, and each such row runs across the
whole core, because with no M8 in the block nothing else joins the wall
columns, the strip west of the wall and the logic east of it. Signals are
routed on M1 to M7.

The static drop is measured from the M7 pins, each fed along its length. On
run 19's layout, at 98.1 mW, it is 0.80 % on VDD and 0.78 % on VSS. The integration notes give the SoC's share of the 3 %.

The power figures are listed below. They are estimates, and the SRAM figure
rests on the requirement, not on a characterized view.

====================  ======================
Item                  Value
====================  ======================
Each SRAM at 1.1 GHz  4 mW (36 mW for nine)
Logic                 30 to 50 mW, estimated
Static drop           within 3 % per rail
SLVT cells            at most 35 % of cells
====================  ======================

The static drop is checked at the workload's power. Synthesis maps to RVT and
LVT. SLVT comes only from timing repair, and its share is counted by the
project's own script.

10. Timing budget
=================

10.1 Ports
----------

Each interface sits on one die edge next to the logic that serves it. Inputs
are registered at the pin, except ``dec_ready``, ``s_axi_bready`` and
``s_axi_rready``, which drive their output registers' load enables directly so
that a record or response is never sent twice. Outputs come from registers.
The port budgets are shown below. The internal time is what remains for the pin
buffer and the wire to or from the port register, after 27 ps uncertainty, 30 ps
setup or 100 ps clock-to-output, before the 5 % derate.

==========  =====  ===========  ===========  ==============  ===============
Interface   Edge   Clock        In / out ps  Internal in ps  Internal out ps
==========  =====  ===========  ===========  ==============  ===============
Job         North  ``clk``      360 / 360    492             422
Tile write  West   ``clk``      500 / 500    352             282
Decision    East   ``clk``      410 / 410    442             372
AXI4-Lite   South  ``cfg_clk``  900 / 900    861             791
Scan        South  ``clk``      182 / 182    670             600
==========  =====  ===========  ===========  ==============  ===============

The scan row holds in ``func`` only. There ``scan_in`` reaches only the scan
inputs of flops that do not select it, and ``scan_out`` follows the last flop
of its chain, whose value has no use outside test. Their paths are still
timed, so they get a fifth of the period outside the block, the share that
``shift`` leaves at 5 ns (1000 ps each way).

The ``dec_ready`` input fans out to the 65 output registers of the decision
port within its 442 ps. The port budgets count on the registers at each port
being clocked near their clock's mean arrival, which is taken over the clock
pins of all its registers (SRAM pins aside), each at the midpoint of its early
and late latency. In every mode and at every corner, no register on a port
path may lie further from that mean than 5 % of its clock's period or 30 ps,
whichever is larger. That is 45.45 ps for ``clk`` and 90.9 ps for ``cfg_clk``
in ``func``, and 250 ps for both in ``shift``.

The clock trees start at the south-middle pins. Each SRAM clock pin has a
leaf buffer of its own beside the free-running ``clk`` leaf nearest it, fed
from that leaf's input, so the SRAM is clocked with its capture registers and
its long wire into the wall does not slow the leaf's register clocks.

The ``cfg_clk`` tree is delayed at its root to the ``clk`` mean on placement
estimates (14.7 ps apart at SS in run 08). On the extracted wires the gap is
larger (28.8 ps in run 06 and 29.9 ps in run 08, with ``cfg_clk`` later),
because both trees are estimated at M5's resistance and routed on several
layers. No match on the routed wires is
needed: every path between the two domains is timed as synchronous with
propagated clocks on the extracted wires, at SS and FF in both modes, so the
sign-off slack of those paths already contains the gap. In run 08 every
setup and hold item of sign-off was met with the gap in place.

The tree reaches the tile strip only over the bank wall, so the strip's
free-running registers get a branch of their own, tapped from an upper level
of the ``clk`` tree at the depth that brings their mean arrival to the
tree's.

10.2 SRAM
---------

The SRAM view is typical-only (0.7 V, 25 C), so its figures carry a 10 %
derate and the results below are estimates. The clock-to-output is 218 ps, or
240 ps derated, and the setup and hold constraints are 50 ps, or 55 ps derated.
The read data is therefore captured east of the wall, and nothing else shares
that stage. The budgets are shown below.

===============================  =================================  =======
Path                             Derivation                         Wire ps
===============================  =================================  =======
Request register to SRAM input   (909 - 27 - 100 - 55 - 15) / 1.05  678
SRAM output to capture register  (909 - 27 - 240 - 30 - 15) / 1.05  569
===============================  =================================  =======

Placed timing at SS, with scan flops, clock gates, OCV and uncertainty in, must
be within 5 % of the period before the RTL is frozen. Hold is signed off at FF
as well as SS, with 8 ps hold uncertainty.
