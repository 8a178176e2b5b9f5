Release 1.4: ECO 3, busy until the last beat has left
=====================================================

Release 1.3's ``busy`` followed ``job_running``, so it could read low while
up to two of the job's beats still waited in the output queue behind a low
``out_ready``. ECO 3 adds a core register, ``core_busy``, that takes
``job_running | out_valid`` and drives the ``busy`` synchronizer
(Specification, ECO 3). It is made in metal alone on release 1.3's routed
database, from the spare cells of ECO 2, in a root of its own (build/eco3).
The base, ECO 1 and ECO 2 stages run unchanged.

How the ECO is made
-------------------

- eco/eco3/choose.tcl finds the four places that the new wires reach by
  query, costs every spare group by its flip-flop's distance to them and to
  the nearest free-running ``core_clk`` leaf whose registers hold 13 ps at
  FF, and lists each group's three nearest such leaves.
- eco/eco3/trial.tcl takes the groups in order of cost and joins the
  flip-flop's clock pin to each candidate leaf at TT, until one keeps every
  clock pin of the leaf at or below 55 ps.
- eco/eco3/eco.tcl frees the used spares from the tie net, makes the new
  connections, estimates hold at the new endpoints and takes the wires off
  the nets that lost a pin.
- eco/eco3/route.py routes the changed nets, and the stubs of the nets that
  only gained pins, in a session read from the patched DEF with every other
  net held as special wiring. eco/eco3/splice.py encodes their wiring into
  the patched database.
