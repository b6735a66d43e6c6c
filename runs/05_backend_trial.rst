=====================================================
Run 05: first pass of scan, clock trees and routing
=====================================================

1. Purpose
==========

The back-end stages (``flow/stages.mk``: scan stitch, clock trees and repair,
global and detailed route, fill, stream and views) were first run on the
placed database of run 02, before the filter retime, to find what the routed
design will need. The stages ran as scripts with 6 threads, not through make,
and the RTL under them is older than the landed one, so the figures below
only point at the next work.

2. Result
=========

The figures of each stage are shown below (SS func setup unless stated).

===============  ==========  ===========================================================
Stage            Time        Result
===============  ==========  ===========================================================
Scan stitch      11 s        8 chains of 1,098 or 1,099 flops (0.09 % spread); the 89
                             ``cfg_clk`` flops head chain 5 and reach ``clk`` through one
                             lockup latch (``DLLx1_ASAP7_75t_R``); ``check_scan.py`` passes
Clock trees      10.5 min    ``BUFx12`` trees; mean arrival at SS: clk 378 ps, cfg_clk
                             386 ps; SRAM clock pins on ungated ``clk`` leaves
Setup at SS      403 s       WNS -257.4 -> -142.5 ps, TNS -96.7 -> -59.9 ns (filter
                             products, as in run 02)
Hold at FF       316 s       -78.3 -> +4.4 ps, 3,874 buffers; FF setup +51 ps
Shift, SS / FF   294 s       setup +1,985 ps after buffering ``scan_en``; FF hold +10.0 ps
Global route     216 s       overflow 0, 806,882 um; WNS -190.8 ps, SS hold -44.5 ps
SLVT share       -           3.8 % of cells (limit 35 %)
Detailed route   over 49 m   8,364 violations after the first iteration; not finished
===============  ==========  ===========================================================

3. Findings
===========

- 192 port registers, the tile input registers behind the bank wall
  (``u_tile.entry_*``), are clocked 112 to 117 ps after the ``clk`` mean,
  against the 30 ps allowed at a port. The tree reaches the west strip only around the wall. The strip needs
  its own early branch.
- Hold was repaired only at FF, and SS hold fails by 44.5 ps in func at global
  route and by 30.6 ps in shift. Each repair session must see both corners'
  hold, or a margin must be carried into the FF session.
- ``scan_en`` reaches about 8,800 loads and is a constant in func mode, so the
  placement repair leaves it unbuffered. It is buffered only in the shift
  session after the tree.
- Views (Liberty, SPEF) were not produced on a routed database, and neither
  DRC nor LVS has run.
