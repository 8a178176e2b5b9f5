Release 1.1: power and hold buffers
===================================

Release 1.0.1 closed at 1.0625 GHz with 58 ps of setup to spare at SS. This
release spends that room on the block's own power and on hold buffers, with
the outline, the function and every limit of the specification kept. Its two
targets:

- the block's own power on the workload at TT, ``power_mw -
  macro_power_mw``, at most 11.25 mW, 10% below release 1.0.1's 12.52 mW. It
  is a ``[[goal]]`` of signoff/maggiore.toml, so the sign-off judges it;
- at most 1,070 hold buffers, half of release 1.0's 2,140, counted by the
  final stage's summary by stage and by what they drive.

Where the power went
--------------------

``make power-split`` splits the sign-off's power/instances.tsv by what each
cell does and by unit. A flip-flop's unit comes from its name, corrected for
the registers that Yosys named after a wire of another unit; a logic cell
takes the units of the registers, SRAM pins and ports in its fan-out cone,
shared equally when there are several (1,528 cells, 0.75 mW in release
1.0.1); a clock cell takes those of its sinks. The tables are written by
flow/scripts/power_columns.py from the splits under runs/power/, one column a
run. The first column is the final database of the clean rebuild of release
1.0.1 (14-release-1.0.1), the others are named below. Run 8 was split on its
routed database, before the hold rounds, because the sign-off's power check
needs routed wires: on a global-route database it stops with "extraction
found no routed net".

.. written by flow/scripts/power_columns.py from Release 1.0.1=runs/power/release-1.0.1-final.tsv, Run 8, routed=runs/power/run-8-route.tsv, Release 1.1=runs/power/release-1.1-final.tsv

.. list-table:: Power without the SRAMs by cell role (mW)
   :header-rows: 1

   * - Role
     - Release 1.0.1
     - Run 8, routed
     - Release 1.1
   * - Clock-tree buffers
     - 3.221
     - 2.579
     - 2.607
   * - Clock gates
     - 0.020
     - 0.038
     - 0.043
   * - Flip-flops behind a gate
     - 2.499
     - 3.157
     - 3.161
   * - Flip-flops on the free clock
     - 2.293
     - 0.180
     - 0.180
   * - Feedback multiplexers
     - 0.042
     - 0.001
     - 0.001
   * - Hold buffers
     - 0.211
     - 0.076
     - 0.062
   * - Other logic
     - 4.229
     - 4.120
     - 4.124
   * - Physical cells
     - 0.000
     - 0.000
     - 0.000
   * - Total
     - 12.515
     - 10.151
     - 10.178

.. list-table:: Power without the SRAMs by unit (mW)
   :header-rows: 1

   * - Unit
     - Release 1.0.1
     - Run 8, routed
     - Release 1.1
   * - ``tile_port``
     - 0.855
     - 0.533
     - 0.541
   * - ``tile_buffer``
     - 0.203
     - 0.193
     - 0.184
   * - ``row_prefetch``
     - 2.677
     - 1.355
     - 1.317
   * - ``position``
     - 1.141
     - 0.697
     - 0.690
   * - ``lanes[0].window_extract``
     - 0.672
     - 0.682
     - 0.681
   * - ``lanes[1].window_extract``
     - 0.709
     - 0.707
     - 0.706
   * - ``lanes[0].lane``
     - 2.754
     - 2.749
     - 2.748
   * - ``lanes[1].lane``
     - 2.724
     - 2.714
     - 2.709
   * - ``output_port``
     - 0.435
     - 0.413
     - 0.416
   * - ``ring``
     - 0.056
     - 0.049
     - 0.049
   * - ``job_sync``
     - 0.276
     - 0.040
     - 0.051
   * - ``top``
     - 0.014
     - 0.019
     - 0.085
   * - Total
     - 12.515
     - 10.151
     - 10.178

In release 1.0.1 the clock did most of it. The 361 BUFx12f of the tree took
3.22 mW, and the 4,568 flip-flops 4.79 mW, nearly all in their clock pins: a
flip-flop that holds its value still took about 0.9 uW on an ungated clock.
Each of the 1,789 flip-flops that Yosys mapped from a register with an enable
was clocked every cycle and kept its value through feedback logic. The block's
cells leaked 0.051 mW at TT (0.4%).

