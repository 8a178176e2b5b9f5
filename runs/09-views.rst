Hand-off views from the second routed run
=========================================

The hand-off views were rebuilt from the final database of the second routed
run of runs/05 (05-first-full-pass), and read back by the project's own view
checks as the top level would read them. Because the flow folder was being
rebuilt at the time, the database, its SPEF files, netlist and GDS were copied
to a folder of their own first, and ``make views`` and ``make check-views``
were pointed at that copy and at separate output folders::

   make views FINAL=<copy>/final VIEWS=<out>/views VIEWS_REPORTS=<out>/reports VIEWS_LOGS=<out>/logs
   make check-views VIEWS=<out>/views VIEW_CHECKS=<out>/checks

``make views`` took 1.5 minutes with 4 threads, and ``make check-views`` 8
minutes, most of it in four OpenSTA sessions on the final netlist and SPEF.
Every figure below is from that database, at the corner named. No view was
committed, since this database is not the signed-off one.

Abstract
--------

The earlier abstract came from ``write_abstract_lef`` in final.tcl. It kept
each layer's own shapes as 16,825 obstruction rectangles, implant layers
included, so M1 to M7 stayed open between wires, over the keep-out among other
places. The LEF check read 48,180 faults in it, 1,179 of them openings over the
keep-out. The abstract is now written by views.tcl from the database: the die
as ``SIZE``, each port's pin shapes, ``VDD`` and ``VSS`` as their M8 and M9
straps, and one cover of the whole die on each of M1 to M7, opened by two
track pitches around the pins of that layer. M8 and M9 carry no obstruction.
final.tcl no longer writes an abstract.

The keep-out is therefore covered on M1 to M7 like the rest of the block, as
the specification gives it for the sample-clock PLL (Floorplan, Keep-out): the
top places no cell there and routes nothing on M1 to M7. It may cross the
keep-out on M8 and M9 only, where the block has no strap, and without vias
down, since M7 below is covered.

