==================================================
Run 03: filter stages retimed, placed at 909 ps
==================================================

1. Cause
========

Run 02 placed the design with WNS -196.9 ps at SS. An endpoint count over
every failing path (``find_timing_paths`` on ``6_place.odb``) put all 391
failing endpoints but three on the product registers of ``u_hfilt`` and
``u_vfilt``:

::

   -196.9  u_hfilt.out_fullpel_y_reg/QN  ->  u_vfilt.g_lane[2].g_tap[2].product[13]_reg/D
   -187.5  u_seq.delay_ref[0]_reg/QN     ->  u_hfilt.g_lane[1].g_tap[5].product[11]_reg/D

The vertical tap lookup sat in front of the vertical multiply, and the
reference multiplexer (its select fanning out to 88 bits) and the horizontal
tap lookup sat in front of the horizontal multiply, each in one stage.

2. Fix
======

``h_filter`` gained a stage 0 that registers the selected reference pixels
and the horizontal taps, and it looks up the vertical taps one stage ahead and
hands them to ``v_filter`` registered. The lane pipeline grew by one cycle and
the source read moved from cycle 4 to cycle 5. Records, the 12 bench runs,
coverage, mutants and the four-state run passed unchanged (superblock 23,599
cycles). The run is ``make place`` with 4 threads on commit ``9ce6265``.

3. Result
=========

The figures before and after are shown below (SS, func mode, 5 % OCV,
placement parasitics, ideal clocks).

==========================  ===================  ===================
Figure                      Run 02 (bank wall)   Run 03
==========================  ===================  ===================
Cells in the netlist        90,046               91,912 placed
Setup WNS, netlist only     +68.5 ps             +116.1 ps
Setup WNS, placed           -196.9 ps            -41.8 ps
Setup TNS, placed           -54.3 ns             -9.7 ns
Hold WNS (ideal clocks)     +14.5 ps             +14.7 ps
Utilization, placed         52.1 %               50.7 %
Slice check after place     0 misses             0 misses (1,424)
``signoff --early``         not run              PASS (PARTIAL)
==========================  ===================  ===================

WNS is within the 45 ps (5 % of the period) allowed before RTL freeze. The
worst path is now a control path from the window number through the window
gate of ``eval_sequencer`` into the load enables of about 1,000 job-queue
flops:

::

   -41.8  u_tile.window_id[1]_reg/QN  ->  u_jobs.assembly_dc_q[5]_reg/D

Its last 300 ps are the buffer tree of the queue pop, which is the next
candidate for a register stage. The clock tree, routing and hold at FF were not
run on this database.
