Maggiore-IZE integration notes
==============================

Maggiore-IZE is one flat hard block, module ``maggiore``, with two clocks
(``core_clk`` at 1.0625 GHz and ``ring_clk`` at 100 MHz), six
``fakeram_256x128`` SRAMs along its north edge and a keep-out for the
sample-clock PLL at its north-east corner. This note gives what the top-level
owner needs to place the block, feed its supply and time its ports. Port
behaviour to the cycle is in Interface, and the reasons behind the budgets are
in Specification, Port budgets.

Figures come from the final database of release 1.1 and from the whole
sign-off run on it (runs/15-release-1.1), unless a table names another
source. That database was built in a clean clone with an empty build folder
(md5 8f42fce4661d9a2e78d4764ab42d05b9), so the views and every figure below
can be made again from the repository. The clean build of release 1.2 built it
a second time and gave the same DEF and guide digests at every stage, and the
same file digests at every stage but global routing, whose database file
varies in its bytes alone (runs/16-release-1.2).

Release 1.2 adds a clip bit to every output point (ECO 1). It is a functional
ECO on release 1.1's routed database and is signed off as a level of its own,
``maggiore_eco1`` (Specification, ECO 1). Release 1.2 below gives what it
changes for the top level. The ECO's own figures are in runs/16-release-1.2
and are not repeated here.

Release 1.3 adds spare cells for later metal-only changes and removes cells
that serve nothing (ECO 2). It is made on release 1.2's routed database and
signed off as the level ``maggiore_eco2`` (Specification, ECO 2). Release 1.3
below gives what it changes for the top level, and its figures are in
runs/17-release-1.3.

Release 1.4 keeps ``busy`` high until a job's last beat has left the output
port (ECO 3). It is a metal-only change on release 1.3's routed database, made
with the spare cells of release 1.3, and signed off as the level
``maggiore_eco3`` (Specification, ECO 3: busy until the last beat has left).
Release 1.4 below gives what it changes for the top level, and its figures are
in runs/18-release-1.4.

Release 1.2
-----------

The ECO keeps the outline, the pins, the supply grid, the placement and the
clock tree of release 1.1. For the top level the changes are these:

- ``out_data[14]`` and ``out_data[62]`` now switch. They carry the clip bit
  of slots 0 and 1 (Interface, Output beats), come from the output queue's
  registers ``out_data[14]`` and ``out_data[62]``
  through port buffers instead of tie cells, and have timing arcs in the
  ECO's models. Their budget is that of the other ``out_data`` bits.
- The LEF is unchanged, so the block's placement and the top level's
  routing around it stay as for release 1.1.
- Other arcs move a little. The clock to output of ``out_data[3]`` and
  ``out_data[13]``, whose registers now also feed a new scan input, grows by
  up to 10.9 ps at SS, and that of the other ``out_data`` bits on the same
  clock leaf by up to 2.8 ps. runs/16-release-1.2 lists every arc that moved
  by more than 1 ps, with its cause.
- The ECO changes base layers as well as metal, because the base holds no
  spare cells. The GDS of release 1.2 replaces that of release 1.1 whole.
- The sign-off's allowance for constant outputs no longer covers
  ``out_data[14]`` and ``out_data[62]``. In the ECO level it covers only
  slots 2 and 3 (``out_data[96]`` to ``out_data[191]``).
- The new flip-flops are scan flops in the nearest ``core_clk`` chains, so
  those chains are longer than in the table under Scan. A chain whose length
  changes from even to odd, or back, changes its polarity at ``scan_out``.
  The chain lengths of release 1.2 are in runs/16-release-1.2.

The ports, budgets, resets, clocks, ring, scan ports, latency and rates do
not change, and no crossing is added. The clip bit moves through the output
queue with its slot, so flow control is as for release 1.1.

The top level takes the ECO's views. Its LEF and functional Liberty files are
committed in ``views/eco1/``, and ``make eco1-views`` writes them with the
GDS, netlist, SPEF, SDC and shift models into ``build/eco1/views``.
They are the ones to use once the ECO level is signed off. Release 1.1's
views in ``views/`` and ``build/views`` stay those of the base level. They
have no arc on ``out_data[14]`` or ``out_data[62]``, so a top level that timed
release 1.2 with them would leave those two outputs untimed. The ECO's
reference registers, timing margins, port skew, clock-pin slew, power and
static drop are in runs/16-release-1.2, and the tables of this note give
those of release 1.1.

Release 1.3
-----------

ECO 2 keeps the function, the outline, the pins, the supply grid, the
placement of every remaining cell and the scan chains of release 1.2. The
ports, budgets, resets, clocks, latency and rates do not change. For the top
level the changes are these:

- The GDS and the netlist change. The netlist gains the spare groups and
  loses the cells that the sweep removed, buffers without a load and clock
  tree delay buffers without a sink. The GDS of release 1.3 replaces that of
  release 1.2 whole.
- The LEF abstract does not change. It must equal release 1.2's byte for
  byte, which is release 1.1's, so the block's placement and the routing
  around it stay as before.
- The timing models hold release 1.2's pins and arcs. An arc moves only where
  a net lightened by the sweep explains it, and runs/17-release-1.3 lists
  every arc that moved by more than 1 ps with its cause, together with the
  reference registers, margins, port skew, clock-pin slew, power and static
  drop of release 1.3.

The views of release 1.3 are committed in ``views/eco2/``, and ``make
eco2-views`` writes the whole set into ``build/eco2/views``.

