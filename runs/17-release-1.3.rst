Release 1.3: ECO 2, spare cells and the removal of unused cells
===============================================================

Release 1.2 had to change base layers because the block held no spare cells,
and its netlist still held cells that drive nothing. ECO 2 puts 27 spare
groups across the standard-cell area and removes 12 such cells, on release
1.2's routed database, so that a later fix can be made in metal alone. The
function, the floorplan, the pins, the placement of every other cell and the
clock tree stay as they are. The frozen design and the base's and ECO 1's
scripts are unchanged, and ECO 2 runs in its own root, build/eco2
(Specification, ECO 2).

How the ECO is made
-------------------

- eco/eco2/eco.tcl opens ECO 1's final database, locks every start cell,
  reads ECO 1's final extraction and times both modes together.
- The sweep finds every logic cell none of whose outputs drives an input pin
  or a port, judges every cell of a pass before removing any, and repeats.
  A cell goes only where every path from, to or through its input net keeps
  3 ps over the margins (hold +13 ps at FF, setup +31 ps at SS). For a clock
  net that covers every register below it. Three passes found 17 cells.
- eco/eco2/spares.py plans the groups on the DEF of the swept database. It
  picks target points greedily until every standard cell lies within 25 um
  of a group's centre. At each point it tries the group side by side in one
  row or two abutting rows, and otherwise places the cells one by one on the
  nearest free fill. A wire over a cell's pins costs as much as 2 um of
  distance.
- The stage removes the fill under the spares, places them, ties every input
  of a group to its tie-low cell, joins the supply, and only then sets
  dont_touch. The lightened nets and the tie nets lose their wires, and the
  incremental global route, filler placement and the detailed router follow.
- eco/eco2/eco_timing.tcl times the whole block on an extraction made in a
  session of its own and stops on any endpoint under the margins. Nothing
  needed repair.

The sweep
---------

From build/eco2/build/flow/reports/eco/sweep.txt, on ECO 1's extraction:

.. list-table::
   :header-rows: 1

   * - Cell
     - Role
     - Input net
     - Hold at FF, setup at SS (ps)
     - Outcome
   * - ``_65473_`` to ``_65478_`` (six ``BUFx2``)
     - Drivers of the merged core reset copies ``core_reset[1]`` to
       ``core_reset[6]``, which load nothing
     - ``net2123``
     - +117.8, +275.0
     - removed
   * - ``_65472_`` (``BUFx2``)
     - Driver of a merged ring reset copy, which loads nothing
     - ``ring_reset[0]``
     - +76.4, +9,468
     - removed
   * - ``delaybuf_15_core_clk``, then ``delaybuf_14_core_clk``
     - Delay chain without a sink
     - ``delaynet_14_core_clk`` (no sink), then ``delaynet_16_core_clk``
       (22 sinks)
     - none, then +15.1, +159.1
     - removed
   * - ``delaybuf_7_core_clk``, then ``delaybuf_6_core_clk``
     - Delay chain without a sink
     - ``delaynet_6_core_clk``, then ``delaynet_5_core_clk`` (no sinks)
     - none
     - removed
   * - ``delaybuf_11_core_clk``
     - Delay buffer without a sink
     - ``clknet_leaf_7_core_clk`` (106 sinks)
     - +14.1, +105.7
     - removed
   * - ``delaybuf_0_core_clk``
     - Delay buffer without a sink
     - ``clknet_leaf_4_core_clk`` (1,098 sinks)
     - +10.4, +58.2
     - kept
   * - ``delaybuf_5_core_clk``
     - Head of the chain of ``delaybuf_6`` and ``delaybuf_7``
     - ``clknet_leaf_0_core_clk`` (85 sinks)
     - +10.5, +127.8
     - kept
   * - ``delaybuf_12_core_clk``, ``delaybuf_13_core_clk``
     - Delay buffers without a sink
     - ``clknet_leaf_6_core_clk`` (407), ``clknet_leaf_5_core_clk`` (414)
     - +11.7, +74.1 and +11.7, +52.1
     - kept
   * - ``delaybuf_4_core_clk``
     - Delay buffer without a sink
     - ``clknet_leaf_2_core_clk`` (117 sinks)
     - +12.1, +65.2
     - kept

So 7 of the reset-copy buffers and 5 of the 10 sinkless tree buffers went,
and 5 tree buffers stayed, because the registers below their leaves hold
only 10.4 to 12.1 ps at FF. Release 1.1's record counted nine merged reset
copies (seven on ``core_clk``, two on ``ring_clk``). The sweep found seven
buffers without a load on them: six behind the core reset's placement buffer
and one on the ring reset. The other copies drive no buffer of their own, so
there was nothing more to remove.

The spare groups
----------------

