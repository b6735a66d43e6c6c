==================================================
Run 02: first placement and the floorplan decision
==================================================

1. Purpose
==========

The plan's review (finding R3) expected the 54 % outline to leave no room for
the SRAM pins and chose a two-row bank wall at the west edge, at an expected
40 % utilization. Both floorplans were taken to global route with the same
scan netlist (90,046 cells, 11,685 um2 of standard cells, RTL of commit
``66fe13b``) to test that choice: ``make groute`` and ``make groute
FLOORPLAN=trial`` with 4 threads.

2. Result
=========

The figures of both runs are shown below (SS, func mode, 5 % OCV, parasitics
estimated from placement and then from global route, ideal clocks).

================================  ======================  ======================
Figure                            Bank wall               54 % trial
================================  ======================  ======================
Die (um)                          283.392 x 177.120       276.480 x 172.800
Core (um)                         279.072 x 172.800       272.160 x 168.480
Utilization, floorplan / placed   50.4 % / 52.1 %         53.0 % / 54.9 %
Global-route overflow             0                       0
Wirelength (um)                   771,016                 742,479
WNS / TNS placed                  -196.9 ps / -54.3 ns    -155.1 ps / -38.7 ns
WNS / TNS after global route      -247.1 ps / -76.1 ns    -194.6 ps / -61.8 ns
Hold WNS (ideal clocks)           +14.5 ps                +14.6 ps
Placement / global route time     1,246 s / 589 s         1,532 s / 692 s
================================  ======================  ======================

The logic came out at 11,685 um2 rather than the plan's 7,000 um2, so the
wall's outline, whose height is set by two SRAMs and a 4-um gap, is filled to
52 % instead of 40 %. The trial's 54 % outline grew with the logic to
276 x 173 um, and its single row of banks on the north edge, in facing pairs
with 13.45-um channels, routed globally without overflow.

3. Decision
===========

The bank wall is kept. The requirements place the reference banks at the west
edge with their pins facing the lanes, and the trial's facing pairs point half
of their pins away from the lanes, into channels whose pin access only
detailed routing would show. The wall routes globally with no overflow and no
layer above 34 % use (M2 33.5 %, M3 30.7 %, M6 14.9 %). Its utilization of
52.1 % at the first placement of the scan netlist misses the 54 % target by
1.9 points and is listed in ``signoff/pending``.

Both runs failed timing by the same cause, the tap lookup and the reference
multiplexer in front of the filter multiplies (``u_hfilt`` and ``u_vfilt``
product registers held every endpoint under -45 ps but three). Run 03 records
the fix. Neither floorplan was taken to detailed routing.
