Surviving mutants 3 and 102
===========================

The mutation check of the sign-off command catches 29 of the 30 mutants of
the all draw and 19 of the 20 of the control draw. Both bars are met, but the
two survivors were so far only said to change nothing at the ports. This record
gives the reason for each and the check that backs it.

::

   note: survivor 3 (all): rtl/row_prefetch.sv:88: position.queue_start stuck at 0 as the
         condition of 'read_limit <= 18'(segment_beats) + 18'd2;', in the logic of row_prefetch.read_limit
   note: survivor 102 (control): rtl/position.sv:116: bit 0 of a constant inverted in
         'if (rst) begin', in the logic of position.points_pending

Mutant 3, read limit never loaded
---------------------------------

``read_limit`` has no reset and is loaded at ``queue_start`` with
``segment_beats + 2``. With its enable stuck at 0 it keeps its power-up value.
The sign-off command simulates every mutant from all ones, so the limit is
262,143, above any read row that a job can reach (at most 131,073). The limit
then never stops a read.

In the frozen RTL the limit stops only reads of placeholder pairs. Rows at or
past ``segment_beats`` are never read from a macro (chip enable stays low), and
a window never selects them, because its selects are clamped to the last row
(Function and data flow, Position). Without the limit more placeholder pairs
enter the queue near the end of a segment, up to the queue's depth. No bench run can catch the mutant, since a bench cannot
set a register's power-up value. From a start of zeros it would stall every
job at its first read, so in silicon it is a real fault. The bench only sees
the all-ones start.

Mutant 102, points pending set by a core reset
----------------------------------------------

A core reset sets ``points_pending`` instead of clearing it, and the flag stays
high until the next job loads its registers. In that window no job runs, the
prefetch reader is off and the precompute chain is not ready, so no group is
issued and no beat is written. The only effect is ``lanes_active``, which
opens the stage clock gates of the lanes while no point is in flight. The
lanes then shift empty stages, and each coefficient macro sees edges with
chip enable low. The next job loads the flag and the lanes with the same
values as in the frozen RTL, and every point that it issues finds the valid
bits cleared.

Check
-----

``tests/formal/run_survivors.sh`` builds each mutant as a copy of rtl/ with
one line changed by sed, and compares it with the frozen RTL in
``tests/formal/survivors.sby``. Both copies are flattened, and the lanes and
the output port are cut off, so the check compares everything that the lanes
receive:

- ``tile_ready``, ``busy`` and ``coefficient_error`` toward the ring, the
  reset copies and ``p0_valid`` and ``p2_valid`` of both lanes, in every
  cycle;
- the coefficient write port (enable, row and data) in every cycle;
- the P0 coefficient row address of a lane while its ``p0_valid`` is set, and
  its P2 window, phase and raw count while its ``p2_valid`` is set;
- ``lanes_active`` in every cycle, or for mutant 102 in every cycle except
  those after a core reset in which no point has yet been issued and no point
  is in P0 or P2;
- the pins of the four tile macros: chip enable in every cycle, write enable
  and address while enabled, write data while writing.

The tile macros are cut out, and both copies read the same free data. That is
sound because the check holds their macro pins equal. ``job_start`` and
``job_params`` are driven as job_sync drives them (a job is taken only while
the core is idle and out of reset), with the ring's request left free. Every
register starts at 1, as in the sign-off command's simulations, which puts
the core in reset in the first cycle, and ``core_rst_n`` is free after that.
``scan_en`` is 0 and ``ring_clk`` is held. Only bit 0 of each sample and the
coefficient row address bits of a beat are free. The front end moves samples
without looking at them, so one free bit per sample is enough to show a
sample taken from the wrong place.

The check is a bounded model check with ``abc bmc3``, of 40 steps (20 core
cycles) for mutant 3 and 38 steps (19 cycles) for mutant 102. Each cycle takes
two steps with the gated clocks. That
covers a reset, a take, the job's loading and priming, a short segment written
and read, and the first groups through P0 to P2. The job's point count and
segment length are held below 32 and its start below sample 512, which changes
nothing that 20 cycles can reach. smtbmc with Yices did not get past step 33 in
ten minutes, because it must prove the two copies' identical arithmetic equal
again in every step, while ABC merges identical logic in the unrolled frames.

