Release 1.2: ECO 1, the clip bit
================================

The compositor cannot tell a saturated value from any other. ECO 1 puts a
clip bit into bit 14 of each output slot (Interface, Output beats and Jobs)
and is made on release 1.1's routed database, so that the floorplan, the
pins, the placement and the clock tree stay as they are. The frozen design
(RTL, constraints, design.json) and the base's flow scripts are unchanged:
``make`` rebuilds release 1.1 in build/flow, and the ECO runs in its own root,
build/eco1.

How the ECO is made
-------------------

- eco/eco1/rtl.patch adds ``p7_clipped`` and ``point_clipped`` to each lane
  and packs ``point_clipped`` into bit 14 of its slot. The frozen synthesis
  script runs on the patched copy in build/eco1, and its netlist is the ECO
  level's ``files.synth``.
- eco/eco1/cones.py simulates the start netlist (build/flow/final.v) and the
  patched one on the same 4 x 1,024 random values of the ports, flip-flop
  outputs and SRAM outputs, with ``scan_en`` low, and lists every register
  and output port whose data input, or whose clock gates' enables, take other
  values. Registers and ports are matched by name. It found exactly the eight
  new registers and the ports ``out_data[14]`` and ``out_data[62]``, and
  nothing else. The scan outputs, which the back end stitches, are left out.
  ``make eco1-cones-fails`` turns one inverter in front of
  ``coef_read_address[0]`` into a buffer, and the comparison lists that
  register. Random values find a difference but prove no equality; the
  sign-off's ``equiv`` check proves the ECO's final netlist equal to the
  patched RTL's netlist, register by register, and ``rtl`` to the patched
  RTL.
- eco/eco1/eco.tcl copies each listed cone from the patched netlist into
  release 1.1's final database. Cone cells keep their masters, buffers inside
  a cone are left out (11 of them), and each flip-flop becomes its scan twin
  under the register's own name. The port buffers of ``out_data[14]`` and
  ``out_data[62]`` stay in place and take the new inverters at their inputs,
  and their tie cells are swept.
- Each new cell is drawn to the pins that it connects and put on the run of
  fill nearest to that point. Only that fill is removed. Every start cell is
  locked for the whole stage, and filler_placement closes the gaps.
- Each new flip-flop joins the clock leaf of the nearest unchanged register
  of its clock in the patched netlist, whose registers keep at least 3 ps
  over the 10 ps hold margin at FF on the start's extraction, and enters that
  register's scan chain just ahead of its successor.
- The nets whose pins changed lose their wires and are routed again by the
  incremental global route and the detailed router. Two timing rounds follow,
  each on an extraction made in a session of its own, and check hold and
  setup at the ECO's 26 endpoints (new data and scan inputs, the scan inputs
  that follow them, the two ports). Neither round had anything to repair.
- The frozen final stage runs in build/eco1 and writes the final database,
  netlist, GDS and parasitics there, and ``make eco1-views`` writes the
  ECO's views into build/eco1/views with the base's view rules.

The patch
---------

.. list-table:: Cells added and removed by ECO 1
   :header-rows: 1

   * - Role
     - Cells
   * - Clip registers, ``lanes[i].lane.p7_clipped`` and ``point_clipped``
     - 4 SDFHx1 added
   * - Queue registers, ``output_port.second_beat[14]``, ``[62]``, and the
       output registers of ``out_data[14]``, ``[62]``
     - 4 SDFHx1 added
   * - Saturation test of the rounded sum and the linear select, lane 0
     - 7 added (AND2, AND5, OR5, NOR2, AO21, two INV)
   * - Same, lane 1
     - 7 added (AND2, AND3, AND4, OR5, OA21, two INV)
   * - Slot packing and queue multiplexers of bits 14 and 62
     - 6 added (four NOR2, two AO21)
   * - Inverters in front of the port buffers
     - 2 INVx1 added
   * - Tie cells of ``out_data[14]`` and ``out_data[62]``
     - 2 TIELOx1 removed
   * - Hold delay cells
     - none
   * - Fill and decap under the new cells
     - 54 removed, 10 added in the gaps

Fill and decap are removed only under the new cells and refilled only in the
gaps that they leave, and neither is counted by the ``[frozen]`` check. The
four cells of each lane's saturation test come from the patched netlist as
they are, so they repeat the range test that the base's own logic already
holds for the value; sharing it would have meant editing start cells.

