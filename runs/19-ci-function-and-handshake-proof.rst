CI function checks of ECO 3 and the handshake proof
===================================================

Two checks that the project relies on were weaker than our CI rule, which
runs bench, coverage and mutants on every landing. CI ran only the lock and
design checks on the ECO 3 level,
which is the level that ships as release 1.4, so its bench, coverage and
mutants ran only under ``make signoff``. The job-start handshake proof
(``tests/formal/job_sync.sby``) had no make rule at all, and its record of
pending requests was not cleared by a ring reset, so it did not check that a
go withdrawn by a ring reset never starts. Neither change touches the RTL,
the constraints or the flow's stages, so no layout run was made.

ECO 3 in CI
-----------

We ran the case on a copy of commit 590e0bd in which ``eco/eco3/rtl.patch``
takes ``core_busy <= job_running;`` (ECO 3 undone). The old rule passed it:

::

   signoff run signoff/maggiore_eco3.toml -j 4 --out ... --only lock,design    (exit 0)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 10 s
   SIGNOFF PARTIAL maggiore_eco3 (not signed off): 2 passed; not run: bench, coverage, mutants, ...

``make eco3-function`` now runs ``$(FUNCTION_CHECKS)``, as the base and ECO 1
do. On the same copy it fails in 3 min 52 s:

::

   FAIL  bench        14 of 16 items passed, 226 s
           fail run/test=stalls,seed=2: BENCH FAIL stalls: ring read-back after a poll while the
           last beat of job 4 waits: expected ... busy 1 ...
           fail run/test=core_reset,seed=8: BENCH FAIL core_reset: ring read-back after an update at
           ring edge 2 after edge k + 2 of a core reset behind the last beat of job 1: expected ... busy 1 ...
   SIGNOFF FAIL maggiore_eco3 (not signed off): 2 passed; failed: bench, coverage, mutants; ...
   make: *** [eco/eco3/eco3.mk:124: eco3-function] Error 1

On the committed patches it passes in 7 min 29 s at 4 threads:

::

   PASS  bench        16 of 16 items passed, 214 s
   PASS  coverage     3 of 3 items passed, 214 s
   PASS  mutants      2 of 2 items passed, 446 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release

The survivors are mutants 3 (``row_prefetch.sv``) and 102 (``position.sv``),
as on the base. ECO 3 changes neither file, and their bounded checks
(07-surviving-mutants) were not rerun on the patched RTL.

ECO 2 keeps the lock and design checks alone. Its configuration reads ECO 1's
design file, its limits file equals ECO 1's, and its extra bench reads ECO 1's
patched bench, so ``eco1-function`` runs the same bench, coverage and mutants.

The handshake proof
-------------------

A ring edge in reset clears the request. The core can still take it while the
fall passes the request synchronizer, so the new property allows a start for
``WITHDRAW_EDGES`` core edges after that ring edge and fails on any later one.
The window was found from the proof and two reachability runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - ``prove`` (abc pdr), ``WITHDRAW_EDGES`` = 2
     - FAIL, a start at the third core edge after the ring edge
     - 19 s
   * - ``prove`` (abc pdr), ``WITHDRAW_EDGES`` = 3
     - PASS
     - 79 s
   * - ``reach_withdraw`` (abc bmc3), a ring reset withdraws an outstanding go
     - FAIL as expected, step 44
     - 1 s
   * - ``reach_late_start`` (abc bmc3), a start at the third core edge
     - FAIL as expected, step 49
     - 1 s

The bounded check of the proof's file (smtbmc z3, 40 steps) cannot reach a
withdrawn go, which first comes at step 44. A one-off run at 60 steps passed
in 6 min 13 s. It is not in CI, because at about three times the time of the
proof it would lengthen CI's longest lane.

``make job-sync-proof`` on commit 05704ab:

::

   PASS prove: sby PASS as expected               (1 min 43 s)
   PASS bmc: sby PASS as expected                 (51 s)
   PASS reach_start: sby FAIL as expected         (step 41)
   PASS reach_lost: sby FAIL as expected          (step 60)
   PASS reach_restart: sby FAIL as expected       (step 89)
   PASS reach_withdraw: sby FAIL as expected      (step 44)
   PASS reach_late_start: sby FAIL as expected    (step 49)

``make job-sync-proof-fails`` deletes the line ``request <= 1'b0;`` of the
ring reset in a copy of ``job_sync.sv``. The proof fails in 12 s at the new
property:

::

   FAIL prove: sby FAIL, expected PASS
     failed assertion job_sync_check._witness_.check_assert_job_sync_check_sv_213_62 at job_sync_check.sv:213.9-213.28 step 53

The proof of commit 590e0bd passes the same copy (abc pdr, 57 s), which is the
gap that the property closes.

CI
--

CI now runs 15 steps in four lanes side by side (the flow through placement,
the base and ECO 1 function checks, the model tests with the ECO 3 and ECO 2
function checks, and the proof with the early sign-offs of the ECO levels).
The flow lane is the longest: placement from synthesis takes 1,018 s and its
checks and early sign-off another 154 s.

::

   ci: function (353 s)
   ci: place (1018 s)
   ci: eco1-function (439 s)
   ci: eco3-function (458 s)
   ci: job-sync-proof (174 s)
   ci: job-sync-proof-fails (14 s)
   ci: 15 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - CI on a clean clone
     - Steps
     - Time
   * - Commit 590e0bd, steps one after another
     - 13 passed, 0 failed
     - 1,077 s
   * - Commit 05704ab, four lanes
     - 15 passed, 0 failed
     - 1,180 s

Not run: ``make signoff``, since no input of a database, view or sign-off
verdict changed.
