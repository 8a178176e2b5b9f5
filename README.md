# Maggiore-IZE

Maggiore-IZE is the zoom interpolator of an oscilloscope's acquisition ASIC.
It redraws zoom windows from stored sample records: the acquisition memory
controller streams a segment in on the tile port, and the block returns
interpolated points (8-tap sinc, 4-tap cubic, or linear where the record is
steep), each with the minimum and maximum of the raw samples it stepped over,
so that a glitch narrower than the zoom step stays visible. It is one flat
ASAP7 block for 1.0625 GHz (941 ps at SS) with two lanes and six
fakeram_256x128 SRAMs. The block is not signed off yet (see Status).

![Routed layout](doc/images/routed.png)

The picture is the routed design (M1 to M7, from the GDS of the first full
pass): the six SRAMs along the north edge in three mirrored pairs with their
pins in shared channels, the PLL keep-out at the north-east, and the logic
below. doc/images/placed.png shows the placed design.

## Targets

Figures come from the whole sign-off run of runs/05-first-full-pass on the
final database of the first full pass (RTL of commit 81c9aa5, flow of commit
8af4a9e), unless the source says otherwise.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Setup slack, func, SS with extracted parasitics | >= 0 | +100.0 ps | signoff slack |
| Hold slack, func and shift, FF | >= 0 | +4.4 ps | signoff slack |
| Setup slack, shift, SS | >= 0 | +738 ps | signoff slack |
| Port budgets (tile 423 ps, out 376 ps, ring 5 ns), skew at port registers | in the SDC | met; port skew 34 ps at SS (at most 47) | signoff sdc, clocks |
| Clock-pin slew at TT | <= 60 ps | 36.4 ps | signoff clocks |
| Slew at every pin | Liberty's limits | 136 SE pins over at SS (worst 486 ps against 320); open | signoff electrical, signoff/pending |
| A buffer at each port | every switching port | 8 ports without; open | signoff electrical, signoff/pending |
| SLVT share of cells | <= 32% | 0.20% | own check, runs/05 |
| Static IR drop per rail | <= 3% | 0.96% VDD, 0.92% VSS | signoff ir |
| DRC, LVS, routing | no violation | 0, clean, 0 | signoff drc, lvs, routing |
| Utilization at floorplan | 54% of the core less the keep-out | 54.00% (49.49% of the whole core) | floorplan check |
| Die outline | fixed at RTL freeze | 211.194 x 133.920 um, 28,283.1 um2 | signoff placement |
| Placed cells | about 46,000 | 39,237 plus taps and fill | signoff placement |
| Latency, position to output beat | <= 14 cycles | 9 | bench run latency |
| Sustained rate | >= 99% of one point per lane per cycle | 100% | bench run workload |
| Rate with out_ready low 25% of cycles | 99% to 101% of three quarters | 99.938%, bit-exact | bench run stalls |
| Output skid | <= 2 beats | two-entry queue; a third beat fails the bench | bench, tests/unit |
| Coverage (lines, branches) | >= 90% | 100%, 100% | signoff coverage |
| Mutants (all, control) | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | signoff mutants |
| Power on the workload run, TT | estimate | 51.6 mW | signoff power |

## Status

The design is not signed off. The first whole sign-off run passed every check
but electrical (SE pin slews and eight unbuffered ports) and record, which
the recorded run of the same database now serves. The open items stand in
signoff/pending with their figures and causes. The RTL is frozen at commit
81c9aa5, with the outline of the table above.

## Layout of the repository

| Path | Contents |
| --- | --- |
| doc/ | specification, interface, review table |
| rtl/ | SystemVerilog RTL, one module per file, top `maggiore` |
| model/ | bit-exact reference model |
| tb/ | self-checking testbench (twelve runs) |
| tests/ | model checks, case generator and cases, unit benches, handshake proof, gate-level benches |
| flow/ | constraints by mode and the Yosys and OpenROAD stage scripts |
| signoff/ | sign-off configuration, locked limits, own check scripts |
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
placed database. `make place` builds the placed database alone, `make final`
goes on to the routed database and GDS, `make views` writes the hand-off views
(GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC) under build/views, and
`make signoff` runs the whole sign-off command and the project's own scripts
on the final layout. Stages rerun when the content of their inputs changes.
`THREADS` sets the thread count (default 4); detailed routing repeats exactly
only at one thread count, set by `ROUTE_THREADS`.
