source flow/scripts/settings.tcl
source eco/eco1/procs.tcl
set round $::env(ROUND)
set input_db $::env(INPUT_DB)
set output_db $::env(OUTPUT_DB)
set dir $::env(ECO_REPORTS)/timing_$round
file mkdir $dir
open_stage $input_db
set ::clock_tree_built 1
set block [ord::get_db_block]

# The project's margins, as in the base's hold rounds. Parasitics come from a session of its own.
set hold_margin 10
set setup_margin 28
foreach corner {ss ff} {
  read_spef -corner $corner $::env(INPUT_SPEF)
}
read_both_modes
set endpoints [split [string trim [exec cat $::env(ECO_REPORTS)/endpoints.txt]] \n]

set channel [open $dir/endpoints.txt w]
set short 0
foreach name $endpoints {
  set hold [endpoint_slack $name min ff]
  set setup [endpoint_slack $name max ss]
  puts $channel [format "%-60s hold at FF %8s ps  setup at SS %8s ps" $name $hold $setup]
  if {$hold ne "" && $hold < $hold_margin} { incr short }
  if {$setup ne "" && $setup < $setup_margin} { error "$name misses the setup margin: $setup ps at SS" }
}
close $channel
set before [format "setup WNS at SS %.1f ps, hold WNS at FF %.1f ps" [sta::worst_slack -scene ss -max] \
  [sta::worst_slack -scene ff -min]]

# HOLD REPAIR
# Only an endpoint of the ECO under the margin is repaired, and only the nets that the delay cells touch are
# routed again.
set added {}
set touched [dict create]
if {$short} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  foreach {layer adjustment} {M2 0.5 M3 0.5 M4 0.3 M5 0.3 M6 0.3 M7 0.3} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  foreach entry [repair_endpoint_hold $endpoints [expr {$hold_margin + 2}] eco1_hold_$round touched] {
    lassign $entry buffer name slack fill
    lassign [$buffer getLocation] x y
    lappend added [format "%s %s at %.3f %.3f before %s (hold %.1f ps)" [$buffer getName] \
      [[$buffer getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] $name $slack]
    foreach line $fill { lappend added "removed $line" }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -congestion_report_file $dir/congestion.rpt
  set fill_cells {}
  foreach flavor {L SL R} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${cell}_ASAP7_75t_$flavor
    }
  }
  set fill_before {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { lappend fill_before [$inst getName] }
  }
  filler_placement $fill_cells
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER" && [$inst getName] ni $fill_before} {
      lappend added "fill [$inst getName] [[$inst getMaster] getName]"
    }
  }
  check_placement -verbose
  global_connect
  detailed_route -output_drc $dir/drc.rpt -drc_report_iter_step 5 -verbose 1
  set violations [drt::detailed_route_num_drvs]
  check_supplies
  foreach name $locked {
    [$block findInst $name] setPlacementStatus PLACED
  }
  if {$violations > 0} {
    write_db [file rootname $output_db]_failed.odb
    error "the ECO's hold repair ended with $violations routing violations; see $dir/drc.rpt"
  }
}
write_db $output_db

set channel [open $dir/summary.txt w]
puts $channel "round $round before: $before"
puts $channel "endpoints of the ECO: [llength $endpoints], under the hold margin of $hold_margin ps: $short"
foreach line $added {
  puts $channel "added $line"
}
puts $channel "nets routed again: [dict size $touched]"
close $channel
puts [exec cat $dir/summary.txt]
