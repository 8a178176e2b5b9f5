Maggiore-IZE release notes
==========================

Releases 1.0, 1.0.1 and 1.1 build the whole block from the RTL frozen at
commit 81c9aa5. From release 1.2 on, each release is an ECO made on the
routed database of the release before it, as a sign-off level of its own.
The levels before it are rebuilt and signed off beside it, and their
databases must keep their recorded digests.

Release 1.4
-----------

Release 1.4 is release 1.3 with ECO 3. ``busy`` (read-back bit 106) now
stays high until the job has ended and its last beat has left the output
port, so a host that polls it learns when the compositor holds the whole
window (Interface, Register ring). ECO 3 is made in metal alone on release
1.3's routed database, from the spare cells of ECO 2, as its own sign-off
level ``maggiore_eco3`` (signoff/maggiore_eco3.toml, with the same locked
limits as ``maggiore``). The ports, pins, latency and rates are release
1.3's, and so is the LEF abstract. The top level takes the views of
build/eco3/views and views/eco3 (Integration notes, Release 1.4).

Commit and build
~~~~~~~~~~~~~~~~

We built release 1.4 in the clone that built release 1.3, whose build folder
started empty at commit 6b6561e (base and ECO 1) and took ECO 2 at commit
411314e, with the lock folder beside it. The clone was moved to commit
6e3d03a, which changes no input of a base, ECO 1 or ECO 2 stage, so those
stages did not run again, and ECO 3 was built there from an ECO 3 root of its
own. The base's, ECO 1's and ECO 2's digests checked before and after ECO 3
are release 1.3's, and ECO 3's stages gave the development build's digests.
The build folder of this release therefore did not start empty, because a
rebuild of the base and the two earlier ECOs takes about five hours.

The figures of the level come from the whole sign-off run of
``maggiore_eco3`` in that clone (runs/18-release-1.4).

Changes
~~~~~~~

- eco/eco3/rtl.patch adds ``core_busy``, which takes ``job_running |
  out_valid`` at each ``core_clk`` edge, is cleared by the core reset and
  drives the ``busy`` synchronizer. eco/eco3/bench.patch checks the new
  ``busy`` in the ``stalls`` and ``core_reset`` runs. The patches go on top of
  ECO 1's patched copies, and the cases are ECO 1's.
- The ECO stage (``make eco3-stage``) builds the register from group 20's
  ``spare_20_oai0`` and ``spare_20_flop0``, joins the flip-flop's clock to
  the free-running leaf ``clknet_4_11_0_core_clk_regs`` and puts it into
  chain 2, which grows to 543 flip-flops. It changes nine nets, routes them
  and the stubs of the nets that keep their wires in a session with every
  other net held as special wiring, and splices their wiring in
  (Specification, ECO 3).
- The timing round compares every register's clock arrival at SS and FF with
  release 1.3's: the largest move off the joined leaf is 0.133 ps, against
  0.5 ps. Setup (+47.9 ps at SS) and hold (+10.4 ps at FF) are release 1.3's.
- ``[frozen]`` keeps ports, pins, pin order, outline, base layers and clock
  tree, with ``spare_20_flop0`` listed. The ECO added, removed, moved and
  resized no cell, and rerouted 9 nets (at most 60).
- Only M1 to M6 and V1 to V5 differ from release 1.3's GDS (Integration
  notes, Mask order).
- The ``out_valid`` arcs of the functional models are slower by up to
  103.4 ps at SS, because the ECO's wire to group 20 hangs on the inverter in
  front of the port's buffer. The port keeps 282.5 ps of slack against its
  376 ps output delay. No other arc moved by more than 1 ps.
- doc/spare_groups.rst now names each listed leaf's clock gate, gives each
  group's nearest free-running leaf that meets the hold and trial-slew rules
  and marks the spares that ECO 3 used. Seven groups have no such leaf.
- The README is short again, and the release history moved here.

The make rules of ECO 3 run in build/eco3:

- ``make eco3-stage``, ``make eco3-final`` and ``make eco3-views``, as for ECO
  2. ``make spare-group-table`` writes doc/spare_groups.rst.
- ``make eco3-own-checks`` runs the base's own checks on ECO 3's files, the
  spare ties with the used spares listed, the clock-arrival comparison and
  the GDS layer comparison. ``make eco3-check-views`` compares the abstract
  and every arc with release 1.3's.
