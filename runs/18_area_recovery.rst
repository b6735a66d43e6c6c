=============================================================
Run 18: release 1.3 with area recovery in the ECO, signed off
=============================================================

1. Purpose
==========

Run 17 passed every sign-off check of release 1.3 but release 1.1's goal
for cell area: 12,449.0 um\ :sup:`2` against 12,400. Run 18 recovers the
area on the routed database, in the ECO stage, and signs the release off.

2. Change
=========

The fix step of the hold ECO (``flow/eco_hold.tcl``) now downsizes cells
before it adds hold buffers, in the same incremental route
(``flow/eco_area.tcl``, commit ``290e1c9``). With the SS corner of func
mode loaded on the routed extraction, a logic cell with at least 60 ps of
setup slack at its outputs takes the smallest usable cell of its base name
and flavor (``DONT_USE_CELLS`` applies), until the logic cells come down to
``ECO_AREA_MAX_UM2`` = 12,300 um\ :sup:`2`, the largest saving first. The
new cell keeps the old origin, so it lies inside the old footprint, and
only the nets of the resized cells are routed again.

The rules below keep the change off the critical paths.

* Registers, clock gates, clock cells, the kit's hold cells, the dont_touch
  port buffers and cells with no timed output keep their size.
* The find step lists every pin of the paths within 15 ps of a hold miss,
  in both modes at SS and FF. A cell whose input net holds such a pin keeps
  its size, because a smaller input load speeds up the other loads of that
  net.
* Each round is timed afresh, and a cell whose own slack falls under 60 ps,
  or whose net goes over the slew limit less 8 ps or over a capacitance
  limit, takes its old size back. In one session the incremental worst
  slack read -697.9 ps after the rounds while ``report_checks`` and a
  fresh session read -9.3 ps, so the rounds call ``sta::delays_invalid``.

The names of the kit's cells give function, drive and flavor. For every
base name and flavor of the 606 cells of the SS libraries, a script outside
the flow compared the pins and their Liberty functions, and every class
agreed.

On run 17's routed database the selection took 179 s and resized 2,744
cells in eight rounds, 11 of them restored at the end:

=========================  =====
Change                     Cells
=========================  =====
NAND2x2 to NAND2x1         792
NOR2x2 to NOR2x1           389
BUFx5 to BUFx2             296
XOR2x1 to XOR2x2           295
INVx2 to INVx1             285
BUFx6f to BUFx2            280
BUFx10 to BUFx2            119
Others                     288
=========================  =====

XOR2x2 has a smaller footprint than XOR2x1 in this kit.

3. Build
========

The build went on in run 17's clone and build folder, brought to
``290e1c9`` with a clean checkout, by ``make signoff THREADS=8``. The stage
hashes showed that only the ECO's inputs had changed, so synthesis,
placement, the trees, global route and detailed route were taken from
run 17 and the ECO, slew stage, fill, GDS and views were run again.

The ECO's fix step took 2,516 s (36.4 GB), nearly all in detailed route,
which started from 13,094 violations after its first pass and ended with
none. No pin stopped the route (``DRT-1231``). The ECO added the same hold
buffer as run 17 (``u_jobs.buffer_word[1][45]_reg/D``, 3.5 ps short at FF)
and then made 63 cells faster for setup:

.. code-block:: text

   eco: func mode, before: ss  setup     -8.7 ps  hold      8.9 ps
   eco: setup round 0, 4 endpoints, 63 cells faster
   eco: func mode, after: ss  setup      6.6 ps  hold      8.9 ps

The hold search after it found no endpoint under 6 ps in either mode.
The slew stage found 41 pins over 312 ps, against 6 in run 17, and made 5
drivers faster, which left none over 320 ps. The make took 1 hour 43
minutes, the sign-off run 35 minutes of it.

4. Sign-off
===========

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS monarch_imd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SCAN SHIFT PASS
   SCAN SHIFT FAIL          (the broken-chain case, chain 3 alone, as expected)
   FOURSTATE PASS
   PASS  every lane register within tolerance
   PASS  SLVT share 4.1 % within 35 %
   PASS  floorplan rules hold
   PASS  scan chains
   HOLD BUFFERS 941 PASS

Then two runs read the same build folder side by side, each with an
output folder of its own: ``signoff run --release``, which compares the
figures with run 17's record, and ``signoff run --record`` in a second
clone of the same commit, which renewed ``runs/signoff.csv``. The tool
refuses both flags in one run.

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS monarch_imd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults     (--release)
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS monarch_imd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record     (--record)

``make handoff RUN=18`` passed its checks, and ``make image-final`` made
the layout picture of the README.

The table compares run 17 with run 18. Slack, power and drop are
estimates, since the SRAM has only a typical view.

===============================  ======================  ======================
Figure                           Run 17                  Run 18
===============================  ======================  ======================
Setup, func, SS and FF           +7.4, +151.8 ps         +6.6, +149.5 ps
Hold, SS, TT and FF              +8.0, +6.4, +7.2 ps     +8.9, +8.9, +6.5 ps
Setup, shift, SS                 +1,554.4 ps             +1,555.4 ps
Slew                             met (3 SLVT swaps)      met (5 SLVT swaps)
Cell area (um2)                  12,449.0                12,300.8
Placed cells                     97,387                  97,387
Routed wire (um)                 683,357                 683,614
Vias                             944,056                 945,435
Power at the workload (mW)       98.24                   98.08
Static drop, VDD and VSS         0.80 %, 0.78 %          0.80 %, 0.78 %
Clock skew                       74.7 ps                 75.1 ps
Port registers from the mean     22.5 ps                 21.6 ps
Hold buffers                     941                     941
SLVT share                       4.1 %                   4.1 %
===============================  ======================  ======================

Power fell by 0.16 mW, all of it in the logic (10.23 to 10.08 mW). The
clock means at SS, TT and FF are 323.9, 240.1 and 194.4 ps for ``clk`` and
379.8, 267.6 and 204.0 ps for ``cfg_clk``.

5. What was not done
====================

* The build was not made from a fresh clone with an empty build folder.
  The stages before the ECO are run 17's, whose inputs are unchanged by
  content, as their hashes show.
* The 1.2 GHz grade was not built. Its ECO now downsizes nothing, since
  ``flow/grade_1200.mk`` leaves ``ECO_AREA_MAX_UM2`` empty.
* The downsizing keeps 60 ps of setup slack on each resized cell at the
  selection. After the ECO's route and the setup swaps, only the sign-off
  timing was read, not each resized cell's slack again.
