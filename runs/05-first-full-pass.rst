First full pass to GDS and the whole sign-off run
=================================================

``make final`` took the placed design of 03-placement through the clock tree,
global routing, detailed routing, fill and GDS, and ``signoff run`` then ran
whole on the final database, both modes, at SS, TT and FF. The back-end
scripts were those of commit 8af4a9e except global_route.tcl and final.tcl,
which were edited afterwards. The clock tree and repair took 10 minutes with 4
threads, detailed routing 21 minutes with 8 threads, and the sign-off run 22
minutes.

Global routing left no overflow on any layer (18.6% of the M2 to M7 resources
used, 331,018 um of wire). Detailed routing ended with no violation::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 02:35:08, elapsed time = 00:21:29, memory = 15092.49 (MB), peak = 17769.26 (MB)

The sign-off run::

   PASS  slack        36 of 36 items passed
         setup/func/SS 0.099996 ns, lanes[0].lane.product[3].digit[0].single to lanes[0].lane.p3_raw[4]
         hold/func/FF  0.004364 ns, row_prefetch.queue[5][74] to row_prefetch.queue[6][75]/SI
   PASS  clocks       port skew 34 ps at SS (at most 47), clock-pin slew 36.4 ps at TT (at most 60)
   PASS  drc          0 violations (30,011 markers in rules that stock blocks break, not judged)
   PASS  lvs, routing, grid, placement, macros, parasitics, corners
   PASS  ir           0.957% on VDD and 0.922% on VSS (at most 3)
   PASS  power        51.6 mW on the workload run at TT
   PASS  equiv, rtl, gatesim, structure, crossings, bench, coverage, mutants, goals
   FAIL  electrical   slew/func/SS: 136 pins over; worst position.last_row[6]$_DFFE_PP_/SE 0.4859 ns (at most 0.32)
                      port_buffers: 8 ports meet logic with no buffer or pad between: ring_in, ring_shift, ring_update, scan_out[1], scan_out[2] and 3 more
   ERROR record       runs/signoff.csv has no row for maggiore
   figures: die_area_um2=28283.1 core_area_um2=26810.9 placed_cells=39237 cell_area_um2=5341.8 wire_length_um=260446

The project's own checks (``make own-checks`` on this final database and
netlist) passed: scan shift through all nine chains (4,568 flip-flops), the
four-state reset simulation on the RTL, the synthesized and the final netlist,
SLVT at 0.20% of cells, and no cell, wire or via in the keep-out on M1 to M7.
Each check's failure demonstration rejected its damaged copy.

Diagnosis and what follows:

- The SE slews come from the scan_en buffer tree. The placement stage frees
  scan_en from its case analysis so that repair buffers it, but the clock
  tree and routing stages repair with the case analysis in place, which hides
  the net, and the routed wires slow it further. The fix is a repair of that
  net on the routed database, as an ECO stage. It stands in signoff/pending.
- The eight unbuffered ports predate the port buffers of the placement stage
  (runs/04). The next routed run carries them. It stands in signoff/pending.
- The record file was written by a whole run with ``--record`` on this same
  database and is committed as runs/signoff.csv.

Setup slack improved from +12.0 ps at placement to +100 ps with extracted
parasitics and the built tree, and hold at FF from -8.2 ps with ideal clocks
to +4.4 ps after hold repair. The RTL needs no timing change, and RTL freeze
is declared on this pass.

A second routed run from the placement with port buffers, with hold and slew
margins of 15 and 25 at global route and scan_en repaired there, routed with
no violation. Its whole sign-off run cleared both electrical items, with setup
+57 ps at SS and hold +0.34 ps at FF, and failed only record (setup slack
0.057 ns against the recorded 0.100) and the two pending rows that no longer
match anything. Hold stands 15 ps below the global-route estimate on port
inputs, so the hold margin needs raising or a hold stage on the routed
database. That run was not recorded and its rows are not yet removed.
