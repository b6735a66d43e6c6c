=====================================================
Run 15: the 1.2 GHz grade, first placement and trials
=====================================================

1. Purpose
==========

The 1.2 GHz grade runs ``clk`` at 833 ps and ``cfg_clk`` at 1,666 ps on the
released netlist, outline, floorplan and test interface. Its plan gives the
worst stages 629 ps of logic at SS against 702 ps at 909 ps, so they must
become about 10 % faster by implementation alone. Run 15 places the released
netlist at 833 ps, takes it through the trees and global route with release
1.1's settings (trial A), groups the failing paths by unit and cause, and
judges the first fixes at global route (trial B). It also explains the
61-ps clock gap on release 1.1's worst routed path, since that class of path
decides the grade.

The grade is built by ``make GRADE=1200`` into ``build/grade_1200``, with
the settings of ``flow/grade_1200.mk``. Trial A had only the periods and
``SRAM_CLOCK_SOURCE=strip`` (run 13's SRAM clocks) from that file. The path
classes come from ``make path-classes GRADE=1200 STAGE=...``
(``flow/path_classes.tcl`` and ``flow/path_classes.py``), which take the
worst path to each failing endpoint at SS in func mode and give each path
the first cause that fits: a port at either end, an SRAM at either end, the
launch clock more than 20 ps after the capture clock, a hop over 60 um, more
than 20 cells, and otherwise the threshold mix or logic depth. At global
route the script routes the database again with the flow's layers, and its
WNS came out within 3.4 ps of the flow's own figure.

2. First placement at 833 ps
============================

Placement ran with release 1.1's settings and the grade's SDC (``make place
GRADE=1200 THREADS=8``, 905 s). The table compares it with release 1.1's
placement, which run 14 rebuilt byte for byte.

===========================================  ==================  ==================
Figure                                       1.1 GHz (run 14)    1.2 GHz (trial A)
===========================================  ==================  ==================
WNS, SS, func, ideal clocks                  -52.6 ps            -163.2 ps
TNS                                          -0.37 ns            -15.25 ns
Failing endpoints                            16                  656
Cells and SRAMs                              24,647 um2          24,849 um2
Starting utilization (53.5 to 54.5 %)        54.18 %             54.63 %
===========================================  ==================  ==================

The placer's timing-driven passes rebuffer the netlist. At 909 ps they
removed more buffers than they added, and at 833 ps they added 2,195 more
buffers than at 909 ps (1,513 ``BUFx2``, 390 ``BUFx6f`` and 292 ``BUFx3``),
202 um2 in all. No gate was resized. That takes the starting utilization
0.13 points over the specification's window, so the floorplan check fails
on the grade's placement (section 6).

The failing endpoints at placement fall into these classes. Ports come
first, then the job queue's wide words and the filter products.

================  ================  =========  ====  ======  =====  =====  ====
From              To                Cause      Ends  Worst   Cells  RVT %  Hop
================  ================  =========  ====  ======  =====  =====  ====
tile_valid port   u_tile            port       4     -163.2  9      21     176
u_jobs            u_jobs            wire       374   -52.9   24     37     66
u_hfilt           u_vfilt           threshold  10    -52.8   14     59     46
u_tile            u_jobs            wire       205   -34.3   24     51     66
u_resid           u_resid           wire       20    -30.2   22     20     100
u_stats           u_stats           depth      11    -29.0   21     15     29
u_tile            tile_ready port   port       1     -23.1   5      17     121
================  ================  =========  ====  ======  =====  =====  ====

Worst is in ps, Cells is the median count on the path and Hop the median
longest hop in um. Seven smaller classes, each under -12 ps, are left out.

3. Trial A: trees and global route
==================================

With release 1.1's repair settings the tree stage repaired only the worst
endpoint, as at 909 ps (``SETUP_REPAIR_TNS=0``). That endpoint was on the
``tile_valid`` path, so WNS stayed at -135.9 ps after the repair (from
-199.3 ps) and 457 endpoints were left failing. The repair at global route
reached these figures.

=====================================  ==================
Figure                                 Trial A
=====================================  ==================
SS setup, global route, before repair  -143.6 ps
SS setup, after repair                 -96.2 ps
TNS after repair                       -7.71 ns
FF hold after repair                   +8.5 ps
Hold buffers (``hold_buffers.py``)     833
Cells and SRAMs                        25,353 um2
Global-route overflow                  0
=====================================  ==================

On the global-route wires 539 endpoints failed by -7.87 ns in all, in the
classes below.

================  ================  ==========  ====  ======  =====  =====  =====
From              To                Cause       Ends  Worst   Cells  RVT %  Skew
================  ================  ==========  ====  ======  =====  =====  =====
tile_valid port   u_tile            port        4     -99.6   12     8      n/a
dec_ready port    u_decide          port        39    -59.3   8      52     n/a
u_resid           u_resid           skew        26    -41.8   22     15     44.2
u_hfilt           u_hfilt           skew        91    -41.2   19     23     54.8
u_hfilt           u_vfilt           skew        70    -37.5   19     31     44.5
u_stats           u_model           skew        4     -34.7   14     87     100.8
u_model           u_model           skew        81    -34.5   20     31     43.0
u_vfilt           u_vfilt           skew        19    -31.2   20     34     51.5
u_var             u_stats           skew        100   -28.0   20     52     48.3
u_stats           u_stats           skew        46    -25.3   20     26     40.0
tile_addr port    u_tile            port        6     -15.9   3      67     n/a
tile_data port    u_tile            port        9     -14.0   4      80     n/a
u_seq             u_jobs            skew        37    -8.7    26     16     68.8
================  ================  ==========  ====  ======  =====  =====  =====

Skew is the median of launch less capture clock arrival in ps, before
CRPR. Four smaller classes are left out.

The three kinds of class are these.

* ``tile_valid`` enters on the west edge, and the four registers that
  capture it (``tile_ready``, ``count[0]``, ``count[1]``, ``tail``) were
  placed east of the bank wall. The path crosses the wall with a 198-um hop
  inside the port's 333 ps, and placement buffered it with a ``BUFx24`` that
  took 152.8 ps at placement.
* ``dec_ready`` enables the record FIFO's registers. Its worst path runs
  through a hold delay cell on the shared trunk:

  .. code-block:: text

        410.0  781.0 ^ input external delay
         43.7  827.1 ^ port_buffer_1_2/Y (BUFx4_ASAP7_75t_R)
         26.5  853.6 v _096959_/Y (NOR2x2_ASAP7_75t_L)
        115.8  969.4 v hold15027/Y (HB4xp67_ASAP7_75t_R)
         49.1 1018.5 v place13783/Y (BUFx5_ASAP7_75t_L)
        102.5 1121.0 v _097258_/Y (OR3x1_ASAP7_75t_R)
                -59.3   slack (VIOLATED)

  The hold cell serves the input's zero minimum delay at FF and costs
  115.8 ps at SS.
* Every other class is led by a launch clock 40 to 55 ps later than the
  capture clock of the same unit, most of it behind the one lane gate,
  ``u_lanes_gate``. Section 4 takes release 1.1's worst path of this kind
  apart.

4. The lane-column clock gap of release 1.1
===========================================

Before the ECO, release 1.1's worst routed path ran from
``u_hfilt.g_lane[1].g_tap[7].product[2]_reg`` to
``u_hfilt.g_lane[1].result[7]_reg`` (-31.8 ps at SS). Its launch clock
arrived 374.7 ps after the edge and its capture clock 313.9 ps, 60.8 ps
apart, within one lane column. The numbers below come from run 12's
``final.odb`` with its SS extraction, and the pre-ECO figures were
reproduced on ``10_route.odb`` with ``10_route.spef``.

Both registers hang on ``u_lanes_gate.u_icg`` (x 165.7, y 85.3 um), which
gates all 2,180 registers of the four lane units. Their clock paths part
directly below the gate, at ``clkbuf_0_lanes_clock``, because the tree
builder splits ``lanes_clock`` into a north and a south half first. Lane 1
is a bit-sliced column from y 1.6 to 168.2 um, so the launch register
(x 122.2, y 41.0 um) and the capture register (y 168.2 um) share nothing
below the gate. Each side then passes five ``BUFx12_ASAP7_75t_L`` stages,
and each register is about 3 um from its leaf buffer.

The gap splits as follows, from launch late less capture early.

=========================================  ======  ============================
Part                                       ps      Cause
=========================================  ======  ============================
Shared path, to ``clkbuf_0_lanes_clock``   23.9    Returned by CRPR
Five unshared stages, late against early   23.3    5 % derate (about 17 ps) and
                                                   Liberty pin-capacitance
                                                   range (about 6 ps)
Real branch difference                     13.5    Level-5 buffer and leaf load
Total                                      60.7
=========================================  ======  ============================

The path therefore paid 36.8 ps. The real difference comes from the last
two levels. ``clkbuf_5_1__f_lanes_clock`` (x 114.7, y 32.7 um) drives 12
leaves and 27.8 fF on the launch side, and ``clkbuf_5_23__f_lanes_clock``
(x 126.2, y 153.1 um) 7 leaves and 13.5 fF on the capture side. The 32
level-5 buffers of ``lanes_clock`` drive 9.6 to 27.8 fF, and the three
heaviest stand in the south-west under lanes 0 and 1. Wire adds 5.1 ps of
the 36.8 ps after the split.

Across lane 1 of ``u_hfilt`` the late arrivals of its 116 registers span
18.7 ps (359.0 to 377.7 ps), with the south half 9 ps later than the north
half, and no leaf spreads by more than 0.5 ps. Latest late less earliest
early within one lane is 57.5 to 65.3 ps in every lane of ``u_hfilt`` and
``u_vfilt``. The tree builder's balancing of gated against free trees plays
no part here, since both registers are on one gate.

Two changes to the tree would shrink the gap without an RTL change: let each
lane column share more of its tree below the gate, so that fewer stages are
timed late on one side and early on the other, and even out the level-5
loads so that the real difference goes. Neither has been built yet.

5. Starting utilization
=======================

The placer's timing-driven passes run ``repair_design`` and rebuffer the
netlist at two points of global placement, and keep what they change. At
909 ps the second pass removed more buffers than it added. At 833 ps both
passes add buffers for timing, 202 um2 more than at 909 ps, and the grade's
first placement lands 0.13 points over the window. Two settings were tried
against it, each with a full placement at 833 ps.

=================================================  ==========  ===========  ========
Placement at 833 ps                                Cells and   Starting     WNS
                                                   SRAMs       utilization
=================================================  ==========  ===========  ========
Release 1.1's settings (trial A)                   24,849 um2  54.63 %      -163.2 ps
Resizer changes kept only below overflow 0.3       25,066 um2  55.10 %      -630.4 ps
No ABC buffering in synthesis                      25,309 um2  55.64 %      -138.8 ps
tile_valid registers beside their pin (trial B)    24,827 um2  54.58 %      -67.8 ps
Trial B and a third timing pass at 12 % overflow   24,750 um2  54.41 %      -37.2 ps
=================================================  ==========  ===========  ========

Keeping only the second pass's changes (``-keep_resize_below_overflow
0.3``) kept a pass that added 2.8 % of area and dropped the first pass's
removals. Without ABC's ``buffer -c`` the netlist had 89,319 cells and no
buffer, and placement then inserted 13,119 buffers (1,165 um2) against
6,381 with it. Both settings were taken out again.

