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

``LANES`` is 2. The count of the first synthesis set it (01-first-synthesis).

RTL freeze is declared on commit 81c9aa5, the last commit that changed rtl/.
The frozen netlist at 54% of the core less the keep-out gives a core of
206.874 x 129.600 um and a die of 211.194 x 133.920 um, so die_area_um2 =
28,283.1 (05-first-full-pass).
