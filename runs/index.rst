===================
Monarch-IMD runs
===================

Every run that decided something is listed below, with its record beside this
file. Timing is at SS in func mode with 5 % OCV and ideal clocks unless the
stage reached says otherwise. Area is placed standard cells and SRAMs.

===  ================================  ============  ========  ========  =========  ========  ===  ============
Run  What                              Stage         WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC  Area (um2)
===  ================================  ============  ========  ========  =========  ========  ===  ============
01   First synthesis, LANES = 4        netlist       +68.5     0         +7.5       -         -    11,064
01   First synthesis, LANES = 8        netlist       +6.2      0         +7.5       -         -    14,627
02   Bank wall, first placement        global route  -247.1    -76.1     +14.5      0         -    25,116
02   54 % trial floorplan              global route  -194.6    -61.8     +14.6      0         -    25,171
03   Filter stages retimed, bank wall  placement     -41.8     -9.7      +14.7      -         -    24,472
05   Back end on run 02's placement    global route  -190.8    -103.8    -44.5 SS   0         -    -
06   First full pass and sign-off      sign-off      -16.1     -0.02     -4.4 FF    0         0    25,292
07   54 % outline, fixes of run 06     sign-off      +14.1     0         +4.1 FF    0         4    25,495
08   Banks two tracks apart, closing   sign-off      +13.1     0         +7.2 FF    0         0    25,348
09   Known risks on run 08's layout    analyses      +13.1     0         -          -         -    -
10   Release check of 1.0              sign-off      +13.1     0         +7.2 FF    0         0    25,348
11   Scan re-order, delay-cell trials  global route  -11.7     -0.27     -7.3 FF    0         -    25,161
12   Release 1.1, tree-order chains    sign-off      +8.5      0         +7.7 FF    0         0    25,008
13   SRAM clocks on the strip tree     global route  -6.2      -0.01     +15.0 FF   0         -    25,151
14   Release 1.1 in one build          sign-off      +8.5      0         +7.7 FF    0         0    25,008
15   1.2 GHz grade, trial A            global route  -96.2     -7.71     +8.5 FF    0         -    25,353
15   1.2 GHz grade, trial B            global route  -5.5      -0.05     +11.7 FF   0         -    25,349
15   1.2 GHz grade, third timing pass  global route  -46.1     -0.48     +12.0 FF   0         -    25,279
16   Release 1.2, 1.1 GHz grade        sign-off      +8.5      0         +7.7 FF    0         0    25,008
16   Release 1.2, 1.2 GHz grade        sign-off      -12.0     -0.06     +8.5 FF    0         0    25,196
17   Release 1.3, grid on M7           sign-off      +7.4      0         +7.2 FF    0         0    25,089
18   Release 1.3, area recovery        sign-off      +6.6      0         +6.5 FF    0         0    24,941
19   Release 1.3 in one build          sign-off      +6.6      0         +6.5 FF    0         0    24,941
===  ================================  ============  ========  ========  =========  ========  ===  ============

Run 01's area is the synthesized cell area, without SRAMs. Run 11's row is
its second trial, with delay cells for hold. Run 12 is release 1.1 and run
13 a trial for the next release. Run 04 records the mutant draw and its survivors, and has no layout figures.
Run 05 ran the back-end stages on the pre-retime placement of run 02, and its
detailed route did not finish. Run 06 gives sign-off's figures on the
extracted, routed design, with propagated clocks, and so do runs 07 and 08.
Run 09 is a set of analyses of run 08's final database, not a layout run.
Run 14 rebuilt release 1.1 in one uninterrupted build, to the same
databases as run 12. Runs 15 and 16 time the 1.2 GHz grade at 833 ps.
Run 16 is release 1.2, both grades built from its flow; its 1.1 GHz row
equals run 12's. Run 17 is release 1.3, whose sign-off failed only on the
cell-area goal. Run 18 took run 17's build up at the ECO, with cells
downsized for area. Run 19 built release 1.3's commit in one make from an
empty build folder, with the same figures as run 18, and is the signed-off
build of release 1.3.