The log of trial B's placement shows where the area comes from. The
placer's first timing pass, at 63 % overflow, inserted 852 buffers for 219
slew violations and 150 long wires (+1.0 % of the cell area) and its
rebuffering left the area as it was; the second pass, at 19 %, added 80
buffers and its rebuffering removed 0.4 %. The cells before placement,
with the port buffers and SRAMs, come to about 24,744 um2 (54.40 %), so
the wire repair alone takes the grade over the window, and only a
rebuffering that removes buffers brings it back. The third attempt
therefore added a third timing pass at 12 % overflow, when the cells are
nearly spread (``GPL_TIMING_OVERFLOWS = 64 20 12``, commit ``3b21c32``).
Its rebuffering removed 0.4 % again, and the placement came to 54.41 %,
inside the window, with -37.2 ps and -4.21 ns against trial B's -67.8 ps
and -7.23 ns. The trees' setup repair then reached -8.2 ps (trial B:
-12.4 ps), but global route ended at -46.1 ps and -0.48 ns after its
repair, against trial B's -5.5 ps and -0.05 ns. On the script's own global
route 115 endpoints failed, worst -65.0 ps, in classes that trial B did
not have:

================  ================  ==========  ====  ======  =====  ======
From              To                Cause       Ends  Worst   Skew   Hop um
================  ================  ==========  ====  ======  =====  ======
u_ref_last        u_align_last      skew        8     -65.0   35.9   94
u_tile            u_tile            skew        17    -51.8   55.7   122
u_stats           u_stats           skew        5     -32.1   36.9   15
tile_data port    u_tile            port        20    -17.5   n/a    2
u_resid           u_resid           skew        4     -16.6   49.2   109
u_rst_core        u_lanes_gate      skew        1     -16.5   344.5  74
================  ================  ==========  ====  ======  =====  ======