The release takes 2.337 mW, 18.7%, from the block's own power, and almost all
of it from the clock. The flip-flops take 1.451 mW less (4.792 to 3.341 mW),
because 1,583 of them now sit behind a gate and see a clock edge only when
their enable is set, and the clock tree 0.614 mW less, because the leaves
behind those gates stop with them. Hold buffers take 0.148 mW less, and the 31
gates 0.023 mW more. By unit, ``row_prefetch`` gives 1.359 mW (the queue's
rows shift only when a row leaves), ``position`` 0.451 mW, ``tile_port`` 0.313
mW (the second beat and the coefficient write data) and ``job_sync`` 0.225 mW
(the job parameters, loaded once a job); the lanes' datapaths, clocked
whenever their stages move, barely change. The ``top`` column holds 0.085 mW,
most of it in clock-tree delay buffers that the gates' balancing left without
a sink (10 cells, see Open items).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Start
     - Change
     - Reached
   * - 1
     - synthesis
     - clock gating in synthesis
     - global route, stopped by two faults of the flow
   * - 2
     - release 1.0.1's placed database
     - scan stitches by clock leaf
     - clock tree
   * - 3
     - release 1.0.1's placed database
     - 2, with clock buffers sized for their loads
     - clock tree
   * - 4
     - run 1's placed database
     - 1 and 2
     - clock tree
   * - 5
     - run 1's placed database
     - 4, with hold repair on the kit's delay cells
     - clock tree
   * - 6
     - run 1's placed database
     - 4, with the gates' branches balanced
     - clock tree
   * - 7
     - synthesis
     - 5, with the sized buffers of 3 and no hold repair on the clock tree
     - global route, stopped as not converging
   * - 8
     - synthesis (commit 367f78e)
     - 5
     - sign-off, failed on setup and clock slew
   * - 9
     - run 8's placed database
     - 8, with the gates' branches balanced (commit eb8ea1e)
     - global route
   * - 10
     - a clean clone of commit eb8ea1e, with an empty build folder
     - the release build: run 9, then the setup repair and the clock stage
     - sign-off

Attempts
--------

Each idea was tried first on the clock-tree stage, which runs in minutes from
a placed database, and the ones that held went into a whole run.

