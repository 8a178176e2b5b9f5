source flow/scripts/settings.tcl

# The sign-off holds clock pins' slew at TT, where a leaf whose wire dominates reads nearly what it reads at
# SS and one whose buffer dominates reads far less, so this stage times at TT alone.
set_thread_count $threads
define_corners tt
foreach lib $libraries(ss) {
  read_liberty -corner tt [string map {_SS_ _TT_} $lib]
}
read_db $flow_dir/hold_eco.odb
set ::clock_tree_built 1
read_constraints flow/constraints/func.sdc
read_spef -corner tt $flow_dir/hold_eco.spef

set dir $report_dir/clock_eco
file mkdir $dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LONG CLOCK LEAVES
# The sign-off holds every flip-flop's clock pin to 60 ps of slew at TT, and a routed leaf of the gate in front
# of job_sync.job_word, 47 um across with 20 flip-flops, reached 70.5 ps (runs/15). Its wire dominates, so a
# leaf with a flip-flop over 55 ps is split in two: the half of its sinks farther from its buffer moves to a
# new buffer of the same kind at their centre, fed from the same net.
set slew_limit 55.0
proc worst_sink_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

set split {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set slew [worst_sink_slew $net]
  if {$slew > $slew_limit} { lappend split [list $net $driver $slew] }
}

# Fill and decap leave no free site, so they go before the new buffers are placed.
if {[llength $split]} { remove_fillers }
set changed {}
set channel [open $dir/summary.txt w]
set index 0
foreach entry $split {
  lassign $entry net driver slew
  set buffer [$driver getInst]
  lassign [$buffer getLocation] driver_x driver_y
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [$iterm getBBox]
    set distance [expr {abs([$box xCenter] - $driver_x) + abs([$box yCenter] - $driver_y)}]
    lappend sinks [list $iterm $distance [$box xCenter] [$box yCenter]]
  }
  set sinks [lsort -integer -index 1 $sinks]
  set far [lrange $sinks [expr {[llength $sinks] / 2}] end]
  set x [expr {round([tcl::mathop::+ {*}[lmap sink $far { lindex $sink 2 }]] / double([llength $far]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap sink $far { lindex $sink 3 }]] / double([llength $far]))}]

  set input NULL
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { set input [$iterm getNet] }
  }
  set new_buffer [odb::dbInst_create $block [$buffer getMaster] clock_split_$index]
  $new_buffer setLocation $x $y
  $new_buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block clock_split_net_$index]
  $new_net setSigType CLOCK
  [$new_buffer findITerm A] connect $input
  [$new_buffer findITerm Y] connect $new_net
  foreach sink $far {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $new_net
  }
  lappend changed $new_buffer
  puts $channel [format "%s: %d sinks, worst flip-flop slew at TT %.1f ps; %d moved to clock_split_%d" [$net getName] \
    [llength $sinks] $slew [llength $far] $index]
  foreach touched [list $net $new_net $input] {
    set wire [$touched getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  incr index
}
puts $channel "clock leaves split: $index"
close $channel
puts [exec cat $dir/summary.txt]

# REROUTE
# As in the hold rounds: only the new buffers may move in legalization, and the touched nets are routed again.
if {$index > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst in $changed || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  foreach {layer adjustment} {M2 0.5 M3 0.5 M4 0.3 M5 0.3 M6 0.3 M7 0.3} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set fill_cells {}
  foreach flavor {L SL R} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${cell}_ASAP7_75t_$flavor
    }
  }
  global_route -end_incremental -congestion_report_file $dir/congestion.rpt
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  detailed_route -output_drc $dir/drc.rpt -drc_report_iter_step 5 -verbose 1
  set violations [drt::detailed_route_num_drvs]
  check_supplies
  if {$violations > 0} {
    write_db $flow_dir/clock_eco_failed.odb
    error "clock repair ended with $violations routing violations; see $dir/drc.rpt"
  }
}
write_db $flow_dir/clock_eco.odb

# AFTER
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/clock_eco.spef
read_spef -corner tt $flow_dir/clock_eco.spef
set worst 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set worst [expr {max($worst, [worst_sink_slew $net])}]
}
set channel [open $dir/summary.txt a]
puts $channel [format "worst clock pin slew of a flip-flop at TT after repair: %.1f ps" $worst]
close $channel
puts [exec cat $dir/summary.txt]
if {$worst > $slew_limit} { error "a flip-flop clock pin still reads $worst ps of slew at TT; see $dir" }
