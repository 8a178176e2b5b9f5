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
database of runs/13-signoff): the six SRAMs along the north edge in three
mirrored pairs with their pins in shared channels, the PLL keep-out at the
north-east, and the logic below. doc/images/placed.png shows the placed
design.

## Targets

Every figure comes from `make signoff` on a clean clone of commit f834787,
whose build folder started empty (runs/13-signoff), unless its source says
otherwise. The RTL is that of commit 81c9aa5.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Setup slack, func, SS with extracted parasitics | >= 0 | +56.9 ps | signoff slack |
| Hold slack, func and shift, FF | >= 0 | +10.1 ps in both modes (+20.7 ps at SS) | signoff slack |
| Setup slack, shift, SS, and the crossings' maximum delays | >= 0 | +718 ps (job word crossing, 941 ps bound) | signoff slack |
| Port budgets (tile 423 ps, out 376 ps, ring 5 ns), skew at port registers | in the SDC | met; port skew 38.6 ps at SS (at most 47) | signoff sdc, clocks |
| Clock-pin slew at TT | <= 60 ps | 36.6 ps | signoff clocks |
| Slew, capacitance and fanout at every pin | Liberty's limits | 0 pins over; worst slew 276 ps against 320 at SS | signoff electrical |
| A buffer at each switching port | every port | met | signoff electrical |
| SLVT share of cells | <= 32% | 0.10% (40 of 39,886 cells) | own check, runs/13-signoff |
| Static IR drop per rail | <= 3% | 0.78% VDD, 0.80% VSS | signoff ir |
| DRC, LVS, routing | no violation | 0 violations (deck on 62 of 308 windows), clean, 0 | signoff drc, lvs, routing |
| Utilization at floorplan | 54% of the core less the keep-out | 54.00% (49.49% of the whole core) | floorplan stage and check_floorplan, runs/13-signoff build |
| Die outline | at most 28,284 um2, fixed at RTL freeze | 211.194 x 133.920 um, 28,283.1 um2 | signoff goals, placement |
| Placed cells | about 40,000 (plan estimate about 46,000) | 39,886 plus taps and fill | final stage, runs/13-signoff |
| Latency, position to output beat | <= 14 cycles | 9 | bench run latency |
| Sustained rate | >= 99% of one point per lane per cycle | 100% | bench run workload |
| Rate with out_ready low 25% of cycles | 99% to 101% of three quarters | 100.063%, bit-exact | bench run stalls |
| Output skid | <= 2 beats | two-entry queue; a third beat fails the bench | bench, tests/unit |
| Coverage (lines, branches) | >= 90% | 100%, 100% | signoff coverage |
| Mutants (all, control) | 26 of 30, 14 of 20 | 29 of 30, 19 of 20; both survivors bounded-checked (runs/07) | signoff mutants, runs/07 |
| Power on the workload run, TT | estimate | 51.7 mW | signoff power |

The planned size was about 46,000 placed cells. The first synthesis at
LANES = 2, with the six SRAMs of the plan, gave 39,055 cells, and hold repair
added far fewer buffers than the plan allowed, so the block is now planned at
about 40,000 cells (Specification, Planned size). Nothing was cut or added to
reach a count.

## Status

The block is signed off. `make signoff` on commit f834787, in a clean clone
whose build folder started empty (the flow ran there from commit 0533495, and
no stage input changed after it), gave SIGNOFF PASS for `maggiore`, and the
project's own checks (`make own-checks`) and view checks (`make check-views`)
passed on the same final database (runs/13-signoff). The RTL is frozen at
commit 81c9aa5, with the outline of the table above. Nothing stands in
signoff/pending.

Closed since the first full pass: the SE pin slews and the unbuffered ports
(global-route repair and port buffers), hold at FF (two repair rounds on the
routed database, runs/10-hold), the setup loss from +100 to +57 ps, traced to
the port buffers (runs/11-setup), the record, and the hand-off views
(runs/09-views, doc/integration.rst).

Known limits, each written down where it applies:

- The two surviving mutants are shown equivalent at what the lanes receive
  by bounded checks over one job (20 and 19 cycles, runs/07), not by an
  unbounded proof.
- The sign-off's DRC deck ran on 62 of the die's 308 windows, and 30,075
  markers lie in 16 rules that stock blocks break, which it does not judge.
- Paths through the SRAMs, the SRAM power and the IR drop rest on the
  typical-only SRAM view and are estimates.
- The timing models are optimistic against the block's derated timing by
  5 to 40 ps (runs/09-views).

## Release 1.0

Release 1.0 is commit f834787. On it, `make signoff` gave
`SIGNOFF PASS maggiore: 30 passed; not applicable: frozen, antenna, levels, faults`, with `PASS own checks` and `PASS view checks`, and `signoff run signoff/maggiore.toml --release` gave
`SIGNOFF PASS maggiore: 30 passed; not applicable: frozen, antenna, levels, faults` (runs/13-signoff). `make views` builds the hand-off views
under build/views: the GDS, the LEF abstract, Liberty models at SS and FF for
func and for shift, the final netlist, the SPEF and the SDC of each mode. The
abstract and the two functional models are also committed under views/, and
every whole sign-off run checks them against the rebuilt ones. The top-level
owner's notes are in doc/integration.rst.

## Layout of the repository

| Path | Contents |
| --- | --- |
| doc/ | specification, interface, integration notes, review table |
| rtl/ | SystemVerilog RTL, one module per file, top `maggiore` |
| model/ | bit-exact reference model |
| tb/ | self-checking testbench |
| tests/ | model checks, case generator and cases, unit benches, proofs, gate-level benches |
| flow/ | constraints by mode, the Yosys and OpenROAD stage scripts, the view rules |
| views/ | committed abstract and functional timing models of the signed-off database |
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
hand-off views under build/views: GDS, LEF abstract, Liberty at SS and FF for
func and shift, netlist, SPEF and SDC per mode. `make signoff` runs the whole
sign-off command, the project's own checks on the final netlist
(`make own-checks`) and the checks of the views (`make check-views`). Stages
rerun when the content of their inputs changes. Every stage runs on 4 threads
(`THREADS`) and detailed routing on 8 (`ROUTE_THREADS`); at these counts a
rebuild repeats the databases exactly. A rebuild to GDS takes about 1 hour 50 minutes
on this machine and peaks at 18 GB.