- CI runs the ECO 3 level's function checks, with bench, coverage and
  mutants (``make eco3-function``), and its early sign-off on the patched
  RTL's netlist (``make eco3-early``).
- ``make signoff`` builds the four levels, runs the four sign-offs and the
  four levels' own checks side by side, then the four levels' view checks,
  and hashes the base's, ECO 1's and ECO 2's databases before and after
  (``make base-unchanged eco1-unchanged eco2-unchanged``).

Verdicts
~~~~~~~~

In the release clone at commit 6e3d03a (the three earlier levels' release
runs at commit 8fdf7ae, which changes no input of theirs):

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff``
     - ``SIGNOFF PASS maggiore: 30 passed; not applicable: frozen, antenna,
       levels, faults``, ``SIGNOFF PASS maggiore_eco1: 31 passed; not
       applicable: antenna, levels, faults``, ``SIGNOFF PASS maggiore_eco2:
       31 passed; not applicable: antenna, levels, faults`` and ``SIGNOFF
       PASS maggiore_eco3: 31 passed; not applicable: antenna, levels,
       faults``. ``PASS own checks`` on the base and ECO 1, ``PASS eco2 own
       checks`` and ``PASS eco3 own checks``. ``PASS view checks`` on all
       four levels, ``PASS eco1 view checks``, ``PASS eco2 view checks`` and
       ``PASS eco3 view checks``. ``PASS base unchanged``, ``PASS ECO 1
       unchanged`` and ``PASS ECO 2 unchanged`` before and after ECO 3's
       checks.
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
   * - ``signoff run signoff/maggiore_eco3.toml --release``
     - ``SIGNOFF PASS maggiore_eco3: 31 passed; not applicable: antenna,
       levels, faults``

ECO 3 targets
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Cells added, removed, moved, resized
     - 0 each (goals)
     - 0, 0, 0, 0
     - signoff frozen, goals
   * - Nets rerouted
     - at most 60 (goal)
     - 9, each a net of the change
     - signoff goals, runs/18-release-1.4
   * - Ports, pins, pin order, outline, base layers, clock tree of release 1.3
     - kept
     - kept, with ``spare_20_flop0`` listed
     - signoff frozen
   * - Clock arrival of every register off the joined leaf, SS and FF
     - within 0.5 ps of release 1.3's
     - +0.132 ps at most
     - eco3-stage, eco3-check-arrivals
   * - Joined leaf's clock-pin slew at TT
     - at most 55 ps
     - 33.0 ps
     - eco3-stage
   * - Spare ties
     - only the listed spares off their tie nets
     - 2 used (``spare_20_flop0``, ``spare_20_oai0``), 403 tied
     - eco3-check-spare-ties
   * - GDS layers below M1
     - none differ from release 1.3's
     - none; M1 to M6 and V1 to V5 differ
     - eco3-check-gds
   * - Abstract, arcs against release 1.3
     - LEF equal, no arc new or missing, moves over 1 ps listed
     - LEF equal, 3,232 arcs, 8 moved (``out_valid`` in every model, up to 103.4 ps)
     - eco3-check-views
   * - ``busy`` bound in update edges
     - second edge reads 1, fourth reads 0
     - passed over eleven leave phases, with a core reset and a queued go
     - bench runs stalls and core_reset

Pending rows
~~~~~~~~~~~~

A third row stands in signoff/pending, for the early run of the ECO 3 level,
for the same reason as the two rows of release 1.3. Those two rows were tried
again with signoff 1.6d, and their early runs still leave the exceptions
check open. The whole runs pass it on every level.

Open items at release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

- The bench holds one waiting beat of a job, reads ``busy`` at polls about
  1.1 us apart, and cannot see a lost reset on ``core_busy``, which the
  bound's third edge allows (runs/18-release-1.4).
- The ``out_valid`` arcs are up to 103.4 ps slower at SS, with 282.5 ps of
  slack left at the port (Integration notes, Release 1.4).
- Seven spare groups have no free-running leaf that meets ECO 3's hold and
  slew rules (Specification, Spare groups).
- The trial join and the first hold estimate rest on placement estimates,
  which the extraction after routing checks again.