Verification
------------

- The patched bench reads its cases from tests/cases/eco1, which the patched
  generator writes and ``make eco1-model-test`` compares with what it
  writes again. Six of the twelve existing runs have clipped points (stalls,
  kernels, coefficients, core_reset, random_1 and random_2, 399 points in
  slot 0 and 368 in slot 1), and only bits 14 and 62 of their expected beats
  changed.
- The new run ``clipping`` has 903 clipped points in slot 0 and 853 in slot
  1 over five back-to-back jobs of both kernels, with 1,275 and 1,273 linear
  points beside them and ``out_ready`` low on a random 25% of cycles. It
  passes on the patched RTL and fails on release 1.1's (job 0, point 682,
  bit 14). It is an extra bench of the level, because the bench may have
  twelve runs, so the sign-off counts it for coverage and mutants but runs it
  on neither netlist and not at a release.
- The sign-off of ``maggiore_eco1`` passed bench (12 runs), gatesim (the 12
  runs on the patched RTL's netlist and on the ECO's final netlist, 24
  items), coverage (100% of lines and branches) and mutants (29 of 30 and 19
  of 20). The two survivors are release 1.1's mutants 3 and 102, whose
  bounded checks (runs/07-surviving-mutants) were run on release 1.1's RTL
  and not again on the patched one, which differs only in the lanes and the
  output port.
