First synthesis and the lane count
==================================

The full RTL was synthesized with Yosys (read_slang, flattened, LVT only, ABC mapped for delay at
941 ps, Kogge-Stone carry networks, one tie cell per constant pin) at each lane count. LANES is a
parameter of the top, so 1 and 3 were run by overriding it on read_slang. Cell counts leave out the
SRAMs. Areas are before scan and repair.

.. list-table::
   :header-rows: 1

   * - LANES
     - SRAMs
     - Standard cells
     - Flip-flops
     - Cell area (um2)
   * - 1
     - 5
     - 24,481
     - 3,119
     - about 3,050
   * - 2
     - 6
     - 39,055
     - 4,568
     - 4,843
   * - 3
     - 7
     - 56,850
     - 6,025
     - about 6,940

The synthesized netlist at LANES = 2 holds 3,838 BUFx2 from ABC and pass-through buffering, most of
which placement removes. After placement and repair LANES = 2 has 37,194 cells without taps (0.95 of
the synthesized count). Scaled alike, LANES = 3 would place about 54,000 cells and LANES = 1 about
23,300. At placement LANES = 3 is slightly nearer 46,000 (8,100 over against 8,800 under). With the
clock tree and the hold buffers still to come (the SRAM inputs alone need about 4,000 at FF), LANES =
2 is expected to end nearer 46,000, and LANES = 3 would need a seventh SRAM and a new floorplan.

We set ``LANES`` = 2, which keeps the planned six SRAMs and floorplan.