- The release build reused the build folder of release 1.3's clean build,
  whose base, ECO 1 and ECO 2 stages did not run again.
- The open items of release 1.3 below still stand.


Release 1.3
-----------

Release 1.3 is release 1.2 with ECO 2. It puts 27 groups of spare cells
across the standard-cell area, so that a later fix can be made in metal
alone, and removes 12 cells that drove nothing. ECO 2 is made on release
1.2's routed database as its own sign-off level ``maggiore_eco2``
(signoff/maggiore_eco2.toml, with the same locked limits as ``maggiore``).
The function, the RTL, the ports, pins, latency and rates are release 1.2's,
and so is the LEF abstract. The top level takes the views of build/eco2/views
and views/eco2 (Integration notes, Release 1.3).

Commit and build
~~~~~~~~~~~~~~~~

We built release 1.3 in a clean clone with build/ linked to an empty folder
and the lock folder beside it. The base and ECO 1 were built at commit
6b6561e. The clone was then moved to commit 411314e, which changes no input
of a base or ECO 1 stage, and ECO 2 and the sign-off were run there. Every
base and ECO 1 stage gave release 1.2's digests, and ECO 2's stages gave
those of its development build.

The figures of the level come from the whole sign-off run of
``maggiore_eco2`` on the development build of ECO 2, whose stage digests the
release build repeated (runs/17-release-1.3).

Changes
~~~~~~~

- The frozen design and the base's and ECO 1's scripts are unchanged. ECO 2
  starts from ECO 1's final database and runs in its own root, build/eco2,
  with ECO 1's patched RTL, bench, cases and netlist.
- The ECO stage (eco/eco2/eco.tcl) sweeps the logic cells that drive no load
  or port. It removed 7 buffers of merged reset copies and 5 ``core_clk``
  delay buffers without a sink. It kept 5 delay buffers whose leaves hold
  less than 13 ps at FF, as the 3 ps rule over the hold margin asks.
- eco/eco2/spares.py plans 27 spare groups of 15 cells (two INVx1, a BUFx2,
  two NAND2x1, two NOR2x1, an AOI22x1, an OAI22x1, an XOR2x2, two HB4xp67
  delay cells, two SDFHx1 and a TIELOx1), so that every standard cell lies
  within 25 um of a group's centre. Every input of a group sits on its
  tie-low net and every output is open. dont_touch is set once the tie and
  supply connections are made. 10 groups sit side by side in one or two rows
  of fill, as planned, and the 17 in the dense logic spread over 7 to 11 rows
  (Specification, ECO 2).
- Only the lightened nets and the tie nets are routed again. The whole block
  is timed on an extraction of its own, and nothing needed repair. The frozen
  final stage and the base's view rules then run on the ECO's database.
- ``[frozen]`` keeps ports, pins, pin order, outline, placement and clock
  tree, with the removed cells and ``spare_*`` listed. The ECO added 405
  cells, removed 12, moved none and rerouted 128 nets.
- The specification lists the groups with the nearest ``core_clk`` leaf that
  a spare flip-flop may join, and says how a metal-only fix uses them
  (Specification, ECO 2, Spare groups and Metal-only change procedure).
- The routed picture doc/images/routed_eco2.png is drawn from the GDS of ECO
  2's final database (M1 to M7, runs/17-release-1.3), and
  doc/images/spares_eco2.png shows where the spare groups sit.
  doc/images/placed.png shows the placed design. No ECO moved a cell, so the
  routed pictures of releases 1.1 and 1.2 (doc/images/routed.png and
  routed_eco1.png) look the same.

Against release 1.2, setup at SS went from +46.9 ps to +47.9 ps, the block's
own power from 10.190 mW to 10.154 mW, and the placed cells from 37,228 to
37,621.

The make rules of ECO 2 run in build/eco2:

- ``make eco2-stage`` runs the ECO stage and its timing round, ``make
  eco2-final`` the frozen final stage in that root, and ``make eco2-views``
  writes the ECO's views into build/eco2/views.
- ``make eco2-group-table`` writes the group report, the nets changed around
  each group and doc/spare_groups.rst, and ``make
  doc/images/spares_eco2.png`` draws the groups.
- ``make eco2-own-checks`` runs the base's own checks on ECO 2's files and
  the checks of the spares and of the sweep. ``make eco2-check-views`` runs
  the view checks, the comparison of the abstract and of every arc with
  release 1.2's, and their failure demonstrations.
