=========================================================
Run 16: release 1.2, both grades from the release commit
=========================================================

1. Purpose
==========

Release 1.2 carries two grades of the same block: the 1.1 GHz grade as
released in 1.1, and the 1.2 GHz grade (``clk`` at 833 ps, ``cfg_clk`` at
1,666 ps), closed by implementation alone. Run 16 builds and signs off each
grade with one ``make signoff THREADS=8`` from a fresh clone with an empty
build folder, runs ``signoff run --release`` for both configurations and
``--record`` for the grade's figures, and compares the grades.

2. Builds
=========

Both builds ran on one 15-core, 48-GB machine, side by side. Detailed route
and the ECO's incremental route wait for one lock file (``ROUTE_LOCK``), so
the two builds never routed in detail at the same time.

``1.1 GHz grade``
   A fresh clone of commit ``a0dc4a9`` with ``build`` a link to an empty
   folder. ``make signoff THREADS=8`` started at 15:22 UTC and ended at
   17:36 UTC, after 8,055 s, without a stop. Detailed route took 1,731 s
   (peak 33.7 GB) and the ECO's incremental route 1,588 s in its first
   attempt.

``1.2 GHz grade``
   A fresh clone of commit ``7b8941c`` with ``build`` a link to an empty
   folder. ``make signoff GRADE=1200 THREADS=8`` started at 17:11 UTC and
   ended at 19:12 UTC, after 7,486 s, without a stop, and failed (section
   4). Detailed route took 2,018 s (peak 33.9 GB) while the other build
   ran its sign-off beside it, and the ECO found no hold endpoint to repair,
   so it routed nothing.

The flow files (``Makefile``, ``flow/``, ``constraints/`` and
``signoff/``) of ``7b8941c`` equal those of ``a0dc4a9`` (``git diff
a0dc4a9 7b8941c`` on them is empty), so both builds ran the same flow and
the 1.1 GHz build's stage hashes are those of ``7b8941c``. Commit
``e19c9ad`` later changed only the 1.2 GHz grade's sign-off configuration.

Before the grade's release build, two starts of its build were stopped.
The first, from ``a0dc4a9``, reached detailed route with trial B's figures
at global route again (-5.5 ps at SS and +11.7 ps at FF after repair, as in
run 15), and was stopped there to place the grade with a third timing pass
of the placer (commit ``3b21c32``), the third attempt at its starting
utilization. The second start, from ``3b21c32``, placed at 54.41 %, but
ended global route at -46.1 ps after repair and was stopped before detailed
route. The run 15 record gives that attempt and its path classes. The
setting was taken out again in ``7b8941c``.

3. The 1.1 GHz grade
====================

``signoff run`` gave SIGNOFF PASS, 29 checks passed (frozen, antenna,
rebuilt, levels and faults not applicable), with the record check at 21 of
21 items against ``runs/signoff.csv``, and every own script of ``make
signoff`` passed:

.. code-block:: text

   SIGNOFF PASS monarch_imd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SCAN SHIFT PASS
   SCAN SHIFT FAIL          (the broken-chain case, chain 3 alone, as expected)
   FOURSTATE PASS
   PASS  every lane register within tolerance
   PASS  SLVT share 3.0 % within 35 %
   PASS  floorplan rules hold
   PASS  scan chains
   HOLD BUFFERS 914 PASS

Every sign-off figure equals run 12's and run 14's to the last digit that
the report gives: setup +8.49 ps and hold +7.70 ps, cell area 12,367.8 um2,
96,631 placed cells, wire 679,285.8 um and 941,694 vias, power 98.076 mW,
static drop 1.45 %, clock skew 70.5 ps. As in run 12, the ECO's threshold
swaps made 130 cells faster on 19 endpoints.

Run 14's databases were lost with an earlier machine's build folder, so
this build's databases could not be compared with them byte for byte. What
stands in is the following. The commits after run 14 change the functional
SDC (periods from the grade), the slice script (``PIN_REGISTERS``, empty
for this grade), placement's first legalization (its reach) and the lock
around detailed route. ``make place THREADS=8`` gave a netlist,
``4_slice.odb`` and ``6_place.odb`` equal byte for byte to run 14's on
``bc1b40e`` (run 15, section 7), and this build's placement is equal again
to one made on ``3b21c32`` with the third timing pass left empty. From
there the sign-off figures show the same layout. The grade is therefore
released in 1.2 as built here, from ``a0dc4a9``, whose flow is that of the
release commit.

4. The 1.2 GHz grade
====================

