source flow/scripts/settings.tcl
source eco/eco1/procs.tcl
set start_db $::env(START_DB)
set output_db $::env(OUTPUT_DB)
set dir $::env(ECO_REPORTS)
file mkdir $dir

# CONE DIFFERENCE
# Every register and port whose function differs from the start netlist, with its cone from the patched
# netlist. Scan ports are rewired by the back end and are not compared.
exec python3 eco/eco1/cones.py --start $::env(START_NETLIST) --patched $::env(PATCHED_NETLIST) \
  --liberty {*}$libraries(ss) --inserted scan_out* --patch $dir/patch.txt --report $dir/cones.txt >@ stdout

open_stage $start_db
set ::clock_tree_built 1
set block [ord::get_db_block]
set db [ord::get_db]

# Every start cell is locked for the whole stage. Fill is left free, since only fill may be removed.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
  $inst setPlacementStatus LOCKED
  lappend locked [$inst getName]
}

# The incremental router follows every change from here on, with the base's repair settings.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
foreach {layer adjustment} {M2 0.5 M3 0.5 M4 0.3 M5 0.3 M6 0.3 M7 0.3} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Names from a Verilog netlist carry bit selects that the database escapes.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc start_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} { error "the start database has no instance $name" }
  return $inst
}

set patch {}
set channel [open $dir/patch.txt]
foreach line [split [read $channel] \n] {
  if {[string trim $line] ne ""} { lappend patch $line }
}
close $channel

# LEAVES WITH HOLD TO SPARE
# A new sink slows its leaf a little and takes hold from the leaf's other registers. On the start's own
# extraction, a leaf whose registers keep less than 3 ps over the project's 10 ps hold margin at FF is left
# alone: the first run joined the queue bits to a leaf at +10.0 ps and left it at +9.6 ps (runs/16).
set hold_margin 10
foreach corner {ss ff} {
  read_spef -corner $corner $::env(START_SPEF)
}
read_both_modes
set leaf_slack [dict create]
foreach line $patch {
  if {[lindex $line 0] ne "register"} continue
  foreach sibling [dict get [lindex $line 3] siblings] {
    set net [[[start_inst $sibling] findITerm CLK] getNet]
    if {![dict exists $leaf_slack [$net getName]]} {
      dict set leaf_slack [$net getName] [leaf_hold_slack $net]
    }
  }
}

# NEW NETS
# A net of the patched netlist that a new cell drives is created once, under the prefix eco1_.
set new_nets [dict create]
proc patch_net {reference} {
  global new_nets block
  lassign $reference kind name
  switch $kind {
    new {
      if {![dict exists $new_nets $name]} {
        regsub {^_(\d+)_$} $name {net_\1} base
        set net [odb::dbNet_create $block [db_name eco1_$base]]
        if {$net eq "NULL"} { error "net eco1_$base exists already" }
        dict set new_nets $name $net
      }
      return [dict get $new_nets $name]
    }
    pin {
      regexp {^(.*)/(\w+)$} $name -> inst pin
      set net [[[start_inst $inst] findITerm $pin] getNet]
      if {$net eq "NULL"} { error "$name has no net in the start database" }
      return $net
    }
    port {
      set net [[$block findBTerm $name] getNet]
      if {$net eq "NULL"} { error "port $name has no net in the start database" }
      return $net
    }
  }
  error "unknown reference $reference"
}

# CELLS AND REGISTERS
# Cone cells keep their master. Each new flip-flop is the scan twin of the synthesized one, under the
# register's own name, so that equivalence matches it.
set new_cells {}
set new_registers {}
set touched [dict create]
set removed {}
foreach line $patch {
  lassign $line kind name master connections
  switch $kind {
    cell {
      regsub {^_(\d+)_$} $name {cell_\1} base
      set inst [odb::dbInst_create $block [$db findMaster $master] eco1_$base]
      foreach {pin reference} $connections {
        set net [patch_net $reference]
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] $net
      }
      lappend new_cells $inst
    }
    register {
      if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size flavor]} { error "$name is a $master" }
      set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavor] [db_name $name]]
      foreach pin {D QN} {
        set net [patch_net [dict get $connections $pin]]
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] $net
      }
      lappend new_cells $inst
      lappend new_registers [list $inst [dict get $connections siblings]]
    }
    changed {
      set inst [start_inst $name]
      set old [[$inst findITerm D] getNet]
      [$inst findITerm D] disconnect
      set net [patch_net [dict get $connections D]]
      [$inst findITerm D] connect $net
      dict set touched [$net getName] $net
      lappend removed {*}[sweep_dead $old]
    }
    port {
      # A port whose start driver is a buffer keeps it, so the pin's buffer stays in place and takes the new
      # cone at its input. The tie cell behind it is removed.
      set port_net [[$block findBTerm $name] getNet]
      set driver [$port_net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "port $name is not driven by a buffer in the start database"
      }
      set input [[$driver getInst] findITerm A]
      set old [$input getNet]
      $input disconnect
      set net [patch_net [dict get $connections A]]
      $input connect $net
      dict set touched [$net getName] $net
      lappend removed {*}[sweep_dead $old]
    }
  }
}