- CI runs the ECO 2 level's lock and design checks (``make eco2-function``)
  and its early sign-off on ECO 1's patched netlist (``make eco2-early``).
- ``make signoff`` builds the three levels, then runs the three sign-offs and
  the three levels' own checks side by side, then the three levels' view
  checks, and hashes the base's and ECO 1's databases before and after
  (``make base-unchanged eco1-unchanged``).

ECO 2 targets
~~~~~~~~~~~~~

These targets belong to the ECO itself. The block's targets, measured on
this level, are in the README.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Cells moved, cells added, nets rerouted
     - 0, at most 600, at most 800 (goals)
     - 0, 405, 128
     - signoff frozen, goals
   * - Ports, pins, pin order, outline, placement, clock tree of release 1.2
     - kept
     - kept, with the 12 removed cells and the 54 spare flip-flops listed
     - signoff frozen
   * - Spare groups within reach
     - every standard cell within 25 um (Manhattan) of a group's centre
     - 27 groups, farthest cell 24.813 um
     - own check eco2-check-spare-reach
   * - Spares tied and open
     - every spare input on its group's tie net, every output open,
       dont_touch
     - 405 spares in 27 groups
     - own check eco2-check-spare-ties
   * - Unloaded logic
     - none but the spares and the cells that the sweep kept
     - 5 kept, 12 removed
     - own check eco2-check-unloaded
   * - Base's and ECO 1's databases before and after ECO 2
     - the same
     - every stage's recorded digest holds before and after ECO 2
     - make base-unchanged eco1-unchanged
   * - Abstract and timing models against release 1.2's
     - the same LEF, no arc new or missing
     - LEF byte for byte release 1.2's. 3,232 arcs, none new or missing, 16
       moved by more than 1 ps (up to 3.3 ps, scan_en setup in shift),
       listed in runs/17-release-1.3
     - eco2-check-views

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff``
     - ``SIGNOFF PASS maggiore: 30 passed; not applicable: frozen, antenna,
       levels, faults``, ``SIGNOFF PASS maggiore_eco1: 31 passed; not
       applicable: antenna, levels, faults`` and ``SIGNOFF PASS
       maggiore_eco2: 31 passed; not applicable: antenna, levels, faults``.
       ``PASS own checks`` on the base and ECO 1 and ``PASS eco2 own
       checks``. ``PASS view checks`` on all three levels, ``PASS eco1 view
       checks`` and ``PASS eco2 view checks``. ``PASS base unchanged`` and
       ``PASS ECO 1 unchanged`` before and after ECO 2's checks.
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

The project's own checks and the view checks passed on all three final
databases, and the release runs ran on the same databases as ``make
signoff`` (runs/17-release-1.3).

Pending rows
~~~~~~~~~~~~

Two rows stand in signoff/pending, one for each ECO level. The early
sign-off of an ECO level, which CI runs on ECO 1's patched RTL's netlist,
fails its exceptions check. The four scan-port multicycles of the
constraints match no path on a netlist whose chains are not stitched.
``signoff help early`` says that the early run leaves that out for
unstitched chains, so the rows' reasons start with 'tool:'. The whole runs
on the routed databases judge the same exceptions, and they pass there.

Open items at release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

- The two surviving mutants are shown equivalent at what the lanes receive
  by bounded checks over one job (20 and 19 cycles, runs/07), not by an
  unbounded proof. They are the same two at the ECO level, and their checks
  were not run again on the patched RTL.
- The sign-off's DRC deck ran on 62 of the die's 308 windows. It does not
  judge the 30,431 markers (30,423 in release 1.1) that lie in rules that
  stock blocks break.
- Paths through the SRAMs, the SRAM power and the IR drop rest on the
  typical-only SRAM view and are estimates.
- The cause of the global router's variation at four threads was not found
  inside the tool. One thread removed it in every run here.
- On one thread, or from an extraction made on one thread, the second hold
  round stops with a segmentation fault in OpenSTA, so the hold rounds run on
  eight threads as in release 1.0 (runs/14-release-1.0.1).
- The timing models are characterized with 20 ps at the clock ports, and
  checked at 5, 20 and 80 ps and 1, 10 and 30 fF only.