Each spare group holds 15 cells named ``spare_<group>_<cell>`` (for example
``spare_07_flop0``) and a tie net ``spare_<group>_low``, driven by the
group's ``TIELOx1``. Every input of a spare is on that net, the flip-flops'
clock, data, scan-in and scan-enable pins included, and every output is
open. The spare flip-flops are therefore on no clock tree and no scan chain.
The spares carry ``dont_touch`` in the block's database, which a later
metal-only change of the block clears on the cells it uses. A top-level flow
that reads the block's netlist must keep the spares and their tie nets as
they are, and must not sweep them as logic without a load. A timer that reads
the netlist reports the 54 spare flip-flops' clock pins as unclocked
register pins (``check_setup -no_clock``). They hold their clocks at 0 on
purpose, and the project's check of the hand-off SDC passes over exactly
those pins and no other.

The PLL goes outside the block's rectangle, beside its north-east corner,
where the keep-out lies. The abstract is one rectangle, obstructed on every
layer from M1 to M7 over the keep-out as over the rest of the block, because
the requirements keep the keep-out obstructed on those layers. The kit's
technology LEF defines no OVERLAP layer, so a top-level placer takes the whole
rectangle as occupied and no macro can sit in the notch. The keep-out
therefore serves neither the placement nor the routing of the top level. The
same holds for releases 1.0.1 to 1.2, whose abstract release 1.3 keeps.

Release 1.4
-----------

ECO 3 keeps the outline, the pins, the supply grid, the base layers and the
place and master of every cell of release 1.3. The ports, budgets, resets,
clocks, latency and rates do not change. For the top level the changes are
these:

- ``busy`` (read-back bit 106) stays high until the job has ended and its
  last beat has left the output port, also while a low ``out_ready`` holds up
  to two of the job's beats in the output queue. Interface, Register ring
  gives the bound in ring update edges for release 1.4 and for releases 1.1
  to 1.3. Host software may take ``busy`` low as the end of a job's output
  from release 1.4 only.
- No port or pin changes, and the LEF equals release 1.3's, which is release
  1.1's. Every arc of the timing models is still there, and none is new. The
  ``out_valid`` arcs are slower, because the ECO's 124 um wire to group 20
  hangs on the inverter in front of the port's buffer. Its clock-to-output
  arc at the smallest load goes from 385.6 to 487.4 ps at SS and from 228.5
  to 270.6 ps at FF, and the port keeps 282.5 ps of slack against its
  376 ps output delay at SS (386 ps at release 1.3). A top level that budgets
  ``out_valid`` tighter than the block's constraints must read the new
  models. Every arc that moves by more than 1 ps is listed with its cause in
  runs/18-release-1.4.
- Two spares of group 20 (``spare_20_oai0`` and ``spare_20_flop0``) now
  carry logic. ``spare_20_flop0`` is a working register on the ``core_clk``
  tree, so a timer that reads the netlist reports 53 spare clock pins as
  unclocked instead of 54. A top-level flow must keep every spare as it is,
  the used ones included.
- ``spare_20_flop0`` joins scan chain 2, which grows from 542 to 543
  flip-flops, so that chain's data at ``scan_out[2]`` changes polarity.
- Only metal and via layers are meant to change (Mask order).

The views of release 1.4 are committed in ``views/eco3/``, and ``make
eco3-views`` writes the whole set into ``build/eco3/views``.

Mask order
~~~~~~~~~~

The top level takes the GDS of release 1.4 whole, as for the earlier
releases. A mask order, however, needs new masks only for the layers that
differ from release 1.3's. ``make eco3-own-checks`` compares the two GDS files
layer by layer and fails if any layer below M1 differs, so a signed-off
release 1.4 keeps every base-layer mask of release 1.3.

At release 1.4 the comparison (``make eco3-check-gds``) finds these layers
changed: M1 to M6 and V1 to V5 (GDS layers 19, 20, 21, 25, 30, 35, 40, 45,
50, 55 and 60, datatype 0). M7 to M9, V6 to V8 and every layer below M1 are
the same as release 1.3's, so the mask order names eleven masks.

Instance, views and corners
---------------------------

``make views`` writes the hand-off views from the final database into
``build/views``. The LEF and the four functional Liberty files are also
committed under ``views/``, and every whole sign-off run checks that the
committed copies equal the ones just built. The views of release 1.2 are
written into ``build/eco1/views`` and committed under ``views/eco1/`` in the
same way (Release 1.2), those of release 1.3 into ``build/eco2/views`` and
``views/eco2/`` (Release 1.3), and those of release 1.4 into
``build/eco3/views`` and ``views/eco3/`` (Release 1.4).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
     - Mode
   * - GDS
     - ``maggiore.gds``
     - Layout of the final database, with its filler and decap cells. The
       six SRAMs are empty cells named ``fakeram_256x128``, because the kit
       has no layout for them.
     -
   * - LEF abstract
     - ``maggiore.lef``
     - Outline, signal pins, M8 and M9 supply pins, and one obstruction over
       the whole outline on each of M1 to M7, opened by two track pitches
       around each pin on the pin's own layer
     -
   * - Liberty, late, SS and FF
     - ``maggiore_ss.lib``, ``maggiore_ff.lib``
     - Timing models with the derated clock tree inside, read with
       ``read_liberty -max``
     - func
   * - Liberty, early, SS and FF
     - ``maggiore_ss_early.lib``, ``maggiore_ff_early.lib``
     - The same with the early clock to output, read with
       ``read_liberty -min``
     - func
   * - Liberty, shift, SS and FF
     - ``maggiore_shift_ss.lib``, ``maggiore_shift_ss_early.lib``,
       ``maggiore_shift_ff.lib``, ``maggiore_shift_ff_early.lib``
     - Timing models of the scan chains, with ``scan_en`` free
     - shift
   * - Netlist
     - ``maggiore.v``
     - Final netlist, without filler and tap cells and without supply pins.
       The sign-off run proves it equal to the synthesized netlist.
     - both
   * - SPEF
     - ``maggiore.spef``
     - Parasitics of the final database, for the kit's single RC corner
     - both
   * - SDC
     - ``func_ss.sdc``, ``func_ff.sdc``, ``shift_ss.sdc``, ``shift_ff.sdc``
     - Constraints of each mode and corner, with the budgets and exceptions
       and their reasons
     - one each

