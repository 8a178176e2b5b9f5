Reset, scan and four-state walk of the verification plan
========================================================

We walked the verification plan against the block's rules for resets, scan
and four-state simulation and named a run for each rule. The mapping is in the
specification, Verification plan, Reset, scan and four-state rules. Three
gaps were closed in the testbench, and the bench, coverage and mutation checks
were run again on the changed bench.

Gaps found
----------

- The power-up reset broke the order of Interface, Resets. The bench released
  ``core_rst_n`` after 8 core cycles (about 7.5 ns), while ``ring_rst_n`` was
  held for 5 ring cycles from a first ring edge between 1 and 9 ns. The core
  therefore left reset some 25 to 40 ns before the ring reset had acted, with
  the request synchronizer reading an unreset request. The bench now holds the
  ring reset for its minimum of four edges and releases the core reset only
  after the fourth low sample.
- The handshake sweeps placed a reset at 18 (core), 9 (ring) and 15 (both)
  chosen offsets from the update edge. They now place it in every core cycle
  from 2 before the update to 70 after it (73 resets in ``core_reset`` and in
  ``both_resets``), and in every ring cycle from 3 before to 8 after it (12
  resets in ``ring_reset``).
- No run was needed for the other rules. They map to existing runs, to the
  sign-off command's gate-level runs, to ``check-scan`` and ``check-xprop``,
  and to ``tests/formal/job_sync.sby``.

The bench still has twelve runs, the most that the sign-off command accepts,
so the new cases went into the existing reset runs.

Results
-------

``signoff run signoff/maggiore.toml --only bench,coverage,mutants -j 4``
on the changed bench::

   PASS  bench        16 of 16 items passed, 94 s
   PASS  coverage     3 of 3 items passed, 95 s
   PASS  mutants      2 of 2 items passed, 227 s
           note: survivor 3 (all): rtl/row_prefetch.sv:88: position.queue_start stuck at 0 ...
           note: survivor 102 (control): rtl/position.sv:116: bit 0 of a constant inverted ...
   figures: bench_sustained_rate_pct=100 bench_stalled_rate_pct=100.06 bench_latency_cycles=9
   SIGNOFF PARTIAL maggiore (not signed off): 3 passed; not run: lock, design, gatesim, ...

Coverage stayed at 448 of 448 lines and 160 of 160 branches, and the mutants
at 29 of 30 (all) and 19 of 20 (control), with the same two survivors
(runs, surviving mutants).

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles before
     - Core cycles after
     - Core resets before
     - Core resets after
   * - ``core_reset``
     - 59,765
     - 199,032
     - 22
     - 77
   * - ``ring_reset``
     - 53,639
     - 64,935
     - 0
     - 0
   * - ``both_resets``
     - 44,025
     - 192,633
     - 16
     - 74

The longest run, ``core_reset``, took 0.63 s of wall time in Verilator and
ends at 187 us of simulated time, inside the bench's watchdog of 400 us.

Not run or not covered
----------------------

- The gate-level runs (``gatesim``), which repeat the longer reset runs on the
  synthesized and final netlists from random starts, were not run here. They
  run under ``make signoff``.
- ``check-scan`` and ``check-xprop`` were not rerun, since neither the RTL nor
  the flow changed.
- The specification lists the rules that are covered less than fully: both
  resets at their minimum lengths from a random start, random starts on the
  RTL, the clock phase of the handshake sweeps, and a ring update in a reset
  cycle.
