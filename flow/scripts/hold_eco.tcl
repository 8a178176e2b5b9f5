source flow/scripts/settings.tcl
source flow/scripts/hold_buffers.tcl
set round $::env(ROUND)
set input_db $::env(INPUT_DB)
set output_db $::env(OUTPUT_DB)
open_stage $input_db
set ::clock_tree_built 1
set_dont_use $repair_dont_use

set dir $report_dir/hold_eco_$round
file mkdir $dir
set block [ord::get_db_block]

# HOLD REPAIR ON THE ROUTED DATABASE
# Hold is repaired with parasitics extracted from the routed wires by the kit's rules, as the final stage and
# the sign-off extract them. On the same database this extraction and the sign-off's own agreed to within
# 1 ps at FF, while the global-route estimate read up to 15 ps high on the tile port's inputs (runs/10). The
# margin covers that 1 ps and the 4 to 6 ps by which hold inside a block reads lower in the chip's flat
# timing than in the block alone. Rerouting moves endpoints next to the new buffers by up to 8 ps, and the
# repair's own estimate of a net that it changed can miss the routed wire, so a second round follows.
set hold_margin 10
# Setup is repaired to 40 ps at SS, so that the routed block keeps more than its 28 ps of setup uncertainty.
set setup_margin 40

# Both modes in one session: scan_en is left free so that the shift paths into SI are timed beside the
# functional paths, and the scan enable's own paths, which neither mode times, are cut.
proc read_both_modes {} {
  read_constraints flow/constraints/func.sdc
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

proc slack_line {label} {
  return [format "%s: setup WNS at SS %.1f ps, hold WNS at FF %.1f ps, hold TNS at FF %.1f ps" $label \
    [sta::worst_slack -scene ss -max] [sta::worst_slack -scene ff -min] [sta::total_negative_slack -scene ff -min]]
}

# The routed database's parasitics come from a session of its own (extract.tcl): extraction in this
# session would drop the router's patches, and the reroute below then met 443,000 violations.
foreach corner {ss ff} {
  read_spef -corner $corner $::env(INPUT_SPEF)
}
read_both_modes
set before [slack_line "before repair"]
puts $before
report_checks -path_delay min -scenes ff -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $dir/hold_paths_before.txt

# The violating endpoints before the repair, by where their worst hold path starts.
set starts [dict create port 0 register 0]
foreach path [find_timing_paths -path_delay min -scenes ff -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max [expr {$hold_margin - 0.001}]] {
  set start [get_property $path startpoint]
  dict incr starts [expr {[get_property $start is_port] ? "port" : "register"}]
}

# A round with nothing under the margin leaves the database as it is.
if {[dict get $starts port] + [dict get $starts register] == 0} {
  set channel [open $dir/summary.txt w]
  puts $channel "hold margin: $hold_margin ps"
  puts $channel $before
  puts $channel "hold repair: no endpoint under the margin, database unchanged"
  close $channel
  puts [exec cat $dir/summary.txt]
  write_db $output_db
  exit
}

# The cells as they stand, by name, so that the repair's new cells and its resized cells can be told apart.
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
foreach {layer adjustment} {M2 0.5 M3 0.5 M4 0.3 M5 0.3 M6 0.3 M7 0.3} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
if {$round == 1} {
  # Clock gating left the free registers behind the tree's delay buffers and a few long paths from them into
  # an early gate, at -2.1 ps on the routed database of runs/15. Only threshold swaps are allowed here, since
  # they keep every footprint and wire; six of them gave +40.5 ps there. The setup repair will not start
  # without wire resistance for its buffering limits, so the platform's values are set first.
  set_parasitics_rc
  repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -verbose
  repair_hold $hold_margin
} else {
  # After its first move the repair times every net by the placement estimate, and left endpoints up to
  # 9 ps short of its own figure (runs/10). Here each endpoint still under the margin gets a buffer at its
  # own pin, timed from the extraction, where setup can take it.
  set hold_buffer [lindex $pass_buffer 0]
  set inserted 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set paths [find_timing_paths -path_delay min -scenes ff -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max [expr {$hold_margin - 0.001}]]
    if {![llength $paths]} break
    foreach path $paths {
      set pin [get_property $path endpoint]
      set setup [get_property [find_timing_paths -path_delay max -scenes ss -through $pin] slack]
      if {$setup < 3 * $hold_margin} {
        puts [format "hold repair: %s left at %.1f ps, setup slack %.1f ps" [get_full_name $pin] \
          [get_property $path slack] $setup]
        continue
      }
      set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell $hold_buffer -load_pins $pin -buffer_name hold_eco_${round}_$inserted \
        -location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
      incr inserted
    }
  }
  puts "hold repair: $inserted buffers at endpoint pins"
}

# Only new and resized cells may move in legalization: the rest are locked around it.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
set added 0
set resized 0
foreach inst $changed {
  if {[dict exists $masters_before [$inst getName]]} { incr resized } else { incr added }
}
puts "hold repair: $added cells added, $resized resized"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Where the new cells went, by the pins that each drives.
set where [dict create]
set new_cells {}
foreach inst $changed {
  if {[dict exists $masters_before [$inst getName]]} continue
  lappend new_cells [$inst getName]
  dict incr where [driven_pins $inst]
}
set channel [open $dir/new_cells.txt w]
puts $channel [join $new_cells \n]
close $channel

# REROUTE
# Every net whose pins were added, moved or resized loses its wires. The detailed router then works the whole
# block again from the guides, and endpoints away from the repair came back within 1 ps of hold (runs/10).
set dirty [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set dirty [$net getName] $net
  }
}
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "hold repair: [dict size $dirty] nets to route again"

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
puts "detailed routing on $threads threads"
detailed_route -output_drc $dir/drc.rpt -drc_report_iter_step 5 -verbose 1
set violations [drt::detailed_route_num_drvs]
check_supplies

if {$violations > 0} {
  write_db $flow_dir/hold_eco_${round}_failed.odb
  error "hold repair ended with $violations routing violations; see $dir/drc.rpt"
}
# Renamed only once the router is done with the instances, as in the global-route stage.
if {$round == 1} { name_hold_buffers eco_1 }
write_db $output_db

# AFTER
# The repaired database is timed again from a new extraction, once it is written.
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/hold_eco_$round.spef
foreach corner {ss ff} {
  read_spef -corner $corner $flow_dir/hold_eco_$round.spef
}
set after [slack_line "after repair"]
puts $after
report_checks -path_delay min -scenes ff -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $dir/hold_paths_after.txt
report_checks -path_delay max -scenes ss -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $dir/setup_paths_after.txt
set hold_after [sta::worst_slack -scene ff -min]

set channel [open $dir/summary.txt w]
puts $channel "hold margin: $hold_margin ps"
puts $channel $before
puts $channel "hold repair: $added cells added, $resized resized, [dict size $dirty] nets routed again"
dict for {kind count} $where {
  puts $channel "  new cells driving $kind: $count"
}
dict for {kind count} $starts {
  puts $channel "  endpoints under the margin before repair, starting at a $kind: $count"
}
puts $channel $after
puts $channel "detailed route violations: $violations"
puts $channel "threads: $threads"
close $channel
puts [exec cat $dir/summary.txt]

if {$hold_after < 0} {
  file rename -force $output_db $flow_dir/hold_eco_${round}_failed.odb
  error "hold WNS at FF is $hold_after ps after the repair; see $dir"
}
