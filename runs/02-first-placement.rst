First placement of the full RTL
===============================

The first runs of synthesis through placement on the full RTL stopped or left faults four times.

- The check for unbounded crossings found a path from the ring's job word into
  ``lanes[0].lane.kernel``. That register is bit 91 of the job parameters: flattening named it after
  the lane's port. Crossing exceptions now give a side by its clock wherever the register name is not
  kept by its own module, and the place stage fails on any path between the clocks that no exception
  bounds.
- ``repair_design`` crashed (signal 11 in ``dbNetwork::findFlatDbNet``) after stitching had removed the
  buffers that tie scan_out low. The resizer kept those drivers from global placement. The tie logic
  is now removed in the scan stage, before any repair, and stitching only connects pins.
- scan_en reached its 4,568 SE pins unbuffered, with a slew of 30 ns. The SDC holds it by case
  analysis, which hides the net from repair. The place stage now frees it for repair, timed over six
  core cycles, and restores the case analysis for the reports.
- One TIELO drove 100 constant outputs across the block (793 ps slew). Synthesis now gives each
  constant pin its own tie cell.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS at SS (ps)
     - Slew violations
     - Placed cells
   * - first placement
     - +32.7
     - every SE pin and the 100 tie loads
     - 36,705
   * - after the fixes
     - +12.0
     - 0
     - 37,194

The faster carry networks helped the adders, but freeing scan_en adds a buffer tree, and the worst
path moved to the job-start control logic (below).
