.. Written by eco/eco2/group_table.py from ECO 2's group and net reports and ECO 3's leaf and spare reports (make spare-group-table).

.. list-table:: Spare groups of ECO 2
   :header-rows: 1

   * - Group
     - Centre (um)
     - Extent (um)
     - Fill taken
     - Wires over pins at placement
     - Nearest core_clk leaf that keeps 13 ps of hold
     - Leaf's hold at FF (ps)
     - Distance (um)
     - Nets changed
     - Nearest free-running leaf that meets the hold and slew rules
     - Its hold at FF (ps)
     - Trial slew at TT (ps)
     - Distance (um)
     - Used by ECO 3
   * - 00
     - 60.0, 22.0
     - 13.1 x 2.97
     - 9 rows, 13 runs
     - 19
     - ``clknet_4_1__leaf_lanes[0].window_extract.stage_clk`` (below ``lanes[0].window_extract.stage_gate.gate``)
     - 15.4
     - 9.3
     - 10
     - none, as all 15 leaves that meet the hold rule exceed 55 ps
     -
     -
     -
     -
   * - 01
     - 103.2, 24.7
     - 9.7 x 4.05
     - 8 rows, 12 runs
     - 17
     - ``clknet_3_2__leaf_position.p0_clk`` (below ``position.p0_gate.gate``)
     - 15.4
     - 1.9
     - 9
     - ``clknet_4_13_0_core_clk_regs``
     - 13.6
     - 28.6
     - 48.9
     -
   * - 02
     - 104.9, 12.4
     - 3.6 x 0.54
     - 2 rows, 2 runs
     - 0
     - ``clknet_leaf_47_lanes[0].lane.front_clk`` (below ``lanes[0].lane.front_gate.gate``)
     - 18.1
     - 3.6
     - 2
     - ``clknet_4_13_0_core_clk_regs``
     - 13.6
     - 40.1
     - 66.3
     -
   * - 03
     - 141.7, 25.0
     - 9.6 x 2.97
     - 7 rows, 12 runs
     - 11
     - ``clknet_leaf_38_lanes[0].lane.front_clk`` (below ``lanes[0].lane.front_gate.gate``)
     - 16.3
     - 0.9
     - 6
     - ``clknet_4_12_0_core_clk_regs``
     - 19.6
     - 20.3
     - 44.1
     -
   * - 04
     - 197.4, 19.8
     - 7.2 x 0.27
     - 1 rows, 1 runs
     - 0
     - ``clknet_leaf_2_lanes[0].lane.back_clk`` (below ``lanes[0].lane.back_gate.gate``)
     - 14.0
     - 12.4
     - 1
     - none, as all 15 leaves that meet the hold rule exceed 55 ps
     -
     -
     -
     -
   * - 05
     - 16.0, 37.5
     - 9.7 x 4.32
     - 9 rows, 14 runs
     - 8
     - ``clknet_3_0_0__33057_`` (below ``row_prefetch.queue_gate_4``)
     - 15.5
     - 1.0
     - 4
     - none, as all 15 leaves that meet the hold rule exceed 55 ps
     -
     -
     -
     -
   * - 06
     - 33.2, 40.0
     - 9.7 x 4.32
     - 10 rows, 14 runs
     - 25
     - ``clknet_3_0_0__33051_`` (below ``row_prefetch.queue_gate_2``)
     - 14.6
     - 0.9
     - 10
     - none, as all 15 leaves that meet the hold rule exceed 55 ps
     -
     -
     -
     -
   * - 07
     - 60.6, 25.1
     - 9.3 x 3.78
     - 11 rows, 13 runs
     - 22
     - ``clknet_3_4_0__33054_`` (below ``lanes[0].window_extract.samples_gate_2``)
     - 16.1
     - 10.9
     - 2
     - none, as all 15 leaves that meet the hold rule exceed 55 ps
     -
     -
     -
     -
   * - 08
     - 76.2, 32.4
     - 7.0 x 3.78
     - 10 rows, 14 runs
     - 30
     - ``clknet_3_5_0__33054_`` (below ``lanes[0].window_extract.samples_gate_2``)
     - 16.9
     - 6.5
     - 6
     - ``clknet_4_13_0_core_clk_regs`` (8th nearest, as the 7 nearer ones exceed 55 ps)
     - 13.6
     - 45.8
     - 73.2
     -
   * - 09
     - 77.3, 44.8
     - 7.7 x 4.32
     - 11 rows, 15 runs
     - 22
     - ``clknet_3_4_0__33050_`` (below ``row_prefetch.queue_gate_1``)
     - 16.0
     - 0.8
     - 6
     - ``clknet_4_9_0_core_clk_regs``
     - 14.5
     - 40.0
     - 16.5
     -
   * - 10
     - 125.2, 30.0
     - 8.0 x 3.24
     - 9 rows, 14 runs
     - 17
     - ``clknet_4_12__leaf_lanes[0].window_extract.stage_clk`` (below ``lanes[0].window_extract.stage_gate.gate``)
     - 32.7
     - 1.3
     - 6
     - ``clknet_4_13_0_core_clk_regs``
     - 13.6
     - 21.8
     - 29.2
     -
   * - 11
     - 131.9, 45.4
     - 6.3 x 3.24
     - 10 rows, 13 runs
     - 5
     - ``clknet_4_14__leaf_lanes[1].window_extract.stage_clk`` (below ``lanes[1].window_extract.stage_gate.gate``)
     - 23.4
     - 1.4
     - 1
     - ``clknet_4_12_0_core_clk_regs``
     - 19.6
     - 15.6
     - 16.2
     -
   * - 12
     - 157.9, 27.5
     - 5.3 x 4.32
     - 10 rows, 12 runs
     - 14
     - ``clknet_leaf_25_lanes[0].lane.front_clk`` (below ``lanes[0].lane.front_gate.gate``)
     - 13.3
     - 1.2
     - 5
     - ``clknet_4_12_0_core_clk_regs``
     - 19.6
     - 28.4
     - 60.0
     -
   * - 13
     - 192.4, 29.8
     - 7.2 x 0.27
     - 1 rows, 1 runs
     - 0
     - ``clknet_leaf_2_lanes[0].lane.back_clk`` (below ``lanes[0].lane.back_gate.gate``)
     - 14.0
     - 1.1
     - 1
     - ``clknet_4_12_0_core_clk_regs``
     - 19.6
     - 53.7
     - 90.9
     -
   * - 14
     - 128.1, 72.9
     - 6.6 x 3.24
     - 8 rows, 11 runs
     - 14
     - ``clknet_3_4_0__33061_`` (below ``position.start_position_gate``)
     - 16.3
     - 0.5
     - 9
     - ``clknet_4_14_0_core_clk_regs``
     - 15.3
     - 13.4
     - 5.8
     -
   * - 15
     - 160.8, 64.4
     - 8.7 x 2.97
     - 8 rows, 14 runs
     - 18
     - ``clknet_leaf_8_lanes[1].lane.front_clk`` (below ``lanes[1].lane.front_gate.gate``)
     - 18.5
     - 6.7
     - 7
     - ``clknet_4_15_0_core_clk_regs``
     - 15.2
     - 29.2
     - 30.2
     -
   * - 16
     - 174.2, 59.5
     - 11.3 x 2.97
     - 10 rows, 13 runs
     - 12
     - ``clknet_leaf_9_lanes[1].lane.front_clk`` (below ``lanes[1].lane.front_gate.gate``)
     - 16.7
     - 5.0
     - 3
     - ``clknet_4_15_0_core_clk_regs``
     - 15.2
     - 36.8
     - 30.0
     -
   * - 17
     - 192.2, 55.2
     - 9.5 x 3.51
     - 7 rows, 10 runs
     - 11
     - ``clknet_leaf_28_lanes[1].lane.front_clk`` (below ``lanes[1].lane.front_gate.gate``)
     - 14.3
     - 0.0
     - 1
     - ``clknet_4_15_0_core_clk_regs``
     - 15.2
     - 44.6
     - 21.1
     -
   * - 18
     - 206.1, 62.6
     - 3.6 x 3.78
     - 8 rows, 11 runs
     - 8
     - ``clknet_3_2__leaf_output_port.second_clk`` (below ``output_port.second_gate.gate``)
     - 13.9
     - 0.4
     - 3
     - ``clknet_4_15_0_core_clk_regs``
     - 15.2
     - 34.5
     - 12.2
     -
   * - 19
     - 25.1, 76.7
     - 3.6 x 0.54
     - 2 rows, 2 runs
     - 0
     - ``clknet_4_10__leaf__33064_`` (below ``coef_write_data_gate``)
     - 19.1
     - 2.2
     - 3
     - none, as all 15 leaves that meet the hold rule exceed 55 ps
     -
     -
     -
     -
   * - 20
     - 76.1, 79.9
     - 8.2 x 3.78
     - 9 rows, 12 runs
     - 16
     - ``clknet_2_3__leaf__33055_`` (below ``position.lane_position_gate``)
     - 17.4
     - 0.4
     - 5
     - ``clknet_4_11_0_core_clk_regs``
     - 17.1
     - 34.6
     - 8.1
     - ``spare_20_flop0``, ``spare_20_oai0``
   * - 21
     - 192.4, 82.3
     - 3.6 x 0.54
     - 2 rows, 2 runs
     - 0
     - ``clknet_leaf_18_lanes[1].lane.front_clk`` (below ``lanes[1].lane.front_gate.gate``)
     - 17.9
     - 5.8
     - 1
     - ``clknet_4_15_0_core_clk_regs``
     - 15.2
     - 33.1
     - 20.5
     -
   * - 22
     - 199.9, 79.9
     - 3.6 x 0.54
     - 2 rows, 2 runs
     - 0
     - ``clknet_3_5__leaf_output_port.head_clk`` (below ``output_port.head_gate.gate``)
     - 15.0
     - 2.0
     - 1
     - ``clknet_4_15_0_core_clk_regs``
     - 15.2
     - 33.0
     - 11.6
     -
   * - 23
     - 29.1, 111.9
     - 7.2 x 0.27
     - 1 rows, 1 runs
     - 0
     - ``clknet_4_13__leaf__33064_`` (below ``coef_write_data_gate``)
     - 15.3
     - 24.4
     - 1
     - none, as all 15 leaves that meet the hold rule exceed 55 ps
     -
     -
     -
     -
   * - 24
     - 79.9, 114.8
     - 3.6 x 0.54
     - 2 rows, 2 runs
     - 0
     - ``clknet_4_4_0_core_clk_regs`` (free-running)
     - 17.6
     - 5.5
     - 1
     - ``clknet_4_4_0_core_clk_regs``
     - 17.6
     - 50.9
     - 4.3
     -
   * - 25
     - 122.4, 111.5
     - 3.6 x 0.54
     - 2 rows, 2 runs
     - 0
     - ``clknet_1_1__leaf__33059_`` (below ``position.group_step_gate``)
     - 18.8
     - 19.7
     - 2
     - ``clknet_4_4_0_core_clk_regs``
     - 17.6
     - 53.8
     - 43.5
     -
   * - 26
     - 154.5, 129.9
     - 3.6 x 0.54
     - 2 rows, 2 runs
     - 0
     - ``clknet_leaf_5_lanes[1].lane.front_clk`` (below ``lanes[1].lane.front_gate.gate``)
     - 16.6
     - 49.1
     - 1
     - ``clknet_4_14_0_core_clk_regs``
     - 15.3
     - 54.2
     - 89.2
     -
