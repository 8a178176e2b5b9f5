# Maggiore-IZE

Maggiore-IZE is the zoom interpolator of an oscilloscope's acquisition ASIC.
It redraws zoom windows from stored sample records: the acquisition memory
controller streams a segment in on the tile port, and the block returns
interpolated points (8-tap sinc, 4-tap cubic, or linear where the record is
steep), each with the minimum and maximum of the raw samples it stepped over,
so that a glitch narrower than the zoom step stays visible. It is one flat
ASAP7 block for 1.0625 GHz (941 ps at SS) with two lanes and six
fakeram_256x128 SRAMs. The block is not signed off yet (see Status).

![Placed layout](doc/images/placed.png)

The picture is the placed design (`make doc/images/placed.png`): the six SRAMs
along the north edge in three mirrored pairs, the PLL keep-out at the
north-east, logic below, power straps over all.

## Targets

Figures come from the runs listed in runs/, on the commits named.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Setup slack at SS, 941 ps | >= 0 | +12.0 ps after placement (estimated parasitics, ideal clocks) | runs/03-placement, bfae0b3 |
| Hold slack at FF | >= 0 | -8.2 ps after placement, ideal clocks, before hold repair | runs/03-placement, bfae0b3 |
| Port budgets (tile 423 ps, out 376 ps, ring 5 ns) | in the SDC | included in the slack above | flow/constraints |
| SLVT share of cells | <= 32% | 0.2% after placement | runs/03-placement, bfae0b3 |
| Utilization at floorplan | 54% of the core less the keep-out | 54.00% (49.49% of the whole core) | runs/03-placement, bfae0b3 |
| Placed cells | about 46,000 | 37,194 plus 3,684 taps, before the clock tree and hold repair | runs/03-placement, bfae0b3 |
| Latency, position to output beat | <= 14 cycles | 9 | bench run latency, 9eda45d |
| Sustained rate | >= 99% of one point per lane per cycle | 100% | bench run workload, 9eda45d |
| Rate with out_ready low 25% of cycles | 99% to 101% of three quarters | 99.938%, bit-exact | bench run stalls, 9eda45d |
| Output skid | <= 2 beats | two-entry queue; a third beat fails the bench | bench, tests/unit |
| Static IR drop per rail | <= 3% | not measured yet | |
| Coverage (lines, branches) | >= 90% | 100%, 100% | signoff coverage, 9eda45d |
| Mutants (all, control) | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | signoff mutants, 9eda45d |

## Status

The RTL, the testbench and the flow through placement are in place, and the
sign-off command's function checks pass. Routing, the whole sign-off run and
the hand-off views are not landed yet, so the design is not signed off. Open
items are listed in signoff/pending once the whole run has been made.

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
placed database. `make place` builds the placed database alone, and
`make own-checks` runs the project's own sign-off scripts. Stages rerun when
the content of their inputs changes. `THREADS` sets the thread count
(default 4).