The build followed trial B of run 15 stage for stage: -12.4 ps after the
trees' setup repair, and -5.5 ps at SS and +11.7 ps at FF after global
route's repair, with no overflow. Detailed route ended with no violation.
On the first extraction the ECO read -6.7 ps at SS, made 203 cells faster
on 14 endpoints, and read +5.1 ps after them. It found no endpoint under
its 6-ps hold margin in either mode at SS or FF.

``signoff run`` gave SIGNOFF FAIL:

.. code-block:: text

   SIGNOFF FAIL monarch_imd_1200 (not signed off): 23 passed; failed: power, ir, slack, electrical, goals, record; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.012011 ns (at least 0), tile_data[80] to u_tile.entry_data[0][80]_reg/D; 10 of 19499 endpoints miss, by 0.06292 ns in all
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 29 pins over; worst _132543_/A1 0.3629 ns (at most 0.32), _133243_/A1 0.3628 ns (at most 0.32)
   ERROR ir           0 of 1 items passed
         error run: the workload's power is not known (period/clk: the workload test=workload runs clk at 0.909 ns, and the mode func signs it off at 0.833 ns; ...)
   ERROR goals        4 of 5 items passed
         error power_mw: this run measured no figure power_mw; ...
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for monarch_imd_1200: run once with --record, and commit it

The failures have three causes.

Setup
   The five worst of the ten failing endpoints are tile port paths into
   the tile registers in the strip: ``tile_data[80]`` -12.0 ps,
   ``tile_addr[2]`` -10.2 ps, ``tile_data[82]`` -9.1 ps, ``tile_data[78]``
   -8.0 ps and ``tile_addr[2]`` to a second entry -6.2 ps. On the worst
   path the data pass a hold buffer at the pin (``BUFx4``, SLVT), the
   port buffer, an ``AND3x1``, a hold delay cell ``HB4xp67`` (104 ps) and
   an ``AO21x1``, and the capture register's strip leaf arrives 47 ps
   before the launch reference. The ECO read the same endpoints above its
   5-ps margin, so it swapped none of their cells. Its view is kinder
   because of the order in which it reads its files: ``flow/eco.tcl``
   reads the SDC (through ``load_corners`` of ``flow/corners.tcl``) before
   the SPEF, and the SDC places the port budgets at the clock mean
   (``at_mean_arrival``) as it is read, so the ECO's mean is taken on
   clock wires without their extracted load. A probe on the grade's final
   database at SS, with the flow's ``11_hold.spef``, gave the same path
   +5.1 ps when read in the ECO's order and -12.0 ps, sign-off's figure,
   with the SPEF read before the SDC:

   .. code-block:: tcl

      # LIB_DIR=build/grade_1200/lib CLK_PERIOD_PS=833 CFG_CLK_PERIOD_PS=1666
      source flow/corners.tcl
      define_corners ss
      # read_liberty -corner ss of every file in $LIB_DIR/slow.list
      read_db build/grade_1200/final.odb
      read_spef -corner ss build/grade_1200/11_hold.spef
      set ::clock_tree_built 1
      read_sdc constraints/monarch_imd_func.sdc
      report_checks -to u_tile.entry_data\[0\]\[80\]_reg/D -format end

   The 1.1 GHz grade's ECO reads in the same order; its sign-off margin
   (+8.5 ps) hid the gap there. The probe was not committed as a script.
Slew
   All 29 pins (33 at FF) are loads of one net, ``net11338``, which a
   ``BUFx10`` (LVT, ``place11338``) drives to 67 pins. Its far loads see
   up to 0.363 ns against the 0.32-ns limit. In the same probe an SLVT
   driver of the same size brought the worst pin only to 0.354 ns, so the
   slew comes from the wire and the net must be split. Nothing in the flow checks
   slew after global route's repair, and the 1.1 GHz grade's sign-off
   found no slew over the limit.
Power and static drop
   The grade's configuration took the workload's activity at the bench's
   default 0.909 ns, and sign-off refused it for a mode signed off at
   0.833 ns. Commit ``e19c9ad`` passes ``+period_ns=0.833`` to the
   workload run. ``signoff run --only power,ir,goals`` on the same final
   database then gave power 4 of 4 and ir 2 of 2 passed, with 107.34 mW
   and the power goal met (its other goals had no figures under
   ``--only``).

The own scripts of ``make signoff`` gave:

.. code-block:: text

   SCAN SHIFT PASS
   SCAN SHIFT FAIL          (the broken-chain case, chain 3 alone, as expected)
   FOURSTATE PASS
   PASS  every lane register within tolerance
   PASS  SLVT share 7.2 % within 35 %
   VIOLATION  starting utilization 54.58% outside 53.5% to 54.5%
   FAIL  1 violations
   PASS  scan chains
   HOLD BUFFERS 823 PASS