The first two classes cross the bank wall: the later pass moved cells
that trial B kept beside the banks, and placement then moved 360 cells off
the wall against trial B's 183. The setting was taken out again (commit
``7b8941c``), since the grade's setup closure weighs more than 0.08
points of utilization. After three attempts the grade's starting
utilization stays at 54.58 %, a listed miss, and the floorplan check fails
on its placement. The 1.1 GHz grade's placement is unchanged at 54.18 %,
and with the setting empty it stayed equal byte for byte to that of the
1.1 GHz grade's release build (run 16).

6. Trial B: pin registers and repair of every endpoint
======================================================

Trial B added two settings to the grade, each aimed at a class of trial A.

* ``PIN_REGISTERS`` fixes the four ``tile_valid`` registers on the nearest
  free sites to the pin before global placement (``flow/slice.py``), in
  the tile strip at the north-west corner:

  .. code-block:: text

       u_tile.tile_ready_reg fixed at x 1.188, y 163.080 um by port tile_valid
       u_tile.count[0]_reg fixed at x 2.538, y 163.080 um by port tile_valid
       u_tile.count[1]_reg fixed at x 3.888, y 163.080 um by port tile_valid
       u_tile.tail_reg fixed at x 5.238, y 163.080 um by port tile_valid

  Their paths to the window logic east of the wall then cross it with the
  whole period. Placement's wire repair put one buffer over the wall, out
  of the legalizer's default reach (``DPL-0036``), so the first
  legalization after placement now reaches 100 um, as the global-route
  stage's already did.