The corners are those of the kit.

.. list-table::
   :header-rows: 1

   * - Corner
     - Kit corner
     - Conditions
     - Used for
   * - SS
     - WC
     - 0.63 V, 100 C
     - Setup, slews, Liberty and SPEF views
   * - FF
     - BC
     - 0.77 V, 0 C
     - Hold, Liberty and SPEF views
   * - TT
     - typical
     - 0.70 V, 25 C
     - The sign-off's clock-pin slew, power and IR drop. No view is written
       at TT.

The kit's extraction rules hold a single RC corner, so one SPEF serves both
timing corners. ``make views`` stops if the SS and FF extractions differ in
anything but their date line.

Notes on the views:

- Each timing model is characterized in an OpenROAD session that holds its
  corner and mode alone, with the derates that the block was signed off with
  (0.95 early and 1.05 late, 0.90 and 1.10 on the SRAM's own delays), from
  the SDC without drivers, loads, port delays, multicycle paths and clock
  uncertainty. Setup and hold are tables over the data pin's transition (5 to
  80 ps), clock to output over the load (1 to 30 fF), and the clock ports are
  taken at a transition of 20 ps. Each value lies 0.5 ps on the safe side of
  the derated database at its index point, to cover interpolation between
  points. ``make check-views`` compares every arc with the derated database at
  5, 20 and 80 ps and at 1, 10 and 30 fF, and fails on an arc that is
  optimistic or more than 3 ps away.
- The late and the early model of a corner hold the same setup and hold
  tables. OpenSTA takes setup and the latest output arrival from the library
  read with ``-max``, hold and the earliest output arrival from the one read
  with ``-min`` (or ``define_scene -liberty_max`` and ``-liberty_min``). Read
  alone, one file gives both arrivals from its own table.
- The derates are inside the models, so the top level gives this cell a
  derate of 1.0. A global ``set_timing_derate`` would apply again to its clock
  to output, though not to its checks.
- The functional models have no arc on ``scan_en``, which is a constant in
  func, nor on the ``out_data`` bits that are constant 0. In release 1.1
  these are the 98 bits of slots 2 and 3 and bit 14 of slots 0 and 1. In
  release 1.2 they are the 96 bits of slots 2 and 3, and ``out_data[14]`` and
  ``out_data[62]`` have arcs. The shift models carry the scan chains, with
  ``scan_en`` left free so that the clock gates pass the clock.
- Paths through an SRAM rest on ``fakeram_256x128.lib``, a typical view with
  one value for every slew and load, used at SS and FF with a derate of 0.90
  and 1.10. No port arc passes through an SRAM.
- Every port budget names a reference register, the one whose clock
  arrival lies nearest the mean arrival of its clock, as its
  ``-reference_pin``, so the budgets count from that mean and not from the
  clock pin. The SDC under ``flow/constraints`` finds the register with
  ``at_mean_arrival`` from the sign-off command's SDC library. ``make views``
  measures it on the final database, one corner at a time as the sign-off
  times it, and writes it by name into a hand-off SDC for each mode and
  corner, which therefore reads in OpenSTA with the netlist, the SPEF and the
  kit's Liberty files alone. The register differs between SS and FF (table
  below), so the top level reads the SDC of the corner that it times.
- In shift, with ``scan_en`` held at 1, OpenSTA passes no rising edge through
  the kit's clock gates. Their Liberty gives the fall from CLK to GCLK the
  condition ``(ENA) + (!ENA * SE)``, which then always holds, and OpenSTA
  disables the unconditional rise beside it, so every register behind the 31
  gates goes untimed. A top level that times shift in OpenSTA reads the
  flip-flop libraries from a copy without that condition, as the sign-off
  does and as ``signoff/scripts/views_sdc.tcl`` does. The shift models leave
  ``scan_en`` free for the same reason.
- The hand-off SDC sets the clocks propagated, because the netlist holds the
  built tree.
- The block must be placed with x a multiple of 0.432 um and y a multiple of
  2.16 um, so that its pins sit on the kit's M4 and M5 tracks.

The reference registers below were measured by ``make views`` on the final
database of release 1.1 and are named in the four hand-off SDC files. The
sign-off of runs/15-release-1.1 counted its port budgets from the same
registers in both modes.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Reference register clock pin
     - Arrival
     - Mean of the clock
   * - ``core_clk``
     - SS
     - ``lanes[1].lane.p5_kernel_sum[24]$_DFF_P_/CLK``
     - 262.29 ps
     - 262.29 ps
   * - ``core_clk``
     - FF
     - ``lanes[0].lane.p6_raw[22]$_DFF_P_/CLK``
     - 160.08 ps
     - 160.08 ps
   * - ``ring_clk``
     - SS
     - ``ring.segment[96]$_SDFFE_PP0P_/CLK``
     - 173.44 ps
     - 173.39 ps
   * - ``ring_clk``
     - FF
     - ``job_sync.job_word[72]$_DFF_P_/CLK``
     - 104.62 ps
     - 104.65 ps

One register for both corners does not give the sign-off's slacks, because
the slack of a port path depends on where its reference register sits in the
tree (clock reconvergence pessimism) as well as on its arrival. On the
database of release 1.0, the register nearest the mean at both corners at
once (``output_port.second_beat[61]$_DFF_P_/CLK``, 0.03 ps from the mean at
SS and 0.29 ps at FF) gave a hold slack in func at SS of +22.070 ps against
that sign-off's +20.724 ps (runs/14-release-1.0.1).

