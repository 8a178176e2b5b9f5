Rebuild from an empty build folder
==================================

No figure of the first full pass was backed by the committed flow, since
global_route.tcl, final.tcl, the port buffers and the outline changed after
its database was built. We cloned main at commit 4335c20 into a fresh folder,
with build/ empty, and ran ``make route`` with the pinned thread counts: 4 for
every stage and 8 for detailed routing (``ROUTE_THREADS``).

Repeatability
-------------

The rebuild gave the second routed run again. Its floorplan, placed and
clock-tree databases have the same md5 as those of the second routed run,
and so has its routed database. The global-route database differed in its
bytes, but its log is the same line for line but for the run time, as is the
detailed router's, and the database that routing wrote from it is the same.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Cells without taps
     - Time (min)
   * - Synthesis
     - not timed
     -
     - 39,055
     - 1
   * - Placement
     - +12.0
     - -4.3 (ideal clocks)
     - 37,366
     - 8
   * - Clock tree and repair
     - +5.2
     - +10.0
     - 39,088
     - 7
   * - Global route and repair
     - +8.1
     - +14.8 (estimate)
     - 39,817
     - 6
   * - Detailed route, 0 violations
     - +57.0 (extracted)
     - -0.6 (extracted)
     - 39,817
     - 26

Detailed routing peaked at 17.8 GB and took 23.5 minutes on 8 threads.

The stages after routing (hold repair, final, views) and the sign-off run of
the rebuilt flow are in 10-hold and 13-signoff.