* ``SETUP_REPAIR_TNS=100`` lets setup repair after the tree and at global
  route work on every failing endpoint instead of the worst one only.

The trial ran from synthesis with ``make route-global GRADE=1200
THREADS=8``. The table compares the two trials stage by stage.

=============================================  ===============  ===============
Figure                                         Trial A          Trial B
=============================================  ===============  ===============
Starting utilization                           54.63 %          54.58 %
SS setup after the tree, before repair         -199.3 ps        -239.3 ps
SS setup after the tree's setup repair         -135.9 ps        -12.4 ps
TNS after that repair                          not read         -0.03 ns
FF hold after the tree's hold repair           +4.2 ps          +10.1 ps
SS setup at global route, before repair        -143.6 ps        -55.1 ps
SS setup after global-route repair             -96.2 ps         -5.5 ps
TNS after that repair                          -7.71 ns         -0.05 ns
FF hold after global-route repair              +8.5 ps          +11.7 ps
Hold buffers (``hold_buffers.py``)             833              823
Cells and SRAMs after global route             25,353 um2       25,349 um2
Global-route overflow                          0                0
=============================================  ===============  ===============

Repairing every endpoint closed nearly all of the classes of trial A by
sizing and threshold swaps, and it cost no area, since the repair at
global route then had less to do. On the script's own global route, 36
endpoints still failed by -146.5 ps in all, in these classes.

