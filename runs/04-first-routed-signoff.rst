First sign-off run on a routed database
=======================================

The first routed database of the back-end stages (clock tree, global and
detailed routing, fill, GDS), built from the placement of 03-placement before
those stages were final, was given to ``signoff run`` whole, with the
configuration of that time. The run took 21 minutes on 4 cores.

::

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   FAIL  structure    fail constant_output: 98 constant outputs not listed under [[allow]]
   FAIL  crossings    fail unlisted/func: 109 crossings with no [[crossing]] entry
   FAIL  electrical   fail slew/func/SS: 4680 pins over; worst lanes[1].lane.p4_linear_sum[12]$_DFF_P_/SE 82.76 ns (at most 0.32)
                      fail port_buffers: 9 ports meet logic with no buffer or pad between: out_ready, ring_in, ring_shift, scan_out[1], scan_out[3] and 4 more
   FAIL  clocks       fail slew/func/TT: 90.241 ps (at most 60), coef_read_address[8]$_DFF_P_/CLK; 7 of 4568 pins over
   ERROR record       runs/signoff.csv has no row for maggiore
   figures: die_area_um2=28211 cell_area_um2=5254.1 power_mw=51.604 setup_slack_ns=0.040529 hold_slack_ns=0.001053

Causes and fixes:

- The 98 constant outputs are slots 2 and 3 of the output beat, which are
  never valid at ``LANES`` = 2, and bit 14 of slots 0 and 1. They are listed
  under ``[[allow]]`` with that reason.
- The crossings are the ones the design has: the request, acknowledge, busy
  and coefficient-error synchronizers, the job word qualified by the
  synchronized request, and reject qualified by the synchronized acknowledge.
  They are now listed under ``[[crossing]]``.
- The scan enable net of this database reached its 4,568 SE pins unbuffered.
  The placement stage now frees scan_en from its case analysis during repair,
  which buffers it (03-placement).
- Nine ports met logic with no buffer of their own. The placement stage now
  runs ``buffer_ports`` on inputs and outputs, which inserted 146 input and
  106 output buffers with the setup slack at placement unchanged (+12.0 ps).
- Seven clock pins behind a clock gate showed 90 ps of slew at TT against
  ASAP7's 60 ps. This remains open for the clock-tree stage.
- The record file is written by the first run with ``--record``.

Setup slack at SS was +40.5 ps and hold slack at FF +1.1 ps with extracted
parasitics, which confirms that the RTL needs no timing change.