The openings were first one track pitch wide. A test top level that routes
every signal pin of the abstract to a port of its own (``make
check-views-access``, the block at 14.688, 15.120 um so that its pins sit on
the kit's M4 and M5 tracks) then stopped at the lone pin ``core_clk``::

   [ERROR DRT-0073] No access point for block/core_clk (maggiore).

The kit's spacing to metal wider than 0.025 um is 0.072 um on M4 and M5, and
the router counts the cover as such metal, so a gap of 0.048 um beside the pin
left no legal access. With openings of two pitches all 352 pins routed with no
violation. A cover without any opening at the pins also routed in that test,
but the openings are kept, so that a pin can be reached along the edge too.

The LEF check read the size (211.194 x 133.920 um, 3,911 x 496 sites), each
pin's edge, layer and span against the pin plan (Floorplan, Pins), the straps'
width, pitch, offset and ends, and the cover on M1 to M7. It failed on one
item::

   FAIL lef: 1 faults, first: ring_clk at 105.612 um lies east of core_clk (101.676 um), not at the west

The pin plan puts ``ring_clk`` with the ring pins, west of ``core_clk``. The
floorplan script places it in the clock window in the middle of the south
edge, 3.9 um east of ``core_clk``, together with the resets, while the ring
pins sit at 99.3 to 99.6 um. Either the floorplan moves ``ring_clk`` into the
ring window or the specification states the order as built. The check stays
in and fails until one of them is done. Every other pin, the 131 west pins
(y 33.2 to 45.7 um, below the macro row), the 194 east pins (y 61.8 to 80.4
um, below the keep-out) and the 27 south pins on M5, matched the plan.

Timing models
-------------

The models are written by ``write_timing_model`` in one OpenROAD session for
each mode and corner, from constraints without ``set_driving_cell`` and
``set_load``. Three faults of the earlier models were found and mended on the
way:

- With ``set_load`` in place the tool measured each output arrival at the
  10 fF load and then added the top's load on top of it. Clock to output came
  out 22 to 28 ps late at SS on every one of the 106 driven outputs (212 of
  792 arcs outside the 2 ps of the arc check).
- ``VDD`` and ``VSS`` were signal inputs of the model. They are now supply
  pins with the corner's voltage.
- The earlier views had no shift model. Written from ``shift.sdc`` as it
  stands, with ``scan_en`` held at 1, the model had arcs for only 2 of the 9
  chains and none for ``out_data``, because OpenSTA passes no edge through a
  clock gate whose test enable is held at 1. The shift models are therefore
  written with ``scan_en`` left free.

The arc check times each port bit against its clock at the port twice: once
through the model in a wrapper netlist, with propagated clocks as the top will
have them, and once through the final netlist with its SPEF on the kit's
cells. Input delays are 0, outputs are loaded with 10 fF, and uncertainty and
multicycle paths are left out on both sides. A setup time is the period less
the setup slack, a hold time the negative hold slack. The database is read
twice, without derates, which is how the model is written, and with the
derates of the constraints, which is how the block was signed off. Every arc
of all four models agreed with the database without derates within 2 ps::

   PASS arcs_func_ss: 792 arcs within 2 ps of the database without derates
   PASS arcs_func_ff: 792 arcs within 2 ps of the database without derates
   PASS arcs_shift_ss: 800 arcs within 2 ps of the database without derates
   PASS arcs_shift_ff: 800 arcs within 2 ps of the database without derates

The tables give the worst bit of each port in ps: the largest setup and hold
time, the latest and the earliest clock to output. Difference is the model
less the derated database. No worst path of these ports passes through an
SRAM, so none rests on the SRAM's typical-only view and none is marked as an
estimate.

``func`` at SS, second routed run of runs/05:

   ===============  ======================  ======  ========  =======  ==========
   Port             Check                    Model  Database  Derated  Difference
   ===============  ======================  ======  ========  =======  ==========
   ``tile_valid``   setup                    -22.0     -22.0     -0.1       -22.0
   ``tile_valid``   hold                     129.1     129.1    148.5       -19.5
   ``tile_tag``     setup                    -72.9     -72.9    -53.6       -19.3
   ``tile_tag``     hold                     140.1     140.1    159.1       -19.0
   ``tile_data``    setup                      0.7       0.7     25.0       -24.3
   ``tile_data``    hold                     147.9     147.9    166.3       -18.4
   ``out_ready``    setup                     43.3      43.3     58.6       -15.3
   ``out_ready``    hold                     120.2     120.2    138.2       -18.0
   ``core_rst_n``   setup                   -100.8    -100.8    -85.6       -15.2
   ``core_rst_n``   hold                     161.0     161.0    176.0       -15.0
   ``tile_ready``   clock to output, late    453.4     454.8    477.5       -24.1
   ``tile_ready``   clock to output, early   445.3     426.6    405.3       +40.0
   ``out_valid``    clock to output, late    393.6     394.7    414.4       -20.8
   ``out_valid``    clock to output, early   386.9     369.8    351.3       +35.7
   ``out_data``     clock to output, late    422.2     422.8    443.9       -21.7
   ``out_data``     clock to output, early   348.7     329.5    313.1       +35.6
   ``ring_in``      setup                     21.1      21.1     29.9        -8.8
   ``ring_in``      hold                      13.4      13.4     22.5        -9.1
   ``ring_shift``   setup                    337.7     337.7    362.5       -24.8
   ``ring_shift``   hold                      -1.8      -1.8      7.9        -9.8
   ``ring_update``  setup                    429.9     429.9    459.6       -29.6
   ``ring_update``  hold                     -11.4     -11.4     -0.9       -10.5
   ``ring_rst_n``   setup                     26.7      26.7     35.7        -9.0
   ``ring_rst_n``   hold                      18.9      18.9     27.5        -8.6
   ``ring_out``     clock to output, late    307.5     308.1    323.5       -16.1
   ``ring_out``     clock to output, early   298.3     285.5    271.2       +27.1
   ===============  ======================  ======  ========  =======  ==========

``func`` at FF, second routed run of runs/05:

   ===============  ======================  =====  ========  =======  ==========
   Port             Check                   Model  Database  Derated  Difference
   ===============  ======================  =====  ========  =======  ==========
   ``tile_valid``   setup                   -43.1     -43.1    -29.9       -13.2
   ``tile_valid``   hold                    102.6     102.6    114.6       -12.0
   ``tile_tag``     setup                   -70.7     -70.7    -58.7       -11.9
   ``tile_tag``     hold                    107.7     107.7    119.5       -11.9
   ``tile_data``    setup                   -34.0     -34.0    -20.5       -13.5
   ``tile_data``    hold                    114.2     114.2    127.6       -13.4
   ``out_ready``    setup                     3.1       3.1     12.1        -9.0
   ``out_ready``    hold                     93.1      93.1    103.8       -10.7
   ``core_rst_n``   setup                   -77.8     -77.8    -68.7        -9.1
   ``core_rst_n``   hold                    107.0     107.0    116.2        -9.3
   ``tile_ready``   clock to output, late   267.3     268.6    282.0       -14.8
   ``tile_ready``   clock to output, early  267.3     257.7    244.8       +22.4
   ``out_valid``    clock to output, late   228.7     229.7    241.2       -12.5
   ``out_valid``    clock to output, early  228.2     219.8    208.8       +19.5
   ``out_data``     clock to output, late   245.4     245.9    258.2       -12.8
   ``out_data``     clock to output, early  206.6     197.8    187.9       +18.7
   ``ring_in``      setup                     1.4       1.4      6.7        -5.3
   ``ring_in``      hold                     19.9      19.9     25.4        -5.4
   ``ring_shift``   setup                   206.6     206.6    222.2       -15.7
   ``ring_shift``   hold                      6.6       6.6     12.6        -6.0
   ``ring_update``  setup                   237.6     237.6    254.7       -17.2
   ``ring_update``  hold                      1.3       1.3      7.8        -6.5
   ``ring_rst_n``   setup                     3.1       3.1      8.3        -5.2
   ``ring_rst_n``   hold                     19.9      19.9     25.1        -5.2
   ``ring_out``     clock to output, late   169.3     169.9    178.3        -9.1
   ``ring_out``     clock to output, early  167.4     161.6    153.6       +13.9
   ===============  ======================  =====  ========  =======  ==========

The model is optimistic against the block's signed-off timing in every row.
Setup times are 9 to 30 ps short at SS and 5 to 17 ps at FF, hold times 9 to
20 ps and 5 to 13 ps, and the late clock to output 16 to 24 ps and 9 to 15 ps,
because the tool sets the derates aside while it writes the model. Clock to output is one table for the late arrival, so the early
arrival that the top's hold check needs is 27 to 40 ps later in the model than
in the derated database at SS, and 14 to 22 ps at FF. The top must apply its
own derates to the model and hold at least the differences above as margin
on these ports. This is listed as open below.

Scan shift
----------

The top times shift with the shift models, which hold the shift and the
capture paths at the 10 ns test clocks, with arcs for ``scan_en`` on both
clocks. Scan ports in shift, second routed run of runs/05 (the database
without derates equals the model within 2 ps):

   =======================  ======================  ========  ==========  ========  ==========
   Port                     Check                   SS model  SS derated  FF model  FF derated
   =======================  ======================  ========  ==========  ========  ==========
   ``scan_en`` (core_clk)   setup                      500.1       543.3     408.9       440.8
   ``scan_en`` (core_clk)   hold                       200.1       213.8     118.0       126.8
   ``scan_en`` (ring_clk)   setup                      571.4       605.8     436.9       462.7
   ``scan_en`` (ring_clk)   hold                        67.8        74.1      40.0        44.0
   ``scan_in`` (core_clk)   setup                      -94.0       -77.3     -72.6       -63.0
   ``scan_in`` (core_clk)   hold                       189.6       203.1     120.5       129.0
   ``scan_in`` (ring_clk)   setup                        9.0        17.5      -3.9         1.0
   ``scan_in`` (ring_clk)   hold                        23.1        31.8      23.1        28.1
   ``scan_out`` (core_clk)  clock to output, late      482.8       507.6     286.9       301.9
   ``scan_out`` (core_clk)  clock to output, early     363.5       324.1     214.6       193.8
   ``scan_out`` (ring_clk)  clock to output, late      284.9       299.9     157.4       165.9
   ``scan_out`` (ring_clk)  clock to output, early     276.1       253.8     156.8       144.4
   =======================  ======================  ========  ==========  ========  ==========

Loading and damaged copies
--------------------------

The four models load in OpenSTA and in Yosys (``read_liberty -lib``) without a
warning, and the abstract in OpenROAD with the kit's technology LEF::

   PASS liberty: 4 files load in sta and yosys without a warning
   PASS access: all 352 pins of the abstract routed to a test top with no violation

``make check-views-fails`` damages copies of the views and expects each check
to reject them. All five were rejected::

   PASS lef rejects the damaged copy:   tile_valid lies on the east, not on the west edge
   PASS lef rejects the damaged copy:   M7 is open over the keep-out at 0.000 88.560 um
   PASS access rejects the damaged copy: [ERROR DRT-0073] No access point for block/core_clk (maggiore).
   PASS liberty rejects the damaged copy: FAIL damaged_syntax: 1 of 1 files, first: syntax.lib: sta: Error: 164 ... line 6568, syntax error
   PASS arcs rejects the damaged copy:   tile_valid setup rise: model 7.96 ps, database -22.04 ps

The abstract and both functional models came out identical from two runs of
``make views`` on the same database.

Not checked
-----------

- The abstract was routed only in a test top level with nothing but the
  block, its ports on the top's edges and no power grid.
- The GDS was not read. The netlist was read only by OpenSTA, and its
  equality with the synthesized netlist is left to the sign-off run.
- The models were compared at an input slew of 0 and a load of 10 fF only.
  Their checks are scalars and do not follow the top's input slew.
- The SDC files still read the sign-off command's ``sdc.tcl`` for
  ``at_mean_arrival``. A top level without it must write the reference pins
  out.
- The committed copies in views/ and the sign-off run's comparison with them
  wait for the signed-off database.

Open
----

- ``ring_clk`` against the pin plan, as above.
- The models carry no derate and no early clock to output. The differences
  above are margin that the top must hold until the models carry them.

Signed-off database
-------------------

The committed views come from the rebuilt database with both hold repair
rounds, and ``make check-views`` passed on the views of the signed-off run
(13-signoff): the LEF against the pin plan, all 352 pins routed from the
test top, the four Liberty files loaded without a warning, and the arcs of
every mode and corner within 2 ps of the database without derates. Each of
the five damaged copies was rejected. The LEF check now takes ``ring_clk``
in the clock window beside ``core_clk``, where the floorplan places it and
the specification's pin plan now puts it.