- ``make eco1-own-checks`` passed on the ECO's final netlist and database:
  the scan shift through all nine chains (4,576 flip-flops, with the lengths
  of the ECO stage's chain report), the four-state reset run on the patched
  RTL, its netlist and the final netlist, the SLVT share and the keep-out, and
  each failure demonstration.

Frozen figures
--------------

From ``signoff run signoff/maggiore_eco1.toml`` on the development build of
the ECO (the same figures as the release run below):

.. list-table::
   :header-rows: 1

   * - Item or figure
     - Result
     - Limit or goal
   * - ports, pins, pin_order, outline
     - 0 changes
     - kept
   * - placement
     - 2 changes, the two tie cells, removed (listed under ``except``)
     - kept
   * - clock_tree
     - 8 changes, the new flip-flops, added as sinks (listed under
       ``except``)
     - kept
   * - ``cells_added``
     - 30
     - at most 60
   * - ``cells_removed``
     - 2
     -
   * - ``cells_moved``, ``cells_resized``
     - 0, 0
     - ``cells_moved`` 0
   * - ``nets_rerouted``
     - 131
     - at most 400

The ECO stage itself took the wires off 66 nets: the new nets, the outputs of
the start flip-flops that the cones read, the clock leaves and scan enables
that the new flip-flops joined, and the scan nets that they cut. The
detailed router changed 65 more nets around them. Its first full iteration
met 370 violations, and the guides and stubborn tiles iterations ended at 0.

Timing and power
----------------

Release 1.1 from its own whole run (runs/15-release-1.1), ECO 1 from the
whole run of the development build:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ECO 1
   * - Setup at SS, func
     - +48.6 ps
     - +46.9 ps
   * - Hold at FF, func and shift
     - +10.0 ps
     - +10.4 ps
   * - Hold at SS
     - +22.9 ps
     - +22.8 ps
   * - Setup at SS, shift
     - +754.0 ps
     - +754.1 ps
   * - Clock-pin slew at TT
     - 53.3 ps
     - 53.3 ps
   * - Port skew at SS
     - 19.7 ps
     - 19.4 ps
   * - ``core_clk`` skew at SS
     - 43.8 ps
     - 43.8 ps
   * - Static IR drop, worst rail
     - 0.87%
     - 0.87%
   * - Power on the workload run at TT
     - 49.41 mW
     - 49.43 mW
   * - Block's own power, ``power_mw - macro_power_mw``
     - 10.178 mW
     - 10.190 mW (goal at most 11.25)
   * - Placed cells, cell area
     - 37,200, 5,142.5 um2
     - 37,228, 5,147.1 um2
   * - Registers
     - 4,568
     - 4,576
   * - Wire length
     - 256,308 um
     - 256,860 um
   * - DRC, stock markers
     - 0, 30,423
     - 0, 30,431

The worst hold path at FF of the ECO's first complete run ended at
``output_port.second_beat[80]``, on the ``second_clk`` leaf that had taken
both new queue bits::

   lanes[1].lane.point_max[0]$_DFF_P_/QN  ->  _53838_/Y (NOR2x1)
   -> output_port.second_beat[80]$_DFF_P_/D     slack 9.6 ps (MET)

The leaf had held +10.0 ps in release 1.1, and its two new sinks delayed its
capture edge by 0.4 ps. The ECO stage now reads the start's extraction first
and joins a new flip-flop only to a leaf whose registers keep 3 ps over the
10 ps margin, and the queue bits went to the neighbouring leaf
(``clknet_3_5__leaf_output_port.second_clk``, +14.9 ps). Hold at FF is then
+10.4 ps, with no delay cell. After routing, the ECO's 26 endpoints read
+18.4 ps of hold at FF or more (the scan stitches 18.4 to 76.6 ps).

Arcs against release 1.1
------------------------

``make eco1-check-views`` compares every arc of the ECO's eight models with
release 1.1's. The 16 new arcs are those of ``out_data[14]`` and
``out_data[62]`` (clock to output, rise and fall, in each model). No arc went
missing, and 72 moved by more than 1 ps (table in
build/eco1/view_checks/against_base.tsv):

.. list-table::
   :header-rows: 1

   * - Pins
     - Largest move (late SS)
     - Cause
   * - ``out_data[3]``, ``out_data[13]``
     - +10.9 ps, +6.8 ps
     - Each is the register that the new ``out_data[62]`` and ``out_data[14]``
       follow in their chain, so its output net now also runs to the new
       flip-flop's scan input. Both also sit on the leaf below.
   * - ``out_data[9]``, ``[12]``, ``[18]``, ``[22]``, ``[41]``, ``[61]``,
       ``[80]``, ``[81]``
     - +1.4 to +2.8 ps
     - All on ``clknet_3_4__leaf_output_port.head_clk``, which took the two
       new output registers as sinks and now reaches its registers later.
   * - ``out_valid`` clock to output, ``out_ready`` setup
     - +1.0 ps each
     - Both registers sit on other leaves. The clock report has the
       registers of these ports 0.8 to 0.9 ps later than in release 1.1
       (below). The tree's cells are unchanged, so this points at rerouted
       tree wires, which were not traced net by net.

The LEF is byte for byte release 1.1's.

Clock arrival at the port registers, from the final stage's clock report:

.. list-table::
   :header-rows: 1

   * - Ports
     - Release 1.1, SS and FF
     - ECO 1, SS and FF
   * - ``tile_valid``, ``tile_tag``, ``tile_data``
     - 252.4 to 271.3, 155.5 to 171.1 ps
     - 253.3 to 271.3, 156.3 to 171.1 ps
   * - ``out_valid``, ``out_data`` (79 and 81 registers)
     - 253.6 to 263.2, 153.7 to 157.0 ps
     - 254.5 to 263.3, 153.8 to 157.1 ps
   * - ``out_ready``
     - 253.6, 154.4 ps
     - 254.5, 155.2 to 155.3 ps
   * - ``core_rst_n``
     - 253.6, 155.2 ps
     - 254.4, 156.0 ps
   * - ring ports
     - 172.7 to 185.0, 102.9 to 112.8 ps
     - 172.8 to 185.0, 102.9 to 112.8 ps

The hand-off SDC names the register nearest the mean arrival. The means moved
by 0.15 ps at SS and 0.1 ps at FF, and other registers were picked:
``row_prefetch.queue[5][77]`` at SS and ``position.row_before_last[3]`` at FF
for ``core_clk`` (``lanes[1].lane.p5_kernel_sum[24]`` and
``lanes[0].lane.p6_raw[22]`` in release 1.1), and ``ring.segment[96]`` and
``ring.segment[97]`` for ``ring_clk``.

Scan chains
-----------

The eight new flip-flops join chains 5 (2), 6 (1) and 7 (5), which now hold
544, 543 and 548 flip-flops. Chains 0 to 4 keep 542, 542, 542, 543 and 542,
and the ``ring_clk`` chain 230. Every stage inverts, so chains 6 and 7, which
grew by an odd count, now show the opposite polarity at their ``scan_out``,
and chain 5 keeps its own. The scan shift check takes the lengths from the
ECO stage's chain report and passed on the ECO's final netlist.

What failed on the way
----------------------

- The first ECO run stopped after 25 minutes of routing, with the database
  unwritten: the stage locked every start cell and unlocked them by name
  afterwards, and the two tie cells that the sweep had removed no longer
  existed. Only cells that still exist are unlocked now.
- The first cone difference listed the nine ``scan_out`` ports as changed,
  because the RTL ties them low and the start stitches them. They are left
  out as the ports that the back end adds or rewires.
- A hold guard of 15 ps over the margin on placement estimates, taken from the
  tile port's long nets (runs/10), put 11 delay cells on the new scan
  stitches, whose estimates read 18.5 to 24.7 ps. Those stitches are short
  nets inside one leaf, and routed they read 18.2 ps or more in that run, so
  the guard is 5 ps and no delay cell went in. ``insert_buffer`` also added a number to the
  names that it was given; the stage renames the cell and net.
- The first complete run left hold at FF at +9.6 ps, as described above.
- The early sign-off of the ECO level on its synthesized netlist fails its
  exceptions check: the four scan-port multicycles of func.sdc match no path
  on a netlist whose chains are not stitched. ``signoff help early`` says the
  early run leaves that out for unstitched chains, so the item stands in
  signoff/pending as a fault of the command, and the whole run on the routed
  database judges it (exceptions pass there).

The release build
-----------------

A clean clone of commit 82deb7e, whose build folder started empty, rebuilt
release 1.1 with ``make final views digests``. Every stage gave the DEF and
guide digests of release 1.1's own build (runs/15-release-1.1), and every
file digest but that of the global-route database, whose bytes vary with the
same DEF and guides as runs/14-release-1.0.1 found. The final database
(md5 8f42fce4661d9a2e78d4764ab42d05b9) and the five committed views came out
byte for byte the same.

While the base's views were being written, the clone was moved to commit
5721dd1, which changes no input of a base stage, and ``make eco1-final
eco1-views`` ran there. The ECO's stages gave the digests of the development
build (``eco_route``, ``eco_timing_1``, ``eco_timing_2`` and the synthesis of
the patched RTL), so every ECO figure above holds for the release build.

Verdicts
--------

On commit 5721dd1, in that clone, with nothing rebuilt after the ECO's views:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff``
     - ``SIGNOFF PASS maggiore: 29 passed; not applicable: lock, frozen,
       antenna, levels, faults`` and ``SIGNOFF PASS maggiore_eco1: 30
       passed; not applicable: lock, antenna, levels, faults``; ``PASS own
       checks`` on both levels, ``PASS view checks`` on both levels and
       ``PASS eco1 view checks``; ``PASS base unchanged: 18 files of 12
       stages hold the digests recorded when their stages ran``, before and
       after the ECO; the cone difference and the digest check each reject
       their damaged input
   * - ``signoff lock``
     - ``LOCK PASS``
   * - ``signoff run signoff/maggiore.toml --release``
     - ``SIGNOFF PASS maggiore: 30 passed; not applicable: frozen, antenna,
       levels, faults``
   * - ``signoff run signoff/maggiore_eco1.toml --release``
     - ``SIGNOFF PASS maggiore_eco1: 31 passed; not applicable: antenna, levels,
       faults``

No copy of the lock folder stood beside the clone while ``make signoff`` ran,
so its two whole runs list the lock check as not applicable. It was put in
place before ``signoff lock`` and the two release runs, which passed the
lock check. A first release run of the base, made before it was in place,
gave ``SIGNOFF PASS maggiore: 29 passed; not applicable: lock, frozen,
antenna, levels, faults`` and was made again. The figures of the release
build equal those of the development build in every table above.

Open items and weaknesses
-------------------------

- The cone difference rests on random values; it is the ``equiv`` check that
  proves the result.
- The clip run is an extra bench, so no netlist runs it and a release does
  not count it; six of the twelve runs carry clipped points instead.
- The ECO's saturation test repeats the range test that the base's logic
  already has, because the ECO copies the patched cones and edits no start
  cell.
- Two arcs moved by 1.0 ps for a reason that was not traced net by net.
- The early sign-off of the ECO level stands open on the tool's fault in
  signoff/pending.
- The bounded checks of the two surviving mutants were not run again on the
  patched RTL.