- An extraction in a session of its own, then eco/eco3/eco_timing.tcl (setup
  at SS, hold at FF, both modes, and Liberty's slew and capacitance limits),
  eco/eco3/eco_slew.tcl (clock-pin slew at TT) and the arrival comparison of
  every register at SS and FF against ECO 2's final database
  (eco/eco3/arrivals.tcl, eco/eco3/compare_arrivals.py). Any miss stops the
  stage, and nothing is repaired.

The choice
----------

From build/eco3/build/flow/reports/eco/ (sources.txt, candidates.txt,
trial.txt, connections.txt):

- The sources: ``_32639_`` (``job_running``, from the inverter ``_52008_``
  of the register's QN), ``net3520`` (``out_valid``, from the inverter
  ``_52173_`` in front of the port's buffer ``output3520``), ``_00003_``
  (``job_sync.core_rst``'s QN, the core reset low), and pin B of ``_52148_``,
  the data gate in front of ``job_sync.busy_sync.first_stage``.
- Group 20 (centre 76.1, 79.9 um) costs 197.7 um: its flip-flop lies 20.4,
  128.1, 20.5 and 20.5 um from those four places and 8.1 um from
  ``position.low_carry[1]`` on the leaf ``clknet_4_11_0_core_clk_regs``.
- The leaf is free-running and its registers hold 17.1 ps at FF. The trial
  join read 34.6 ps at TT (26.9 ps extracted, 43.6 to 51.2 ps on placement
  estimates), against 55 ps.
- Used spares: ``spare_20_oai0`` (``OAI22x1``) and ``spare_20_flop0``
  (``SDFHx1``). The hold estimate on placement gave +57.3 ps at the
  flip-flop's D, +24.1 ps at its SI and +26.3 ps at the next register's SI,
  so neither delay cell nor the buffer was needed.
- The flip-flop goes into chain 2 in front of ``position.low_carry[1]``,
  which takes ``core_busy`` as its scan input. Chain 2 grows from 542 to 543
  flip-flops, so its data at ``scan_out[2]`` changes polarity.

The nets
--------

Nine nets change, each for a reason of the ECO itself. The lengths are the
routed wire of the start (ECO 2's final database) and of the stage's
database, with their pin counts.

.. list-table::
   :header-rows: 1

   * - Net
     - Why it changes
     - How it is routed
     - Start (um, pins)
     - ECO 3 (um, pins)
   * - ``net3520`` (``out_valid``)
     - A2 of the OAI22
     - kept, with a 123.9 um stub
     - 9.2, 2
     - 133.1, 3
   * - ``_00003_`` (core reset low)
     - B1 and B2 of the OAI22
     - kept, with a 15.4 um stub
     - 12.7, 11
     - 28.0, 13
   * - ``clknet_4_11_0_core_clk_regs``
     - the flip-flop's clock
     - kept, with an 8.0 um stub
     - 67.3, 8
     - 75.3, 9
   * - ``net3683`` (scan enable)
     - the flip-flop's SE
     - kept, with a 2.7 um stub
     - 27.4, 26
     - 30.1, 27
   * - ``_32639_`` (``job_running``)
     - lost the data gate's pin, gained A1 of the OAI22
     - routed again
     - 0.5, 3
     - 19.6, 3
   * - ``_00854_`` (scan stitch)
     - lost ``position.low_carry[1]/SI``, gained the flip-flop's SI
     - routed again
     - 5.8, 4
     - 12.0, 4
   * - ``spare_20_low`` (tie net)
     - lost the used spares' inputs
     - routed again
     - 16.6, 32
     - 14.8, 24
   * - ``core_busy_next_inverted``
     - new, the OAI22 into D
     - routed
     - none
     - 4.3, 2
   * - ``core_busy``
     - new, QN to the data gate and the next SI
     - routed
     - none
     - 25.7, 3

The scratch session held 37,991 nets with 765,739 shapes as special wiring,
and the detailed router ended with no violation. The stage's database has the digest ``def md5
ee7838c0931f3c45e55a1b74ecd1c2c0`` in both the development build and the
release clone, each of which built it on its own.

Clock arrivals and timing
-------------------------

From the stage's reports (timing/summary.txt, timing/slew.txt, arrivals.txt):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - ECO 3 stage
   * - Setup at SS, both modes
     - +47.9 ps
     - +47.9 ps
   * - Hold at FF, both modes
     - +10.4 ps
     - +10.4 ps
   * - ``spare_20_flop0/D``, setup at SS and hold at FF
     -
     - +641.0 ps, +54.1 ps
   * - ``spare_20_flop0/SI``, hold at FF
     -
     - +24.2 ps
   * - ``position.low_carry[1]/SI``, hold at FF
     -
     - +25.8 ps
   * - Pins over Liberty's slew or capacitance limit
     - 0
     - 0
   * - Clock-pin slew at TT, whole block
     - 53.3 ps
     - 53.3 ps
   * - Clock-pin slew at TT, joined leaf
     - 26.9 ps
     - 33.0 ps
   * - Largest arrival move off the joined leaf (4,582 registers, SS and FF)
     -
     - +0.132 ps, ``position.lane_position[0][75]`` at SS
   * - Arrival moves on the joined leaf (8 registers)
     -
     - +1.4 to +2.0 ps at SS, +1.1 to +1.6 ps at FF

::

    PASS arrivals ECO 3 stage: 4582 registers compared, largest move +0.132 ps
    at position.lane_position[0][75]$_DFF_P_/CLK (SS) outside
    clknet_4_11_0_core_clk_regs, 8 on the joined leaf

Views and masks
---------------

From the release build's ``make eco3-check-views`` (under ``make signoff``)
and ``make eco3-check-gds``:

::

    PASS lef_release: build/eco3/views/maggiore.lef is release 1.3's abstract
    byte for byte, 57553 bytes
    PASS against_release: 8 models, 3232 arcs as in release 1.3 and no new
    arc, 8 moved by more than 1 ps
    PASS gds layers eco3: layers that differ: 19/0 M1 drawing, 20/0 M2 drawing,
    21/0 V1 drawing, 25/0 V2 drawing, 30/0 M3 drawing, 35/0 V3 drawing, 40/0 M4
    drawing, 45/0 V4 drawing, 50/0 M5 drawing, 55/0 V5 drawing, 60/0 M6
    drawing; none below M1

The arcs that moved by more than 1 ps are all the ``core_clk`` to
``out_valid`` arc, in every model:

.. list-table::
   :header-rows: 1

   * - Models
     - Worst move
     - Table, load
   * - ``maggiore_ss.lib``, ``maggiore_shift_ss.lib``
     - +103.44 ps
     - cell_rise, 15 fF
   * - ``maggiore_ss_early.lib``, ``maggiore_shift_ss_early.lib``
     - +91.04 ps
     - cell_rise, 10 fF
   * - ``maggiore_ff.lib``, ``maggiore_shift_ff.lib``
     - +44.29 ps
     - cell_fall, 30 fF
   * - ``maggiore_ff_early.lib``, ``maggiore_shift_ff_early.lib``
     - +38.62 ps
     - cell_fall, 30 fF

The cause is the 124 um stub of ``net3520`` on the INVx1 ``_52173_`` in front
of the port's buffer, which drives 17.4 fF with 223 ps of slew at SS into the
buffer's input. On the database the port's path reads 539.1 ps at SS and
keeps 282.5 ps of slack against its 376 ps output delay, and hold at FF keeps
96.3 ps. At the smallest load the clock-to-output arc went from 385.6 to
487.4 ps at SS and from 228.5 to 270.6 ps at FF. No other arc moved by more
than 1 ps. The timing models stay within 0.46 to 0.55 ps of the derated
database on every arc, and the hand-off SDC reads the sign-off's slack to
0.000 ps in both modes at SS and FF, with 53 spare clock pins on their tie
nets passed over.

The GDS differs from release 1.3's on eleven layers, M1 to M6 and V1 to V5,
from 1 polygon on M6 to 105 on V2. No layer below M1 differs, and M7 to M9
are release 1.3's.

Sign-off
--------

In the release clone at commit 6e3d03a, after ``make eco3-synth eco3-final
eco3-views`` there, whose stage digests equal the development build's:

::

    SIGNOFF PASS maggiore: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS maggiore_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS maggiore_eco2: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS maggiore_eco3: 31 passed; not applicable: antenna, levels, faults

The own checks and the view checks of the four levels passed beside them
(``PASS own checks`` on the base and ECO 1, ``PASS eco2 own checks``, ``PASS
eco3 own checks``, ``PASS view checks``, ``PASS eco1 view checks``, ``PASS
eco2 view checks``, ``PASS eco3 view checks``), and the digests of the
earlier levels held before and after:

::

    PASS base unchanged: 18 files of 12 stages hold the digests recorded when their stages ran
    PASS ECO 1 unchanged: 11 files of 5 stages hold the digests recorded when their stages ran
    PASS ECO 2 unchanged: 8 files of 2 stages hold the digests recorded when their stages ran

ECO 3's own checks on the release build:

::

    PASS scan final: 9 chains, 4577 flip-flops ... 53 spare flip-flops on their tie nets
    PASS spare ties ...: 2 used spares (spare_20_flop0, spare_20_oai0) off the tie nets and driving loads
    PASS arrivals eco3: 4582 registers compared, largest move +0.132 ps ... 8 on the joined leaf
    PASS gds layers eco3: ... none below M1
    PASS eco3 own checks

Each of them rejected its damaged input, among them ``FAIL scan
damaged_used: 3 faults, chain 2 holds 542 flip-flops in the netlist, 543
stitched`` and ``FAIL arrivals damaged: 1 faults, first:
coef_read_address[0]$_DFF_P_/CLK moves +0.601 ps at SS``.

The release run of ``maggiore_eco3`` beside it gave the same verdict, and
those of the three earlier levels, run at commit 8fdf7ae, gave theirs. Its
figures: setup +47.9 ps at SS, hold +10.4 ps at FF in both modes (+18.6 ps
at SS), clock-pin slew 53.3 ps at TT, port skew 19.7 ps, worst slew 259 ps
against 320, IR drop 0.87%, power 49.391 mW of which 39.235 mW in the SRAMs,
so 10.156 mW for the block against release 1.1's goal of 11.25 mW, and 29 of
30 mutants and 19 of 20 control mutants caught. ``frozen`` passed with the
one allowed clock-tree change, and ``goals`` read 0 cells added, removed,
moved and resized and 9 nets rerouted.

The level's record rows were first written from the whole run of the second
design on the development build, which failed only ``record``. They now hold
the release run's figures, which differ from those rows by 0.001% in block
power and 0.003% in wire length.

What failed on the way
----------------------

- The first stage took the wires off every changed net, the leaf among them,
  and routed them again. The arrival comparison failed:
  ``FAIL arrivals ECO 3 stage: 32 faults, first:
  job_sync.job_word[0]$_DFF_P_/CLK moves -1.547 ps at SS``. Sixteen
  ``job_word`` registers on the ``ring_clk`` leaf ``clknet_3_6_0__33066_``
  arrived 1.53 to 1.58 ps earlier at SS and 0.97 to 0.99 ps at FF. The
  leaf's old M6 wire (79.1 to 124.9 um at y 65.9 um) ran on the track next
  to theirs (82.6 to 108.6 um), and the new route of the leaf left it, which
  took coupling off their leaf. Nets that only gain pins now keep their
  wires.
- Kept wires given straight to the router, with the new pins on the same
  net, came back with no violation and the new pins unconnected (``net4469``
  kept its 0.2 um), because the router took the net as routed. A stub net
  ending on a pin placed on the kept wiring replaced that.
- Short local nets (``core_idle``, ``net4469``) had no wire long enough to
  take a stub's pin clear of their vias, and are routed again whole when
  that happens. The leaf needed the search to slide along its wires.
- The first design took the inverted ``out_valid`` from the delay cell on the
  ``out_valid`` register's scan stitch (``hold_cts_4479``), to keep the
  134 um wire off the port's path, with two NAND2. The whole sign-off run of
  that database failed ``electrical``: ``slew/func/SS: 3 pins over; worst
  spare_20_nand0/B 0.3756 ns (at most 0.32)``. The timing round had checked
  timing only. It now also fails on Liberty's limits, and failed on that
  database (``3 pins over Liberty's slew or capacitance limit``).
- The second design took ``out_valid`` on the output port's net, after the
  port's buffer, with one OAI22. Its whole sign-off run passed 30 checks and
  failed only ``record``, for want of rows, but the view check of its timing
  model failed: ``FAIL arcs_func_ss: 12 of 3036 arcs against the derated
  database, 6 optimistic, 6 more than 3 ps pessimistic, 0 missing; first:
  out_valid output_max fall at 1 fF: model 417.13 ps, database 385.91 ps``.
  The branch had added 37 ps at SS to the port's clock-to-output arc and
  103 ps to its transition at the smallest load, which the model's single
  port net cannot describe. ``out_valid`` is now taken at the buffer's input.
- Costed by its longest wire, the choice took group 14 (75.6 um at most,
  against 128.1 um for group 20). Its three 60 um wires into the job
  synchronizer moved twelve ``ring_clk`` registers, whose leaf reads 53.3 ps
  of the 60 ps slew limit at TT: ``FAIL arrivals dev3: 12 faults, first:
  job_sync.job_word[10]$_DFF_P_/CLK moves +0.582 ps at SS``, and that leaf
  rose to 55.2 ps. The cost went back to the sum of the distances.
- The bench patch, run once on ECO 1's RTL with the old ``busy``
  (``signoff run`` on a scratch level with ECO 1's RTL and ECO 3's bench,
  ``--only design,bench``), failed as it must: ``SIGNOFF FAIL``, bench 14 of
  16, with

      BENCH FAIL stalls: ring read-back after a poll while the last beat of
      job 4 waits: expected ... busy 1 ... got ... busy 0 ... (core cycle
      21897, ring cycle 2061, 20604.941 ns)
      BENCH FAIL core_reset: ring read-back after an update at ring edge 2
      after edge k + 2 of a core reset behind the last beat of job 1:
      expected ... busy 1 ... got ... busy 0 ... (core cycle 13252, ring
      cycle 1247, 12470.207 ns)

- Mutant 12 of the first bench patch (``core_busy`` set to 1 instead of 0 in
  a core reset) survived. The core_reset run now holds a second reset for 64
  cycles and reads ``busy`` low at the fourth ring edge, which catches it.
- The four-state check's damaged RTL was copied with ``cp -r``, which copies
  a link and not its files, so on a build whose RTL folder is a link the
  check would edit the source. It now copies through links.

Open items and what was not checked
-----------------------------------

- The bench holds one waiting beat of a job, never two, reads ``busy`` at
  polls about 1.1 us apart, and places the core reset at two points, not
  swept. A lost reset on ``core_busy`` only delays its fall by one
  ``core_clk`` cycle, which the bound's third edge allows, so no run can see
  it. The third edge's value is reported, not checked, as the bound allows
  either.
- The ``out_valid`` arcs are up to 103.4 ps slower at SS. The port keeps
  282.5 ps of slack, but a top level that budgets the port tighter than the
  block's constraints must read the new models. A group nearer the output
  port brings three wires into the job synchronizer instead, which the
  arrival comparison rejected for group 14.
- The trial join takes the stub's effect from placement estimates, and the
  hold at the new endpoints is first judged on placement estimates. Both are
  judged again on the extraction after routing.
- Seven spare groups (00, 04, 05, 06, 07, 19 and 23) have no free-running
  leaf that meets the hold and slew rules (Specification, Spare groups).
- The early runs of the three ECO levels stay open on the scan-port
  multicycles of unstitched chains ('tool:' rows in signoff/pending). The
  rows of ECO 1 and ECO 2 were tried again with signoff 1.6d and are still
  needed.
- The surviving mutants' bounded checks (runs/07) were not rerun on ECO 3's
  RTL, and the DRC deck ran on 62 of the die's 308 windows, as at release
  1.3.