The floorplan check fails on starting utilization alone, the listed miss of
run 15 after three attempts. ``make handoff GRADE=1200`` gathered the
grade's views and passed its checks: the LEF check, the FF/SS ratio of the
Liberty models (0.59, limit 0.85), and the shared-LEF check, whose LEF is
equal to the 1.1 GHz build's. The Liberty models of the grades differ.

5. The grades side by side
==========================

Figures from each build's sign-off run, the power split and drop of the
1.2 GHz grade from the ``--only power,ir,goals`` run after ``e19c9ad``.

===============================  ======================  ======================
Figure                           1.1 GHz grade           1.2 GHz grade
===============================  ======================  ======================
Setup, func, SS                  +8.5 ps                 -12.0 ps (10 ends)
Setup, func, FF                  +144.2 ps               +151.5 ps
Hold, func, SS                   +16.8 ps                +28.5 ps
Hold, func, FF                   +7.7 ps                 +8.5 ps
Setup, shift, SS                 +1316.2 ps              +1612.1 ps
Slew                             met                     29 pins of one net
Cells, LVT, SLVT                 96,631, 41.6 %, 3.0 %   98,679, 40.3 %, 7.2 %
Cell area (um2)                  12,367.8                12,555.4
Starting utilization             54.18 %                 54.58 %
Routed wire (um)                 679,286                 667,167
Vias                             941,694                 949,583
Power at the workload (mW)       98.08                   107.34
Power, clock                     11.88                   12.91
Power, sequential                12.05                   13.09
Power, combinational             10.08                   11.50
Power, SRAMs                     64.06                   69.84
Power, leakage                   1.250                   1.292
Static drop, VDD and VSS         1.45 %, 1.24 %          2.28 %, 1.35 %
Clock skew                       70.5 ps                 73.4 ps
Port skew                        44.5 ps                 47.8 ps
clk mean arrival SS, TT, FF      345.3, 254.6, 204.4 ps  320.4, 237.8, 192.8 ps
cfg_clk mean arrival SS, TT, FF  368.7, 260.8, 199.5 ps  353.6, 250.2, 191.6 ps
Hold buffers                     914                     823
Detailed route                   1,731 s                 2,018 s
Whole build                      8,055 s                 7,486 s
===============================  ======================  ======================

The 1.2 GHz grade's worst VDD drop lies at the north end of the tile strip,
at x 5.5 um and y 168.75 um, beside the SRAM clock buffers that the grade's
strip feed places there. The 1.1 GHz grade's was at the SRAM
``u_ref_last.g_bank[0]``.

6. Release runs
===============

``signoff run signoff/monarch_imd.toml --release`` in the 1.1 GHz clone
gave SIGNOFF PASS, 29 passed, with the release bars.

``signoff run signoff/monarch_imd_1200.toml --record`` in the 1.2 GHz
clone, at ``e19c9ad`` on the same final database, wrote the grade's 19
figures to ``runs/signoff.csv`` under ``monarch_imd_1200`` and gave:

.. code-block:: text

   SIGNOFF FAIL monarch_imd_1200 (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

With the workload at the grade's period, power, ir and goals passed, and
only setup and slew failed. The rows hold the failing build's figures
(setup -0.012 ns among them), so they must be written again once the
grade passes. ``signoff run --release`` of the grade was not run, since
its sign-off run fails.

The two misses then went into ``signoff/pending`` under
``monarch_imd_1200``, each with its reason, and a full ``signoff run
signoff/monarch_imd_1200.toml`` on the same final database gave:

.. code-block:: text

   SIGNOFF OPEN monarch_imd_1200 (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed on the rows written before. ``signoff run
signoff/monarch_imd.toml --release`` of the 1.1 GHz grade, run again with
those rows in place, gave SIGNOFF PASS, 29 passed.

7. What stays open
==================

* Setup of the 1.2 GHz grade on ten tile port paths, worst -12.0 ps. The
  ECO must read its SPEF before its SDC, which changes a shared script and
  so needs the 1.1 GHz grade's ECO and sign-off built again.
* Slew on ``net11338`` of the 1.2 GHz grade, 0.363 ns against 0.32 ns.
* Starting utilization of the 1.2 GHz grade, 54.58 % against the window's
  54.5 %, after three attempts (run 15, section 5).
* The grade's ``--release`` run, and a sign-off run after the fixes.

Each fix belongs in a scripted stage on the routed database. The setup
paths need about 12 ps: with the ECO's view corrected, its threshold swaps
reach them (the path's ``AND3x1`` and ``AO21x1`` are RVT), and its hold
delay cell may be made faster if FF hold on these paths allows; their hold
slack has not been read yet. The slew needs the net split by buffers placed
and routed incrementally, as the ECO already does for hold buffers.
