Sign-off of the rebuilt block
=============================

We cloned main into a new folder, with build/ linked to an empty folder, and
ran the flow with the pinned thread counts.
``make final views`` ran on commit 0533495, and ``make signoff`` on the later
commits 7dd4548 and f834787, whose changes touch no stage input (bench,
documents, committed views, the record, the sign-off configuration and an own
check's script), so make rebuilt nothing. The final database has the same md5 as the one of the preview
rebuild that the record and the committed views come from, and the rebuilt
views equal the committed ones byte for byte.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Cells without taps
   * - Detailed route, extracted
     - +57.0
     - -0.6
     - 39,817
   * - Hold repair, round 1 (64 buffers)
     - +56.9
     - +1.8
     - 39,881
   * - Hold repair, round 2 (5 buffers)
     - +56.9
     - +10.0
     - 39,886
   * - Sign-off
     - +56.9
     - +10.1
     - 39,886

Verdict
-------

The first ``make signoff``, on commit 7dd4548, passed the sign-off run but
failed one own check: the failure demonstration of the scan check stopped
with ``no SI pin on scan_in[3]``, since a port buffer now stands between the
port and the first flip-flop of chain 3. Its script now walks through
buffers (commit f834787). The second ``make signoff``, on f834787, and the
release run beside it::

   make signoff
   PASS  lock, rebuilt, record, goals, slack, electrical, clocks, drc, lvs, ir and 20 more
   SIGNOFF PASS maggiore: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS scan final: 9 chains, 4568 flip-flops, 5935 bits shifted out as expected
   PASS xprop rtl, synth and final: tile_ready, out_valid and ring_out known in all 1626 core cycles
   PASS slvt build/flow/final.odb: 40 of 39886 standard cells are SLVT, 0.10% (limit 32%)
   PASS keep-out build/flow/final.odb: no cell and no wire or via on M1 to M7 in the keep-out
   PASS own checks (each of the five rejects its damaged copy)
   PASS lef, access, liberty, arcs_func_ss, arcs_func_ff, arcs_shift_ss, arcs_shift_ff
   PASS view checks (each of the five rejects its damaged copy)

   signoff run signoff/maggiore.toml --release
   SIGNOFF PASS maggiore: 30 passed; not applicable: frozen, antenna, levels, faults

Figures of the run: setup +56.9 ps at SS, hold +10.1 ps at FF (+20.7 ps at
SS), shift +718 ps, port skew 38.6 ps at SS (at most 47.05), clock-pin slew
36.6 ps, IR drop 0.78% on VDD and 0.80% on VSS, 51.7 mW on the workload run,
39,886 cells and 5,376.2 um2, 262,889 um of wire, DRC 0 violations on the 62
windows that the deck ran (30,075 markers in 16 unjudged stock rules). The
stalled rate reads 100.063% with the changed bench of 08-reset-scan-walk,
against 99.938% before; the latency is 9 cycles and the sustained rate 100%.


Worst paths
-----------

Setup at SS, func: the tile port's ``read_pair`` cone (runs/11-setup), here
with the hold buffer that the global-route repair put on the D pin::

   Startpoint: read_pair[8]$_SDFFE_PP0P_ (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: tile_port.second_data[122]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
                      0.0272    0.0007    0.2981 ^ read_pair[8]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
       3    2.3768    0.0403    0.0740    0.3721 v read_pair[8]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
      13   15.4190    0.0384    0.0487    0.4208 v place3060/Y (BUFx5_ASAP7_75t_L)
           ... eleven gates ...
      57   52.3867    0.1213    0.0679    0.9972 ^ place1840/Y (BUFx6f_ASAP7_75t_L)
       1    0.7412    0.0399    0.0690    1.0663 v _38719_/Y (NOR2x1_ASAP7_75t_L)
       1    0.6197    0.0160    0.0303    1.0965 v _38720_/Y (AO21x1_ASAP7_75t_L)
       1    0.6016    0.0091    0.0233    1.1198 v hold4015/Y (BUFx2_ASAP7_75t_L)
                                          1.1198   data arrival time
                                -0.0280    1.1736   clock uncertainty
                                 0.0201    1.1937   clock reconvergence pessimism
                                -0.0169    1.1768   library setup time
                                           0.0569   slack (MET)

Hold at FF, func and shift: a register-to-register path in ``position``,
repaired to the margin by three hold buffers::

   Startpoint: position.window_start_b[0][2]$_SDFFCE_PN1P_ (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: position.offset_c[0][2]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
                      0.0119    0.0009    0.1466 ^ position.window_start_b[0][2]$_SDFFCE_PN1P_/CLK (SDFHx1_ASAP7_75t_L)
       3    2.4125    0.0207    0.0341    0.1807 ^ position.window_start_b[0][2]$_SDFFCE_PN1P_/QN (SDFHx1_ASAP7_75t_L)
       1    0.8115    0.0058    0.0127    0.1934 ^ hold5555/Y (BUFx2_ASAP7_75t_L)
       1    1.5643    0.0072    0.0108    0.2042 ^ hold4367/Y (BUFx2_ASAP7_75t_L)
       1    0.5438    0.0052    0.0045    0.2087 v _54233_/Y (OAI21x1_ASAP7_75t_L)
       1    0.6817    0.0047    0.0098    0.2186 v hold4368/Y (BUFx2_ASAP7_75t_L)
                                          0.2186   data arrival time
                      0.0163    0.0026    0.2055 ^ position.offset_c[0][2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.2135   clock uncertainty
                                -0.0111    0.2025   clock reconvergence pessimism
                                 0.0061    0.2086   library hold time
                                           0.0101   slack (MET)

Shift at SS has +718 ps, on the job-word crossing's 941 ps bound, and hold
at SS +20.7 ps.

Hold buffers
------------

The final database holds 2,140 hold buffers: 991 drive a scan input (the
stitches between neighbouring flip-flops), 111 a flip-flop's data input, 4 an
SRAM input and 1,034 logic ahead of a register. The two rounds on the routed
database added 69 of them and cost 0.1 ps of setup. The plan allowed about
five buffers on each of the 830 SRAM inputs; they ended with 4 in all.

Electrical
----------

The SE pin slews and the unbuffered ports of the first full pass are gone:
no pin is over its slew or capacitance limit at any corner (worst slew 276 ps
at SS against 320, on ``_69493_/A2``; worst load 13.1 fF against 23.0), and
every switching port meets a buffer.

Pending and record
------------------

The two rows of signoff/pending (136 SE pins over their slew limit and 8
unbuffered ports, both from the first full pass) matched nothing since the
second routed run, whose sign-off failed on them with ``nothing fails under
the pending row``. They were removed, and signoff/pending is empty. The record
was written by ``signoff run --record`` on the preview rebuild's final
database, whose md5 equals that of this run, and committed as
runs/signoff.csv; this run's record check passed 19 of 19 figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - First full pass
     - This run
   * - SE pins over 320 ps at SS
     - 136 (worst 486 ps)
     - 0 (worst slew of any pin 276 ps)
   * - Ports without a buffer
     - 8
     - 0
   * - Setup slack at SS
     - +100.0 ps
     - +56.9 ps
   * - Hold slack at FF
     - +4.4 ps
     - +10.1 ps