``make check-views-sdc`` times each mode at SS and FF from its hand-off SDC
in a plain OpenSTA session, with the flip-flop libraries read without the
clock gate's conditional fall in shift, and compares the worst setup and
hold slack with those of the sign-off, within 1 ps. The sign-off's slacks
below are those of runs/15-release-1.1, and the hand-off SDC's own figures
are those of ``make check-views`` in runs/15-release-1.1.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Hand-off SDC
     - Sign-off
   * - func
     - SS
     - setup, hold
     - +48.602, +22.921 ps
     - +48.602, +22.921 ps
   * - func
     - FF
     - setup, hold
     - +308.012, +10.018 ps
     - +308.012, +10.018 ps
   * - shift
     - SS
     - setup, hold
     - +754.044, +22.921 ps
     - +754.044, +22.921 ps
   * - shift
     - FF
     - setup, hold
     - +848.906, +10.018 ps
     - +848.906, +10.018 ps

Outline, keep-out and the PLL
-----------------------------

The figures are for the block placed in ``R0`` (the abstract declares no
symmetry), in um from the block's origin. They are read from the LEF and the
DEF of the signed-off database. The outline is fixed since RTL freeze.

.. list-table::
   :header-rows: 1

   * - Item
     - x
     - y
     - Size
   * - Die
     - 0 to 211.194
     - 0 to 133.920
     - 211.194 x 133.920, 28,283.1 um2
   * - Core
     - 2.160 to 209.034
     - 2.160 to 131.760
     - 206.874 x 129.600
   * - Keep-out, no cells
     - 157.302 to 209.034
     - 88.560 to 131.760
     - 51.732 x 43.200
   * - Keep-out, no routing on M1 to M7
     - 157.302 to 211.194
     - 88.596 to 133.920
     - 53.892 x 45.324
   * - SRAM row (three pairs, a 16 um channel inside each pair)
     - 2.160 to 150.532
     - 47.760 to 131.760
     - 148.372 x 84.000

The keep-out is reserved for the sample-clock PLL, which the top level places
beside it, outside the block's rectangle (Release 1.3). It holds no cells and
no routing on M1 to M7, and its routing part reaches the north and east die
edges, so no block wire lies between the keep-out and those edges. The routing
part starts 0.036 um above the placement part, where the rail of the row below
runs. The abstract obstructs M1 to M7 over the whole routing part. We checked
the LEF's obstructions over it and found every layer from M1 to M7 covered and
M8 and M9 free.

The block's own M8 and M9 supply straps stop 1 um short of the keep-out. M8
and M9 belong to the chip's grid, which may pass over the keep-out on those
layers, with no via down to M7 or below inside it.

::

               x=0                                              x=150.53 x=157.30   x=211.19
      y=133.92 +------------------------------------------------+--------+-----------------+
               | T0e   ch   T0o | T1e   ch   T1o | C0   ch   C1 |        | keep-out (PLL)  |
               |       SRAM row, y = 47.76 to 131.76            |        | no cells, no    |
               |                                                |        | M1 to M7 wires  |
               |                                                |        +-----------------+ y=88.56
               |                                                |                          |
      y=47.76  +------------------------------------------------+                          |
      tile_*   |  y = 33.23 to 45.71                                  y = 61.84 to 80.36   | out_*
      west, M4 |                                logic                                      | east, M4
      y=0      +---------------------------------------------------------------------------+
                           ring_*   core_clk, ring_clk, resets   scan_*
                           south, M5, x = 99.28 to 113.39

Not to scale. ``doc/images/routed.png`` shows the routed layout of the
signed-off database.

Pins
----

Every signal pin is a 0.024 um wide, 0.084 um deep shape at the die edge, and
the pins of each edge sit at the minimum pitch of 0.096 um. Positions are the
pins' centres along their edge (y on the west and east edges, x on the south
edge), read from the LEF of the signed-off database. The bits of a bus are not
in index order along the edge, and the single-bit ports of each edge sit among
the bus pins. The north edge has no pins.

Budgets are maximum delays in ps outside the block, from ``func.sdc`` and
``shift.sdc``. Every minimum delay is 0. The budgets assume
``BUFx4_ASAP7_75t_L`` driving every input and 10 fF on every output.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Side
     - Layer
     - Position (um)
     - Clock
     - func
     - shift
   * - ``core_clk``
     - in
     - 1
     - south
     - M5
     - 101.676
     -
     - 941 ps period
     - 10 ns period
   * - ``core_rst_n``
     - in
     - 1
     - south
     - M5
     - 105.708
     - core_clk
     - 470
     - 5,000
   * - ``tile_valid``
     - in
     - 1
     - west
     - M4
     - 35.436
     - core_clk
     - 423
     - 5,000
   * - ``tile_tag``
     - in
     - 1
     - west
     - M4
     - 39.564
     - core_clk
     - 423
     - 5,000
   * - ``tile_data``
     - in
     - 128
     - west
     - M4
     - 33.228 to 45.708
     - core_clk
     - 423
     - 5,000
   * - ``tile_ready``
     - out
     - 1
     - west
     - M4
     - 45.036
     - core_clk
     - 423
     - 5,000
   * - ``out_valid``
     - out
     - 1
     - east
     - M4
     - 76.236
     - core_clk
     - 376
     - 5,000
   * - ``out_data``
     - out
     - 192
     - east
     - M4
     - 61.836 to 80.364
     - core_clk
     - 376
     - 5,000
   * - ``out_ready``
     - in
     - 1
     - east
     - M4
     - 67.692
     - core_clk
     - 376
     - 5,000
   * - ``ring_clk``
     - in
     - 1
     - south
     - M5
     - 105.612
     -
     - 10 ns period
     - 10 ns period
   * - ``ring_rst_n``
     - in
     - 1
     - south
     - M5
     - 105.516
     - ring_clk
     - 5,000
     - 5,000
   * - ``ring_in``
     - in
     - 1
     - south
     - M5
     - 99.276
     - ring_clk
     - 5,000
     - 5,000
   * - ``ring_update``
     - in
     - 1
     - south
     - M5
     - 99.372
     - ring_clk
     - 5,000
     - 5,000
   * - ``ring_shift``
     - in
     - 1
     - south
     - M5
     - 99.468
     - ring_clk
     - 5,000
     - 5,000
   * - ``ring_out``
     - out
     - 1
     - south
     - M5
     - 99.564
     - ring_clk
     - 5,000
     - 5,000
   * - ``scan_en``
     - in
     - 1
     - south
     - M5
     - 112.524
     - core_clk
     - 5,000, held at 0
     - 5,000, held at 1
   * - ``scan_in``
     - in
     - 9
     - south
     - M5
     - 112.620 to 113.388, bits 0 to 8 in order
     - bits 0 to 7 core_clk, bit 8 ring_clk
     - 5,000, bits 0 to 7 over six core cycles
     - 5,000
   * - ``scan_out``
     - out
     - 9
     - south
     - M5
     - 111.660 to 112.428
     - bits 0 to 7 core_clk, bit 8 ring_clk
     - 5,000, bits 0 to 7 over six core cycles
     - 5,000

