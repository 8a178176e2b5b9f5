source flow/scripts/settings.tcl
open_stage $flow_dir/scan_swap.odb
read_constraints flow/constraints/func.sdc
set_parasitics_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $repair_dont_use

set block [ord::get_db_block]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# Eight chains on core_clk, each over one eighth of its flip-flops taken west to east, and one on ring_clk.
# A chain climbs the west half of its group and comes back down the east half, row band by row band, so
# that both ends lie near the scan pins on the south edge.
proc serpentine {flops} {
  global scan_band_height
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set band [expr {round($scan_band_height * $dbu)}]
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {-increasing -decreasing} {
    set keyed {}
    foreach flop $part {
      lassign $flop inst x y
      set row_band [expr {$y / $band}]
      set along [expr {$row_band % 2 ? -$x : $x}]
      lappend keyed [list $inst $row_band $along]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $direction $keyed]
    foreach entry $keyed { lappend order [lindex $entry 0] }
  }
  return $order
}

set domains [dict create core_clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
  set clocks [lmap clock [get_property $clock_pin clocks] { get_full_name $clock }]
  if {[llength $clocks] != 1 || ![dict exists $domains $clocks]} {
    error "[$inst getName] is clocked by '$clocks', not by exactly one of core_clk and ring_clk"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $clocks [list $inst $x $y]
}

set core_flops [lsort -integer -index 1 [dict get $domains core_clk]]
set core_chain_count 8
set chains {}
for {set i 0} {$i < $core_chain_count} {incr i} {
  set first [expr {$i * [llength $core_flops] / $core_chain_count}]
  set last [expr {($i + 1) * [llength $core_flops] / $core_chain_count - 1}]
  lappend chains [serpentine [lrange $core_flops $first $last]]
}
lappend chains [serpentine [dict get $domains ring_clk]]

# A chain must not end on a synchronizer's first stage, whose output the scan_out port would then sample
# across clock domains. The last other flip-flop of such a chain moves to its end.
set stitched {}
foreach chain $chains {
  set last [expr {[llength $chain] - 1}]
  while {[string match *first_stage* [[lindex $chain $last] getName]]} { incr last -1 }
  set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
  lappend stitched $chain
}

# Stitching only connects pins: cells removed here would leave stale drivers in the resizer.
set scan_log [open $report_dir/scan_chains.txt w]
set index 0
foreach chain $stitched {
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [$in_port getName]]
    $in_port connect $previous
  }
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  [$block findBTerm "scan_out\[$index\]"] connect $previous
  puts $scan_log "chain $index: [llength $chain] flip-flops, first [[lindex $chain 0] getName], last [[lindex $chain end] getName]"
  incr index
}
close $scan_log
puts [exec cat $report_dir/scan_chains.txt]

# CHECKS AFTER GLOBAL PLACEMENT
# Any unconstrained endpoint, unclocked register, loop or clock fault stops the flow.
tee -variable setup_messages {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
if {[string trim $setup_messages] ne ""} { error "check_setup reports problems" }

# A path between the clocks that no crossing exception bounds is timed in its capture clock's group.
foreach {from to} {ring_clk core_clk core_clk ring_clk} {
  set unbounded [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_group $to -group_path_count 10]
  foreach path $unbounded { puts "unbounded crossing from $from into [get_full_name [$path pin]]" }
  if {[llength $unbounded]} { error "paths from $from to $to have no crossing exception" }
}

check_macros

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
global_connect
check_supplies

# SCAN ENABLE
# The SDC holds scan_en by case analysis, which hides its net from repair. For repair it is left free, with
# its shift budget over six core cycles as for the scan ports. Its paths into the ring's flip-flops are
# left out, since the port is timed against core_clk here and would otherwise be taken for a crossing.
unset_case_analysis [get_ports scan_en]
set_multicycle_path -setup 6 -from [get_ports scan_en]
set_multicycle_path -hold 5 -from [get_ports scan_en]
set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]

# PORT BUFFERS
# Each signal port gets a buffer of its own beside its pin, so that the port's driver and load meet one
# cell and not the logic behind it. scan_en is free of its case analysis here, so it is buffered too.
buffer_ports -inputs -outputs

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -verbose
# The margins keep the slews within limits after the last legalization.
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement -verbose
global_connect
check_supplies
check_macros

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_stage place
write_db $flow_dir/place.odb
