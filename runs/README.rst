Runs
====

Each row is one run of the flow that decided something. Slack is at SS for
setup and at FF for hold, in ps, with the constraints of the run's commit.
Hold before the clock tree is taken with ideal clocks. Overflow and DRC counts
are for routed runs only. Area is standard-cell area without taps, in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Area
     - Record
   * - First synthesis, LANES = 1, 2, 3
     - synthesis
     - not timed
     -
     -
     -
     -
     - 39,055 (LANES = 2)
     - 4,843
     - 01-first-synthesis
   * - First placement
     - placement
     - +32.7
     - 0
     - not read
     - not routed
     - not routed
     - 36,705
     - not read
     - 02-first-placement
   * - Placement after the scan enable, tie and crossing fixes
     - placement
     - +12.0
     - 0
     - -8.2
     - not routed
     - not routed
     - 37,194
     - 5,124
     - 03-placement
   * - First routed database, whole sign-off run
     - GDS
     - +40.5
     - 0
     - +1.1
     - not read
     - 0
     - not read
     - 5,254
     - 04-first-routed-signoff
   * - First full pass and whole sign-off run
     - GDS
     - +100.0
     - 0
     - +4.4
     - 0
     - 0
     - 39,237
     - 5,342
     - 05-first-full-pass
   * - Intermediate routed run, port buffers, old global-route margins
     - GDS
     - +59.7
     - 0
     - -3.8
     - 0
     - 0
     - not read
     - 5,322
     - 11-setup
   * - Second routed run, global-route margins of a8e7e94
     - GDS
     - +57.0
     - 0
     - +0.34
     - 0
     - 0
     - 39,817
     - 5,371
     - 11-setup, 10-hold
   * - Rebuild from an empty build folder, commit 4335c20
     - detailed route
     - +57.0
     - 0
     - -0.6 (flow)
     - 0
     - 0
     - 39,817
     - 5,371
     - 06-rebuild
   * - Variant without port buffers
     - global route
     - +11.8
     - 0
     - +15.0 (estimate)
     - 0
     - not routed
     - not read
     - not read
     - 11-setup
   * - Hold repair in the routing session (stopped)
     - detailed route, stopped
     - 
     - 
     - 
     - 
     - 443,265 at 30% of the first iteration
     - 
     - 
     - 10-hold
   * - One hold repair round, extraction apart
     - GDS
     - +56.9
     - 0
     - +1.76
     - 0
     - 0
     - 39,881
     - 5,376
     - 10-hold
   * - Second hold round by the flow's repair (3 buffers)
     - GDS
     - +56.9
     - 0
     - +1.8 (flow)
     - 0
     - 0
     - 39,884
     - 5,376
     - 10-hold
   * - Preview rebuild with two hold rounds, whole sign-off run recorded
     - GDS
     - +56.9
     - 0
     - +10.1
     - 0
     - 0
     - 39,886
     - 5,376
     - 13-signoff
   * - Sign-off from a clean clone, release 1.0
     - GDS
     - +56.9
     - 0
     - +10.1
     - 0
     - 0
     - 39,886
     - 5,376
     - 13-signoff
   * - Global-route stage again from the release 1.0 tree, four threads, nine runs
     - global route
     - +8.1 (estimate)
     - 0
     - +14.8 (estimate)
     - 0
     - not routed
     - 39,817
     - not read
     - 14-release-1.0.1
   * - Global-route stage again from the release 1.0 tree, one thread, four runs
     - global route
     - +8.1 (estimate)
     - 0
     - +14.8 (estimate)
     - 0
     - not routed
     - 39,817
     - not read
     - 14-release-1.0.1
   * - Rebuild of commit 01fbbb4 in two clones, whole sign-off run recorded
     - GDS
     - +58.3
     - 0
     - +10.0
     - 0
     - 0
     - 39,876
     - 5,375
     - 14-release-1.0.1
   * - Sign-off from a clean clone, release 1.0.1
     - GDS
     - +58.3
     - 0
     - +10.0
     - 0
     - 0
     - 39,876
     - 5,375
     - 14-release-1.0.1
   * - Clock gating in synthesis (run 1), clock-tree stage
     - global route, stopped
     - +1.9 (estimate)
     - 0
     - +9.9 (estimate)
     - not routed
     - not routed
     - 39,038
     - 5,243
     - 15-release-1.1
   * - Clock-tree stage trials from placed databases (runs 2 to 6)
     - clock tree
     - +1.9 to +11.5 (estimate)
     - 0
     - +8.5 to +10.0 (estimate)
     - not routed
     - not routed
     - not read
     - not read
     - 15-release-1.1
   * - Hold repair on the global route only (run 7)
     - global route, stopped
     - not read
     - not read
     - -4.9 (estimate)
     - 0 before repair
     - not routed
     - not read
     - not read
     - 15-release-1.1
   * - Gating, stitches by leaf, delay cells (run 8)
     - GDS
     - -2.2
     - -2.2
     - +10.2
     - 0
     - 0
     - 37,342
     - 5,156
     - 15-release-1.1
   * - Run 8 with the gates' branches balanced (run 9)
     - global route
     - +7.9 (estimate)
     - 0
     - +15.0 (estimate)
     - 0
     - not routed
     - 37,190
     - 5,141
     - 15-release-1.1
   * - Sign-off from a clean clone, release 1.1 (run 10)
     - GDS
     - +48.6
     - 0
     - +10.0
     - 0
     - 0
     - 37,200
     - 5,142
     - 15-release-1.1
   * - ECO 1, first complete run, queue bits on the tightest ``second_clk`` leaf
     - routed ECO
     - +46.5
     - 0
     - +9.6
     - 0
     - 0
     - 37,228
     - 5,147
     - 16-release-1.2
   * - ECO 1 with leaves chosen by their hold, development build
     - GDS
     - +46.9
     - 0
     - +10.4
     - 0
     - 0
     - 37,228
     - 5,147
     - 16-release-1.2
   * - ECO 2, sweep and 27 spare groups, development build
     - GDS
     - +47.9
     - 0
     - +10.4
     - 0
     - 0
     - 37,621
     - 5,198
     - 17-release-1.3
   * - ECO 3, leaf rerouted whole (group 20, NAND2 pair), development build
     - ECO stage, arrival comparison failed (1.58 ps off the leaf)
     - +47.9
     - 0
     - +10.4
     - 0
     - not run
     - 37,621
     - 5,198
     - 18-release-1.4
   * - ECO 3, kept nets with stubs, ``out_valid`` from the scan stitch's delay cell
     - GDS, sign-off failed electrical (376 ps slew)
     - +47.9
     - 0
     - +10.4
     - 0
     - 0
     - 37,621
     - 5,198
     - 18-release-1.4
   * - ECO 3, OAI22 on the output port's net
     - GDS, timing model check failed (``out_valid`` arcs)
     - +47.9
     - 0
     - +10.4
     - 0
     - 0
     - 37,621
     - 5,198
     - 18-release-1.4
   * - ECO 3, group 14 by its longest wire, scratch run
     - ECO stage, arrival comparison failed (0.58 ps off the leaf)
     - +47.9
     - 0
     - +10.4
     - 0
     - not run
     - 37,621
     - 5,198
     - 18-release-1.4
   * - ECO 3, OAI22 at the port buffer's input, release build
     - GDS
     - +47.9
     - 0
     - +10.4
     - 0
     - 0
     - 37,621
     - 5,198
     - 18-release-1.4

Records of checks that are not flow runs: 07-surviving-mutants (bounded
proofs that mutants 3 and 102 change nothing that the lanes receive),
08-reset-scan-walk (the reset, scan and four-state rules against their runs),
09-views (the hand-off views as the top level reads them) and
19-ci-function-and-handshake-proof (the ECO 3 level's function checks in CI,
and the job-start handshake proof with its ring-reset property).

``LANES`` is 2. The count of the first synthesis set it (01-first-synthesis).

RTL freeze is declared on commit 81c9aa5, the last commit that changed rtl/.
The frozen netlist at 54% of the core less the keep-out gives a core of
206.874 x 129.600 um and a die of 211.194 x 133.920 um, so die_area_um2 =
28,283.1 (05-first-full-pass).