Every budget counts from the mean clock arrival at the block's registers, not
from the clock pin. A top level that works to these budgets therefore balances
its own registers on these interfaces to that arrival, 262.3 ps after the
``core_clk`` pin at SS and 160.1 ps at FF (see Clocks). The
port budgets leave no path from one port to another through the block, and
every output comes straight from a register.

Supply
------

The block's supply pins are its M8 and M9 straps, which the chip's grid
continues. The straps are 1.6 um wide with 1.6 um between VSS and VDD, at a
pitch of 21.6 um in both directions and an offset of 2.0 um from the core's
corner to the first VSS centre, as set in ``flow/scripts/pdn.tcl``. The
positions below are read from the LEF of the signed-off database.

.. list-table::
   :header-rows: 1

   * - Rail
     - Layer
     - Straps
     - Centres (um)
     - Extent (um)
   * - VSS
     - M9, vertical
     - 10
     - x = 4.16 + 21.6 k, k = 0 to 9
     - y = 2.151 to 131.769, but x = 176.96 and 198.56 stop at y = 87.56
   * - VDD
     - M9, vertical
     - 10
     - x = 7.36 + 21.6 k, k = 0 to 9
     - y = 2.151 to 131.769, but x = 158.56, 180.16 and 201.76 stop at
       y = 87.56
   * - VSS
     - M8, horizontal
     - 6
     - y = 4.16 + 21.6 k, k = 0 to 5
     - x = 2.16 to 209.034, but y = 90.56 and 112.16 stop at x = 156.302
   * - VDD
     - M8, horizontal
     - 6
     - y = 7.36 + 21.6 k, k = 0 to 5
     - x = 2.16 to 209.034, but y = 93.76 and 115.36 stop at x = 156.302

Below M8 the block has its own grid of M1 and M2 rails, M5 and M6 straps and
M7 straps, and M5 straps over each SRAM's M4 stripes.

The static drop is held to 3% on each rail, measured from the block's supply
pins (Specification, Power grid). The sign-off took the ten M9 straps of each
rail as ideal supplies, so its figure holds only when the chip's grid feeds
all of them. Each rail's drop was computed at the whole block's power on the
workload run, 49.4 mW at 0.70 V (about 70.6 mA), spread over the instances as
the power analysis gave it.

.. list-table::
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
     - Source
   * - Block's own static drop
     - 0.77% (5.38 mV)
     - 0.87% (6.06 mV)
     - runs/15-release-1.1, whole sign-off run
   * - Worst point (um)
     - (27.4, 131.5), at the clock buffer of the tile 0 SRAMs
     - (131.2, 68.6), at a buffer of the ``core_clk`` register tree
       (``clkbuf_4_14_0_core_clk_regs``)
     - runs/15-release-1.1, whole sign-off run
   * - Share of the 3% left for the levels above
     - 2.23%
     - 2.13%
     - 3% less the block's figure
   * - Block power on the workload run, TT
     - 49.4 mW, of which 39.2 mW in the SRAMs
     -
     - runs/15-release-1.1, whole sign-off run

The drop is analysed at TT, so the millivolts are taken at 0.70 V.

The specification asks for 4 mW for each active SRAM, with all six counted
as active (Specification, Power grid). The sign-off adds the 4 mW to each
SRAM on top of the SRAM's own Liberty power on the workload run, and the
drop of each rail was computed with these sums. We read this from the
sign-off's power, activity and IR files of runs/15-release-1.1 (whole
sign-off run), which give the following.

.. list-table::
   :header-rows: 1

   * - SRAM instance
     - Liberty power
     - Power in the drop
     - ``ce_in`` high
     - ``we_in`` high
     - Clock edges
   * - ``lanes[0].lane.coefficient_table.memory``
     - 1.606 mW
     - 5.606 mW
     - 37.0%
     - 3.6%
     - 51.7% of ``core_clk``
   * - ``lanes[1].lane.coefficient_table.memory``
     - 1.606 mW
     - 5.606 mW
     - 37.0%
     - 3.6%
     - 51.7% of ``core_clk``
   * - ``tile_buffer.tiles[0].parities[0].memory.memory``
     - 3.005 mW
     - 7.005 mW
     - 12.8%
     - 7.3%
     - every ``core_clk`` edge
   * - ``tile_buffer.tiles[0].parities[1].memory.memory``
     - 3.001 mW
     - 7.001 mW
     - 12.8%
     - 7.3%
     - every ``core_clk`` edge
   * - ``tile_buffer.tiles[1].parities[0].memory.memory``
     - 3.008 mW
     - 7.008 mW
     - 10.8%
     - 7.2%
     - every ``core_clk`` edge
   * - ``tile_buffer.tiles[1].parities[1].memory.memory``
     - 3.010 mW
     - 7.010 mW
     - 10.8%
     - 7.2%
     - every ``core_clk`` edge
   * - Six SRAMs
     - 15.235 mW
     - 39.235 mW
     -
     -
     -

