==========================
Monarch-IMD design review
==========================

1. Findings
===========

The implementation plan was reviewed before design work by readers who had no
part in it, with only the requirements and the plan in hand. Each finding below
was shown with a concrete failing case. R1 to R14 come from the first review,
S1 to S5 from a second reading of the plan against the requirements, O1 to
O4 from a reading of the 54 % outline change against the requirements, G1
to G5 from a reading of the 1.2 GHz speed grade's plan against the
requirements, and H1 to H4 from a reading of release 1.1's RTL, grid and
shift constraints against the requirements and the interface description.
The
fix column gives what the specification now says, and the last column names the
test or run that covers it (bench runs are named by their plusargs).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Jobs of superblock n+1 reach the lanes before their tiles, or the DMA
       overwrites rows that a later job of superblock n still reads.
     - Serious
     - Framed windows. Tile command 2 marks a window complete, job headers
       carry first-of-window and last-of-window flags, beats are taken only
       while no window is held, and the window is released after the record
       of its last job.
     - Bench run ``test=framing``
   * - R2
     - At 2 lanes an all-8x8 superblock with every candidate takes 44,800
       cycles, over the 35,948 that 4K30 leaves each instance, although the
       lane-normalized goals pass.
     - Serious
     - ``LANES`` is 4 or 8, and a goal holds ``bench_superblock_cycles`` to
       35,948.
     - ``FIGURE superblock_cycles`` of ``test=workload``
   * - R3
     - In the 54 % outline only one upright SRAM fits in height, and the read
       and write wires of four banks need about 1,068 M6 tracks over 84 um,
       against about 850.
     - Serious
     - Two-row bank wall at the west edge, every bank mirrored with its pins
       east, shared write buses. Utilization at start drops to about 40 %, a
       listed miss against 54 %.
     - Floorplan trial to global route, both outlines (run records)
   * - R4
     - ``scan_en`` held constant in both modes fails the constrained check, and
       ICG cells with the test enable held at 1 leave gated registers untimed
       in shift.
     - Serious
     - ``shift`` holds only ``scan_mode``. ``scan_en`` is timed on the shift
       clock and drives every clock gate's test enable.
     - ``signoff run --early`` in both modes (CI)
   * - R5
     - A reset that falls with ``job_valid`` high lets one word transfer into
       logic that is clearing, and after a core reset in mid-job a candidate
       word is parsed as a header.
     - Serious
     - Every job word carries a header flag, and after a core reset the job
       port discards words until a first-of-window header. With S3 the
       handshake outputs clear one edge before the logic behind them.
     - Bench run ``test=core_reset``
   * - R6
     - After a core reset alone, beats lost in the write pipeline leave stale
       rows that the next job reads, and an asynchronous assertion reaches
       registers on different edges.
     - Serious
     - A core reset clears the window state, so jobs wait for a reload, and
       all logic resets on one timed edge (S3).
     - Bench run ``test=core_reset``, four-state Icarus run
   * - R7
     - A registered ``dec_ready`` sends a record twice, and AXI B and R
       responses repeat in the same way.
     - Serious
     - ``dec_ready``, ``s_axi_bready`` and ``s_axi_rready`` drive the output
       registers' load enables directly.
     - Bench runs with random back-pressure, counting records and responses
   * - R8
     - A stage filled to 780 ps misses by about 87 ps once scan clock-to-output,
       setup, clock variation and the 5 % derate are counted.
     - Serious
     - Stages are cut for about 700 ps of logic.
     - Placed timing at SS (run records)
   * - R9
     - A full-pixel candidate after a sub-pixel one reaches the residual stage
       early and mixes with its rows.
     - Moderate
     - Full-pixel candidates run both passes with identity taps, so every
       evaluation has the same latency.
     - Bench run ``test=alternate``
   * - R10
     - One radix-2 quotient needs 36 cycles for DC and AC, over the 16-cycle
       interval and the 32-cycle latency.
     - Moderate
     - Two radix-4 quotient units, and a latency budget by stage within 32
       cycles.
     - RTL assertion on the model unit's latency, ``test=workload``
   * - R11
     - About 300 ps of insertion on ``clk`` against 100 ps on ``cfg_clk`` makes
       every register-bank bit into the core need 200 ps of hold delay.
     - Moderate
     - The ``cfg_clk`` tree is built to the ``clk`` insertion, and the SDC
       carries the allowed pin skew as inter-clock uncertainty.
     - Clock tree report and FF hold in the full sign-off run
   * - R12
     - A lane enable that powers up at 0 closes its gate, so the lane
       registers never see their synchronous reset.
     - Moderate
     - Clock gates are held open during reset.
     - Four-state Icarus run
   * - R13
     - A config reset alone clears a pending BVALID or RVALID and the master
       waits forever.
     - Moderate
     - ``cfg_rst_n`` is the AXI4-Lite ARESETn, so the master is reset with it.
     - Bench run ``test=cfg_reset``
   * - R14
     - The locked cell count is twice the planned 50,000.
     - Moderate
     - No change. Synthesis settings alone move the count by half, and the
       count at first synthesis sets ``LANES`` and is reported against 50,000.
     - First synthesis (run records)
   * - S1
     - Window N is held and its last job's record is still in the model unit or
       stalled by ``dec_ready``. The first job of window N+1 sees "a window is
       held" and reads window N while the DMA is about to overwrite it.
     - Serious
     - A first-of-window job starts only on a held window that no job has used
       and whose number matches its own. After the last job of a window
       starts, no job starts until the release and a later window-complete.
     - Bench run ``test=framing`` (job of N+1 queued while the record of N
       waits on ``dec_ready``)
   * - S2
     - After a core reset alone the job stream and the window stream can stay
       one superblock apart for good, with no error reported.
     - Serious
     - Window-start command 1 carries a window number, as do first-of-window
       headers. After a reset, beats are discarded until a start and words
       until a first-of-window header. A held window older than the waiting
       job is dropped, and jobs of an older window are discarded through
       their last job.
     - Bench run ``test=core_reset``, model tests of both mismatch directions
   * - S3
     - An asynchronous clear drops ``tile_ready`` inside the DMA's setup window,
       and the flop that makes the internal reset samples the same fall and
       can go metastable. Nothing times ``rst_n``.
     - Serious
     - Assertion and release are both synchronized through two flops. The
       handshake outputs clear synchronously from the second stage, and the
       logic resets from a third flop one cycle later. No register has an
       asynchronous clear. The reset ports are bounded as asynchronous inputs
       in the SDC.
     - Bench runs ``test=core_reset`` and ``test=cfg_reset`` (cycle of the
       ready fall checked), crossings check of the sign-off run
   * - S4
     - The DMA sends window-complete and the next window's first beat on
       consecutive edges. The second beat is taken before ``tile_ready`` can
       fall and would overwrite the held window.
     - Serious
     - A two-entry input buffer keeps beats behind the complete command,
       unwritten and in order, until the window is released.
     - Bench run ``test=framing`` (DMA without pauses)
   * - S5
     - Whether a full-pixel candidate at the window edge is evaluated was left
       open, because the identity kernel's zero taps reach three columns
       outside the window.
     - Moderate
     - The window check is per axis. Without a fraction only the block's own
       pixels must lie inside, and with one also three before and four after.
       Zero-weight reads outside the window are ignored.
     - Model tests of the rule at its edges, bench run ``test=candidates``
   * - O1
     - The flow's 2.16-um grid for the core height and margin cannot build a
       623-row core, and at the old 2.16-um margin the die is 47,776
       um\ :sup:`2`, over the 47,230 um\ :sup:`2` goal.
     - Serious
     - The core is 623 rows with a 1.08-um margin, and the banks are put on
       the M4 tracks above the core edge instead of on it. The die is
       272.592 x 170.370 um (46,441 um\ :sup:`2`).
     - Global route and sign-off of runs 07 and 08 (``goals`` check)
   * - O2
     - Abutted banks fail the floorplan check's 4-um bank spacing rule,
       although the halo is a standard-cell keep-out.
     - Moderate
     - The check asks for 2 um free of cells and rows around every bank, and
       lets two banks abut, stand two halos apart, or stand one above the
       other within the row grid's remainder. Run 07's abutted banks left an
       M4 spacing violation at each north bank's lowest pin, so from run 08
       the north banks stand two M4 tracks above the south banks.
     - Floorplan check on runs 07 and 08, and its ``banks_apart`` and
       ``cell_in_halo`` failing cases
   * - O3
     - A tolerance window around 54 % can strand a netlist that grows after
       the outline is fixed.
     - Moderate
     - The netlist was settled first (register names kept through synthesis,
       port buffers), and the outline was then set once from its area.
     - Starting utilization in the floorplan check of runs 07 and 08, and its
       ``old_outline`` failing case
   * - O4
     - The narrower core loses an M9 VSS strap at the old strap offsets.
     - Moderate
     - The M8 and M9 offsets are derived from the new core width, so that
       whole VDD and VSS pairs fit.
     - ``ir`` check of runs 07 and 08
   * - G1
     - The grade's outline goal held ``die_area_um2`` to 47,230, so a
       resynthesized netlist 500 um\ :sup:`2` larger could take a 274.9 x
       171.8 um die at 54 % and pass, 2.3 um wider than the block's place on
       the SoC floorplan.
     - Serious
     - The grade's limit is 46,442 um\ :sup:`2`, the released 272.592 x
       170.370 um outline, which the grade keeps.
     - ``goals`` check of the grade's sign-off configuration, which passed
       on run 16's routed grade (46,441 um\ :sup:`2`), and the floorplan
       check, which reads the released outline
   * - G2
     - The stage budget took 65 ps for clock-to-output and setup together and
       no clock variation, which left 705 ps of logic at 833 ps.
     - Serious
     - The specification's derivation at both periods, 702 ps at 909 ps and
       629 ps at 833 ps, so the worst stages must become about 10 % faster.
     - Run 15: the first placement at 833 ps and its failing paths grouped
       by unit and cause
   * - G3
     - ``dec_ready`` has 366 ps inside the block at 833 ps to enable the 65
       output registers and the record FIFO's registers, and its path was
       among those the ECO swapped at 1.1 GHz.
     - Moderate
     - A class of its own in the grade's plan: a faster pin buffer and
       fan-out tree, and capture clocks within 41.65 ps of the mean.
     - Run 15, section 3 (-59.3 ps at global route, behind a hold delay
       cell), and run 16's sign-off, whose clocks check passed and whose
       five worst failing endpoints are tile port paths; the other five
       were not read
   * - G4
     - Release 1.1's power goal cannot hold at 1.2 GHz, since 98.49 mW scales
       to about 107 mW before any extra leakage.
     - Moderate
     - The grade's configuration has goals of its own, power at most 110 mW,
       and ``flow/hold_buffers.py`` holds it to 1,500 hold buffers. The 1.1
       GHz grade keeps its goals.
     - ``goals`` check of ``signoff/monarch_imd_1200.toml`` (107.34 mW in
       run 16) and the hold-buffer count of the grade's ``make signoff``
       (823)
   * - G5
     - The SoC's share of the 3 % static drop shrinks from about 1.5 % to
       1.4 %, since the block's drop rises from 1.45 % to about 1.6 %.
     - Moderate
     - No change to the 3 % limit per rail. The integration notes give the
       SoC's remaining share for each grade.
     - ``ir`` check of each grade (run 16: 1.45 % and 2.28 % on VDD) and
       the integration notes, which give the SoC's share for each grade
   * - H1
     - A last-of-window job is cut short by the next window's first job,
       whose header ends it. That job then starts in the still open window
       and runs, with the rest of its window, on the previous window's
       pixels.
     - Serious
     - A first-of-window job whose number differs from the open window's
       closes it as a started last-of-window job would. The window is
       released once the jobs started in it have ended, which counts in
       WINDOWS_DROPPED, and the job waits for a fresh window.
     - Bench ``test=window_cut``, which fails on release 1.1's RTL, and the
       ``framing`` case generated again from the reference model
   * - H2
     - STATUS.queued reads 1 while the only job runs, because it showed
       that the queue's head was valid, not that a complete job waited.
     - Minor
     - The bit shows a complete job that has not started.
     - Bench ``test=status_queued``, which fails on release 1.1's RTL
   * - H3
     - The block's grid reached M8 and M9, which the requirements leave to
       the SoC top's grid, and its abstract obstructed M8.
     - Serious
     - The grid ends on M7, whose straps are the supply pins. Each bank's
       M6 rows run across the core to join the wall columns. The abstract
       leaves M8 and M9 free and the supply straps open on M7.
     - ``routing`` (top supply layer), ``grid`` and ``ir`` checks of runs 17 to 19,
       and the abstract check of ``make handoff``
   * - H4
     - In shift mode the resets reach the reset logic of every register as
       data, but the shift SDC kept the functional mode's hold false path
       and 5 ns maximum delay on both reset ports, so no hold check saw a
       capture pattern that moves a reset.
     - Serious
     - Both reset ports have the tester pins' budgets in shift mode, for
       setup and hold against the clock mean, and hold is repaired there.
       The functional mode keeps its exceptions.
     - ``slack`` and ``exceptions`` checks of runs 17 to 19 in shift mode