Clock gating in synthesis (run 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Yosys's ``clockgate`` now puts an ICGx1 in front of each set of at least
eight flip-flops with one enable, in place of their feedback multiplexers, and
the gate's test enable goes to ``scan_en`` as on the RTL's own gates, so that
shift clocks every flip-flop. It converted 1,583 flip-flops behind 20 new
gates, 19 on ``core_clk`` and one on ``ring_clk`` (``job_sync.job_word``).
Each gate is named after its register in scan_swap. The RTL did not change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Run 1
   * - Cells in Yosys's report, SRAMs included
     - 39,061
     - 37,011
   * - Synthesized area, SRAMs included (um2)
     - 13,098.8
     - 12,860.7
   * - Clock gates
     - 11
     - 31
   * - Flip-flops behind a gate
     - 2,742 (60.0%)
     - 4,325 (94.7%)
   * - Clock-tree buffers, all BUFx12f
     - 357
     - 490
   * - ``core_clk`` spread at SS before repair (ps)
     - 70.5
     - 67.6
   * - Hold buffers of the clock-tree stage, BUFx2
     - 1,361
     - 2,831

The gated branches came out between 261 and 312 ps at SS, and the rows of the
prefetch queue, each behind its own gate, feed one another directly, so the
clock-tree stage's hold repair doubled. The run then found 1,278 endpoints
under the margin at global route. It stopped twice on faults of the flow
and not of the idea, and was not routed: first on the congestion report's
path (global_route.tcl passed it inside braces, unnoticed while no overflow
report was written), then on DRT-9419 (an inverter not found among the
router's instances) after the hold buffers had been renamed inside the
incremental route. Both are fixed. Clock gating is part of every later run,
and its power shows in run 8.

Scan stitches by clock leaf (runs 2 and 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0.1 stitched its chains by placement, before the tree was built. On
its global-route database 2,706 stitches joined two flip-flops on one leaf
net of the tree, and 9 of them carried a hold buffer; 1,853 joined two
leaves, and 974 of those did. After the tree is built, each chain now keeps
its flip-flops, its first and its last, and is stitched again leaf by leaf,
in the order in which the placed chain first reached each leaf. The chain
report stays true, and ``make check-scan`` shifts the final netlist.

.. list-table::
   :header-rows: 1

   * - Clock-tree stage
     - Stitches between leaves
     - Hold buffers, BUFx2
   * - Release 1.0.1, as stitched
     - 1,853
     - 1,361
   * - Run 2, release 1.0.1 stitched by leaf
     - 405
     - 809
   * - Run 1, gated, as stitched
     - 2,565
     - 2,831
   * - Run 4, gated, stitched by leaf
     - 499
     - 1,403

Hold repair with the kit's delay cells (run 5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The platform bars every ``*xp*`` cell, the delay cells HB1xp67 to HB4xp67
among them, to ease congestion. In release 1.0.1, 430 of the 1,518 chains of
hold buffers held two to five BUFx2, at 12 ps each at FF. HB4xp67 gives 30 ps
at FF and 52 ps at SS for 1.4 times the area of a BUFx2. Hold repair now
frees the four delay cells for its own run and bars them again after it
(``repair_hold`` in hold_buffers.tcl). From run 4's database, the clock-tree
stage added 721 hold buffers, 712 of them HB4xp67, in place of 1,403 BUFx2
for the same 869 endpoints, with setup at +4.3 ps and hold at +9.8 ps on the
stage's estimate. Run 8 routed them with no violation.

Gated branches balanced (runs 6 and 9)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each gate's clock input is moved across the nets of the tree, as the flow
already did for the SRAMs' branch buffers, until its registers' mean arrival
lies within 5 ps of the mean of all registers, and a gate keeps its first net
when no other comes nearer.

.. list-table::
   :header-rows: 1

   * - Stage
     - Spread at SS (ps)
     - Spread at FF (ps)
     - Hold buffers
   * - Clock tree, run 4 (BUFx2)
     - 67.6
     - 40.1
     - 1,403
   * - Clock tree, run 6, balanced (BUFx2)
     - 39.2
     - 29.5
     - 1,283
   * - Clock tree, run 8 (HB4xp67)
     - 67.6
     - 40.1
     - 721
   * - Clock tree, run 9, balanced (HB4xp67)
     - 39.2
     - 29.5
     - 692
   * - Global route, run 8
     - 74.9
     - 51.2
     - 378 more
   * - Global route, run 9, balanced
     - 40.5
     - 33.6
     - 273 more

Balancing halved the spread of release 1.0.1's tree (61.4 ps at SS and 41.8
at FF on its global route). On the clock-tree stage it saved only 4% of the
delay cells, but at global route 480 endpoints fell under the margin in run
8 and 294 in run 9. Each move measures a branch again on a new estimate of
the whole block's parasitics, and the gates crowd onto one net and leave it
again in the next pass, so the stage took about 20 minutes longer.

Clock buffers sized for their loads (runs 3 and 7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every buffer of release 1.0.1's tree is a BUFx12f, and a leaf drives about 17
flip-flops. The tree builder was given BUFx4f, BUFx6f, BUFx8 and BUFx12f,
with BUFx4f for the leaves. From release 1.0.1's placement (run 3 against run
2) it used 151 BUFx12f and 439 BUFx4f, and OpenSTA's ``Clock`` group on the
stage's placement estimate at SS went from 3.46 to 3.23 mW, a relative figure
only. The spread at SS fell from 70.5 to 60.2 ps, but the 205 more leaves
brought 610 stitches between leaves against 405, and 1,029 hold buffers
against 809. Gating took far more from the tree (run 8) than this did, so
the buffers stay BUFx12f.

Hold repaired on the global route only (run 7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock-tree stage repairs hold on placement estimates. Run 7 left it to
the global-route stage, whose estimate reads within 3.1 ps of the extraction
for 90% of the endpoints (see Margins). That stage met 1,253 endpoints under
its margin, and its repair worked on one thread for over 50 minutes, most of
them held at -4.9 ps on ``row_prefetch.read_limit[2]``. It was stopped as not
converging, and the clock-tree stage keeps its repair. Run 7 also carried the
sized buffers, whose tree had 371 BUFx12f and 238 BUFx4f and a spread of
65.4 ps at SS.

Leakage
~~~~~~~

The workload power is taken at TT, where the block's own cells leaked
0.051 mW in release 1.0.1 (0.047 mW in 39,836 LVT cells and 0.004 mW in 40
SLVT cells) and the SRAMs 0.773 mW. An RVT swap of every LVT cell could take
at most 0.047 mW of the 1.27 mW to recover and would cost setup on every path
that it touched, so none was run. Every run stayed above 99.8% LVT by cell
count.

Margins
-------

The hold margins of runs/10 were derived again on run 8, from the endpoints
with less than 40 ps of hold slack at FF, timed on the global-route estimate
and on the extraction of the routed database:

.. list-table::
   :header-rows: 1

   * - Estimate minus extraction (ps)
     - Release 1.0.1
     - Run 8
   * - Endpoints compared
     - 6,498
     - 6,113
   * - Median
     - +1.0
     - +0.8
   * - 90th percentile
     - +3.7
     - +3.1
   * - 99th percentile
     - +13.6
     - +8.8
   * - Largest
     - +27.2
     - +27.2

The estimate still reads high, by less than before. With 15 ps at global
route, 9 of run 8's endpoints came out under the sign-off's 10 ps once
routed, one of them under zero (``lanes[0].lane.point_mode[1]`` scan input,
-3.4 ps, read at +23.9 ps on the estimate), and the two rounds on the routed
database repair those. The margins therefore stay at 10 ps on the clock-tree
stage, 15 ps at global route and 10 ps on the routed database.

Run 8's sign-off
----------------

The whole sign-off on run 8's final database, with views and record still
those of release 1.0.1, gave::

   FAIL  slack   setup/func/SS: -0.002187 ns, read_pair[8]$_SDFFE_PP0P_/QN
                 to coef_write_data[29]$_DFF_P_/D
   FAIL  clocks  slew/func/TT: 70.494 ps (at most 60),
                 job_sync.job_word[94]$_DFF_P_/CLK; 13 of 4568 pins over
   SIGNOFF FAIL maggiore (not signed off): 26 passed; failed: slack,
   clocks, rebuilt, record

with ``block_power_mw`` at 10.153 mW and hold at +10.7 ps. ``rebuilt`` and
``record`` failed because run 8's views and figures were not committed; every
other check, the bench, the gate-level runs, the mutants, the equivalence
with the RTL and the crossings among them, passed with the new gates.
``make own-checks`` passed on its final netlist, the scan chains shifted by
leaf included.

Setup on the routed database
----------------------------

Run 8 read +3.6 ps of setup at SS on its global-route estimate and -1.1 ps on
the extraction of its routed database (-2.1 ps after the first hold round),
where release 1.0.1 went from +8.1 to +58.4 ps. Release 1.0.1's worst paths on
the estimate ended at the SRAMs, whose estimate reads far too slow; run 8's
worst routed path is a logic path that clock gating made short of time::

   read_pair[8] (free clock, 274.4 ps) to coef_write_data[29]/D (behind
   coef_write_data_gate, 219.1 ps), SS: data 818 ps, setup 41.8 ps,
   uncertainty 28 ps, slack -2.1 ps

The few registers left on the free clock (243 of 4,568) sit behind seven
delay buffers that the tree builder put at the root to match the gates'
branches, and the two clock paths part at the port, so the launch comes 55 ps
after the capture. The first hold round on the routed database now repairs
setup to 40 ps before hold, with threshold swaps only, which keep each cell's
footprint and wires. On run 8's database six swaps to SLVT gave +40.5 ps at
SS with hold unchanged at +8.6 ps.

Clock slew at TT
----------------

The leaves of the gate in front of ``job_sync.job_word`` (104 flip-flops on
``ring_clk``) came out up to 48 um across, and on one of them, with 20
flip-flops, the wire gave 70.5 ps of slew at TT against the limit of 60 ps.
One leaf of ``core_clk_regs`` with 6 flip-flops read 62.9 ps. The flow timed
only SS and FF, where a leaf whose buffer dominates reads far more than at TT,
so it saw neither. A new stage on the routed database, clock_eco, times the
hold rounds' result at TT, splits each leaf with a flip-flop over 55 ps
between its buffer and a new buffer of the same kind at the centre of the
farther half of its sinks, and routes the touched nets again. On run 8 it
split those two leaves and routed them with no violation, after which its
worst flip-flop read 54.7 ps at TT on the flow's extraction, and the final
stage read setup at +8.3 ps and hold at +10.2 ps. The worst setup path kept
its clocks; the router's new pass over the block took 10.5 ps off its data.
On run 10 it split one leaf, whose worst flip-flop went from 65.8 to 53.3 ps
at TT.

Hold buffers
------------

.. list-table::
   :header-rows: 1

   * - Hold buffers
     - Release 1.0.1
     - Run 8
     - Release 1.1 (run 10)
   * - Clock-tree stage
     - 1,361 BUFx2
     - 721 (712 HB4xp67, 9 BUFx2)
     - 692 HB4xp67
   * - Global-route stage
     - 710 BUFx2
     - 378 HB4xp67
     - 273 HB4xp67
   * - First round on the routed database
     - 54 BUFx2
     - 16 HB4xp67
     - 7 HB4xp67
   * - Second round, at the pins
     - 5 BUFx2
     - 1 BUFx2
     - 2 BUFx2
   * - Total
     - 2,130
     - 1,116
     - 974
   * - Driving a scan input, a data input, logic, an SRAM input
     - 991, 112, 1,023, 4
     - 282, 17, 803, 14
     - 296, 5, 671, 2

Release 1.1 holds 974 hold buffers, 54% fewer than release 1.0.1's 2,130 and
96 under the target. The stitches by leaf took the buffers on scan inputs
from 991 to 296, the delay cells replaced chains of BUFx2, and the balanced
branches left 294 endpoints under the margin at global route against run 8's
480. The hold buffers take 0.062 mW and 99.3 um2, against 0.211 mW and
155.3 um2 in release 1.0.1 (an HB4xp67 is 0.102 um2, a BUFx2 0.073 um2).

Release 1.1
-----------

Run 10 is the release build: a clean clone of commit eb8ea1e with an empty
build folder, built with ``make final views digests``. It reached the routed
database at eb8ea1e. The hold rounds' script changed before they ran there:
a first start at 9b17d81 (the setup repair) stopped at once on RSZ-0089, and
d181b5e gave that repair its wire values. The clock stage was added while the
hold rounds ran (1ad09df). The clone was moved to each of those commits, and
make went on from the first stage whose inputs had changed; no input of an
earlier stage changed. Through global route its DEF and guides equal run
9's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.1
     - Source
   * - Block's own power, ``power_mw - macro_power_mw`` (goal at most 11.25)
     - 12.515 mW
     - 10.178 mW
     - power
   * - ``power_mw``, of which ``macro_power_mw``
     - 51.719, 39.204 mW
     - 49.413, 39.235 mW
     - power
   * - ``clock_power_mw``, ``sequential_power_mw``, ``combinational_power_mw``
     - 3.242, 4.792, 4.482 mW
     - 2.650, 3.340, 4.187 mW
     - power
   * - ``leakage_power_mw``
     - 0.825 mW
     - 0.824 mW
     - power
   * - Hold buffers (target at most 1,070)
     - 2,130
     - 974
     - final stage
   * - Cells without fill, decap and taps; their area
     - 39,876; 5,375.5 um2
     - 37,200; 5,142.5 um2
     - final stage
   * - Synthesized cells
     - 39,055
     - 37,005
     - size
   * - Clock gates; flip-flops behind a gate
     - 11; 2,742 (60.0%)
     - 31; 4,325 (94.7%)
     - power split
   * - Setup at SS, func (at least +28 ps)
     - +58.3 ps
     - +48.6 ps
     - slack
   * - Hold at FF (at least +10 ps)
     - +10.0 ps
     - +10.0 ps
     - slack
   * - ``core_clk`` spread at SS, at FF (flow's extraction)
     - 68.4, 50.9 ps
     - 43.8, 37.4 ps
     - final stage
   * - ``ring_clk`` spread at SS, at FF
     - 7.4, 7.0 ps
     - 25.1, 18.9 ps
     - final stage
   * - Wire length
     - 262,843 um
     - 256,308 um
     - routing

The power, slack, size and routing figures are the record run's on run 10's
final database, and the whole sign-off runs below gave the same. Those runs
also read a clock-pin slew of 53.3 ps at TT (36.7 ps in release 1.0.1), a
port skew of 19.7 ps at SS (37.6), an IR drop of 0.77% on VDD and 0.87% on
VSS (0.78%, 0.80%), and 30,423 stock markers in 17 rules that the DRC deck
does not judge (30,059 in 16). The worst setup path is now a clock gate's
enable, ``lanes[0].lane.ready_registered`` into
``row_prefetch.queue_gate_2``, and the worst hold path a scan stitch,
``lanes[1].lane.p5_steep`` into ``lanes[1].lane.kernel_input[406]/SI``.

The record (runs/signoff.csv) was renewed by ``signoff run
signoff/maggiore.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions,goals`` on run
10's final database, and the views under views/ were copied from its
build/views, both in commit c83feae. On that commit, in that clone, with
nothing rebuilt, ``signoff run signoff/maggiore.toml --release`` gave
``SIGNOFF PASS maggiore: 30 passed; not applicable: frozen, antenna, levels,
faults``, and ``make signoff`` gave the same verdict and ``PASS own checks``
but failed one failure demonstration of the view checks::

   FAIL sdc does not reject the damaged copy as expected
   FAIL sdc_damaged_reference: setup +302.961 ps at coef_write_data[35]/D,
        the sign-off's +308.012 ps, -5.051 ps apart (at most 1)

The check rejected the damaged hand-off SDC, whose reference register release
1.0.1's tree clocked 16 ps early at FF, but on release 1.1's tree the damage
moves setup and not hold, and the rule expected the hold line. Commit 1358904
takes either line, and changes nothing else. On the release commit 1358904,
in the same clone, with nothing rebuilt:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff``
     - ``SIGNOFF PASS maggiore: 30 passed; not applicable: frozen, antenna,
       levels, faults``, ``PASS own checks``, ``PASS view checks``
   * - ``signoff run signoff/maggiore.toml --release``
     - ``SIGNOFF PASS maggiore: 30 passed; not applicable: frozen, antenna,
       levels, faults``

Both read the same final database as the runs on c83feae and gave the same
figures.

Open items and weaknesses
-------------------------

- Only one clean build of release 1.1 was made, so its repetition was not
  measured; runs 9 and 10 gave the same DEF and guides through global route.
- The routed setup rests on threshold swaps after routing; on the
  global-route estimate run 10 read +7.9 ps, and the estimate no longer
  bounds the routed setup from below as it did in release 1.0.1.
- The free registers sit behind seven delay buffers at the root, and gated
  and free branches part at the clock port, so a path between them gets no
  clock reconvergence credit.
- The gates' balancing costs about 20 minutes, and the gates crowd onto the
  same nets from one pass to the next. It left delay buffers of the macro
  tree with no sink (10 cells, 0.07 mW), and a spread of 40.5 ps at SS and
  33.6 ps at FF on the global route (43.8 and 37.4 ps on the final database).
- The clock stage judges slew at TT by the flow's extraction; the sign-off's
  figure is its own.
- The gate in front of ``job_sync.job_word`` put a branch of its own into the
  ``ring_clk`` tree, whose spread grew from 7.4 to 25.1 ps at SS. Ring paths
  have nearly 10 ns of setup, and hold stays at +10.0 ps at FF over the
  block.
- Runs 1 and 7 did not reach a routed database, and runs 2 to 6 stopped at
  the clock tree, so they have no power column; run 8's power is from its routed database before the hold rounds,
  and the release's from the final database.
- Synthesis merged the copies of each reset that the RTL marks to keep apart,
  as it did in every earlier release; the power split found it.
