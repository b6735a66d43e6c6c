=====================================================
Run 19: release 1.3 built from its commit in one make
=====================================================

1. Purpose
==========

Release 1.3 was signed off on run 18, whose stages before the ECO came from
run 17's build folder: run 17 was stopped and taken up again across three
commits, and its stage hashes were set by hand (run 17, section 3). Run 19
builds the release commit ``290e1c9`` as the README's section Releases
says, with no stop and no hand edit of the build folder, and signs that
build off.

2. Build
========

A fresh clone of the repository, checked out at ``290e1c9``, with
``build`` a link to an empty folder outside the checkout, ran one
``make signoff THREADS=8``, alone on the machine. The make ended with exit
status 0 after 1 hour 47 minutes 47 seconds (6,467 s), at a peak of
36.0 GB in the ECO's fix step. The stage times come from
``build/logs/runtime.txt``:

======================================  ========  =======
Stage                                   Seconds   GB
======================================  ========  =======
Synthesis                               69        0.4
Floorplan, scan, grid, slices           64        1.2
Placement and scan stitch               442       1.6
Trees and their repairs, scan order     752       3.4
Global route and its repair             425       3.1
Detailed route, 14 threads              1,388     34.4
ECO: find, fix, after, slew stage       1,341     36.0
Fill, GDS and views                     302       1.8
``signoff run``, own checks (the rest)  1,685     -
======================================  ========  =======

The ECO's fix step took 1,212 s of the ECO's time. Placement gave -52.1 ps
of setup slack at SS, and global route's repair left -2.8 ps of total
negative slack, as in run 17. Detailed route ended with 0 violations. The
ECO's area recovery found 12,448.9 um\ :sup:`2` of logic cells and took
them to 12,300.0 um\ :sup:`2` in eight rounds, and its detailed route went
from 13,094 violations after the first pass to none. Its setup swaps gave
the same lines as run 18:

.. code-block:: text

   eco: func mode, before: ss  setup     -8.7 ps  hold      8.9 ps
   eco: setup round 0, 4 endpoints, 63 cells faster
   eco: func mode, after: ss  setup      6.6 ps  hold      8.9 ps

3. Sign-off
===========

The make's sign-off run and the project's own checks:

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

The ``record`` check compared the figures with ``runs/signoff.csv`` as it
stands in ``290e1c9``, which holds run 17's figures. Then two runs read the
same build folder side by side, each with an output folder of its own:
``signoff run --release``, which makes the same comparison, and ``signoff
run --record`` in a second clone of the same commit, which wrote the
figures to ``runs/signoff.csv``. The tool refuses both flags in one run.
Both took 36 minutes.

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS monarch_imd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults     (--release)
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS monarch_imd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record     (--record)

The file that the ``--record`` run wrote is byte for byte the one that run
18's ``--record`` run wrote, so ``runs/signoff.csv`` is unchanged by this
run.

``make handoff RUN=19`` passed its LEF read-back and clock-to-output
check, and ``make image-final`` made the layout picture of the README,
which has the same pixels as run 18's.

Every figure below is the same in run 19 as in run 18's record, or, for
the stages before the ECO, in run 17's, so the release commit builds the
layout that run 18 signed off, as far as these figures show:

===============================  ======================
Figure                           Runs 18 and 19
===============================  ======================
Setup, func, SS and FF           +6.6, +149.5 ps
Hold, SS, TT and FF              +8.9, +8.9, +6.5 ps
Setup, shift, SS                 +1,555.4 ps
Cell area (um2)                  12,300.8
Synthesized, placed cells        93,324, 97,387
Starting utilization, routed     54.37 %, 55.2 %
Routed wire (um)                 683,614
Vias                             945,435
Power at the workload (mW)       98.08
Static drop, VDD and VSS         0.80 %, 0.78 %
Clock skew                       75.1 ps
Port registers from the mean     21.6 ps (``clk``), 4.9 ps (``cfg_clk``)
Hold buffers                     941
SLVT share                       4.1 %
===============================  ======================

The clock means at SS, TT and FF are 323.9, 240.1 and 194.4 ps for ``clk``
and 379.8, 267.6 and 204.0 ps for ``cfg_clk``. Slack, power and drop are
estimates, since the SRAM has only a typical view.

4. What was not done
====================

* Run 18's databases were no longer on the machine, so the two builds
  were compared by their sign-off figures and layout pictures, not by
  their databases.
* The 1.2 GHz grade was not built.
* As in run 18, the area recovery's 60 ps of setup slack on each resized
  cell holds at its selection, on the extraction before the ECO's route;
  after the route only the sign-off timing was read.