The Liberty power of an SRAM is almost all internal power at its clock pin
(0.129 mW of each is leakage), which is why the tile macros, clocked on every
edge, carry nearly twice that of the gated coefficient tables. The arithmetic
of the block's figure is as follows.

- The power analysis gives 25.413 mW for all instances by their Liberty
  views, of which 15.235 mW in the six SRAMs.
- The sign-off adds 6 x 4 mW = 24.000 mW, so the SRAMs carry
  15.235 + 24.000 = 39.235 mW (``macro_power_mw``).
- The block has 25.413 + 24.000 = 49.413 mW (``power_mw``), and the IR runs
  of both rails were given this power in all (49.4 mW in their logs).

The workload run enables all six SRAMs, each of them both read and written.
The activity is that of the bench run ``workload`` (6,721 ns), and ``ce_in``
and ``we_in`` give the share of that time for which the pin was high.

The drop is conservative against the specification on this count. The
specification's six active SRAMs at 4 mW make 24 mW, and the five that can be
busy in one cycle 20 mW, while the drop was computed with 39.2 mW in the
SRAMs. Read as an SRAM's whole power, the specification's figure is 15.2 mW
below the one used, and read as an allowance over the Liberty power it equals
it, so the drop is at least as high as the specification asks either way. It
rests on the typical-only SRAM view, like every SRAM figure of the block.

Clocks
------

``ring_clk`` is asynchronous to ``core_clk``. The block's own crossings (job
request and acknowledge, job word, reject, busy and coefficient error) are
bounded by the SDC to one core period without the tree's latency and have no
hold check. The top level treats the two clocks as asynchronous.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - func
     - 941 ps (1.0625 GHz)
     - 28 ps
     - 8 ps
   * - ``core_clk``
     - shift
     - 10 ns
     - 28 ps
     - 8 ps
   * - ``ring_clk``
     - func, shift
     - 10 ns (100 MHz)
     - 200 ps
     - 8 ps

The derates are 0.95 early and 1.05 late, with 0.90 and 1.10 on the SRAM's own
delays.

The insertion delays below come from the project's clock report
(``flow/scripts/clock_report.tcl``, written to
``build/flow/reports/final/clocks.txt`` by the final stage) of release
1.1's build. An arrival is taken midway between the early and late rising
edge, from the clock port to each register's clock pin.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Register clock pins
     - Mean
     - Min
     - Max
     - Spread
   * - ``core_clk``
     - SS
     - 4,338
     - 262.3 ps
     - 241.5 ps
     - 285.3 ps
     - 43.8 ps
   * - ``core_clk``
     - FF
     - 4,338
     - 160.1 ps
     - 143.3 ps
     - 180.7 ps
     - 37.4 ps
   * - ``ring_clk``
     - SS
     - 230
     - 173.4 ps
     - 159.9 ps
     - 185.0 ps
     - 25.1 ps
   * - ``ring_clk``
     - FF
     - 230
     - 104.6 ps
     - 93.9 ps
     - 112.8 ps
     - 18.9 ps

The six SRAM clock pins lie within 17.3 ps of the ``core_clk`` mean at SS and
17.1 ps at FF, all of them before it (same report).

The same report gives the first register behind each input port and ahead
of each output port, by port group, with the same arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - Registers
     - Arrival at SS
     - Arrival at FF
   * - ``tile_valid``, ``tile_tag``, ``tile_data``
     - 261
     - 252.4 to 271.3 ps
     - 155.5 to 171.1 ps
   * - ``tile_ready``
     - 1
     - 262.3 ps
     - 163.7 ps
   * - ``out_ready``
     - 3
     - 253.6 ps
     - 154.4 ps
   * - ``out_valid``, ``out_data``
     - 79
     - 253.6 to 263.2 ps
     - 153.7 to 157.0 ps
   * - ``core_rst_n``
     - 1
     - 253.6 ps
     - 155.2 ps
   * - ``ring_rst_n``, ``ring_in``, ``ring_shift``, ``ring_update``
     - 116
     - 172.7 to 185.0 ps
     - 102.9 to 112.8 ps
   * - ``ring_out``
     - 1
     - 177.3 ps
     - 107.2 ps

In release 1.2 the registers ``out_data[14]`` and
``out_data[62]`` join the ``out_valid`` and ``out_data`` group.
Their arrivals are in runs/16-release-1.2.

The sign-off's port skew is the largest distance of a port register from the
mean. Its limit is 47.05 ps for ``core_clk`` in func and 500 ps otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Source
   * - Port skew, ``core_clk``
     - 19.7 ps
     - 16.3 ps
     - 17.5 ps
     - runs/15-release-1.1, whole sign-off run
   * - Port skew, ``ring_clk``
     - 11.6 ps
     - 9.6 ps
     - 8.1 ps
     - runs/15-release-1.1, whole sign-off run
   * - Clock-pin slew
     -
     - 53.3 ps (at most 60)
     -
     - runs/15-release-1.1, whole sign-off run

At every corner the sign-off's worst ``core_clk`` port register is a scan
chain end, which the port table above does not list. It is
``lanes[0].window_extract.samples[286]$_DFF_P_``, the first flip-flop of
chain 0, at SS, and ``lanes[0].window_extract.p1_select[27]$_DFF_P_``, the
last of chain 1, at TT and FF.

