source flow/scripts/settings.tcl
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$flow_dir/place.odb"}]
set faults {}
proc fault {message} {
  global faults
  lappend faults $message
  puts "FAIL $message"
}

# UTILIZATION AT THE FLOORPLAN
# Synthesized standard cells and macros, taps left out, over the core less the keep-out.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $flow_dir/floorplan.odb
set areas [design_areas [[$floorplan_db getChip] getBlock]]
set used [expr {[dict get $areas cells] + [dict get $areas macros]}]
set placeable [expr {[dict get $areas core] - [dict get $areas keep_out]}]
set utilization_pct [expr {100.0 * $used / $placeable}]
puts [format "utilization at the floorplan: %.2f%% of the core less the keep-out, %.2f%% of the whole core" \
  $utilization_pct [expr {100.0 * $used / [dict get $areas core]}]]
if {abs($utilization_pct - 100.0 * $utilization) > 1.0} {
  fault [format "utilization %.2f%% is not within 1 point of %.0f%%" $utilization_pct [expr {100.0 * $utilization}]]
}
odb::dbDatabase_destroy $floorplan_db

# PLACED DATABASE
open_stage $placed_db
read_constraints flow/constraints/func.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
lassign [box_corners [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_corners [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

# KEEP-OUT
# Its place follows from the core and the settings; the flow's own blockage is checked against it.
set row_site [[lindex [[ord::get_db] getLibs] 0] findSite $site]
set site_dbu [$row_site getWidth]
set row_dbu [$row_site getHeight]
set keep_out_x0 [expr {$core_x0 + round(($core_x1 - $core_x0) * (1.0 - $keep_out_width_fraction) / $site_dbu) * $site_dbu}]
set keep_out_y0 [expr {$core_y0 + round(($core_y1 - $core_y0) * (1.0 - $keep_out_height_fraction) / $row_dbu) * $row_dbu}]
set keep_out [list $keep_out_x0 $keep_out_y0 $core_x1 $core_y1]
set wired_keep_out [list $keep_out_x0 [expr {$keep_out_y0 + round($keep_out_rail_clearance * $dbu)}] $core_x1 $core_y1]

set covered 0
foreach blockage [$block getBlockages] {
  if {[box_corners [$blockage getBBox]] eq $keep_out && ![$blockage isSoft]} { set covered 1 }
}
if {!$covered} { fault "no hard placement blockage covers the keep-out" }
foreach layer_name $signal_layers {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $layer_name} continue
    lassign [box_corners $box] x0 y0 x1 y1
    if {$x0 <= $keep_out_x0 && $y0 <= [lindex $wired_keep_out 1] && $x1 >= $core_x1 && $y1 >= $core_y1} { set covered 1 }
  }
  if {!$covered} { fault "no routing blockage on $layer_name covers the keep-out" }
}

foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [boxes_overlap [box_corners [$inst getBBox]] $keep_out]} {
    fault "[$inst getName] lies in the keep-out"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  foreach shape [[$net getWire] getShapes] {
    set layer [[$shape getTechLayer] getName]
    if {$layer ni $signal_layers} continue
    if {[boxes_overlap [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $wired_keep_out]} {
      fault "[$net getName] has a wire on $layer in the keep-out"
      break
    }
  }
}

# PINS
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set wanted south
  if {[string match tile_* $name]} { set wanted west }
  if {[string match out_* $name]} { set wanted east }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [box_corners $box] x0 y0 x1 y1
      set side inside
      if {$x0 == $die_x0} { set side west }
      if {$x1 == $die_x1} { set side east }
      if {$y0 == $die_y0} { set side south }
      if {$y1 == $die_y1} { set side north }
      if {$side ne $wanted} { fault "pin $name is on the $side side, not $wanted" }
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > [[$tech findLayer $max_routing_layer] getRoutingLevel]} {
        fault "pin $name is on [$layer getName], above $max_routing_layer"
      }
    }
  }
}