- The clip run exceeds the bench's twelve runs, so it is an extra bench of
  the ECO level. The sign-off counts an extra bench for coverage and mutants
  but not at a release, and runs it on neither netlist. The twelve runs of
  the bench have clipped points in six of their cases, on the RTL and on
  both netlists.
- ECO 1's saturation test repeats, in new cells, the range test that the
  base's logic already holds for the value, because the ECO copies the
  patched netlist's cones and edits no start cell.
- The scan stitches of the two new output registers lengthen the outputs of
  ``out_data[3]`` and ``out_data[13]`` by up to 10.9 ps in the timing models.
  The causes of two moves of 1.0 ps (``out_valid``, ``out_ready``) were not
  traced (runs/16-release-1.2).
- The free registers sit behind seven delay buffers at the root of the tree,
  and the setup of the routed database rests on threshold swaps made after
  routing (runs/15-release-1.1). The global-route estimate no longer bounds
  the routed setup from below.
- Balancing the gates' branches takes about 20 minutes, and the gates crowd
  onto the same tree nets from one pass to the next.
- Synthesis merged the copies of each reset that the RTL asks to keep apart
  (seven on ``core_clk``, two on ``ring_clk``) into one flip-flop, leaving
  buffers with no load on the dropped copies. Release 1.0 had the same
  netlist in this respect, and the power split found it. ECO 2 removed the
  seven buffers that the sweep found on them (runs/17-release-1.3).
- 17 of ECO 2's 27 spare groups lie in the dense logic, where no run of fill
  is long enough for the plan's one or two abutting rows. Their cells spread
  over 7 to 11 rows, and the detailed router moved 269 wires that lay over
  their pins. A metal-only fix with such a group needs longer wires between
  its cells (Specification, ECO 2).
- The sweep kept 5 ``core_clk`` delay buffers without a sink, because the
  registers below their leaves hold 10.4 to 12.1 ps at FF, under the 13 ps
  that the rule asks. Removing ``delaybuf_11_core_clk`` from a leaf that
  feeds a clock gate moved the paths below it by 3.2 ps at FF, a little more
  than the rule's 3 ps. They hold +10.87 ps (runs/17-release-1.3).
- The detailed router of ECO 2 moved the wires of 46 clock nets. Timing was
  checked over the whole block, but which spare made it move each net was
  not traced, nor the cause of the 2.8 to 3.3 ps moves of the ``scan_en``
  setup arcs in the shift models.
- The nearest ``core_clk`` leaf that a spare flip-flop may join lies 19.7 to
  49.1 um from three groups in the SRAM channels (Specification, ECO 2,
  Spare groups).
- The farthest standard cell lies 24.813 um from a group's centre, against
  the limit of 25 um.
- The view checks compare arcs, not pin capacitances, so a lighter port net
  would show only through its arcs.
- The power split shares a logic cell equally among the units of its fan-out
  cone, and names a unit for about 900 flip-flops from a fixed list.

Release 1.2
-----------

Release 1.2 is commit 5721dd1. It is release 1.1 with ECO 1, which puts a
clip bit into every output point. Bit 14 of a slot, 0 until now, is set when
the point's kernel result was outside -2048 to 2047 and was saturated, and a
linear point never sets it (Interface, Jobs and Output beats). At LANES = 2
that is ``out_data[14]`` and ``out_data[62]``. Latency, rates, skid, ports,
pins, resets, the ring and the scan ports do not change. The top level takes
the views of build/eco1/views and views/eco1, and the LEF is release 1.1's
(Integration notes, Release 1.2).

Changes
~~~~~~~

The change is made as an ECO on release 1.1's routed database, as its own
sign-off level ``maggiore_eco1`` (signoff/maggiore_eco1.toml, with the same
locked limits as ``maggiore``).

- The frozen RTL, constraints, design.json and flow scripts are unchanged,
  and ``make`` rebuilds release 1.1 in build/flow. The RTL, model and bench
  changes are patches in eco/eco1 that ``make`` applies to copies in
  build/eco1, where the frozen scripts run in a root of their own.
- eco/eco1/cones.py finds every register and port whose function differs
  between release 1.1's netlist and the patched RTL's, matched by name. These
  are the two clip registers of each lane, the queue bits 14 and 62, the
  output registers of ``out_data[14]`` and ``out_data[62]``, and those two
  ports.