27 groups of 15 cells (405 spares). doc/spare_groups.rst, written by
eco/eco2/group_table.py from the final database, gives each group's centre,
extent, fill, wires over its pins at placement, nets changed and the nearest
``core_clk`` leaf that a spare flip-flop may join.

- The farthest standard cell, ``_57843_`` (``INVx1``), lies 24.813 um from
  the centre of group 09, against the limit of 25 um (own check
  ``eco2-check-spare-reach``).
- 10 groups sit side by side in one run of fill (groups 04, 13 and 23) or
  in two abutting runs (02, 19, 21, 22 and 24 to 26), as the plan asked.
  They lie at the south edge (02), in the east part of the region below the
  keep-out (04, 13, 21 and 22) and in the SRAM channels (19 and 23 to 26).
  The other 17 lie in the dense logic of the south band and below the
  keep-out, where no run of fill holds 3.6 um in two abutting rows. Their
  cells spread over 7 to 11 rows and 10 to 15 runs of fill, in boxes of up
  to 13.1 x 4.3 um.
- The same 10 groups had no signal wire over their pins or M2 obstructions
  at placement. The other 17 had 269 between them, 5 to 30 a group. The
  detailed router moved them: its first iteration met 266 violations, then
  158, 150 and 10, and the guides iteration ended at 0, after 25.5 minutes
  on eight threads.
- The nearest register on a ``core_clk`` leaf whose registers keep 13 ps of
  hold at FF lies within 12.4 um of 24 groups' centres. It lies 19.7, 24.4
  and 49.1 um from groups 25, 23 and 26, which sit in the SRAM channels,
  where few registers stand.

Fill and decap: 461 cells removed under the spares, 331 added by filler
placement in the gaps.

Frozen figures
--------------

From the whole run of ``maggiore_eco2`` on the development build:

.. list-table::
   :header-rows: 1

   * - Item or figure
     - Result
     - Limit or goal
   * - ports, pins, pin_order, outline
     - 0 changes
     - kept
   * - placement
     - 0 changes beyond the 12 removed cells listed under ``except``
     - kept
   * - clock_tree
     - 0 changes beyond the 54 spare flip-flops listed under ``spare_*``
     - kept
   * - ``cells_added``
     - 405
     - at most 600
   * - ``cells_removed``
     - 12
     -
   * - ``cells_moved``, ``cells_resized``
     - 0, 0
     - ``cells_moved`` 0
   * - ``nets_rerouted``
     - 128
     - at most 800

The stage took the wires off 32 nets (27 tie nets and 5 lightened nets) and
removed 12 nets that the removed cells drove. A comparison of the start's
and the final DEF (eco/eco2/changed_nets.py) finds 126 nets with other wires:
107 within 2 um of a group (1 to 10 a group), 5 lightened nets and 14
elsewhere.

Timing and power
----------------

ECO 1 from its whole run (runs/16-release-1.2), ECO 2 from the whole run of
the development build:

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1
     - ECO 2
   * - Setup at SS, func
     - +46.9 ps
     - +47.9 ps
   * - Hold at FF, func and shift
     - +10.4 ps
     - +10.4 ps
   * - Hold at SS
     - +22.8 ps
     - +18.6 ps
   * - Clock-pin slew at TT
     - 53.3 ps
     - 53.3 ps
   * - Port skew at SS
     - 19.4 ps
     - 19.7 ps
   * - Static IR drop, worst rail
     - 0.87%
     - 0.87%
   * - Power on the workload run at TT
     - 49.43 mW
     - 49.39 mW
   * - Block's own power, ``power_mw - macro_power_mw``
     - 10.190 mW
     - 10.154 mW (goal at most 11.25)
   * - Placed cells, cell area
     - 37,228, 5,147.1 um2
     - 37,621, 5,197.6 um2
   * - Registers (working)
     - 4,576
     - 4,576
   * - SLVT share
     - 0.16%
     - 0.16% (59 of 37,621)
   * - DRC, stock markers
     - 0, 30,431
     - 0, 30,478

The ECO's own timing round on its extraction read setup +47.9 ps at SS and
hold +10.4 ps at FF over the whole block, with no endpoint under the margins.

Hold at SS fell by 4.2 ps on the same path as in ECO 1, from
``position.step[0]`` to ``position.group_step[1]``. Its launch clock runs
through ``clkbuf_leaf_7_core_clk``, whose net lost ``delaybuf_11_core_clk``
and now drives only the clock gate ``position.start_position_gate``. The
sign-off's path report shows the net's load falling from 15.4 to 11.4 fF, the
buffer 0.8 ps faster and the gate's GCLK 3.3 ps faster, because its clock
input's slew fell from 24.9 to 20.7 ps. We then timed the 106 registers below
that net on both final databases (a probe in OpenROAD with the final
extraction, both modes):