================  ================  ==========  ====  ======  =====
From              To                Cause       Ends  Worst   Skew
================  ================  ==========  ====  ======  =====
u_seq             u_jobs            skew        9     -19.0   80.8
tile_addr port    u_tile            port        2     -7.3    n/a
tile_data port    u_tile            port        6     -5.9    n/a
u_seq             u_decide          skew        5     -5.1    64.9
u_hfilt           u_vfilt           skew        3     -5.1    52.2
u_resid           u_resid           skew        3     -4.7    54.8
tile_valid port   u_tile            port        1     -4.5    n/a
================  ================  ==========  ====  ======  =====

Five classes of one to three endpoints, each under -4.5 ps, are left out.
The script's fresh global route reads 13.5 ps worse than the flow's
incremental one at its worst endpoint, which the flow's figure does not
show. The ``tile_valid`` class fell from -99.6 ps to -4.5 ps, and what
remains of every class is led by clock skew, launch later than capture.

The worst path from or to each port class on the same global route reads
as follows.

==========================  ==========  ==========
Port path                   Trial A     Trial B
==========================  ==========  ==========
``dec_ready`` to the FIFO   -59.3 ps    +17.2 ps
``tile_valid``              -99.6 ps    -4.5 ps
``tile_ready``              -3.9 ps     +63.7 ps
``job_valid``               met         +29.0 ps
``dec_valid`` output        met         +199.6 ps
==========================  ==========  ==========

On trial B the ``dec_ready`` trunk carries no hold cell, and its repair
swapped the trunk's gates and buffers to SLVT:

.. code-block:: text

      42.7  823.6 ^ port_buffer_1_2/Y (BUFx4_ASAP7_75t_R)
      24.3  847.8 v _096959_/Y (NOR2x2_ASAP7_75t_SL)
      15.7  863.5 ^ _096961_/Y (NOR2x2_ASAP7_75t_SL)
      47.5  911.1 ^ place11618/Y (BUFx5_ASAP7_75t_SL)
      47.3  958.4 ^ place11612/Y (BUFx10_ASAP7_75t_SL)
     104.8 1063.1 v _097396_/Y (NOR2x1_ASAP7_75t_R)

7. The 1.1 GHz grade after the shared changes
=============================================

The grade changed files that the 1.1 GHz grade also reads: the functional
SDC (periods from ``CLK_PERIOD_PS`` and ``CFG_CLK_PERIOD_PS``), the slice
script (``PIN_REGISTERS``, empty for the 1.1 GHz grade) and placement's
first legalization (its reach). Their stage hashes therefore differ from run
14's from the slice stage on. ``make place THREADS=8`` of the 1.1 GHz grade
on commit ``bc1b40e`` gave a netlist, ``4_slice.odb`` and ``6_place.odb``
equal byte for byte to run 14's, with the same -52.6 ps and -0.37 ns at
placement.

Trial B's routed and ECO databases were lost with the machine's build
folder before they were read, so this record holds no routed figure of the
grade; detailed route had ended with no violation after 3,383 s.
