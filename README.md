# Maggiore-IZE

Maggiore-IZE is the zoom interpolator of an oscilloscope's acquisition ASIC.
It reads a stored sample segment on the tile port and returns interpolated
points (8-tap sinc, 4-tap cubic, or linear where the record is steep), each
with the minimum and maximum of the raw samples it stepped over, so that a
glitch narrower than the zoom step stays visible. Bit 14 of each output slot
flags a kernel result that was saturated. It is one flat ASAP7 block for
1.0625 GHz (941 ps at SS) with two lanes and six fakeram_256x128 SRAMs.

<img src="doc/images/routed_eco3.png" alt="Routed layout of release 1.4" width="360">

Release 1.4 as routed (M1 to M7), with the six SRAMs in mirrored pairs along
the north edge, the PLL keep-out at the north-east and the logic below.

## Targets

Figures are those of `maggiore_eco3` (release 1.4), from its release run in
the release build (runs/18-release-1.4). The ECOs' own targets are in the
release notes.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup slack, func, SS, extracted parasitics | at least the 28 ps uncertainty (since release 1.1) | +47.9 ps | signoff slack |
| Hold slack, func and shift, FF | >= 0, and the 10 ps margin of runs/10 | +10.4 ps in both modes (+18.6 ps at SS) | signoff slack |
| Setup slack, shift, SS, and crossing maximum delays | >= 0 | +754 ps (job word crossing, 941 ps bound) | signoff slack |
| Port budgets (tile 423 ps, out 376 ps, ring 5 ns), port register skew | in the SDC | met (`out_valid` keeps 282.5 ps at SS after ECO 3), skew 19.7 ps at SS (at most 47) | signoff sdc, clocks, runs/18-release-1.4 |
| Clock-pin slew at TT | <= 60 ps | 53.3 ps | signoff clocks |
| Slew, capacitance, fanout at every pin | Liberty's limits | 0 pins over, worst slew 259 ps against 320 at SS | signoff electrical |
| Buffer at each switching port | every port | met | signoff electrical |
| SLVT share of cells | <= 32% | 0.16% (59 of 37,621) | own check, runs/18-release-1.4 |
| Static IR drop per rail | <= 3% | 0.87% on the worst rail | signoff ir |
| DRC, LVS, routing | no violation | 0 (deck on 62 of 308 windows), clean, 0 | signoff drc, lvs, routing |
| Utilization at floorplan | 54% of the core less the keep-out, set at RTL freeze | 53.03% (48.61% of the whole core) in release 1.1, outline of 54.00% kept | floorplan stage |
| Die outline | at most 28,284 um2, fixed at RTL freeze | 211.194 x 133.920 um, 28,283.1 um2 | signoff goals, placement |
| Placed cells | about 40,000 (plan estimate about 46,000, Specification, Planned size) | 37,621 plus taps and fill, 405 of them spares (2 used by ECO 3) | signoff placement, runs/18-release-1.4 |
| Latency, position to output beat | <= 14 cycles | 9 | bench run latency |
| Sustained rate | >= 99% of a point per lane per cycle | 100% | bench run workload |
| Rate, out_ready low 25% of cycles | 99% to 101% of three quarters | 100.063%, bit-exact | bench run stalls |
| Clip bit, both slots and kernels, beside linear points, back-to-back jobs, out_ready low 25% | bit-exact against the patched model | passed, 903 and 853 clipped points in slots 0 and 1 | bench run clipping (extra bench) |
| Output skid | <= 2 beats | two-entry queue, a third beat fails the bench | bench, tests/unit |
| Coverage, lines and branches | >= 90% | 100%, 100% | signoff coverage |
| Mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20, the survivors of release 1.1 | signoff mutants, runs/07 |
| Power, workload run, TT | estimate | 49.4 mW, 39.2 mW of it in the SRAMs | signoff power |
| Block's own power, workload run, TT (`power_mw - macro_power_mw`) | at most 11.25 mW (goal) | 10.156 mW | signoff power, goals |
| Hold buffers | at most 1,070 | 974, none added by an ECO | final stage |
| Timing models against the derated database | no arc optimistic, within 3 ps | 0.46 to 0.55 ps on the safe side, every arc | eco3-check-views |
| Hand-off SDC against the sign-off | within 1 ps | 0.000 ps in setup and hold, func and shift, SS and FF (the 53 spare clock pins, unclocked by design, passed over) | eco3-check-views |

## Status

Release 1.4 (release 1.3 with ECO 3) is signed off. Its build and sign-off
ran at commit 6e3d03a in the clone that built release 1.3, whose base, ECO 1
and ECO 2 stages kept release 1.3's digests, and ECO 3's stages repeated the
development build's digests. `make signoff` gave SIGNOFF PASS on all four
levels, with every own and view check passing and the earlier levels'
digests unchanged, and the release runs of all four levels passed (`SIGNOFF
PASS maggiore_eco3: 31 passed; not applicable: antenna, levels, faults`). The
RTL is frozen at commit 81c9aa5, patched by eco/eco1/rtl.patch and
eco/eco3/rtl.patch for the ECO levels. The
[release notes](doc/release_notes.rst) give each release's commit, verdicts
and changes.

