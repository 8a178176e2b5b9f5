Maggiore-IZE design review
==========================

The plan was reviewed by working concrete cases through it. Findings 1 to 7
come from the plan's review and findings 8 to 11 from a second review of the
plan. Findings 12 to 17 come from the review of ECO 1's plan for release 1.2.
Its first plan put a sticky status bit in bit 111 of the ring's read-back
word, and findings 14, 15 and 17 apply to that plan alone. Findings 18 to 24
come from the review of ECO 2's plan for release 1.3. Its first plan also
opened the abstract over the keep-out, and finding 20 applies to that plan
alone. Findings 25 to 29 come from the review of ECO 3's plan for release
1.4 and are listed under ECO 3 below. Every fix is in Specification, Interface
or Integration notes, and those of the ECOs are described in Specification,
ECO 1, ECO 2 and ECO 3: busy until the last beat has left. The results of the
tests and runs named here are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - At ``LANES`` = 2, sinc, step 5/128, point ``k`` is in P1 with its row on
       the coefficient macro's output and point ``k + 1`` is in P0. ``out_ready``
       is low, so the gated stages hold, but a free-running macro reads point
       ``k + 1``'s address at the next edge and P2 later takes that row for
       point ``k``. Every stall at a changing phase corrupts one point per
       lane, and holding chip enable low gives X on the read data.
     - serious
     - The coefficient macro is clocked through the lane's P1 clock gate,
       enabled when P1 advances or a row is written, so a held stage gives
       it no edge.
     - Bench run ``stalls``, bit-exact with 25% of cycles dropped at a step
       whose phase changes every point, and a drop in the cycle after a read
   * - 2
     - With a five-row queue at step 3, ``LANES`` = 2, start 3.0, rows stay
       queued from P0 to P2 while pairs arrive, and a cycle-by-cycle trace
       gives 8 points per lane in 12 cycles, 67% of the rate. At ``LANES`` =
       3, step 8/3, all five rows are busy in every cycle.
     - serious
     - Extraction moves into P1 and reads the first three rows of an eight-row
       shifting queue, and the window waits a stage for its coefficient row.
       Specification, Throughput gives the plan's trace.
     - Bench run ``workload`` at step 3
   * - 3
     - A go raises the request at ring edge R0, the core acknowledges about
       3 ns later, and the ring drops the request 20 to 30 ns after that. A
       core reset at 8 ns ends the job after about five beats, and at 12 ns
       the core still sees the request high, starts the job again and waits
       for beats that never come. Both resets at their minimum lengths in the
       first phase also restart a cancelled job.
     - serious
     - After its reset the core takes a request only once it has seen it low.
       A request pending across a core reset is answered without the job, and
       the ring reports the go as lost.
     - Bench runs ``core_reset`` and ``both_resets``, in each phase of the
       handshake, each followed by a new job that completes
   * - 4
     - Job A has 100 beats and 20,000 points at step 1/128. Job B's
       coefficient beats arrive at cycle 200 and wait, B's go arrives at
       cycle 5,000, and A ends near cycle 10,100. B then starts, and the
       coefficient beats still waiting upstream are dropped as mid-job beats,
       so B runs on stale rows.
     - serious
     - A coefficient beat is written once the previous job's lanes have
       finished, also while the next job waits for its first sample beat.
       Only beats between a job's first and last sample beat are dropped and
       flagged.
     - Bench run ``coefficients``, with beats before and after the go of a
       waiting job and one mid-job beat that must be dropped and flagged
   * - 5
     - The 267 signal pins of each SRAM lie on its 84 um west edge. With the
       second macro of each pair mirrored, T0o and T1e both put their pins at
       x = 49.44 um and the channels face macro backs, so five of the six
       macros cannot be reached.
     - serious
     - The west macro of each pair is mirrored (``MY``) and the east one is
       left in ``R0``, so both face the channel between them.
     - Floorplan check in CI, on each macro's orientation and pin side against
       its channel
   * - 6
     - ``core_rst_n`` sampled low at edge 0 reaches the replicated stage at
       edge 1 and clears ``tile_ready`` at edge 2, so a beat can still be
       taken at edge 1. Gating the ports from the pin instead would leave
       about 20 ps (941 - 28 - 470 - 423).
     - minor
     - "In reset" means the registered reset, and Interface, Resets gives its
       delay from the pin on entry and on exit.
     - Bench runs ``core_reset`` and ``ring_reset``, with beats offered in
       every cycle around each reset edge
   * - 7
     - The utilization is 53.9% over the core less the keep-out and 49.4%
       over the whole core. Read as the whole-core figure, 54% shrinks the
       core to about 203 x 127 um, and the macro row overruns the room west of
       the keep-out by about 1 um.
     - minor
     - No change. The keep-out can hold no cells, so the placeable core is the
       right base. Specification, Floorplan says so and names 15 um channels as
       the fallback.
     - Floorplan check in CI, which reports the utilization both ways
   * - 8
     - A core reset while ``out_ready`` is low, or while the job is idle,
       cannot clear the pipeline's valid bits, because the gated stages get no
       edge. Up to nine old beats leave after the reset, and the same happens
       at power-up.
     - serious
     - The registered core reset is ORed into the enable of every clock gate.
     - Bench run ``core_reset``, with resets from random traffic with
       ``out_ready`` low throughout and with the job idle
   * - 9
     - A status read through the ring while a job request waits overwrites the
       job registers before the core has taken them.
     - serious
     - While a request is pending an update loads the status and leaves the
       job registers, and a go written then is refused (``go_refused``).
     - Bench run ``ring``, with a status poll while a job is pending
   * - 10
     - After a core reset in mid-segment, the controller goes on sending the
       old segment, and the next job takes its remaining beats as its own.
     - serious
     - The controller cancels its segment on a core reset or a lost go, and
       writes the next go only after that (Interface, Resets).
     - Bench run ``core_reset``, with a controller model that is not reset
   * - 11
     - A compositor that waits for ``out_valid`` before raising ``out_ready``
       hangs the block, since with ``out_ready`` low no stage advances and no
       beat reaches the empty output queue.
     - serious
     - ``out_ready`` must not depend on ``out_valid`` (Interface, Output flow
       control).
     - A directed section of a bench run that holds ``out_ready`` low after a
       go
   * - 12
     - An existing register or port whose function changes is not patched.
       Copying only the new registers and their cones left bit 111 at 0 after
       a clipped job. In the revised plan the same holds for ``out_data[14]``
       and ``out_data[62]``, which stay driven by their tie cells.
     - serious
     - The ECO stage takes every register and port whose function differs
       between the start netlist and ``files.synth``, matched by name, and
       replaces its cone.
     - The ``equiv`` and ``rtl`` checks of ``maggiore_eco1``, and bench run
       ``clipping``, which sees bit 14 set on a saturated point in both slots
   * - 13
     - The frozen synthesis script overwrites the base's build. Its settings
       put the flow folder at ``build/flow``, so synthesising the patched RTL
       from the project root replaces ``build/flow/synth.v``, the base level's
       ``files.synth``. A reused final stage would overwrite
       ``build/flow/final.odb``, the ``[frozen]`` start, after which the
       ``[frozen]`` check compares the ECO with itself. Make's input digests
       do not move, so nothing notices.
     - serious
     - The frozen scripts run unchanged in a root of their own under the
       build folder (``build/eco1``), and the ECO level's files point there.
     - ``make signoff``, which compares the base's stage digests before and
       after the ECO and signs off both levels in one run
   * - 14
     - In the first plan a ring reset clears the status synchronizer. After a
       clipped job, a ring reset that ends at edge ``j`` gives updates at
       ``j + 2`` and ``j + 3`` that read bit 111 as 0 while the core's flag is
       still 1, and in mid-job they read ``busy`` low while the job runs.
     - serious
     - The revised plan adds no ring status bit, so the case of bit 111 does
       not arise. The ring and its status bits are as in release 1.1, where
       the early read of ``busy`` after a ring reset stays (Interface,
       Resets).
     - Bench runs ``ring_reset`` and ``both_resets``, unchanged, on the ECO's
       RTL and netlists
   * - 15
     - In the first plan a queued go clears the previous job's flag before any
       update can read it. Job A saturates, job B's go is written while A
       runs, and ``busy`` stays high from A into B through the handshake's
       pending time, so the first read of ``busy`` low returns B's flag.
       Streaming jobs back to back is the normal use, so the flag could not
       say which window clipped.
     - serious
     - The clip bit travels with each point in its output beat (Interface,
       Output beats).
     - Bench run ``clipping``, with back-to-back jobs, both kernels,
       saturated and clean points in both slots and ``out_ready`` dropped on
       a random 25% of cycles, bit-exact against the model
   * - 16
     - The hand-off views of the two levels conflict. The arcs of the newly
       switching outputs change, so the ECO's Liberty committed over release
       1.1's would fail the base level's comparison of its views.
     - minor
     - The ECO level commits its views in a folder of its own
       (``views/eco1/``), checked by its own rebuilt entries.
     - ``make signoff``, in which both levels pass their rebuilt views in one
       run
   * - 17
     - In the first plan a core reset in mid-job races the status flag's clear
       against ``busy``, and the two-cycle ordering margin before
       ``job_running`` falls is exact.
     - minor
     - None needed. Both cases are gone with the status bit.
     - No test beyond the existing reset runs
   * - 18
     - About 60 spare ``SDFH`` flip-flops, whose clock pins sit on tie nets,
       are new instances with a clock pin. The ``[frozen]`` check's
       ``clock_tree`` item lists every such instance as a new sink, as ECO
       1's eight new flip-flops showed, so with only the removed cells under
       ``except`` the check fails.
     - serious
     - ``except`` also names ``spare_*``, with its reason, and the project's
       own check confirms that every spare's clock pin is on its group's tie
       net.
     - ``frozen`` passes on ``maggiore_eco2`` with only the removed cells and
       ``spare_*`` excepted
   * - 19
     - The project's scan shift check collects every ``SDFH`` instance of the
       final netlist and fails on any that no chain reaches ("60 scan
       flip-flops are on no chain"). Stitching the spares would not help,
       because a spare with its clock tied does not shift.
     - serious
     - The check passes over a spare flip-flop only where its clock, data,
       scan-in and scan-enable pins are all on its group's tie net.
     - ECO 2's own checks, and a copy with one spare's scan-in taken off its
       tie net, which must fail
   * - 20
     - In the first plan the abstract is opened over the keep-out. The view
       checks then fail ("M1 is open over the keep-out at 157.302 88.596
       um"), the released abstracts of releases 1.1 and 1.2 are rewritten,
       and no placement is gained, because the kit defines no OVERLAP layer
       and the top level's macro check compares bounding boxes.
     - serious
     - The abstract stays as it is. Integration notes, Release 1.3 says where
       the top level puts the PLL against the keep-out.
     - ECO 2's abstract equals release 1.2's, and the view checks pass on
       every level
   * - 21
     - Removing tree buffers and buffers without a load moves live paths,
       with hold at +10.4 ps. The input of a delay buffer without a sink
       (``BUFx12f``, 2.71 fF at FF) sits on a ``core_clk`` net balanced to
       within 5 ps. ECO 1's two new sinks on one leaf moved it by 0.4 ps and
       took a path from +10.0 to +9.6 ps. The paths that fail are unchanged
       ones, which a repair limited to the ECO's nets cannot reach.
     - serious
     - A cell is removed only where every path that the lightened net
       launches, captures or carries keeps 3 ps over the margins on the
       start's extraction. Any other cell stays and is listed with its net
       and slack.
     - The timing after routing, with hold of at least +10 ps at FF and setup
       of at least +28 ps at SS, and the record, which lists each removal
       with its net and slack
   * - 22
     - With the spares of the first plan, a register added later in metal
       cannot keep the hold margin. A spare flip-flop whose clock joins the
       nearest leaf 25 um away adds its pin and 3 to 4 fF of wire, about
       1.5 ps at ECO 1's rate, on leaves that hold within 0.5 ps of the
       margin. A metal-only change cannot add a delay cell, and the first
       plan's groups held none.
     - serious
     - Each group holds two of the kit's hold delay cells (``HB4xp67``), and a
       spare flip-flop joins a leaf whose registers keep 3 ps over the margin
       at FF.
     - The record, which gives for each group the nearest ``core_clk`` leaf
       that meets the rule and its distance
   * - 23
     - The goals on added cells and rerouted nets had no basis. ECO 1 changed
       131 nets for 30 cells, about 2.2 nets beyond its own for each new
       cell, which gives about 800 for some 400 spares, twice the planned
       400. Covering the logic takes about 31 groups of 15 cells.
     - serious
     - Each group sits in one or two abutting runs of fill with no signal
       wire over its pins on M1 or M2, and the goals are ``cells_added`` at
       most 600 and ``nets_rerouted`` at most 800. The dense logic allows
       such a group for only part of the groups, and the others are spread
       over more rows (Specification, ECO 2).
     - The goals on ``maggiore_eco2``, and the record, which gives the nets
       changed for each group
   * - 24
     - ``dont_touch`` set too early leaves the spares off the supply. The
       installed OpenROAD skips ``dont_touch`` instances in
       ``global_connect`` and refuses to connect their pins, so ``grid``
       would fail and a later metal-only change could not cut a tie.
     - minor
     - ``dont_touch`` is set after the tie connections and the supply
       connection, and the metal-only procedure clears it first.
     - ``grid`` and ``lvs`` pass on ``maggiore_eco2``

ECO 3
-----

ECO 3 makes ``busy`` cover the output queue, in metal alone with spares of
ECO 2, on release 1.3's routed database (Specification, ECO 3: busy until the
last beat has left).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 25
     - The incremental router moves clock wires outside the change, and hold
       has 0.4 ps of room. In ECO 2 the stage took the wires off 32 nets and
       126 changed, 46 of them clock nets, and ``core_reset_entry`` on the
       free-running tree was clocked 0.98 ps earlier. The same move against
       release 1.3's worst hold path (+10.4 ps at FF) leaves +9.4 ps, on a
       path that one group's buffer and two delay cells cannot reach. The
       ``[frozen]`` check's ``clock_tree`` item compares cells, not wires, and
       would not see it.
     - serious
     - The changed nets are routed in a scratch session from the DEF, with
       every other net held as special wiring, and their wires are spliced
       into the patched database. The timing round compares every register's
       clock arrival with the start's.
     - The timing round, which fails on a move over 0.5 ps outside the joined
       leaf, hold of at least +10 ps at FF in both modes, and the list of
       changed nets, which holds no clock net but the joined leaf
   * - 26
     - The goal of ``nets_rerouted`` at most 60 lies below either earlier
       ECO's collateral alone. ECO 1 touched 66 nets and the router changed
       65 more, and ECO 2 touched 32 and changed about 94 more.
     - serious
     - With the held wiring the collateral falls to nearly none, and the goal
       stays at 60.
     - ``goals`` on ``maggiore_eco3``, and the record, which splits the
       changed nets by cause
   * - 27
     - A bound of three ``ring_clk`` cycles after the last beat leaves fails
       on a correct design. The new register adds a ``core_clk`` cycle ahead
       of the synchronizer. If the first ring edge comes less than 941 ps
       after the edge at which the beat leaves, the first stage takes 1 there,
       its output falls at the third ring edge, and an update reads 1 at the
       third edge and 0 first at the fourth.
     - serious
     - The bound is stated in update edges, and Interface, Register ring
       states the base's bound at the job's end in the same form.
     - Bench run ``stalls``, which sweeps the edge at which the last beat
       leaves over eleven ``core_clk`` cycles and places updates at the
       second, third and fourth ring edges after it
   * - 28
     - A crossing entry ``core_busy`` matches nothing in the final netlist,
       because the register there is a spare.
     - minor
     - The entry names the spare's instance, ``spare_20_flop0``.
     - ``crossings`` passes on ``maggiore_eco3`` with the spare under the
       synchronizer entry
   * - 29
     - The leaf rule judged hold alone, and metal alone cannot split a leaf.
       Only 243 registers are on free-running leaves, and in release 1.1 a
       six-flop leaf read 62.9 ps at TT.
     - minor
     - The chosen leaf must also keep every clock pin at or below 55 ps at
       TT, judged by a trial join on the start's extraction.
     - The timing round at TT and the sign-off's ``clocks``