Two reach tasks claim
that the copies never part, and must fail, so that the bound is known to
reach each mutant's effect. For mutant 102 the copies part at step 5, right
after the first reset. For mutant 3 ``rows_captured`` parts at step 27, the
first placeholder pair past the limit, which leaves 13 steps (six cycles) in
which that pair could reach the lanes. For mutant 102 the 40-step run did not
finish its last step within 50 minutes and was stopped, so 38 steps are
committed. A second job after the first is not
reached. The same model under ``abc pdr`` ran for about 100 frames in 11
minutes on each mutant without a verdict and was stopped, so the check stays
bounded.

What the check leaves to reading the RTL:

- Every register of a lane is on its front or back clock gate, whose enable is
  ``advance | rst``, so a point's data moves with its valid bit, and the
  output port packs only slots whose valid bit is set. The data that differs
  under an invalid bit therefore never reaches ``out_data``.
- For mutant 102, the lanes' valid bits are cleared by the same reset copies
  as position, so while no point has been issued since the reset, every stage
  of the lanes is empty, whatever ``lanes_active`` does.

Demonstration
-------------

The same check must fail on edits that the bench catches. Mutant 95 inverts
``room`` in row_prefetch, and mutant 93 holds ``last_issue`` at 1 in
position. The bench's ``workload`` run catches both. The edit of ``room``
fails at step 19 on the chip enable of a tile macro, where the frozen RTL reads
the job's first pair and the edited copy does not, and the edit of
``last_issue`` fails at step 29 on ``p0_valid``, when the second group of a
job is not issued.

Results
-------

The proof tasks took 45 minutes (mutant 3, 40 steps) and 17 minutes (mutant
102, 38 steps). They were run by sby on the files of
``tests/formal/survivors.sby``, and the other four tasks by
``tests/formal/run_survivors.sh``::

   read_limit:      summary: engine_0 (abc bmc3) returned PASS      DONE (PASS, rc=0)   0:45:13
   points_pending:  summary: engine_0 (abc bmc3) returned PASS      DONE (PASS, rc=0)   0:17:10
   PASS read_limit_bad: sby FAIL as expected
     failed assertion ... survivors_check.sv:168 step 19
   PASS points_pending_bad: sby FAIL as expected
     failed assertion ... survivors_check.sv:161 step 29
   PASS read_limit_reach: sby FAIL as expected
     failed assertion ... survivors_check.sv:152 step 27
   PASS points_pending_reach: sby FAIL as expected
     failed assertion ... survivors_check.sv:153 step 5

``make survivors`` then ran the whole script, all six tasks, from the project
root. Its first run found no edited RTL in any task, because the make rule
passes a relative work folder that the script handed on to sby as it was; the
script now makes it absolute. The second run took 40 minutes, four solvers at
a time::

   PASS read_limit: sby PASS as expected
     Elapsed clock time [H:MM:SS (secs)]: 0:39:04 (2344)
   PASS points_pending: sby PASS as expected
     Elapsed clock time [H:MM:SS (secs)]: 0:14:20 (860)
   PASS read_limit_bad: sby FAIL as expected (step 19)
   PASS points_pending_bad: sby FAIL as expected (step 29)
   PASS read_limit_reach: sby FAIL as expected (step 27)
   PASS points_pending_reach: sby FAIL as expected (step 5)

.. list-table::
   :header-rows: 1

   * - Mutant
     - Before
     - After
   * - 3 (all)
     - Survived, said to change nothing at the ports
     - Survived; no bench can reach it; bounded check of 20 cycles passes
   * - 102 (control)
     - Survived, said to change nothing at the ports
     - Survived; bounded check of 19 cycles passes
   * - 95 (control), ``room`` inverted
     - Caught by ``workload``
     - The check fails
   * - 93 (control), ``last_issue`` held at 1
     - Caught by ``workload``
     - The check fails