- The ECO stage (eco/eco1/eco.tcl) copies their cones into the routed
  database on the fill nearest to their pins, keeps every start cell locked,
  removes the two tie cells, joins each new flip-flop to a neighbouring
  bit's clock leaf and scan chain, and routes the touched nets again. Two
  timing rounds found nothing to repair. The frozen final stage and the
  base's view rules then run on the ECO's database.
- ``[frozen]`` keeps ports, pins, pin order, outline, placement and clock
  tree, with the tie cells and the new sinks listed. The ECO added 30 cells,
  moved none and rerouted 131 nets, against goals of 0 moved, at most 60
  added and at most 400 rerouted (signoff frozen, goals, runs/16-release-1.2).
  Its models add the 16 arcs of the two ports and move 72 others by more
  than 1 ps, each with its cause in runs/16-release-1.2.
- ``make signoff`` builds and signs off both levels, and the base level keeps
  release 1.1's views in views/.

On the ECO level, setup at SS is +46.9 ps, the block's own power 10.190 mW
and the placed cells 37,228.

The make rules of ECO 1 run in build/eco1, from the base's final database:

- ``make eco1-root`` applies the patches of eco/eco1 to copies there, and
  ``make eco1-synth`` runs the frozen synthesis script on the patched RTL.
- ``make eco1-stage`` runs the ECO stage and its two timing rounds, ``make
  eco1-final`` the frozen final stage in that root, and ``make eco1-views``
  writes the ECO's views into build/eco1/views.
- ``make eco1-own-checks`` and ``make eco1-check-views`` run the project's
  checks on the ECO's files, and the second also compares every arc of the
  ECO's models with release 1.1's.
- CI runs the patched model's tests and the check that tests/cases/eco1 is
  what the patched generator writes, the same function checks on the patched
  RTL and bench, and the early sign-off on the patched RTL's netlist.

Release 1.1 has now been built from an empty folder twice, in runs/15 and
runs/16. The second build gave the same DEF and guide digests at every
stage, and the same file digests at every stage but global routing, whose
database file varies in its bytes alone. The ECO's own stages were built
twice too, in the development build and the release build
(runs/16-release-1.2).

Verdicts
~~~~~~~~

On a clean clone of commit 5721dd1, with build/ linked to an empty folder:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff``
     - ``SIGNOFF PASS maggiore: 29 passed; not applicable: lock, frozen,
       antenna, levels, faults`` and ``SIGNOFF PASS maggiore_eco1: 30
       passed; not applicable: lock, antenna, levels, faults``. ``PASS own
       checks`` and ``PASS view checks`` on both levels, ``PASS eco1 view
       checks``, and ``PASS base unchanged`` before and after the ECO.
   * - ``signoff lock``
     - ``LOCK PASS``
   * - ``signoff run signoff/maggiore.toml --release``
     - ``SIGNOFF PASS maggiore: 30 passed; not applicable: frozen, antenna,
       levels, faults``
   * - ``signoff run signoff/maggiore_eco1.toml --release``
     - ``SIGNOFF PASS maggiore_eco1: 31 passed; not applicable: antenna,
       levels, faults``

Release 1.1
-----------

Release 1.1 is commit 1358904. It keeps the RTL, the outline, the floorplan
and the constraints of release 1.0.1, and takes back power and hold buffers.

Changes
~~~~~~~

- Synthesis gates every set of eight or more flip-flops with one enable
  behind an ICG, whose test enable is ``scan_en`` as on the RTL's gates. That
  puts 1,583 flip-flops behind 20 new gates, and 95% of all flip-flops behind
  a gate.
- After the clock tree is built, each scan chain is stitched again leaf by
  leaf of the tree, with the same flip-flops and the same ends.
- Each clock gate's branch is moved on the tree until its registers' mean
  arrival lies within 5 ps of the mean of all registers.
- Hold repair uses the kit's delay cells (HB1xp67 to HB4xp67), which the
  platform bars elsewhere.
- The first hold round on the routed database repairs setup to 40 ps by
  threshold swaps, and a new stage splits clock leaves whose flip-flops' slew
  reads over the limit at TT.
