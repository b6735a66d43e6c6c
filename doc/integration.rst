================================
Monarch-IMD integration notes
================================

1. The block
============

``monarch_imd`` is a flat hard block on ASAP7 with nine ``fakeram_256x128``
SRAMs inside it. The SoC carries two instances on alternate superblock rows.
Each instance needs its own DMA channel on the tile port, a job stream from
motion search, a decision stream to the entropy packer and an AXI4-Lite slave
port on the configuration clock. Port signals, word layouts and registers are
given in the Monarch-IMD interface description.

2. Outline and pins
===================

The block is a 272.592 x 170.370 um rectangle (46,441 um\ :sup:`2`) with its
origin at the lower left corner. The core is inset by 1.08 um on every side.
Each interface sits on one edge, next to the logic that serves it, and its
pins are spread evenly over the span of that edge given below. Pins on the
west and east edges are on M4, and those on the north and south edges on M5.
Every pin is 0.192 um deep and lies on its layer's tracks.

=======================  =====  ==========  =====  =====  ==========
Pins                     Edge   Span        Layer  Count  Pitch (um)
=======================  =====  ==========  =====  =====  ==========
``tile_*``               West   3 to 97 %   M4     142    1.104
``dec_*``                East   55 to 95 %  M4     66     1.008
``job_*``                North  76 to 98 %  M5     66     0.864
``s_axi_*``              South  76 to 98 %  M5     106    0.528
Scan, resets and clocks  South  45 to 55 %  M5     22     1.200
=======================  =====  ==========  =====  =====  ==========

The south middle group runs west to east in the order ``scan_in``,
``scan_mode``, ``scan_en``, ``rst_n``, ``clk``, ``cfg_clk``, ``cfg_rst_n``,
``scan_out``. The LEF abstract carries the pins, obstructions on M1 to M6
over the whole block, obstructions on M7 everywhere but around the supply
pins (section 7), and nothing on M8 or M9.

The SoC's thermal and process monitor sits in an 18 x 18 um keep-out centred
at 40 % of the die width and 55 % of its height (x 100.037 to 118.037 um,
y 84.704 to 102.704 um). The block places no cell in it or within 2 um of it,
and routes nothing on M1 to M4 over it. The monitor's placement rule at the
SoC is the same: no cell of the SoC's own in the keep-out, and no SoC routing
on M1 to M4 there.

3. Clocks
=========

The two clocks are listed below.

===========  ==========  ==============================================================
Pin          Period      Source at the SoC top
===========  ==========  ==============================================================
``clk``      909 ps      Core clock, 1.1 GHz
``cfg_clk``  1,818 ps    ``clk`` divided by two, rising edges aligned with ``clk``
===========  ==========  ==============================================================

The block times every path between the two clocks as synchronous, with a
909-ps window in both directions, and has no synchronizer between them. The
skew between the rising edges of ``clk`` and ``cfg_clk`` at the block's pins
must stay within 15 ps at every corner. The block's SDC adds these 15 ps to
the uncertainty of every path between the domains. The ``cfg_clk`` tree inside
the block is matched to the insertion delay of the ``clk`` tree on placement
estimates. On the extracted wires of run 19 the ``cfg_clk`` mean arrives
55.9 ps after the ``clk`` mean at SS, 27.5 ps after it at TT and 9.6 ps after
it at FF (table below). The block's own paths between the domains are timed
with that offset and met, and the Liberty views carry each clock pin's own
latency, so the SoC balances only its two pins.

Run 19's trees give the mean clock arrivals below at the registers, from
sign-off's extracted timing of the routed design. The largest clock skew
between registers is 75.1 ps. No port register lies more than 21.6 ps from
the ``clk`` mean or 4.9 ps from the ``cfg_clk`` mean in func mode, against
bars of 45.45 ps and 90.9 ps.

======  =========================  =============================
Corner  ``clk`` mean arrival (ps)  ``cfg_clk`` mean arrival (ps)
======  =========================  =============================
SS      323.9                      379.8
TT      240.1                      267.6
FF      194.4                      204.0
======  =========================  =============================

In scan shift the SoC bypasses its divider, and both pins carry the 200-MHz
test clock.

4. Resets
=========

``rst_n`` and ``cfg_rst_n`` are active low and may be asserted and released
asynchronously. Each is synchronized inside the block, on both edges, by two
flops, so the block needs no reset timing from the SoC other than a pulse of
at least three cycles of its clock. ``cfg_rst_n`` is the AXI4-Lite ARESETn:
the master on that port must be reset with it. Either reset may be applied
alone. A core reset keeps the register values and the SRAM contents, and the
DMA and motion search must then restart with a window-start command and a
first-of-window job. The exact cycles are given in the Monarch-IMD
specification, section on clocks and resets.

