source flow/scripts/settings.tcl
source flow/scripts/clock_report.tcl
source flow/scripts/hold_buffers.tcl
open_stage $flow_dir/clock_eco.odb
set ::clock_tree_built 1

set dir $report_dir/final
file mkdir $dir
set block [ord::get_db_block]

# CHECKS
check_placement -verbose
global_connect
check_supplies
check_macros

# DATABASE, DEF AND NETLISTS
# The database and the DEF are written ahead of extraction, which drops the router's patches. The abstract is
# written with the other views by make views.
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical_only [$master getName] }
  }
}
write_verilog -remove_cells $physical_only $flow_dir/final.v
write_verilog -include_pwr_gnd $flow_dir/final_power.v

# GDS
# Streamed from the DEF with the kit's layer map, cells kept as instances of the kit's own layouts. The SRAM
# has no layout in the kit and stays an empty cell.
set cell_gds {}
foreach flavor {L SL R} {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds
}
exec klayout -zz -rd design=$design -rd technology=$platform_dir/KLayout/asap7.lyt \
  -rd lefs=[join [concat [list $tech_lef] $cell_lefs]] -rd def_file=$flow_dir/final.def \
  -rd gds_files=[join $cell_gds] -rd out_file=$flow_dir/final.gds -rd allow_empty=$sram_master \
  -r flow/scripts/stream_gds.py >@ stdout 2>@ stderr
exec klayout -zz -rd gds=$flow_dir/final.gds -rd layer_properties=$platform_dir/KLayout/asap7.lyp \
  -rd out_file=$dir/layout.png -rd width=800 -r flow/scripts/layout_image.py >@ stdout 2>@ stderr

# PARASITICS
# The kit's extraction rules hold a single RC corner, so the SS and FF files hold the same extraction.
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {ss ff} {
  write_spef $flow_dir/final_$corner.spef
}
foreach corner {ss ff} {
  read_spef -corner $corner $flow_dir/final_$corner.spef
}

# The constraints are read once the parasitics are in, so that the port budgets count from the extracted
# mean clock arrival.
read_constraints flow/constraints/func.sdc

# TIMING AND AREA
# The stage report counts fill and decap as cells, so the figures without them are added.
report_clocks final
report_stage final
set logic_cells 0
set logic_area 0.0
set fill_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  if {[$master getType] eq "CORE_SPACER"} {
    incr fill_cells
    continue
  }
  incr logic_cells
  set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight] / [$block getDbUnitsPerMicron] ** 2}]
}
set areas [design_areas $block]
set channel [open $dir/summary.txt a]
puts $channel [format "cells without fill, decap and taps: %d, %.1f um2; fill and decap cells: %d" $logic_cells $logic_area $fill_cells]
puts $channel [format "utilization without fill over the core less the keep-out: %.2f%%" \
  [expr {100.0 * ($logic_area + [dict get $areas macros]) / ([dict get $areas core] - [dict get $areas keep_out])}]]
set hold_buffers [dict create]
set hold_stages [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^hold_(cts|global_route|eco_\d+)_\d+$} [$inst getName] -> stage]} {
    dict incr hold_buffers [driven_pins $inst]
    dict incr hold_stages $stage
  }
}
puts $channel "hold buffers: [tcl::mathop::+ 0 {*}[dict values $hold_stages]]"
puts $channel "hold buffers by stage: $hold_stages"
puts $channel "hold buffers by the pins that they drive: $hold_buffers"
close $channel
report_checks -path_delay min -scenes ff -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $dir/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/electrical.txt
report_design_area