# PLACEMENT
# Each new cell goes to the mean of the pins that it connects, and then onto the fill nearest to that point.
# Only fill under the new cells is removed, and no start cell moves.
set targets [relaxed_targets $new_cells]
set cells_by_width [lsort -command compare_width $new_cells]
foreach inst $cells_by_width {
  lassign [dict get $targets $inst] x y
  lappend removed {*}[place_on_fill $inst $x $y]
}

# CLOCK, SCAN ENABLE AND CHAIN
# A new flip-flop joins the clock leaf of the nearest unchanged register on its clock in the patched netlist,
# takes the same scan enable, and enters that register's chain just ahead of the register's successor.
set chain_changes {}
set endpoints {}
foreach entry $new_registers {
  lassign $entry inst siblings
  lassign [$inst getLocation] x y
  set nearest {}
  foreach sibling $siblings {
    set other [start_inst $sibling]
    lassign [$other getLocation] other_x other_y
    lappend nearest [list $other [expr {abs($other_x - $x) + abs($other_y - $y)}]]
  }
  set placed 0
  foreach candidate [lsort -integer -index 1 $nearest] {
    set sibling [lindex $candidate 0]
    set slack [dict get $leaf_slack [[[$sibling findITerm CLK] getNet] getName]]
    if {$slack ne "" && $slack < $hold_margin + 3} continue
    set successor [scan_successor $sibling]
    if {$successor eq "NULL"} continue
    foreach pin {CLK SE} {
      set net [[$sibling findITerm $pin] getNet]
      [$inst findITerm $pin] connect $net
      dict set touched [$net getName] $net
    }
    set scan_net [$successor getNet]
    $successor disconnect
    [$inst findITerm SI] connect $scan_net
    $successor connect [[$inst findITerm QN] getNet]
    dict set touched [$scan_net getName] $scan_net
    lappend endpoints "[$inst getName]/D" "[$inst getName]/SI" "[[$successor getInst] getName]/SI"
    lappend chain_changes [format "%s: clock leaf %s of %s (hold %.1f ps at FF), chain after it, ahead of %s/%s" \
      [$inst getName] [[[$sibling findITerm CLK] getNet] getName] [$sibling getName] $slack \
      [[$successor getInst] getName] [[$successor getMTerm] getName]]
    set placed 1
    break
  }
  if {!$placed} { error "[$inst getName] found no register of its clock to join" }
}
write_chain_report $::env(CHAIN_REPORT)
foreach line $patch {
  if {[lindex $line 0] eq "port"} { lappend endpoints [lindex $line 1] }
}
set channel [open $dir/endpoints.txt w]
puts $channel [join $endpoints \n]
close $channel

# HOLD AHEAD OF ROUTING
# The ECO's endpoints are timed on placement estimates, and delay cells go in wherever the estimate is under
# the project's 10 ps margin plus 5 ps. Its stitches are short nets inside one clock leaf, where the estimate
# stays close to the routed extraction. The timing rounds after routing check the margin itself.
set_parasitics_rc
estimate_parasitics -placement
set hold_buffers [repair_endpoint_hold $endpoints [expr {$hold_margin + 5}] eco1_hold touched]
foreach entry $hold_buffers {
  lassign $entry buffer name slack fill
  lappend new_cells $buffer
  lappend removed {*}$fill
  puts [format "hold ahead of routing: %s before %s, estimated slack %.1f ps" [$buffer getName] $name $slack]
}

# REPORT
set channel [open $dir/changes.txt w]
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $channel [format "added %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
foreach name $removed {
  puts $channel "removed $name"
}
foreach line $chain_changes {
  puts $channel "stitched $line"
}
close $channel

# REROUTE
# Only the nets whose pins changed lose their wires. The router works the block again from the guides, so
# that its repair of the touched regions sees the wires around them.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set fill_before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { lappend fill_before [$inst getName] }
}
global_route -end_incremental -congestion_report_file $dir/congestion.rpt

set fill_cells {}
foreach flavor {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fill_cells
set new_fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" && [$inst getName] ni $fill_before} {
    lappend new_fill "[$inst getName] [[$inst getMaster] getName]"
  }
}
check_placement -verbose
global_connect
puts "detailed routing on $threads threads"
detailed_route -output_drc $dir/drc.rpt -drc_report_iter_step 5 -verbose 1
set violations [drt::detailed_route_num_drvs]
check_supplies
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}

set channel [open $dir/summary.txt w]
puts $channel "registers and ports changed: [llength [lsearch -all -not -regexp $patch {^cell }]]"
puts $channel "cells added: [llength $new_cells] logic, [llength $new_fill] fill"
puts $channel "cells removed: [llength $removed]"
puts $channel "nets routed again: [dict size $touched]"
puts $channel "detailed route violations: $violations"
puts $channel "threads: $threads"
close $channel
set channel [open $dir/changes.txt a]
foreach line $new_fill {
  puts $channel "added fill $line"
}
close $channel
puts [exec cat $dir/summary.txt]
if {$violations > 0} {
  write_db [file rootname $output_db]_failed.odb
  error "the ECO's routing ended with $violations violations; see $dir/drc.rpt"
}
write_db $output_db