The tile input registers lie from 9.9 ps before to 9.0 ps after the mean at
SS. An input path whose register lies after the mean gains that time for setup
and loses it for hold, and one whose register lies before the mean does the
reverse. The block's own hold timing includes this with the minimum input
delay of 0. After the block's hold repair every port input has at least 10 ps
of hold at FF, and the thinnest margin of the block is +10.0 ps at FF
(runs/15-release-1.1).

Resets
------

Both resets are active low and synchronous to their own clock. Each is sampled
by an entry register inside the block, so each clock must run while its reset
is low, and the top level must drive each reset from a register on its clock
(``core_rst_n`` has a budget of 470 ps, ``ring_rst_n`` 5 ns). The resets reach
only control state. Data registers, the tile buffers and the coefficient
tables keep their contents. Interface, Resets gives the cycle timing and the
outcome in every phase of the job-start handshake.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``core_rst_n`` alone
     - 4 ``core_clk`` cycles
     - The running job, and every beat held in the tile port, the tile
       buffers, the pipeline and the output queue. Sampled low at edges
       ``k`` to ``j - 1``, it holds ``tile_ready`` and ``out_valid`` low in
       cycles ``k + 1`` to ``j + 1``, and the first beat can be taken at
       edge ``j + 3``.
     - All ring state (the ring may set ``go_lost``), data registers,
       coefficient tables
   * - ``ring_rst_n`` alone
     - 4 ``ring_clk`` cycles
     - The segment (``ring_out`` is 0 from cycle ``k + 2``), a pending
       request and the sticky flags. The ring neither shifts nor updates
       while in reset.
     - Job registers, and all core state

At power-up the following order applies:

1. Start both clocks.
2. Hold ``ring_rst_n`` low for at least 4 ``ring_clk`` cycles. Until then
   the ring's request register holds an arbitrary value, which the core reads
   through its synchronizer.
3. Release ``core_rst_n`` only after that, and after at least 4 ``core_clk``
   cycles low.
4. Write the coefficient tables with coefficient beats before the first job.
   The tables and the job registers are undefined until first written.

Later resets of either domain may come in any order.

A core reset does not reach the controller, and sample beats carry no job
identity. The controller must therefore treat a core reset, and a go reported
as lost (``go_lost``, bit 108 of the read-back), as the end of the segment it
was sending, by the rule and deadline of Interface, Resets, which also covers a
ring reset while a go may be pending. Otherwise the next job takes the
left-over beats as its own. The top level must let the controller know of
every core reset of the block.

Flow control and latency
------------------------

- ``out_ready`` must not depend on ``out_valid``. The compositor raises it
  whenever it has space. With ``out_ready`` low no stage advances, so a
  compositor that waits for ``out_valid`` hangs the block.
- ``out_ready`` is registered at the port and enables every stage at the
  next edge. The beat in flight when it falls lands in the two-entry output
  queue, which never holds more than two beats. A beat leaves only at an edge
  with ``out_ready`` high, so the compositor needs no skid buffer of its own.
- ``tile_ready`` comes from a register and does not depend on
  ``tile_valid``.

For the compositor's time-base markers, point ``k`` of a job is in slot ``k
mod 2`` of beat ``floor(k / 2)``, and the beats of a job leave in order.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Latency, point in P0 to its output beat
     - 9 ``core_clk`` cycles (limit 14)
     - Bench run ``latency``, runs/15-release-1.1 whole sign-off run
   * - Last sample beat taken at edge ``a`` to the first point's beat,
       segment of at most 512 beats, job started, prefetch queue empty,
       ``out_ready`` high
     - presented from edge ``a + 14`` (front delay of 5 plus the 9)
     - Interface, Throughput and latency, with the bench figure of
       runs/15-release-1.1
   * - Sustained rate
     - 100% of one point per lane per cycle
     - Bench run ``workload``, runs/15-release-1.1 whole sign-off run
   * - Rate with ``out_ready`` low in 25% of cycles
     - 100.063% of three quarters, bit-exact
     - Bench run ``stalls``, runs/15-release-1.1 whole sign-off run

A segment longer than 512 beats waits for its first 512 beats before its first
points (Interface, Throughput and latency). ``out_ready`` delays the first
beat only when it is low in the cycles that the latency rule there names.

Scan
----

Every flip-flop is on one of nine chains, each with its own ``scan_in`` and
``scan_out`` port. The chains never mix clocks. Each chain is stitched in
placement order and, once the clock tree is built, stitched again leaf by leaf
of the tree, keeping its flip-flops and its first and last. The scan
flip-flops have only a QN output, so a chain of odd length inverts its data
from ``scan_in`` to ``scan_out``. The lengths come from the scan-swap report
of release 1.1's build (``build/flow/reports/scan_chains.txt``), which the
restitching leaves true. The 4,568 flip-flops in all are those that the
project's scan shift check moved a pattern through on the final netlist of
release 1.1 (runs/15-release-1.1). Release 1.2 adds its new flip-flops to
the nearest ``core_clk`` chains, and its lengths are in runs/16-release-1.2.
Release 1.3 keeps those lengths, and its spare flip-flops are on no chain
(Release 1.3). Release 1.4 adds ``spare_20_flop0`` to one ``core_clk`` chain,
and its lengths are in runs/18-release-1.4.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops each
     - Data at ``scan_out``
   * - 0, 1, 2, 4, 5, 6
     - ``core_clk``
     - 542
     - as shifted in
   * - 3, 7
     - ``core_clk``
     - 543
     - inverted
   * - 8
     - ``ring_clk``
     - 230
     - as shifted in

