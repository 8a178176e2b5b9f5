# Maggiore-IZE

Maggiore-IZE is the zoom interpolator of an oscilloscope's acquisition ASIC.
It redraws zoom windows from stored sample records: the acquisition memory
controller streams a segment in on the tile port, and the block returns
interpolated points (8-tap sinc, 4-tap cubic, or linear where the record is
steep), each with the minimum and maximum of the raw samples it stepped over,
so that a glitch narrower than the zoom step stays visible. It is one flat
ASAP7 block for 1.0625 GHz (941 ps at SS) with two lanes and six
fakeram_256x128 SRAMs. It is signed off (see Status).

![Routed layout](doc/images/routed.png)

The picture is the routed design (M1 to M7, from the GDS of the signed-off
database of runs/14-release-1.0.1): the six SRAMs along the north edge in three
mirrored pairs with their pins in shared channels, the PLL keep-out at the
north-east, and the logic below. doc/images/placed.png shows the placed
design.

## Targets

Every figure comes from `make signoff` on a clean clone of commit 518e697,
whose build folder started empty (runs/14-release-1.0.1), unless its source
says otherwise. The RTL is that of commit 81c9aa5.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Setup slack, func, SS with extracted parasitics | >= 0 | +58.3 ps | signoff slack |
| Hold slack, func and shift, FF | >= 0 | +10.0 ps in both modes (+21.2 ps at SS) | signoff slack |
| Setup slack, shift, SS, and the crossings' maximum delays | >= 0 | +718 ps (job word crossing, 941 ps bound) | signoff slack |
| Port budgets (tile 423 ps, out 376 ps, ring 5 ns), skew at port registers | in the SDC | met; port skew 37.6 ps at SS (at most 47) | signoff sdc, clocks |
| Clock-pin slew at TT | <= 60 ps | 36.7 ps | signoff clocks |
| Slew, capacitance and fanout at every pin | Liberty's limits | 0 pins over; worst slew 272 ps against 320 at SS | signoff electrical |
| A buffer at each switching port | every port | met | signoff electrical |
| SLVT share of cells | <= 32% | 0.10% (40 of 39,876 cells) | own check, runs/14-release-1.0.1 |
| Static IR drop per rail | <= 3% | 0.78% VDD, 0.80% VSS | signoff ir |
| DRC, LVS, routing | no violation | 0 violations (deck on 62 of 308 windows), clean, 0 | signoff drc, lvs, routing |
| Utilization at floorplan | 54% of the core less the keep-out | 54.00% (49.49% of the whole core) | floorplan stage and check_floorplan |
| Die outline | at most 28,284 um2, fixed at RTL freeze | 211.194 x 133.920 um, 28,283.1 um2 | signoff goals, placement |
| Placed cells | about 40,000 (plan estimate about 46,000) | 39,876 plus taps and fill | final stage, runs/14-release-1.0.1 |
| Latency, position to output beat | <= 14 cycles | 9 | bench run latency |
| Sustained rate | >= 99% of one point per lane per cycle | 100% | bench run workload |
| Rate with out_ready low 25% of cycles | 99% to 101% of three quarters | 100.063%, bit-exact | bench run stalls |
| Output skid | <= 2 beats | two-entry queue; a third beat fails the bench | bench, tests/unit |
| Coverage (lines, branches) | >= 90% | 100%, 100% | signoff coverage |
| Mutants (all, control) | 26 of 30, 14 of 20 | 29 of 30, 19 of 20; both survivors bounded-checked (runs/07) | signoff mutants, runs/07 |
| Power on the workload run, TT | estimate | 51.7 mW | signoff power |
| Timing models against the derated database | no arc optimistic, within 3 ps | 0.44 to 0.53 ps on the safe side, every arc | check-views, runs/14-release-1.0.1 |
| Hand-off SDC against the sign-off, each mode and corner | within 1 ps | 0.000 ps apart in setup and hold, func and shift at SS and FF | check-views, runs/14-release-1.0.1 |

The planned size was about 46,000 placed cells. The first synthesis at
LANES = 2, with the six SRAMs of the plan, gave 39,055 cells, and hold repair
added far fewer buffers than the plan allowed, so the block is now planned at
about 40,000 cells (Specification, Planned size). Nothing was cut or added to
reach a count.

## Status

The block is signed off. `make signoff` on commit 518e697, in a clean clone
whose build folder started empty (the flow ran there from commit 01fbbb4, and
no stage input changed after it), gave SIGNOFF PASS for `maggiore`, and the
project's own checks (`make own-checks`) and view checks (`make check-views`)
passed on the same final database (runs/14-release-1.0.1). The RTL is frozen
at commit 81c9aa5, with the outline of the table above. Nothing stands in
signoff/pending.

A build repeats. Two clones with empty build folders gave the same digests at
every stage, and the same final database, 131a4beea529b93e3550ddb8686bc1c5,
that another machine of this kind built from release 1.0. Release 1.0 did not
repeat: its global-route stage, at four threads, gave one net other guides in
2 of 9 runs from the same tree, and the routed database then differed from
the first iteration of detailed routing on. That stage now runs on one thread
(runs/14-release-1.0.1). Only this machine was at hand for the rebuilds of
release 1.0.1; the other machine's build enters by its md5 sums.

Known limits, each written down where it applies:

- The two surviving mutants are shown equivalent at what the lanes receive
  by bounded checks over one job (20 and 19 cycles, runs/07), not by an
  unbounded proof.
- The sign-off's DRC deck ran on 62 of the die's 308 windows, and 30,059
  markers lie in 16 rules that stock blocks break, which it does not judge.
- Paths through the SRAMs, the SRAM power and the IR drop rest on the
  typical-only SRAM view and are estimates.
- The cause of the global router's variation at four threads was not found
  inside the tool; one thread removed it in every run here.
- On one thread, or from an extraction made on one thread, the second hold
  round stops with a segmentation fault in OpenSTA, so the hold rounds run on
  eight threads as in release 1.0 (runs/14-release-1.0.1).
- The timing models are characterized with 20 ps at the clock ports, and
  checked at 5, 20 and 80 ps and 1, 10 and 30 fF only.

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

## Layout of the repository

| Path | Contents |
| --- | --- |
| doc/ | specification, interface, integration notes, review table |
| rtl/ | SystemVerilog RTL, one module per file, top `maggiore` |
| model/ | bit-exact reference model |
| tb/ | self-checking testbench |
| tests/ | model checks, case generator and cases, unit benches, proofs, gate-level benches |
| flow/ | constraints by mode, the Yosys and OpenROAD stage scripts, the view rules |
| views/ | committed abstract and functional timing models (late and early) of the signed-off database |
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
placed database.

`make place` builds the placed database alone. `make final` goes on through
the clock tree, global and detailed routing, the two hold repair rounds on
the routed database and the final stage with its GDS. `make views` writes the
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
rebuild to GDS takes about 2 hours on this machine and peaks at 18 GB.

