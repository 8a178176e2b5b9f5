Placement at 941 ps
===================

``make place`` ran synthesis, floorplan, power grid, scan swap and placement with repair from the RTL
as it stood, with 4 threads. The floorplan, pdn and scan stages took under a minute each and placement
8.5 minutes. Timing uses placement parasitics, ideal clocks, 5% derates, 10% on the SRAM, and the
SDC's uncertainty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core (um)
     - 206.874 x 129.600, die 211.194 x 133.920
   * - Keep-out (um)
     - 51.732 x 43.200 at the north-east corner
   * - SRAM channels, row end to keep-out (um)
     - 16.00 to 16.02, 6.77
   * - Utilization at the floorplan
     - 54.00% of the core less the keep-out, 49.49% of the whole core
   * - Utilization after placement
     - 55.14% and 50.54%
   * - Placed cells (no taps)
     - 37,194, of which 57 SLVT (0.2%), 4,568 scan flip-flops, 11 clock gates
   * - Setup WNS and TNS at SS
     - +12.0 ps, 0
   * - Hold WNS at FF (ideal clocks)
     - -8.2 ps
   * - Slew, capacitance and fanout violations
     - 0 in func and shift
   * - Scan chains
     - 8 on core_clk of 542 or 543, 1 on ring_clk of 230

The worst path starts at ``job_params[75]`` and ends at ``lanes[0].lane.lanes_active`` (position.sv,
``pending_next``): 10 cells, among them seven AND3/AND4 cells of the 37-bit zero test on point_count
and segment_beats, with slews near 200 ps. A flag for "the job has points", registered when the job
parameters are captured, would take the test off this path.

``signoff run signoff/maggiore.toml --early build/flow/place.odb`` gave SIGNOFF PARTIAL with lock,
placement (taps), constrained, exceptions and sdc passed. It notes that the multicycle paths on the
scan ports in func need the project's proof or assertion.

In shift, OpenSTA leaves the 5,186 endpoints behind clock gates unconstrained, because a gate with SE
held at 1 passes no edge in OpenSTA. Sign-off times them itself.