In shift both clocks run at 100 MHz, ``scan_en`` is 1 and the clock gates are
held open. ``scan_en`` is timed against ``core_clk`` alone, with 5 ns of the
10 ns period, and this covers the change from shift to capture and back. The
top level must therefore change it at most 5 ns after a ``core_clk`` edge,
with both clocks at the shift rate, so that it has settled at every SE pin by
the next edge. It is never timed at 941 ps. With ``scan_en`` at 0 the scan
inputs have no effect and ``scan_out`` is undefined.

The top level may connect each chain to its own scan pins or join chains of
the same clock end to end. Chain 8 should join a ``core_clk`` chain only
through a lock-up latch, because the two trees differ by about 89 ps at SS
(clock report above). An odd count of inverting chains in a joined chain
inverts its data.

Known limits
------------

- Two rows stand in ``signoff/pending``, and both give the tool as their
  reason. They hold the early runs of ``maggiore_eco1`` and
  ``maggiore_eco2``, which read ECO 1's patched netlist. Its scan chains are
  not yet stitched, yet the early run still asks the four scan-port
  multicycle paths of ``func.sdc`` to match a path, although ``signoff help
  early`` says that it leaves them out for unstitched chains. The whole run
  on each ECO's routed database judges those paths, and its exceptions check
  passes.
- The block's thinnest timing margins are +48.6 ps of setup at SS, at the
  enable of the clock gate ``row_prefetch.queue_gate_2``, and +10.0 ps of
  hold at FF (runs/15-release-1.1). The hold margin is the repair's own 10 ps; flat
  chip-level timing has read hold inside a block 4 to 6 ps lower than the
  block alone, which that margin covers.
- The SRAM has a typical-only view. Every SRAM path in the sign-off's slack
  is an estimate, as are the SRAMs' 4 mW each and with them the power and the
  IR drop. The SRAMs have no layout, so the sign-off's DRC and LVS took them
  as their LEF pins.
- The timing models lie 0.5 ps to the safe side of the block's derated
  timing at their index points, and ``make check-views`` compares them there
  only. Between the points the top level's interpolation has that 0.5 ps as
  its margin (Instance, views and corners).
- DRC found no violation in the rules it judges, but reported 30,423 markers
  in 17 rules that stock blocks break too, and did not judge them. The deck
  ran on 62 of the die's 308 windows. The markers are via rules
  ``V7.M8.AUX.2``, ``V4.M5.AUX.2``, ``V6.M7.AUX.2``, ``V2.M3.AUX.2`` and
  ``V5.M6.AUX.2`` (24,800), metal spacing on M1, M4 and M5 (2,977),
  ``LIG.S.4-5`` (1,982), ``V1.S.4`` (420), ``LIG.LISD.S.7`` (176), ``V0.S.1``
  (54), ``GATE.S.1`` (11) and ``GATE.ACTIVE.S.4`` (3), all in
  runs/15-release-1.1. A chip-level run of the kit's deck will show them.
- The kit has no antenna rules and no LVS deck. The sign-off traced the
  GDS's metal and vias to the cells' pins and extracted no device.
- One RC corner serves SS and FF.
- In shift, OpenSTA with the kit's Liberty leaves the registers behind the
  clock gates untimed. A top level that times shift in OpenSTA must read the
  flip-flop libraries without the clock gate's conditional fall (Instance,
  views and corners).
- A port budget line that is lost from the hand-off SDC shows in
  ``make check-views-sdc`` only where it sets a worst slack. Losing the
  minimum input delay of the tile inputs left every worst slack unchanged.
- The multicycle paths on the scan ports in func are not proved by the
  sign-off. Our reason is in Specification, Port budgets, and every bench run
  toggles ``scan_in`` with ``scan_en`` at 0.
- The sign-off compared the netlist with the RTL only at ``scan_en`` = 0, and
  not at ``scan_out``. Shift is shown by the project's own scan shift check.
- Power and IR come from an activity run without cell delays, so glitch
  power is left out.
- The spare groups of release 1.3 are spread in the dense logic. The plan
  put each group in one or two abutting runs of fill with no signal wire over
  its pins on M1 or M2, but in the centre of the south band no run of fill is
  long enough in two abutting rows. There a group's cells are placed one by
  one on the nearest free fill, over up to about 11 rows, and the detailed
  router moves the wires that lie over their pins. A metal-only change with
  such a group needs longer wires between its cells. Specification, ECO 2
  gives each group's rows and runs of fill.
- This note gives the margins and limits of release 1.1. Those of release
  1.2 are in runs/16-release-1.2, those of release 1.3 in
  runs/17-release-1.3, and those of release 1.4 in runs/18-release-1.4.

What was read and what was not
------------------------------

For release 1.1 we read the final stage's summary, clock report and worst
setup and hold paths, the scan-swap report, the reference registers of the
four hand-off SDC files, ``signoff/pending``, the log of the project's scan
shift check on the final netlist, and the report of the whole sign-off run
with its timing, power, activity, IR and DRC files. The LEF of
release 1.1 equals that of release 1.0.1 byte for byte, and the die, core and
keep-out areas of the final stage and of the sign-off's placement check match
the outline above. The outline, keep-out, pin and supply strap figures were
checked against that LEF and the DEF of release 1.0.1 (runs/14-release-1.0.1).
For this note we did not read the DEF of release 1.1 or the tables and arcs of
its Liberty views. The project's view checks (``make check-views``) read the
abstract against the pin plan, route every pin from a test top level, load
each Liberty file in OpenSTA and Yosys, compare its arcs with the final
netlist's own timing, and time each mode from the hand-off SDC against the
sign-off's slacks. Their figures for these views are those of
runs/15-release-1.1. We did not open the GDS in a viewer beyond the layout
picture, and did not time the block inside a real top level.

The notes on releases 1.2 to 1.4 give no figure of their own, and the ECOs'
figures are in runs/16-release-1.2, runs/17-release-1.3 and
runs/18-release-1.4.
