# Maggiore-IZE

Maggiore-IZE is the zoom interpolator of an oscilloscope's acquisition ASIC.
It redraws zoom windows from stored sample records: the acquisition memory
controller streams a segment in on the tile port, and the block returns
interpolated points (8-tap sinc, 4-tap cubic, or linear where the record is
steep), each with the minimum and maximum of the raw samples it stepped over,
so that a glitch narrower than the zoom step stays visible. It is one flat
ASAP7 block for 1.0625 GHz (941 ps at SS) with two lanes and six
fakeram_256x128 SRAMs. Release 1.3 is release 1.2 with ECO 2, which puts 27
groups of spare cells across the standard-cell area, so that a later fix can
be made in metal alone, and removes 12 cells that drove nothing. It is made on
release 1.2's routed database, and the function does not change. Release 1.2
is release 1.1 with ECO 1, which puts a clip bit into every output point (bit
14 of each slot). See Status for what is signed off.

![Routed layout](doc/images/routed_eco2.png)

The picture is the routed design of release 1.3 (M1 to M7, from the GDS of
ECO 2's final database, runs/17-release-1.3): the six SRAMs along the north
edge in three mirrored pairs with their pins in shared channels, the PLL
keep-out at the north-east, and the logic below. No ECO moved a cell, so the
pictures of releases 1.1 and 1.2 (doc/images/routed.png and routed_eco1.png)
look the same. doc/images/spares_eco2.png shows where the spare groups sit,
and doc/images/placed.png the placed design.

## Targets

Every figure is measured on the ECO 2 level, `maggiore_eco2`, by its whole
sign-off run on the development build of ECO 2, whose stage digests the
release build repeated (runs/17-release-1.3), unless its source says
otherwise. The frozen RTL is that of commit 81c9aa5 with
eco/eco1/rtl.patch applied; ECO 2 changes no RTL.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Setup slack, func, SS with extracted parasitics | >= 0, and at least the 28 ps of uncertainty since release 1.1 | +47.9 ps (+46.9 ps in release 1.2) | signoff slack |
| Hold slack, func and shift, FF | >= 0, and the 10 ps margin of runs/10 | +10.4 ps in both modes (+18.6 ps at SS) | signoff slack |
| Setup slack, shift, SS, and the crossings' maximum delays | >= 0 | +754 ps (job word crossing, 941 ps bound) | signoff slack |
| Port budgets (tile 423 ps, out 376 ps, ring 5 ns), skew at port registers | in the SDC | met; port skew 19.7 ps at SS (at most 47) | signoff sdc, clocks |
| Clock-pin slew at TT | <= 60 ps | 53.3 ps | signoff clocks |
| Slew, capacitance and fanout at every pin | Liberty's limits | 0 pins over; worst slew 259 ps against 320 at SS | signoff electrical |
| A buffer at each switching port | every port | met | signoff electrical |
| SLVT share of cells | <= 32% | 0.16% (59 of 37,621 cells) | own check, runs/17-release-1.3 |
| Static IR drop per rail | <= 3% | 0.87% on the worst rail | signoff ir |
| DRC, LVS, routing | no violation | 0 violations (deck on 62 of 308 windows), clean, 0 | signoff drc, lvs, routing |
| Utilization at floorplan | 54% of the core less the keep-out, set at RTL freeze | 53.03% (48.61% of the whole core) in release 1.1, the outline of 54.00% kept | floorplan stage |
| Die outline | at most 28,284 um2, fixed at RTL freeze | 211.194 x 133.920 um, 28,283.1 um2 | signoff goals, placement |
| Placed cells | about 40,000 (plan estimate about 46,000) | 37,621 plus taps and fill, 405 of them spares (37,228 in release 1.2) | signoff placement, runs/17-release-1.3 |
| Latency, position to output beat | <= 14 cycles | 9 | bench run latency |
| Sustained rate | >= 99% of one point per lane per cycle | 100% | bench run workload |
| Rate with out_ready low 25% of cycles | 99% to 101% of three quarters | 100.063%, bit-exact | bench run stalls |
| Clip bit in both slots, both kernels, beside linear points, back-to-back jobs, out_ready low 25% | bit-exact against the patched model | passed; 903 and 853 clipped points in slots 0 and 1 | bench run clipping (extra bench) |
| Output skid | <= 2 beats | two-entry queue; a third beat fails the bench | bench, tests/unit |
| Coverage (lines, branches) | >= 90% | 100%, 100% | signoff coverage |
| Mutants (all, control) | 26 of 30, 14 of 20 | 29 of 30, 19 of 20; the survivors are those of release 1.1, bounded-checked (runs/07) | signoff mutants, runs/07 |
| Power on the workload run, TT | estimate | 49.4 mW, 39.2 mW of it in the SRAMs | signoff power |
| Block's own power on the workload run, TT, `power_mw - macro_power_mw` | at most 11.25 mW since release 1.1 (goal) | 10.154 mW (10.190 mW in release 1.2) | signoff power, goals |
| Hold buffers | at most 1,070 since release 1.1 | 974, none added by ECO 1 or ECO 2 | final stage |
| ECO 2: cells moved, cells added, nets rerouted | 0, at most 600, at most 800 (goals) | 0, 405, 128 | signoff frozen, goals |
| ECO 2: ports, pins, pin order, outline, placement, clock tree of release 1.2 | kept | kept; 12 removed cells and 54 spare flip-flops, both listed | signoff frozen |
| ECO 2: spare groups within reach | every standard cell within 25 um (Manhattan) of a group's centre | 27 groups; farthest cell 24.813 um | own check eco2-check-spare-reach |
| ECO 2: spares tied and open | every spare input on its group's tie net, every output open, dont_touch | 405 spares in 27 groups | own check eco2-check-spare-ties |
| ECO 2: unloaded logic | none but the spares and the cells that the sweep kept | 5 kept, 12 removed | own check eco2-check-unloaded |
| ECO 1: cells moved, cells added, nets rerouted | 0, at most 60, at most 400 (goals) | 0, 30, 131 (release 1.2) | signoff frozen, goals, runs/16-release-1.2 |
| Base's and ECO 1's databases before and after ECO 2 | the same | every stage's recorded digest holds before and after ECO 2 | make base-unchanged eco1-unchanged |
| Timing models against the derated database | no arc optimistic, within 3 ps | 0.46 to 0.55 ps on the safe side, every arc | eco2-check-views |
| Abstract and timing models against release 1.2's | the same LEF; no arc new or missing | LEF byte for byte release 1.2's; 3,232 arcs, none new or missing, 16 moved by more than 1 ps (up to 3.3 ps, scan_en setup in shift), listed in runs/17-release-1.3 | eco2-check-views |
| Hand-off SDC against the sign-off, each mode and corner | within 1 ps | 0.000 ps apart in setup and hold, func and shift at SS and FF; the 54 spare clock pins, unclocked by design, passed over | eco2-check-views |

The planned size was about 46,000 placed cells. The first synthesis at
LANES = 2, with the six SRAMs of the plan, gave 39,055 cells, and hold repair
added far fewer buffers than the plan allowed, so the block is now planned at
about 40,000 cells (Specification, Planned size). Nothing was cut or added to
reach a count.

## Status

The block is signed off at release 1.3, release 1.2 with ECO 2. In a clean
clone whose build folder started empty and with the lock folder beside it,
the base and ECO 1 were built from commit 6b6561e, the clone was moved to
commit 411314e, which changes no input of a base or ECO 1 stage, and ECO 2 was
built there. Every base and ECO 1 stage gave release 1.2's digests, and ECO
2's stages gave those of its development build. `make signoff` then gave
SIGNOFF PASS for `maggiore`, `maggiore_eco1` and `maggiore_eco2`, the
project's own checks and view checks passed on all three final databases,
and the base's and ECO 1's databases held their digests before and after
(runs/17-release-1.3). `signoff run ... --release` passed on all three
configurations on the same databases.
The RTL is frozen at commit 81c9aa5, with the outline of the table above; ECO
1 changes it only through eco/eco1/rtl.patch, and ECO 2 not at all.

Two rows stand in signoff/pending, one for each ECO level. The early
sign-off of an ECO level, which CI runs on ECO 1's patched RTL's netlist,
fails its exceptions check because the four scan-port multicycles of the
constraints match no path on a netlist whose chains are not stitched. `signoff
help early` says that the early run leaves that out for unstitched chains, so
the rows' reasons start with 'tool:'. The whole runs on the routed databases
judge the same exceptions, and they pass there.

Known limits, each written down where it applies:

- The two surviving mutants are shown equivalent at what the lanes receive
  by bounded checks over one job (20 and 19 cycles, runs/07), not by an
  unbounded proof. They are the same two at the ECO level, and their checks
  were not run again on the patched RTL.
- The sign-off's DRC deck ran on 62 of the die's 308 windows, and
  30,431 markers (30,423 in release 1.1) lie in rules that stock blocks
  break, which it does not judge.
- Paths through the SRAMs, the SRAM power and the IR drop rest on the
  typical-only SRAM view and are estimates.
- The cause of the global router's variation at four threads was not found
  inside the tool; one thread removed it in every run here.
- On one thread, or from an extraction made on one thread, the second hold
  round stops with a segmentation fault in OpenSTA, so the hold rounds run on
  eight threads as in release 1.0 (runs/14-release-1.0.1).
- The timing models are characterized with 20 ps at the clock ports, and
  checked at 5, 20 and 80 ps and 1, 10 and 30 fF only.
- Release 1.1 has now been built from an empty folder twice, in runs/15 and
  runs/16. The second build gave the same DEF and guide digests at every
  stage, and the same file digests at every stage but global routing, whose
  database file varies in its bytes alone. The ECO's own stages were built
  twice too, in the development build and the release build
  (runs/16-release-1.2).
- The clip run exceeds the bench's twelve runs, so it is an extra bench of
  the ECO level. The sign-off counts an extra bench for coverage and mutants
  but not at a release, and runs it on neither netlist; the twelve runs of
  the bench have clipped points in six of their cases, on the RTL and on both
  netlists.
- ECO 1's saturation test repeats, in new cells, the range test that the
  base's logic already holds for the value, because the ECO copies the
  patched netlist's cones and edits no start cell.
- The scan stitches of the two new output registers lengthen the outputs of
  `out_data[3]` and `out_data[13]` by up to 10.9 ps in the timing models,
  and the causes of two moves of 1.0 ps (`out_valid`, `out_ready`) were not
  traced (runs/16-release-1.2).
- The free registers sit behind seven delay buffers at the root of the tree,
  and the setup of the routed database rests on threshold swaps made after
  routing (runs/15-release-1.1). The global-route estimate no longer bounds the
  routed setup from below.
- Balancing the gates' branches takes about 20 minutes, and the gates crowd
  onto the same tree nets from one pass to the next.
- Synthesis merged the copies of each reset that the RTL asks to keep apart
  (seven on `core_clk`, two on `ring_clk`) into one flip-flop, leaving
  buffers with no load on the dropped copies. Release 1.0 had the same netlist
  in this respect; it was found by the power split. ECO 2 removed the seven
  buffers that the sweep found on them (runs/17-release-1.3).
- 17 of ECO 2's 27 spare groups lie in the dense logic, where no run of fill
  is long enough for the plan's one or two abutting rows, so their cells
  spread over 7 to 11 rows, and the detailed router moved 269 wires that lay
  over their pins. A metal-only fix with such a group needs longer wires
  between its cells (Specification, ECO 2).
- The sweep kept 5 `core_clk` delay buffers without a sink, because the
  registers below their leaves hold 10.4 to 12.1 ps at FF, under the 13 ps
  that the rule asks. Removing `delaybuf_11_core_clk` from a leaf that feeds
  a clock gate moved the paths below it by 3.2 ps at FF, a little more than
  the rule's 3 ps; they hold +10.87 ps (runs/17-release-1.3).
- The detailed router of ECO 2 moved the wires of 46 clock nets. Timing was
  checked over the whole block, but which spare made it move each net was not
  traced, nor the cause of the 2.8 to 3.3 ps moves of the `scan_en` setup
  arcs in the shift models.
- The nearest `core_clk` leaf that a spare flip-flop may join lies 19.7 to
  49.1 um from three groups in the SRAM channels (doc/spare_groups.rst).
- The farthest standard cell lies 24.813 um from a group's centre, against
  the limit of 25 um.
- The view checks compare arcs, not pin capacitances, so a lighter port net
  would show only through its arcs.
- The power split shares a logic cell equally among the units of its fan-out
  cone, and names a unit for about 900 flip-flops from a fixed list.

## Release 1.0

Release 1.0 is commit f834787. On it, `make signoff` gave
`SIGNOFF PASS maggiore: 30 passed; not applicable: frozen, antenna, levels, faults`, with `PASS own checks` and `PASS view checks`, and `signoff run signoff/maggiore.toml --release` gave
`SIGNOFF PASS maggiore: 30 passed; not applicable: frozen, antenna, levels, faults` (runs/13-signoff). `make views` builds the hand-off views
under build/views: the GDS, the LEF abstract, Liberty models at SS and FF for
func and for shift, the final netlist, the SPEF and the SDC of each mode. The
abstract and the two functional models are also committed under views/, and
every whole sign-off run checks them against the rebuilt ones. The top-level
owner's notes are in doc/integration.rst. Built on another machine of this
kind, release 1.0 failed `rebuilt`, because its global route did not repeat,
and its timing models were optimistic by 5 to 40 ps; release 1.0.1 mends both.

## Release 1.0.1

Release 1.0.1 is commit 518e697. On a clean clone of it, with build/ linked to
an empty folder, `make signoff` gave
`SIGNOFF PASS maggiore: 30 passed; not applicable: frozen, antenna, levels, faults`, with `PASS own checks` and `PASS view checks`, and
`signoff run signoff/maggiore.toml --release` gave
`SIGNOFF PASS maggiore: 30 passed; not applicable: frozen, antenna, levels, faults` (runs/14-release-1.0.1). It changes, against release 1.0:

- The flow repeats its databases from one build to the next, and every stage
  writes the md5 of its database and of the database's DEF and guides
  (`make digests`). The GDS is written without timestamps.
- The four functional models are late and early pairs with the sign-off's
  derates inside, tables over the input transition and the load, no more
  optimistic than the derated database and within 3 ps of it. `make
  check-views` compares every arc and rejects the models of release 1.0.
- The hand-off SDC is written for each mode and corner with its reference
  registers named, and reads without the sign-off command's library. `make
  check-views` times each from it in plain OpenSTA against the sign-off.
- The clock report gives the arrival at the port registers, and the
  integration notes say how the sign-off counts the SRAMs' 4 mW in power and
  IR drop.

The final database differs from release 1.0's in its routing and its hold
buffers (54 and 5 in the two rounds, against 64 and 5), so the figures moved a
little: setup +58.3 ps against +56.9, hold +10.0 ps against +10.1, 39,876
cells against 39,886. The RTL, the floorplan and the constraints did not
change.

## Release 1.1

Release 1.1 is commit 1358904. On a clean clone of it, with build/ linked
to an empty folder, `make signoff` gave
`SIGNOFF PASS maggiore: 30 passed; not applicable: frozen, antenna, levels, faults`, with `PASS own checks` and `PASS view checks`, and
`signoff run signoff/maggiore.toml --release` gave
`SIGNOFF PASS maggiore: 30 passed; not applicable: frozen, antenna, levels, faults` (runs/15-release-1.1). It keeps the RTL, the outline,
the floorplan and the constraints of release 1.0.1, and takes back power and
hold buffers:

- Synthesis gates every set of eight or more flip-flops with one enable behind
  an ICG, whose test enable is `scan_en` as on the RTL's gates: 1,583
  flip-flops behind 20 new gates, and 95% of all flip-flops behind a gate.
- After the clock tree is built, each scan chain is stitched again leaf by
  leaf of the tree, with the same flip-flops and the same ends.
- Each clock gate's branch is moved on the tree until its registers' mean
  arrival lies within 5 ps of the mean of all registers.
- Hold repair uses the kit's delay cells (HB1xp67 to HB4xp67), which the
  platform bars elsewhere.
- The first hold round on the routed database repairs setup to 40 ps by
  threshold swaps, and a new stage splits clock leaves whose flip-flops' slew
  reads over the limit at TT.
- `make power-route` judges a routed database by the sign-off's power check,
  and `make power-split` splits that power by cell role and by unit.

The block's own power on the workload run at TT, `power_mw - macro_power_mw`,
is 10.178 mW against 12.515 mW in release 1.0.1 (18.7% less; `power_mw` 49.41
mW). The final database holds 974 hold buffers against 2,130 and 37,200 cells
(5,142.5 um2) against 39,876 (5,375.5 um2). Setup at SS is +48.6 ps and hold at
FF +10.0 ps. runs/15-release-1.1 splits the power by cell role and by unit and
records each attempt, the failed ones too.

## Release 1.2

Release 1.2 is commit 5721dd1. It is release 1.1 with ECO 1, a clip bit in
each output point: bit 14 of a slot, 0 until now, is set when the point's
kernel result was outside -2048 to 2047 and was saturated, and a linear point
never sets it (Interface, Jobs and Output beats). At LANES = 2 that is
`out_data[14]` and `out_data[62]`. Latency, rates, skid, ports, pins, resets,
the ring and the scan ports do not change. The top level takes the views of
build/eco1/views and views/eco1; the LEF is release 1.1's (doc/integration.rst).

The change is made as an ECO on release 1.1's routed database, as its own
sign-off level `maggiore_eco1` (signoff/maggiore_eco1.toml, with the same
locked limits as `maggiore`):

- The frozen RTL, constraints, design.json and flow scripts are unchanged,
  and `make` rebuilds release 1.1 in build/flow. The RTL, model and bench
  changes are patches in eco/eco1 that `make` applies to copies in
  build/eco1, where the frozen scripts run in a root of their own.
- eco/eco1/cones.py finds every register and port whose function differs
  between release 1.1's netlist and the patched RTL's, matched by name: the
  two clip registers of each lane, the queue bits 14 and 62, the output
  registers of `out_data[14]` and `out_data[62]`, and those two ports.
- The ECO stage (eco/eco1/eco.tcl) copies their cones into the routed
  database on the fill nearest to their pins, keeps every start cell locked,
  removes the two tie cells, joins each new flip-flop to a neighbouring bit's
  clock leaf and scan chain, and routes the touched nets again. Two timing
  rounds found nothing to repair. The frozen final stage and the base's view
  rules then run on the ECO's database.
- `[frozen]` keeps ports, pins, pin order, outline, placement and clock tree,
  with the tie cells and the new sinks listed. The ECO added 30 cells, moved
  none and rerouted 131 nets. Its models add the 16 arcs of the two ports and
  move 72 others by more than 1 ps, each with its cause in
  runs/16-release-1.2.
- `make signoff` builds and signs off both levels, and the base level keeps
  release 1.1's views in views/.

On a clean clone of commit 5721dd1, with build/ linked to an empty folder:

| Run | Verdict |
| --- | --- |
| `make signoff` | `SIGNOFF PASS maggiore: 29 passed; not applicable: lock, frozen, antenna, levels, faults` and `SIGNOFF PASS maggiore_eco1: 30 passed; not applicable: lock, antenna, levels, faults`, `PASS own checks` and `PASS view checks` on both levels, `PASS eco1 view checks`, `PASS base unchanged` before and after the ECO |
| `signoff lock` | `LOCK PASS` |
| `signoff run signoff/maggiore.toml --release` | `SIGNOFF PASS maggiore: 30 passed; not applicable: frozen, antenna, levels, faults` |
| `signoff run signoff/maggiore_eco1.toml --release` | `SIGNOFF PASS maggiore_eco1: 31 passed; not applicable: antenna, levels, faults` |

## Release 1.3

Release 1.3 is release 1.2 with ECO 2, made on release 1.2's routed database
as its own sign-off level `maggiore_eco2` (signoff/maggiore_eco2.toml, with
the same locked limits as `maggiore`). The function, the RTL, the ports,
pins, latency and rates are release 1.2's, and so is the LEF abstract. The top
level takes the views of build/eco2/views and views/eco2 (doc/integration.rst,
Release 1.3).

- The frozen design and the base's and ECO 1's scripts are unchanged. ECO 2
  starts from ECO 1's final database and runs in its own root, build/eco2,
  with ECO 1's patched RTL, bench, cases and netlist.
- The ECO stage (eco/eco2/eco.tcl) sweeps the logic cells that drive no load
  or port. It removed 7 buffers of merged reset copies and 5 `core_clk` delay
  buffers without a sink, and kept 5 delay buffers whose leaves hold less
  than 13 ps at FF, as the 3 ps rule over the hold margin asks.
- eco/eco2/spares.py plans 27 spare groups of 15 cells (two INVx1, a BUFx2,
  two NAND2x1, two NOR2x1, an AOI22x1, an OAI22x1, an XOR2x2, two HB4xp67
  delay cells, two SDFHx1 and a TIELOx1) so that every standard cell lies
  within 25 um of a group's centre. Every input of a group sits on its
  tie-low net, every output is open, and dont_touch is set once the tie and
  supply connections are made. 10 groups sit side by side in one or two rows
  of fill, as planned; 17 in the dense logic spread over 7 to 11 rows
  (Specification, ECO 2).
- Only the lightened nets and the tie nets are routed again. The whole block
  is timed on an extraction of its own, and nothing needed repair. The frozen
  final stage and the base's view rules then run on the ECO's database.
- `[frozen]` keeps ports, pins, pin order, outline, placement and clock tree,
  with the removed cells and `spare_*` listed: 405 cells added, 12 removed,
  none moved, 128 nets rerouted.
- The specification lists the groups (doc/spare_groups.rst) with the nearest
  `core_clk` leaf that a spare flip-flop may join, and how a metal-only fix
  uses them.

In a clean clone with build/ linked to an empty folder and the lock folder
beside it (base and ECO 1 built at commit 6b6561e, ECO 2 and the sign-off at
commit 411314e, which changes no input of a base or ECO 1 stage):

| Run | Verdict |
| --- | --- |
| `make signoff` | `SIGNOFF PASS maggiore: 30 passed; not applicable: frozen, antenna, levels, faults`, `SIGNOFF PASS maggiore_eco1: 31 passed; not applicable: antenna, levels, faults` and `SIGNOFF PASS maggiore_eco2: 31 passed; not applicable: antenna, levels, faults`; `PASS own checks` on the base and ECO 1 and `PASS eco2 own checks`; `PASS view checks` on all three levels, `PASS eco1 view checks` and `PASS eco2 view checks`; `PASS base unchanged` and `PASS ECO 1 unchanged` before and after ECO 2's checks |
| `signoff lock` | `LOCK PASS` |
| `signoff run signoff/maggiore.toml --release` | `SIGNOFF PASS maggiore: 30 passed; not applicable: frozen, antenna, levels, faults` |
| `signoff run signoff/maggiore_eco1.toml --release` | `SIGNOFF PASS maggiore_eco1: 31 passed; not applicable: antenna, levels, faults` |
| `signoff run signoff/maggiore_eco2.toml --release` | `SIGNOFF PASS maggiore_eco2: 31 passed; not applicable: antenna, levels, faults` |

## Layout of the repository

| Path | Contents |
| --- | --- |
| doc/ | specification, interface, integration notes, review table |
| rtl/ | SystemVerilog RTL, one module per file, top `maggiore` |
| model/ | bit-exact reference model |
| tb/ | self-checking testbench |
| tests/ | model checks, case generator and cases (tests/cases/eco1 for ECO 1), unit benches, proofs, gate-level benches |
| flow/ | constraints by mode, the Yosys and OpenROAD stage scripts, the view rules |
| eco/eco1/ | ECO 1: the RTL, model and bench patches, the cone difference, the ECO stage and its make rules |
| eco/eco2/ | ECO 2: the ECO stage with the sweep, the spare planner, the timing round, the group report and table, and its make rules |
| views/ | committed abstract and functional timing models (late and early) of release 1.1, of release 1.2 in views/eco1 and of release 1.3 in views/eco2 |
| signoff/ | sign-off configuration, locked limits, pending list, own check scripts |
| runs/ | run table and records |

## Tools

The project needs, on the PATH: `signoff` (the sign-off command; only its
SIGNOFF PASS signs the design off), `yosys` (with read_slang), `openroad`,
`sta`, `verilator`, `iverilog`, `sby` with `z3` and `yices`, `klayout` and
Python 3.11, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. No kit file is copied into the repository.

## Commands

The test command, which CI runs, is:

    make ci

It runs the model checks, the sign-off command's function checks (lock,
design, bench, coverage, mutants), the flow through placement, the floorplan
and scan check with its failure demonstration, and the early sign-off on the
placed database. For the ECO 1 level it runs the patched model's tests and
the check that tests/cases/eco1 is what the patched generator writes, the
same function checks on the patched RTL and bench, and the early sign-off on
the patched RTL's netlist. For the ECO 2 level it runs the lock and design
checks and the early sign-off on the same netlist.

`make place` builds the placed database alone. `make final` goes on through
the clock tree, global and detailed routing, the two hold repair rounds on
the routed database (the first also repairs setup by threshold swaps), the
clock stage that splits clock leaves with too much slew at TT, and the final
stage with its GDS. `make views` writes the
hand-off views under build/views: GDS, LEF abstract, late and early Liberty at
SS and FF for func and shift, netlist, SPEF and an SDC for each mode and
corner. `make signoff` runs the whole sign-off command, the project's own
checks on the final netlist (`make own-checks`), the checks of the views
(`make check-views`) and `make digests`. Stages rerun when the content of
their inputs changes. The thread counts are kept in flow/tools.mk, an input of
every stage: 4 (`THREADS`), 1 for global routing and the routed database's
extraction (`REPAIR_THREADS`) and 8 for detailed routing and the hold rounds
(`ROUTE_THREADS`). At these counts two rebuilds here gave the same databases,
and build/flow/reports/digests.txt of two builds can be compared with diff. A
rebuild to GDS took about 3 hours on this machine for release 1.1 (release
1.0.1 took 2 hours and peaked at 18 GB). `make power-route` runs the sign-off's
power check on the routed database, where ideas are judged, and `make
power-split` splits a sign-off power report by cell role and by unit (`make
power-split-fails` shows it rejecting a map that lacks one instance).

ECO 1 is built in its own root, build/eco1, from the base's final database.
`make eco1-root` applies the patches of eco/eco1 to copies there,
`make eco1-synth` runs the frozen synthesis script on the patched RTL,
`make eco1-stage` runs the ECO stage and its two timing rounds, `make
eco1-final` the frozen final stage in that root, and `make eco1-views` writes
the ECO's views into build/eco1/views. `make eco1-own-checks` and eco1-check-views` run the project's checks on the ECO's files, and the second
also compares every arc of the ECO's models with release 1.1's.

ECO 2 is built in its own root, build/eco2, from ECO 1's final database.
`make eco2-stage` runs the ECO stage and its timing round, `make eco2-final`
the frozen final stage in that root, and `make eco2-views` writes the ECO's
views into build/eco2/views. `make eco2-group-table` writes the group report,
the nets changed around each group and doc/spare_groups.rst, and `make
doc/images/spares_eco2.png` draws the groups. `make eco2-own-checks` runs the
base's own checks on ECO 2's files and the checks of the spares and of the
sweep, and `make eco2-check-views` the view checks, the comparison of the
abstract and of every arc with release 1.2's, and their failure
demonstrations. CI also runs the ECO 2 level's lock and design checks (`make
eco2-function`) and its early sign-off on ECO 1's patched netlist (`make
eco2-early`).

`make signoff` builds the three levels, then runs the three sign-offs and the
three levels' own checks side by side, then the three levels' view checks,
and hashes the base's and ECO 1's databases before and after (`make
base-unchanged eco1-unchanged`).

