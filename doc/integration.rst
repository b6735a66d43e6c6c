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

2. Clocks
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
the block is built to the insertion delay of the ``clk`` tree, so the SoC sees
the same latency on both pins.

In scan shift the SoC bypasses its divider, and both pins carry the 200-MHz
test clock.

3. Resets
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

In ``scan_mode`` the resets bypass their synchronizers and are driven by the
tester.

4. Test
=======

The block has full scan with eight chains, balanced within 5 %, on
``scan_in[7:0]`` and ``scan_out[7:0]``. ``scan_mode`` is held high for the whole
test and low in functional use. ``scan_en`` selects shift and also opens every
clock gate. Both are constrained in the block's ``shift`` mode at 5 ns.

5. Pins and budgets
===================

Each interface sits on one die edge, next to the logic that serves it. The
budgets below are the delays outside the block, counted from the mean clock
arrival at the block's port registers.

=============  ======================  ===========  =====================
Interface      Edge                    Clock        Input / output delay
=============  ======================  ===========  =====================
Job            North, east part        ``clk``      360 / 360 ps
Tile write     West                    ``clk``      500 / 500 ps
Decision       East                    ``clk``      410 / 410 ps
AXI4-Lite      South, east part        ``cfg_clk``  900 / 900 ps
Clocks, reset  South, middle
Scan           South, middle           test clock   1,000 / 1,000 ps
=============  ======================  ===========  =====================

Every input is taken to be driven by a ``BUFx4_ASAP7_75t_R`` and every output
loads 5 fF. Signals route on M1 to M7 inside the block.

6. Power and the monitor
========================

The block carries the M8 and M9 grid of its own hierarchy, and its supply pins
``VDD`` and ``VSS`` are straps on M9 at the SoC's pitch, where the SoC grid
meets them. Static drop inside the block, from its M9 pins to the cells, is
held to 3 % of the supply per rail. Drops in the levels add, so the SoC's own
grid must stay within what remains of its budget at those pins. Each SRAM is
counted as 4 mW at 1.1 GHz.

The SoC's thermal and process monitor sits in an 18 x 18 um keep-out at 40 %
of the die width and 55 % of its height. The block places no cell within 2 um
of it and routes nothing on M1 to M4 over it.

7. Views
========

``make`` builds the hand-off views from the routed database: GDS, LEF,
Liberty for each corner, the netlist, SPEF and the SDC of each mode. Liberty
figures that depend on the SRAM timing rest on its typical-only view with a
10 % derate and are estimates.