## Building and signing off

The project needs, on the PATH: `signoff` (the sign-off command; only its
SIGNOFF PASS signs the design off), `yosys` (with read_slang), `openroad`,
`sta`, `verilator`, `iverilog`, `sby` with `z3` and `yices`, `klayout` and
Python 3.11, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. No kit file is copied into the repository.

The test command, which CI runs, is:

    make ci

It runs the model checks; the sign-off command's function checks (lock,
design, bench, coverage and mutants) on the base, ECO 1 and ECO 3, and the
lock and design checks on ECO 2, whose RTL and bench are ECO 1's; the flow
through placement with the floorplan and scan check; the early sign-off of
every level; and the job-start handshake proof with its failure
demonstration (`make job-sync-proof job-sync-proof-fails`). Its steps run in
four lanes side by side, with their logs in build/ci.

`make place` builds the placed database, `make final` the routed database
and its GDS, and `make views` the hand-off views in build/views. `make
signoff` builds every level and runs its sign-off, own checks (`make
own-checks`), view checks (`make check-views`) and digests (`make digests`).
An ECO level has the same steps as `make eco1-...`, `make eco2-...` or `make
eco3-...` in its own root under build/. Stages rerun when the content of their inputs changes.

flow/tools.mk sets the thread counts, an input of every stage: 4 (`THREADS`),
1 for global routing and the routed extraction (`REPAIR_THREADS`) and 8 for
detailed routing and the hold rounds (`ROUTE_THREADS`). At these counts a
rebuild repeats its databases (build/flow/reports/digests.txt). A rebuild to
GDS took about 3 hours for release 1.1.

## Known limits

These stand at release 1.4. The release notes give each in full under Open
items, and the [integration notes](doc/integration.rst) give the top level's
limits.

- Three 'tool:' rows stand in signoff/pending for the ECO levels' early exceptions check, which the whole runs pass (release notes, Pending rows).
- ECO 3's bench holds one waiting beat of a job, reads `busy` at polls about 1.1 us apart, and cannot see a lost reset on `core_busy`, which the bound's third edge allows (runs/18-release-1.4).
- ECO 3's 124 um `out_valid` wire hangs on the INVx1 in front of the port's buffer, which slows the port's clock-to-output arcs (runs/18-release-1.4).
- Seven spare groups have no free-running `core_clk` leaf that meets the hold and slew rules, and only 16 such leaves exist (Specification, Spare groups).
- The surviving mutants rest on bounded checks, not rerun on the patched RTL (runs/07).
- DRC ran on 62 of 308 windows and left 30,431 stock-rule markers unjudged (runs/17-release-1.3).
- SRAM paths, power and IR drop rest on a typical-only SRAM view (integration notes).
- Global routing runs on one thread, as the cause of its variation at four was not found (runs/14-release-1.0.1).
- The hold rounds run on eight threads, as the second crashes OpenSTA on one (runs/14-release-1.0.1).
- The timing models are characterized with 20 ps at the clock ports, and checked at 5, 20 and 80 ps and 1, 10 and 30 fF only (runs/14-release-1.0.1).
- The clip run is an extra bench, not counted at a release and run on neither netlist (runs/16-release-1.2).
- ECO 1's saturation test repeats a range test of the base (runs/16-release-1.2).
- Scan stitches add up to 10.9 ps to two `out_data` arcs, and two 1.0 ps moves are untraced (runs/16-release-1.2).
- Routed setup rests on threshold swaps after routing (runs/15-release-1.1).
- Balancing the gates' branches takes about 20 minutes (runs/15-release-1.1).
- Synthesis merges the reset copies that the RTL keeps apart (runs/17-release-1.3).
- 17 spare groups spread over 7 to 11 rows, so a metal-only fix with them needs longer wires (Specification, ECO 2).
- The sweep kept 5 delay buffers without a sink, and one removal moved paths by 3.2 ps at FF (runs/17-release-1.3).
- The reroute of 46 clock nets and the `scan_en` arc moves are untraced (runs/17-release-1.3).
- Three groups lie 19.7 to 49.1 um from a `core_clk` leaf that a spare flip-flop may join (Specification, ECO 2).
- The farthest cell lies 24.813 um from a group's centre, against 25 um (runs/17-release-1.3).
- The view checks compare arcs, not pin capacitances (runs/17-release-1.3).
- The power split shares a logic cell equally among its cone's units (runs/15-release-1.1).

## Repository layout

| Path | Contents |
| --- | --- |
| doc/ | specification, interface, integration notes, design review, release notes, pictures |
| rtl/, model/, tb/ | RTL, one module per file (top `maggiore`), bit-exact reference model, testbench |
| tests/ | model checks, cases, unit benches, proofs, gate-level benches |
| flow/ | constraints, Yosys and OpenROAD stage scripts, view rules |
| eco/ | each ECO's patches, scripts, checks and make rules |
| views/ | committed abstract and timing models, each ECO's in its own folder |
| signoff/ | sign-off configurations, locked limits, pending list, own checks |
| runs/ | [run table](runs/README.rst) and run records |