.. list-table::
   :header-rows: 1

   * - Paths from or to the registers below ``clknet_leaf_7_core_clk``
     - ECO 1
     - ECO 2
   * - Worst hold at FF
     - +14.09 ps
     - +10.87 ps
   * - ``position.step[0]`` to ``position.group_step[1]``, hold at FF
     - +17.17 ps
     - +13.96 ps
   * - Worst setup at SS
     - +105.66 ps
     - +111.06 ps

So the removal moved these paths by 3.2 ps at FF, a little more than the 3 ps
that the sweep keeps over the margin. They still hold the 10 ps margin, by
0.87 ps. A tree buffer's load on a leaf that feeds a clock gate moves the
gate's output by more than the load alone would suggest, and the 3 ps rule
does not cover that with room to spare. This is listed under Open items.

The block's own power fell by 0.036 mW. The share of the removed cells and
that of the spares' leakage were not split.

Arcs against release 1.2
------------------------

``make eco2-check-views`` compares every arc of ECO 2's eight models with
release 1.2's: 3,232 arcs, none new and none missing, and 16 moved by more
than 1 ps (table in build/eco2/view_checks/against_release.tsv). The LEF is
byte for byte release 1.2's.

.. list-table::
   :header-rows: 1

   * - Arcs
     - Largest move
     - Cause
   * - ``core_rst_n`` hold, late and early SS models of both modes
     - -1.02 ps
     - Its register ``core_reset_entry`` sits on the free registers' tree,
       whose root chain (``delaynet_19`` to ``delaynet_25`` and the nets
       after ``clkbuf_regs_0_core_clk``) the detailed router moved around
       the spares. ``clkbuf_0_core_clk_regs`` switches 0.95 ps sooner, so
       the register's clock arrives 0.98 ps earlier at SS (path reports of
       both final databases).
   * - ``out_data[2]`` clock to output, SS models of both modes
     - +1.15 ps
     - The net from ``_50136_`` to the port buffer ``output3447`` was
       routed again (1.66 to 1.77 fF), which adds 0.64 and 0.35 ps in the two
       cells, and the register's clock arrives 0.16 ps later.
   * - ``scan_en`` setup against ``core_clk`` and ``ring_clk``, shift models
       at SS and FF
     - +2.8 to +3.3 ps
     - Not traced to a net. The worst path from ``scan_en`` at SS has the
       same data delay to 0.01 ps in both databases, so the move lies in the
       clock arrival of the registers that the arc takes. The ``ring_clk``
       delay nets ``delaynet_0`` to ``delaynet_2`` are among the nets that
       the router moved.

Of the 126 nets whose wires changed, 46 are clock nets (``USE CLOCK`` in the
final DEF), the tree's root and delay nets among them. Which spare or tie net
made the router move each one was not traced. The ``[frozen]`` check's
``clock_tree`` item compares cells and their connections, not wires, and
passed.

Scan chains
-----------

The chains are release 1.2's: 542, 542, 542, 543, 542, 544, 543 and 548
flip-flops on ``core_clk`` and 230 on ``ring_clk``, 4,576 in all. The scan
shift check passed on ECO 2's final netlist and passed over the 54 spare
flip-flops, each with its clock, data, scan-in and scan-enable on its group's
tie net.

What failed on the way
----------------------

- The first planner asked each group for one run of fill in one row, or two
  in abutting rows, with no M1 or M2 signal wire anywhere over the group.
  On ECO 1's final DEF that left 9,353 standard cells farther than 25 um
  from any possible group; with wires allowed over the group and only the
  run length asked, 7,891 were still out of reach. The densest bins of the
  south band hold about 490 cells per 100 um2, and their longest runs of
  fill are 2 to 4 um in one row. The planner now spreads a group there
  (Specification, ECO 2). Its first form also took 6 minutes, and the
  present one 8 seconds.
- The sweep's first run stopped at its first clock net: the database escapes
  the brackets of instance names, and the timer took the escaped name as
  another instance (STA-0349). Names are passed to the timer plain.
- ``make eco2-views`` started beside ``make eco2-group-table`` and the
  sign-off run stopped at once: two make processes wrote ECO 1's
  ``root.inputs`` at the same time. It was started again alone. ``make
  signoff`` builds the levels in one make process before it starts anything
  side by side.
- ``make eco2-check-views`` first failed the hand-off SDC check in all four
  modes and corners: "There are 54 unclocked register/latch pins". The
  slacks equalled the sign-off's to 0.000 ps. The check now passes over a
  clock pin only where it is a spare flip-flop's on its own group's tie net,
  and a netlist with one spare's clock on another group's tie net fails it.
- The base's damage scripts of the own checks stop on a ``dont_touch`` cell
  (ODB-0368), so ECO 2's own checks make their damaged copies from a copy of
  the final database without ``dont_touch``.