# MACROS
# From west to east: pairs whose pin edges face a shared channel, the west one mirrored.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [list $inst [[$inst getBBox] xMin]] }
}
set macros [lmap entry [lsort -integer -index 1 $macros] { lindex $entry 0 }]
set names [lmap inst $macros { $inst getName }]
set expected [concat [lsort -dictionary [lsearch -all -inline $names *tile*]] [lsort -dictionary [lsearch -all -inline $names *lane*]]]
if {$names ne $expected} {
  fault "macros are not in the order tile 0, tile 1, lanes from west to east"
}
foreach inst $macros {
  lassign [box_corners [$inst getBBox]] x0 y0 x1 y1
  if {$y1 != $core_y1} { fault "[$inst getName] is not flush with the north core edge" }
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} { lappend pin_x [[$iterm getBBox] xMin] }
  }
  dict set facing $inst [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x] > ($x0 + $x1) / 2 ? "east" : "west"}]
}
foreach {west east} $macros {
  if {[$west getOrient] ne "MY" || [dict get $facing $west] ne "east"} {
    fault "[$west getName] is [$west getOrient] with its pins to the [dict get $facing $west], not MY facing east"
  }
  if {[$east getOrient] ne "R0" || [dict get $facing $east] ne "west"} {
    fault "[$east getName] is [$east getOrient] with its pins to the [dict get $facing $east], not R0 facing west"
  }
  set channel [expr {double([[$east getBBox] xMin] - [[$west getBBox] xMax]) / $dbu}]
  puts [format "channel between %s and %s: %.2f um" [$west getName] [$east getName] $channel]
  if {$channel < $channel_min_width} { fault [format "the channel after [$west getName] is %.2f um" $channel] }
}
set clearance [expr {double($keep_out_x0 - [[[lindex $macros end] getBBox] xMax]) / $dbu}]
puts [format "macro row ends %.2f um short of the keep-out" $clearance]
if {$clearance < $keep_out_clearance} { fault [format "the macro row ends %.2f um short of the keep-out" $clearance] }

# SCAN CHAINS
# Each chain is traced from scan_in through the SI pins to scan_out, across the buffers that repair added.
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [list flop $inst]
    } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend loads {*}[scan_loads [$output getNet]] }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend loads [list port [$bterm getName]] }
  }
  return $loads
}

set in_chain {}
set lengths {}
for {set index 0} {$index < 9} {incr index} {
  set clock [expr {$index < 8 ? "core_clk" : "ring_clk"}]
  set loads [scan_loads [[$block findBTerm "scan_in\[$index\]"] getNet]]
  set length 0
  set last ""
  while {[llength $loads] == 1 && [lindex $loads 0 0] eq "flop"} {
    set flop [lindex $loads 0 1]
    set name [$flop getName]
    if {[dict exists $in_chain $name]} { fault "chain $index loops at $name"; break }
    dict set in_chain $name $index
    set clock_pin [get_pins -of_objects [get_cells $name] -filter "name == CLK"]
    set clocks [lmap clock_object [get_property $clock_pin clocks] { get_full_name $clock_object }]
    if {$clocks ne $clock} { fault "chain $index holds $name on '$clocks'" }
    incr length
    set last $name
    set loads [scan_loads [[$flop findITerm QN] getNet]]
  }
  if {$loads ne [list [list port "scan_out\[$index\]"]]} {
    fault "chain $index ends after $length flip-flops at '$loads', not at scan_out\[$index\] alone"
  }
  if {[string match *first_stage* $last]} { fault "chain $index ends on the synchronizer stage $last" }
  puts "chain $index on $clock: $length flip-flops, last $last"
  lappend lengths $length
}
set core_lengths [lrange $lengths 0 7]
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
if {$longest == 0 || $longest - $shortest > 0.1 * $longest} {
  fault "core chains are not balanced within 10%: $shortest to $longest"
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $in_chain [$inst getName]]} {
    fault "[$inst getName] is on no chain"
  }
}

# ROUTING LAYERS
if {$max_routing_layer ne "M7"} { fault "the top routing layer is $max_routing_layer, not M7" }

if {[llength $faults]} {
  error "floorplan and scan check: [llength $faults] faults"
}
puts "floorplan and scan check passed"