In ``scan_mode`` the resets bypass their synchronizers and reach the
registers' reset logic as data, so the tester drives them like every other
pin, with the budgets of section 6.

5. Test
=======

The block has full scan with eight chains on ``scan_in[7:0]`` and
``scan_out[7:0]``. The flops are divided among the chains by placement, and
each chain takes its flops in the order of the clock tree, so that
consecutive flops share a leaf or sit on sibling leaves. Chains 0 to 5 hold
1,142 flops and chains 6 and 7 hold 1,141 (run 12). Chain 6 starts with the 91 ``cfg_clk``
flops and passes to the ``clk`` flops through one lockup latch
(``scan_lockup_cfg``, a ``DLLx1`` on ``cfg_clk``). Every flop's scan output is
its QN, so each chain inverts at every stage and the tester must expect that.
``scan_mode`` is held high for the whole test and low in functional use.
``scan_en`` selects shift and also opens every clock gate. In shift both
clocks run at 5 ns (200 MHz), because the SoC bypasses its divider in test,
and the scan pins have 1 ns outside the block each way.

6. Port budgets
===============

Each interface sits on one die edge, next to the logic that serves it. The
budgets below are the delays outside the block, counted from the mean clock
arrival at the block's port registers, together with the time that the block
keeps for its own pin buffer and wire (after uncertainty, setup or
clock-to-output, before the 5 % derate). The SoC's wire to the pin must fit in
the outside delay.

==========  ===========  ===========  ==============  ===============
Interface   Clock        In / out ps  Internal in ps  Internal out ps
==========  ===========  ===========  ==============  ===============
Job         ``clk``      360 / 360    492             422
Tile write  ``clk``      500 / 500    352             282
Decision    ``clk``      410 / 410    442             372
AXI4-Lite   ``cfg_clk``  900 / 900    861             791
Scan, func  ``clk``      182 / 182    670             600
==========  ===========  ===========  ==============  ===============

In ``shift`` every port has 1,000 ps outside the block on the 5-ns test clock.
Every input is taken to be driven by a ``BUFx4_ASAP7_75t_R`` and every output
loads 5 fF. Each switching port has a ``BUFx4`` at its pin inside the block.
Signals route on M1 to M7 inside the block.

7. Power
========

The block's grid ends on M7, and M8 and M9 are left to the SoC's grid. The
supply pins ``VDD`` and ``VSS`` are the block's M7 straps, 0.544 um wide and
running from y 1.071 to 169.299 um. They come in VSS and VDD pairs, 0.672 um
apart centre to centre, that repeat every 20.72 um, one pair centred over
each bank column of the wall. The first VSS strap of that series is centred
at x 17.096 um from the die's west edge, and there are 13 pairs. One more
pair stands in the strip west of the wall, with VDD centred at x 3.728 um
and VSS at 4.432 um. The SoC's M8 straps must cross these pins and drop
vias on each of them, at a pitch of 21.6 um or less along each pin. Below
M7 are M5 and M6 straps at 5.4 um and M1 and M2 rails, with a grid of its
own over each SRAM.

Static drop inside the block is measured from its M7 pins, each fed along
its whole length, and is held to 3 % of the supply per rail with each SRAM
counted as 4 mW at 1.1 GHz. In run 19 it was 0.80 % on VDD and 0.78 %
on VSS, worst at the SRAM ``u_ref_last.g_bank[2]``, at 98.1 mW of total
power at the workload. Drops in the levels
add, so the SoC's grid, from its bumps through M9 and M8 and the vias onto
the block's pins, may use what remains of the 3 %, that is 2.20 % of the supply on
VDD and 2.22 % on VSS.

8. Views
========

``make views`` builds the hand-off views from the routed database: GDS, LEF,
Liberty at SS, TT and FF, the netlist, SPEF at each corner and the SDC of each
mode, one corner a session. ``make handoff RUN=name`` gathers them in
``build/handoff``, with the slice script, its positions and the settings that
placed them (``slice/``) and the reference model (``model/``), and lists every
file with its size and hash and the run and commit that made them, after two
checks: the LEF is read back against the pin rules
of section 2, and the FF model must give a clock-to-output well below the SS
model's. The Liberty models are written from the func SDC without its input
driver, so that no arc counts the driver's delay. Figures that depend on the
SRAM timing rest on its typical-only view with a 10 % derate, so the SS and FF
models are estimates.

