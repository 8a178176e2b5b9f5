source flow/scripts/settings.tcl
source flow/scripts/clock_report.tcl
source flow/scripts/hold_buffers.tcl
open_stage $flow_dir/cts.odb
set_parasitics_rc
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints flow/constraints/func.sdc
set_dont_use $repair_dont_use

set dir $report_dir/global_route
file mkdir $dir

# LAYERS
# At the platform's 0.25 on every layer M2 and M3 ran at 31% and 24% and M5 and M7 at 4% and 0.2%. The
# demand on M2 and M3 peaks in the logic band, in the SRAM channels and below the keep-out, where the
# pins are, so those two layers give up half their tracks and the traffic moves up. Every layer at 0.5
# still routed without overflow.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
foreach {layer adjustment} {M2 0.5 M3 0.5 M4 0.3 M5 0.3 M6 0.3 M7 0.3} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Total overflow from the last congestion table of a global route's log.
proc total_overflow {log} {
  set channel [open $log]
  set text [read $channel]
  close $channel
  set totals [regexp -all -inline -line {^Total\s.*?(\d+)\s*$} $text]
  if {![llength $totals]} { error "no congestion table in $log" }
  return [lindex $totals end]
}

# GLOBAL ROUTE
pin_access
tee -file $dir/global_route.log [list global_route -congestion_iterations 100 \
  -congestion_report_file $dir/congestion.rpt -allow_congestion -verbose]
puts "global route overflow: [total_overflow $dir/global_route.log]"
estimate_parasitics -global_routing
report_stage global_route_before_repair

# REPAIR
# Timing is repaired again on the routed wires, and the cells that repair moves are routed again. The scan
# enable tree is repaired with its case analysis lifted, which would otherwise hide it; its routed slews
# were up to 490 ps against the 320 ps limit. Extracted slews on long nets of high fanout came out up to 20%
# above these estimates, and hold at FF up to 14 ps lower, worst on the tile port's inputs, hence the margins.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 25 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_hold 15
file delete $dir/congestion_after_repair.rpt
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $dir/congestion_after_repair.rpt
check_placement -verbose

# ANTENNAS
# Diodes go in only where the technology has antenna rules; ASAP7's has none.
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} { set antenna_rules 1 }
}
if {$antenna_rules} {
  repair_antennas -iterations 5
  check_placement -verbose
} else {
  puts "no antenna rules in the technology: no antenna repair"
}
global_connect
check_supplies

estimate_parasitics -global_routing
report_clocks global_route
report_stage global_route
report_checks -path_delay min -scenes ff -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $dir/hold_paths.txt

# GATE FOR DETAILED ROUTING
# The incremental route prints no congestion table; it writes its congestion report only when it ends with
# overflow.
set overflow [total_overflow $dir/global_route.log]
set congested [file exists $dir/congestion_after_repair.rpt]
set setup_wns [sta::worst_slack -scene ss -max]
set hold_wns [sta::worst_slack -scene ff -min]
set channel [open $dir/summary.txt a]
puts $channel "global route overflow: $overflow before repair, [expr {$congested ? "some" : "none"}] after"
close $channel
if {$overflow > 0 || $congested || $setup_wns < -20 || $hold_wns < 0} {
  write_db $flow_dir/global_route_failed.odb
  error [format "global route not ready for detailed routing: overflow %d, setup WNS %.1f ps, hold WNS %.1f ps; see %s" \
    $overflow $setup_wns $hold_wns $dir]
}
# The detailed router's pin access keeps the instances by name until the incremental route ends, so the hold
# buffers are renamed only now.
puts "hold buffers of the global-route stage: [name_hold_buffers global_route]"
write_db $flow_dir/global_route.odb
