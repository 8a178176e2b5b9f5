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

``LANES`` is 2. The count of the first synthesis set it (01-first-synthesis).