The lane registers of the block are placed by a slice script before global
placement, and in the delivered database every lane register lies within two
sites of its scripted position. The positions are written by the flow as
``slice_positions.csv``. A database can be checked against them with
``openroad -python slice/flow/check_slices.py DATABASE slice/slice_positions.csv``
in the hand-off folder (or ``flow/check_slices.py`` in the repository), which
lists every register off its position and exits with status 1 if there is one.
With ``--place IN_DATABASE OUT_DATABASE POSITIONS_CSV`` the same script runs
the slice placement alone on a database that has rows, power grid and keep-out
but no placed cells, taking its settings from the environment or else from the
project's flow settings. ``--help`` prints both forms.

9. Sign-off state
=================

Release 1.3 is the 1.1 GHz grade of run 19, one build of the release
commit, and it is signed off. Its
sign-off run passed setup, hold, slew, capacitance and port buffers at SS,
TT and FF in both modes on the extracted wires, the clock checks, the grid
and its top layer, static drop, DRC, LVS, gate-level simulation,
equivalence, crossings, release 1.1's goals for cell area and power, and
the rest, and every own script of the project passed. The SS and FF
Liberty models rest on the SRAM's typical-only view and are estimates.

Release 1.3 keeps the ports, pins, outline and test interface of release
1.1. Its RTL mends window framing after a cut-short last-of-window job and
STATUS.queued (interface description, sections 4 and 6.2), its supply pins
are M7 straps in place of M9 straps (section 7), and its abstract leaves M8
and M9 free. Its netlist, scan order, Liberty models and SPEF are new, so
test patterns must be generated again from its netlist.

10. The 1.2 GHz grade
=====================

The 1.2 GHz grade runs the block with ``clk`` at 833 ps and ``cfg_clk`` at
1,666 ps. It has not been built from release 1.3. Its figures below come
from run 16, which built it from release 1.2: release 1.2's RTL, without the
two fixes of release 1.3, and release 1.2's grid, whose supply pins are M9
straps and whose abstract obstructs M8. Its views therefore do not stand in
for release 1.3's, and the grade is not signed off. Built from release 1.3,
the grade must have the 1.1 GHz grade's abstract, and ``make handoff
GRADE=1200`` fails if it does not. What differs for the SoC is the
following.

==============================  ======================  ======================
Item                            1.1 GHz grade, run 19   1.2 GHz grade, run 16
==============================  ======================  ======================
``clk`` period                  909 ps                  833 ps
``cfg_clk`` period              1,818 ps                1,666 ps
Window between the domains      909 ps                  833 ps
Port registers from the mean    45.45 ps                41.65 ps
Scan pins, func, outside        182 ps                  167 ps
``clk`` mean at SS, TT, FF      323.9, 240.1, 194.4 ps  320.4, 237.8, 192.8 ps
``cfg_clk`` mean at SS, TT, FF  379.8, 267.6, 204.0 ps  353.6, 250.2, 191.6 ps
Largest register clock skew     75.1 ps                 73.4 ps
Power at the workload           98.1 mW                 107.3 mW
Supply pins                     M7 straps               M9 straps
Static drop, VDD and VSS        0.80 %, 0.78 %          2.28 %, 1.35 %
SoC's share of the 3 %          2.20 %, 2.22 %          0.72 %, 1.65 %
Sign-off state                  signed off              not signed off
==============================  ======================  ======================

The outside delays of the port budgets are the same in both grades, since
they are the neighbours' clock-to-output and the SoC's wires, so the time
that the block keeps for itself shrinks by 76 ps on ``clk`` and 152 ps on
``cfg_clk``. At 833 ps the internal budgets are these.

==========  ===========  ===========  ==============  ===============
Interface   Clock        In / out ps  Internal in ps  Internal out ps
==========  ===========  ===========  ==============  ===============
Job         ``clk``      360 / 360    416             346
Tile write  ``clk``      500 / 500    276             206
Decision    ``clk``      410 / 410    366             296
AXI4-Lite   ``cfg_clk``  900 / 900    709             639
Scan, func  ``clk``      167 / 167    609             539
==========  ===========  ===========  ==============  ===============

Each grade has its own scan order, since the chains follow each grade's
clock trees, so test patterns are generated from each grade's netlist.

The drops in the levels add, so the SoC's grid may use what remains of the
3 % at the block's pins: 2.20 % of the supply on VDD and 2.22 % on VSS with release 1.3's 1.1 GHz grade. The
1.2 GHz grade's share in the table was measured from the M9 pins of its run
16 grid and does not hold for a grid that ends on M7.

The 1.2 GHz grade is not signed off. Its sign-off in run 16 failed on setup
on ten tile port paths (worst -12.0 ps at SS) and on slew on one internal
net, its layout's grid reaches M8 and M9, above the limit's M7, and its
starting utilization is 54.58 %, 0.08 points over the specification's
window. Its views are hand-off views of a block that is still being closed,
and must not be taken as released.
