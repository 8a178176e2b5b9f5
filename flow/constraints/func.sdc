source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 200 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]
if {[info exists clock_tree_built] && $clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has only a typical view, so its own delays get a wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# MODE
# Functional mode: the scan flip-flops take D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# CORE_CLK: TILE PORT
set core_clock [at_mean_arrival core_clk]
set tile_inputs [get_ports {tile_valid tile_tag tile_data[*]}]
set_input_delay {*}$core_clock -max 423 $tile_inputs
set_input_delay {*}$core_clock -min 0 $tile_inputs
set_output_delay {*}$core_clock -max 423 [get_ports tile_ready]
set_output_delay {*}$core_clock -min 0 [get_ports tile_ready]

# CORE_CLK: OUTPUT PORT
set_input_delay {*}$core_clock -max 376 [get_ports out_ready]
set_input_delay {*}$core_clock -min 0 [get_ports out_ready]
set out_outputs [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core_clock -max 376 $out_outputs
set_output_delay {*}$core_clock -min 0 $out_outputs

# CORE_CLK: RESET
set_input_delay {*}$core_clock -max 470 [get_ports core_rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports core_rst_n]

# CORE_CLK: SCAN CHAINS 0 TO 7
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 5000 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 5000 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
# scan_en is 0 in this mode, so every SDFH cell takes D and never SI, and scan_out is read only in shift.
# The ports keep the 5 ns budget of shift over six core cycles, with the hold check at the launch edge.
# Every bench run toggles scan_in at random with scan_en at 0, which shows on a scan netlist that SI has no
# effect here.
set_multicycle_path -setup 6 -from $core_scan_inputs
set_multicycle_path -hold 5 -from $core_scan_inputs
set_multicycle_path -setup 6 -to $core_scan_outputs
set_multicycle_path -hold 5 -to $core_scan_outputs

# RING_CLK: RING PORT
set ring_clock [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_in ring_shift ring_update}]
set_input_delay {*}$ring_clock -max 5000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 5000 [get_ports ring_out]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out]

# RING_CLK: SCAN CHAIN 8
set_input_delay {*}$ring_clock -max 5000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clock -max 5000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[8]}]

# SCAN ENABLE
# Held at 0 in this mode, with the budget of shift.
set_input_delay {*}$core_clock -max 5000 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]

# CROSSINGS
# The clocks are asynchronous. Each crossing is bounded to one core period without the tree's latency and
# has no hold check, since a synchronizer, or the handshake that holds the data, decides when it is used.
# Flattening names a register after any net that it drives, so a side whose register name is not kept by
# its module is given by its clock.

# Job request, ring to the core's synchronizer
set_max_delay -ignore_clock_latency 941 -from [get_cells {job_sync.request$*}] -to [get_cells {job_sync.request_sync.first_stage$*}]
set_false_path -hold -from [get_cells {job_sync.request$*}] -to [get_cells {job_sync.request_sync.first_stage$*}]

# Job word, held by the ring until the acknowledge returns, into the core's job parameters
set_max_delay -ignore_clock_latency 941 -from [get_cells {*job_word[*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {*job_word[*}] -to [get_clocks core_clk]

# Acknowledge, core to the ring's synchronizer
set_max_delay -ignore_clock_latency 941 -from [get_cells {job_sync.acknowledge$*}] -to [get_cells {job_sync.acknowledge_sync.first_stage$*}]
set_false_path -hold -from [get_cells {job_sync.acknowledge$*}] -to [get_cells {job_sync.acknowledge_sync.first_stage$*}]

# Reject, held by the core from its reset until it takes a job, read by the ring with the synchronized acknowledge
set_max_delay -ignore_clock_latency 941 -from [get_cells {job_sync.reject$*}] -to [get_clocks ring_clk]
set_false_path -hold -from [get_cells {job_sync.reject$*}] -to [get_clocks ring_clk]

# Busy status, core to the ring's synchronizer
set_max_delay -ignore_clock_latency 941 -from [get_clocks core_clk] -to [get_cells {job_sync.busy_sync.first_stage$*}]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells {job_sync.busy_sync.first_stage$*}]

# Coefficient error status, core to the ring's synchronizer
set_max_delay -ignore_clock_latency 941 -from [get_clocks core_clk] -to [get_cells {job_sync.coefficient_error_sync.first_stage$*}]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells {job_sync.coefficient_error_sync.first_stage$*}]
