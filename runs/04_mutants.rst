===================================
Run 04: mutants and their survivors
===================================

1. Cause and fix
================

The first mutant draw of ``signoff run --only mutants`` caught 28 of 30
mutants over all modules but only 13 of 20 in control logic, against the bar
of 14. Two survivors were reachable from the ports:

- ``rtl/job_queue.sv``: the register snapshot of a header that lands in the
  job queue's second entry, stuck. No case wrote CONFIG while a complete job
  waited in the queue.
- ``rtl/axi_regs.sv``: ``rvalid_next`` with ``s_axi_rready`` stuck at 0, so
  that RVALID drops after one cycle. The bench did not hold the exact ready rule
  of the interface description.

The AXI case now fills the job queue with no window held, writes CONFIG, and
only then sends the third job's candidates, so its record differs if the
snapshot is wrong. The bench checks in every cycle outside reset windows that
ARREADY equals NOT RVALID and that AWREADY and WREADY are high exactly when the
slave holds no address or data and no response waits. The RTL was not
changed.

2. Result
=========

The checks before and after are shown below (``make ci-function``).

======================  ============  ============
Draw                    Before        After
======================  ============  ============
All modules (26 of 30)  28 caught     28 caught
Control (14 of 20)      13 caught     15 caught
======================  ============  ============

3. Survivors
============

The survivors of the last draw show no difference at any port with
``LANES`` = 4, for the reasons below. The tool's equivalence proof did not
finish on a design of this size, so each stays a survivor.

- ``u_ref_golden.read_stage1`` stuck at 1, and the lanes clock-gate drain in
  ``eval_sequencer`` stuck either way: each only keeps a clock gate open.
  Every register behind it that holds state loads under a valid or reset, and
  the rest are read only with their valid, so the change is to power alone.
- ``v_filter`` history shift enable stuck at 1 (lanes 0 and 2): the rows of an
  evaluation issue in consecutive cycles, every sub-pixel strip starts with
  seven rows that refill the history, and a full-pixel row weights it by zero.
  Extra shifts in idle cycles never reach a result.
- ``v_filter`` history reset lost: in two-state simulation the history is
  refilled or weighted by zero before use. The four-state Icarus run
  (``make fourstate``) fails on this mutant with X on ``dec_data``.
- ``eval_sequencer`` spacing counter bit stuck: the 16-cycle spacing binds only
  when an evaluation is shorter than 16 issue cycles, which happens only at
  ``LANES`` = 8. The bench cannot change the parameter, so this logic is
  untested at the port until an 8-lane build is made.