- The first whole sign-off run failed ``rebuilt`` (views/eco2 not yet
  committed) and ``record`` (no row for the level). The views were
  committed, and a run with ``--record`` wrote the level's rows into
  runs/signoff.csv; it gave ``SIGNOFF PASS maggiore_eco2: 30 passed; not
  applicable: antenna, levels, faults, record``.

The release build
-----------------

A clean clone of commit 6b6561e, whose build folder started empty and with
the lock folder beside it, rebuilt release 1.1 with ``make final views
digests`` and release 1.2 with ``make eco1-final eco1-views``. Every base
stage gave the DEF, guide and file digests of release 1.2's build
(runs/16-release-1.2), the global-route database included this time, with
the final database at md5 8f42fce4661d9a2e78d4764ab42d05b9, and every ECO 1
stage gave its recorded digests (final database dcbd8603a1eb2f49b736eaf3c16e3eb5).
When ECO 1's final database was written, the clone was moved to commit
411314e, which changes no input of a base or ECO 1 stage, and ``make
eco2-final eco2-views`` ran there. The ECO 2 stage met the same 266, 158,
150, 10 and 0 routing violations as the development build, wrote the same
sweep report and group plan, and its routed and final databases have the
development build's digest (1b465ee17f861572fa26dfc2846b0063, DEF
78e347997f37f3ac839272c227241765). Its five committed views came out byte
for byte the same, so every ECO 2 figure above holds for the release build.

The release runs of the base and ECO 1 ran while ECO 2 was being built, and
``make signoff`` and ECO 2's release run ran side by side once it was built,
all on the same databases.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff lock``
     - ``LOCK PASS``
   * - ``signoff run signoff/maggiore.toml --release``
     - ``SIGNOFF PASS maggiore: 30 passed; not applicable: frozen, antenna,
       levels, faults``
   * - ``signoff run signoff/maggiore_eco1.toml --release``
     - ``SIGNOFF PASS maggiore_eco1: 31 passed; not applicable: antenna,
       levels, faults``
   * - ``signoff run signoff/maggiore_eco2.toml --release``
     - ``SIGNOFF PASS maggiore_eco2: 31 passed; not applicable: antenna,
       levels, faults``
   * - ``make signoff``, sign-off runs
     - ``SIGNOFF PASS maggiore: 30 passed; not applicable: frozen, antenna,
       levels, faults``, ``SIGNOFF PASS maggiore_eco1: 31 passed; not
       applicable: antenna, levels, faults`` and ``SIGNOFF PASS
       maggiore_eco2: 31 passed; not applicable: antenna, levels, faults``
   * - ``make signoff``, own checks
     - ``PASS own checks`` on the base and ECO 1, ``PASS eco2 own checks``
       (the base's checks on ECO 2's files, ``PASS scan final: 9 chains,
       4576 flip-flops ... 54 spare flip-flops on their tie nets``, spare
       ties, spare reach and unloaded cells, each rejecting its damaged copy)
   * - ``make signoff``, digests
     - ``PASS base unchanged: 18 files of 12 stages hold the digests recorded
       when their stages ran`` and ``PASS ECO 1 unchanged: 11 files of 5
       stages hold the digests recorded when their stages ran``, before the
       three levels' checks and again after them
   * - ``make signoff``, view checks
     - ``PASS view checks`` on the three levels' views, ``PASS eco1 view
       checks`` and ``PASS eco2 view checks``, whose comparison read
       ``PASS against_release: 8 models, 3232 arcs as in release 1.2 and no
       new arc, 16 moved by more than 1 ps``; ``PASS cones finds the damaged
       register``

Open items and weaknesses
-------------------------

- 17 of the 27 groups are spread over 7 to 11 rows in the dense logic,
  against the plan's one or two abutting runs of fill, and 269 wires lay over
  their pins until the router moved them.
- The sweep kept 5 delay buffers without a sink, because the registers below
  their leaves hold less than 13 ps at FF.
- Removing ``delaybuf_11_core_clk`` moved the paths below its leaf by 3.2 ps
  at FF, a little more than the 3 ps that the sweep keeps over the margin;
  they hold +10.87 ps. The rule does not foresee the clock gate's slew
  sensitivity.
- The router moved the wires of 46 clock nets, which spare moved each was not
  traced, and the cause of the ``scan_en`` setup moves of 2.8 to 3.3 ps in
  the shift models was not traced to a net.
- The nearest qualifying ``core_clk`` leaf lies 19.7 to 49.1 um from groups
  25, 23 and 26.
- The farthest standard cell lies 24.813 um from a group's centre, 0.187 um
  inside the limit.
- The view checks compare arcs, not pin capacitances.
- The early sign-off of the ECO 2 level stands open on the command's fault in
  signoff/pending, as that of ECO 1 does.
- The bounded checks of the two surviving mutants were not run again; the
  RTL is ECO 1's.
