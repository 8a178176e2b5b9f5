.. Written by eco/eco2/group_table.py from ECO 2's group and net reports (make eco2-group-table).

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
   * - 00
     - 60.0, 22.0
     - 13.1 x 2.97
     - 9 rows, 13 runs
     - 19
     - ``clknet_4_1__leaf_lanes[0].window_extract.stage_clk``
     - 15.4
     - 9.3
     - 10
   * - 01
     - 103.2, 24.7
     - 9.7 x 4.05
     - 8 rows, 12 runs
     - 17
     - ``clknet_3_2__leaf_position.p0_clk``
     - 15.4
     - 1.9
     - 9
   * - 02
     - 104.9, 12.4
     - 3.6 x 0.54
     - 2 rows, 2 runs
     - 0
     - ``clknet_leaf_47_lanes[0].lane.front_clk``
     - 18.1
     - 3.6
     - 2
   * - 03
     - 141.7, 25.0
     - 9.6 x 2.97
     - 7 rows, 12 runs
     - 11
     - ``clknet_leaf_38_lanes[0].lane.front_clk``
     - 16.3
     - 0.9
     - 6
   * - 04
     - 197.4, 19.8
     - 7.2 x 0.27
     - 1 rows, 1 runs
     - 0
     - ``clknet_leaf_2_lanes[0].lane.back_clk``
     - 14.0
     - 12.4
     - 1
   * - 05
     - 16.0, 37.5
     - 9.7 x 4.32
     - 9 rows, 14 runs
     - 8
     - ``clknet_3_0_0__33057_``
     - 15.5
     - 1.0
     - 4
   * - 06
     - 33.2, 40.0
     - 9.7 x 4.32
     - 10 rows, 14 runs
     - 25
     - ``clknet_3_0_0__33051_``
     - 14.6
     - 0.9
     - 10
   * - 07
     - 60.6, 25.1
     - 9.3 x 3.78
     - 11 rows, 13 runs
     - 22
     - ``clknet_3_4_0__33054_``
     - 16.1
     - 10.9
     - 2
   * - 08
     - 76.2, 32.4
     - 7.0 x 3.78
     - 10 rows, 14 runs
     - 30
     - ``clknet_3_5_0__33054_``
     - 16.9
     - 6.5
     - 6
   * - 09
     - 77.3, 44.8
     - 7.7 x 4.32
     - 11 rows, 15 runs
     - 22
     - ``clknet_3_4_0__33050_``
     - 16.0
     - 0.8
     - 6
   * - 10
     - 125.2, 30.0
     - 8.0 x 3.24
     - 9 rows, 14 runs
     - 17
     - ``clknet_4_12__leaf_lanes[0].window_extract.stage_clk``
     - 32.7
     - 1.3
     - 6
   * - 11
     - 131.9, 45.4
     - 6.3 x 3.24
     - 10 rows, 13 runs
     - 5
     - ``clknet_4_14__leaf_lanes[1].window_extract.stage_clk``
     - 23.4
     - 1.4
     - 1
   * - 12
     - 157.9, 27.5
     - 5.3 x 4.32
     - 10 rows, 12 runs
     - 14
     - ``clknet_leaf_25_lanes[0].lane.front_clk``
     - 13.3
     - 1.2
     - 5
   * - 13
     - 192.4, 29.8
     - 7.2 x 0.27
     - 1 rows, 1 runs
     - 0
     - ``clknet_leaf_2_lanes[0].lane.back_clk``
     - 14.0
     - 1.1
     - 1
   * - 14
     - 128.1, 72.9
     - 6.6 x 3.24
     - 8 rows, 11 runs
     - 14
     - ``clknet_3_4_0__33061_``
     - 16.3
     - 0.5
     - 9
   * - 15
     - 160.8, 64.4
     - 8.7 x 2.97
     - 8 rows, 14 runs
     - 18
     - ``clknet_leaf_8_lanes[1].lane.front_clk``
     - 18.5
     - 6.7
     - 7
   * - 16
     - 174.2, 59.5
     - 11.3 x 2.97
     - 10 rows, 13 runs
     - 12
     - ``clknet_leaf_9_lanes[1].lane.front_clk``
     - 16.7
     - 5.0
     - 3
   * - 17
     - 192.2, 55.2
     - 9.5 x 3.51
     - 7 rows, 10 runs
     - 11
     - ``clknet_leaf_28_lanes[1].lane.front_clk``
     - 14.3
     - 0.0
     - 1
   * - 18
     - 206.1, 62.6
     - 3.6 x 3.78
     - 8 rows, 11 runs
     - 8
     - ``clknet_3_2__leaf_output_port.second_clk``
     - 13.9
     - 0.4
     - 3
   * - 19
     - 25.1, 76.7
     - 3.6 x 0.54
     - 2 rows, 2 runs
     - 0
     - ``clknet_4_10__leaf__33064_``
     - 19.1
     - 2.2
     - 3
   * - 20
     - 76.1, 79.9
     - 8.2 x 3.78
     - 9 rows, 12 runs
     - 16
     - ``clknet_2_3__leaf__33055_``
     - 17.4
     - 0.4
     - 5
   * - 21
     - 192.4, 82.3
     - 3.6 x 0.54
     - 2 rows, 2 runs
     - 0
     - ``clknet_leaf_18_lanes[1].lane.front_clk``
     - 17.9
     - 5.8
     - 1
   * - 22
     - 199.9, 79.9
     - 3.6 x 0.54
     - 2 rows, 2 runs
     - 0
     - ``clknet_3_5__leaf_output_port.head_clk``
     - 15.0
     - 2.0
     - 1
   * - 23
     - 29.1, 111.9
     - 7.2 x 0.27
     - 1 rows, 1 runs
     - 0
     - ``clknet_4_13__leaf__33064_``
     - 15.3
     - 24.4
     - 1
   * - 24
     - 79.9, 114.8
     - 3.6 x 0.54
     - 2 rows, 2 runs
     - 0
     - ``clknet_4_4_0_core_clk_regs``
     - 17.6
     - 5.5
     - 1
   * - 25
     - 122.4, 111.5
     - 3.6 x 0.54
     - 2 rows, 2 runs
     - 0
     - ``clknet_1_1__leaf__33059_``
     - 18.8
     - 19.7
     - 2
   * - 26
     - 154.5, 129.9
     - 3.6 x 0.54
     - 2 rows, 2 runs
     - 0
     - ``clknet_leaf_5_lanes[1].lane.front_clk``
     - 16.6
     - 49.1
     - 1