- ``make power-route`` judges a routed database by the sign-off's power
  check, and ideas are judged there. ``make
  power-split`` splits a sign-off power report by cell role and by unit, and
  ``make power-split-fails`` shows it rejecting a map that lacks one
  instance.

Since release 1.1 the setup slack at SS must be at least the 28 ps of
uncertainty, the hold buffers are held to at most 1,070, and the block's own
power has a goal of at most 11.25 mW.

The block's own power on the workload run at TT, ``power_mw -
macro_power_mw``, is 10.178 mW against 12.515 mW in release 1.0.1 (18.7%
less, ``power_mw`` 49.41 mW). The final database holds 974 hold buffers
against 2,130, and 37,200 cells (5,142.5 um2) against 39,876 (5,375.5 um2).
Setup at SS is +48.6 ps and hold at FF +10.0 ps. Utilization at floorplan is
53.03% (48.61% of the whole core), and DRC reported 30,423 markers in the
rules that it does not judge. runs/15-release-1.1 splits the power by cell
role and by unit and records each attempt, the failed ones too.

Verdicts
~~~~~~~~

On a clean clone of commit 1358904, with build/ linked to an empty folder
(runs/15-release-1.1):

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff``
     - ``SIGNOFF PASS maggiore: 30 passed; not applicable: frozen, antenna,
       levels, faults``, with ``PASS own checks`` and ``PASS view checks``
   * - ``signoff run signoff/maggiore.toml --release``
     - ``SIGNOFF PASS maggiore: 30 passed; not applicable: frozen, antenna,
       levels, faults``

Release 1.0.1
-------------

Release 1.0.1 is commit 518e697. It makes the flow repeat its databases and
the timing models safe. The RTL, the floorplan and the constraints did not
change.

Changes
~~~~~~~

- The flow repeats its databases from one build to the next, and every
  stage writes the md5 of its database and of the database's DEF and guides
  (``make digests``). The GDS is written without timestamps.
- The four functional models are late and early pairs with the sign-off's
  derates inside, tables over the input transition and the load, no more
  optimistic than the derated database and within 3 ps of it. ``make
  check-views`` compares every arc and rejects the models of release 1.0.
- The hand-off SDC is written for each mode and corner with its reference
  registers named, and reads without the sign-off command's library. ``make
  check-views`` times each from it in plain OpenSTA against the sign-off.
- The clock report gives the arrival at the port registers, and the
  integration notes say how the sign-off counts the SRAMs' 4 mW in power and
  IR drop.

The final database differs from release 1.0's in its routing and its hold
buffers (54 and 5 in the two rounds, against 64 and 5), so the figures moved
a little. Setup is +58.3 ps against +56.9, hold +10.0 ps against +10.1, and
the cells 39,876 against 39,886. A rebuild to GDS took 2 hours and peaked at
18 GB.

Verdicts
~~~~~~~~

On a clean clone of commit 518e697, with build/ linked to an empty folder
(runs/14-release-1.0.1):

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff``
     - ``SIGNOFF PASS maggiore: 30 passed; not applicable: frozen, antenna,
       levels, faults``, with ``PASS own checks`` and ``PASS view checks``
   * - ``signoff run signoff/maggiore.toml --release``
     - ``SIGNOFF PASS maggiore: 30 passed; not applicable: frozen, antenna,
       levels, faults``

Release 1.0
-----------

Release 1.0 is commit f834787. ``make views``
builds the hand-off views under build/views: the GDS, the LEF abstract,
Liberty models at SS and FF for func and for shift, the final netlist, the
SPEF and the SDC of each mode. The abstract and the two functional models
are also committed under views/, and every whole sign-off run checks them
against the rebuilt ones. The top-level owner's notes are in the integration
notes.

Built on another machine of this kind, release 1.0 failed ``rebuilt``,
because its global route did not repeat, and its timing models were
optimistic by 5 to 40 ps. Release 1.0.1 mends both.

Verdicts
~~~~~~~~

On commit f834787 (runs/13-signoff):

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff``
     - ``SIGNOFF PASS maggiore: 30 passed; not applicable: frozen, antenna,
       levels, faults``, with ``PASS own checks`` and ``PASS view checks``
   * - ``signoff run signoff/maggiore.toml --release``
     - ``SIGNOFF PASS maggiore: 30 passed; not applicable: frozen, antenna,
       levels, faults``
