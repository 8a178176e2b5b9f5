source flow/scripts/settings.tcl
source eco/eco1/procs.tcl
set start_db $::env(START_DB)
set output_db $::env(OUTPUT_DB)
set dir $::env(ECO_REPORTS)
file mkdir $dir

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

# The start's own extraction, with both modes timed together as in ECO 1's rounds.
set hold_margin 10
set setup_margin 28
set spare_margin 3
foreach corner {ss ff} {
  read_spef -corner $corner $::env(START_SPEF)
}
read_both_modes

# The incremental router follows every change from here on, with the base's repair settings.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
foreach {layer adjustment} {M2 0.5 M3 0.5 M4 0.3 M5 0.3 M6 0.3 M7 0.3} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# SWEEP
# A logic cell none of whose outputs reaches an input pin or a port serves nothing.
proc unloaded {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { return 0 }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} { return 0 }
    }
  }
  return [expr {$outputs > 0}]
}

# The registers and SRAMs that a clock net reaches through buffers, inverters and clock gates.
proc clock_sinks {net} {
  set sinks {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {$current in $seen} continue
    lappend seen $current
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]} {
        lappend sinks $inst
      } elseif {[regexp {^(BUF|INV|ICG|HB)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
  }
  return $sinks
}

# The database escapes the brackets of Verilog names, and the timer reads them plain.
proc sta_name {name} {
  return [string map {\\ ""} $name]
}

proc worst_slack {delay scene args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -path_delay $delay -scenes $scene -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# A clock net moves the launch and capture of every register below it. A data net moves the paths that
# run through it. Slack is taken on the start's extraction, before anything is removed.
proc net_slack {net} {
  if {[$net getSigType] eq "CLOCK"} {
    set sinks [clock_sinks $net]
    if {![llength $sinks]} { return [list "" "" 0] }
    set names [get_cells [lmap inst $sinks { sta_name [$inst getName] }]]
    set hold [worst_slack min ff -from $names]
    set other [worst_slack min ff -to $names]
    if {$other ne "" && ($hold eq "" || $other < $hold)} { set hold $other }
    set setup [worst_slack max ss -from $names]
    set other [worst_slack max ss -to $names]
    if {$other ne "" && ($setup eq "" || $other < $setup)} { set setup $other }
    return [list $hold $setup [llength $sinks]]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return [list "" "" 0] }
  set pin [get_pins "[sta_name [[$driver getInst] getName]]/[[$driver getMTerm] getName]"]
  return [list [worst_slack min ff -through $pin] [worst_slack max ss -through $pin] 0]
}

set kept {}
set removed_cells {}
set lightened [dict create]
set emptied {}
set sweep_lines {}
for {set pass 1} {$pass <= 20} {incr pass} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[$inst getName] in $kept || ![unloaded $inst]} continue
    lappend found $inst
  }
  if {![llength $found]} break

  # Every cell of a pass is judged before any of them goes.
  set verdicts {}
  foreach inst $found {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    set fits 1
    set figures {}
    foreach net $inputs {
      lassign [net_slack $net] hold setup sinks
      if {($hold ne "" && $hold < $hold_margin + $spare_margin) || ($setup ne "" && $setup < $setup_margin + $spare_margin)} {
        set fits 0
      }
      lappend figures [list $net $hold $setup $sinks]
    }
    lappend verdicts [list $inst $fits $figures]
  }
  foreach verdict $verdicts {
    lassign $verdict inst fits figures
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    foreach figure $figures {
      lassign $figure net hold setup sinks
      set kind [expr {[$net getSigType] eq "CLOCK" ? "clock net with $sinks sinks" : "data net"}]
      set line [format "%s %s %s net %s hold %s setup %s pass %d role %s" [expr {$fits ? "removed" : "kept"}] \
        $name $master [$net getName] [expr {$hold eq "" ? "none" : [format %.1f $hold]}] \
        [expr {$setup eq "" ? "none" : [format %.1f $setup]}] $pass $kind]
      lappend sweep_lines $line
      puts "sweep: $line"
    }
    if {!$fits} {
      lappend kept $name
      continue
    }
    set output_nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend output_nets [$iterm getNet] }
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { dict set lightened [[$iterm getNet] getName] 1 }
    }
    lappend removed_cells "$name $master"
    odb::dbInst_destroy $inst
    foreach net $output_nets {
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        lappend emptied [$net getName]
        dict unset lightened [$net getName]
        odb::dbNet_destroy $net
      }
    }
  }
}
set channel [open $dir/sweep.txt w]
puts $channel [join $sweep_lines \n]
close $channel

# SPARES
# The groups are planned on the swept database: each takes fill near a point chosen so that every
# standard cell lies within 25 um of a group's centre.
set group_cells {
  flop0 SDFHx1 0   nand0 NAND2x1 0  nor0 NOR2x1 0  inv0 INVx1 0  tie0 TIELOx1 0  aoi0 AOI22x1 0
  delay0 HB4xp67 0 delay1 HB4xp67 0
  flop1 SDFHx1 1   nand1 NAND2x1 1  nor1 NOR2x1 1  inv1 INVx1 1  buf0 BUFx2 1    oai0 OAI22x1 1
  xor0 XOR2x2 1
}
set channel [open $dir/group.txt w]
foreach {cell master row} $group_cells {
  puts $channel "spare_GROUP_$cell ${master}_ASAP7_75t_L $row"
}
close $channel
write_def $dir/swept.def
exec python3 eco/eco2/spares.py --def $dir/swept.def --group $dir/group.txt --lef {*}$cell_lefs \
  --dbu [$block getDbUnitsPerMicron] --plan $dir/spares_plan.txt >@ stdout

set spares {}
set removed_fill {}
set groups {}
set channel [open $dir/spares_plan.txt]
foreach line [split [read $channel] \n] {
  switch [lindex $line 0] {
    group {
      lappend groups [lindex $line 1]
    }
    remove {
      set fill [$block findInst [lindex $line 1]]
      if {$fill eq "NULL"} { error "the plan removes [lindex $line 1], which is not in the database" }
      lappend removed_fill "[$fill getName] [[$fill getMaster] getName]"
      odb::dbInst_destroy $fill
    }
  }
}
close $channel
set channel [open $dir/spares_plan.txt]
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] ne "place"} continue
  lassign $line - name master x y orient
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} { error "cannot create $name" }
  $inst setOrient [expr {$orient eq "FS" ? "MX" : "R0"}]
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  lappend spares $inst
}
close $channel

# TIE NETS
# One tie-low cell holds every input of its group, the flip-flops' clock, data and scan pins included, so
# that a spare draws leakage only and its clock pin joins no tree. Outputs stay open.
set tie_nets [dict create]
foreach group $groups {
  set net [odb::dbNet_create $block spare_${group}_low]
  [[$block findInst spare_${group}_tie0] findITerm L] connect $net
  dict set tie_nets $group $net
}
foreach inst $spares {
  regexp {^spare_(\d+)_} [$inst getName] -> group
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect [dict get $tie_nets $group] }
  }
}

# REROUTE
# The nets that lost a pin drop their wires, and the tie nets are new. Wires of other nets over a spare's
# pins are left for the detailed router to move.
set touched [dict create]
dict for {name value} $lightened {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  dict set touched $name $net
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
dict for {group net} $tie_nets {
  dict set touched [$net getName] $net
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
set new_fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" && [$inst getName] ni $fill_before} {
    lappend new_fill "[$inst getName] [[$inst getMaster] getName]"
  }
}
check_placement -verbose

# The supply is joined before dont_touch, because the tool connects no pin of a dont_touch cell.
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}

puts "detailed routing on $threads threads"
detailed_route -output_drc $dir/drc.rpt -drc_report_iter_step 5 -verbose 1
set violations [drt::detailed_route_num_drvs]
check_supplies
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}
write_chain_report $::env(CHAIN_REPORT)

# REPORT
set channel [open $dir/changes.txt w]
foreach entry $removed_cells {
  puts $channel "removed $entry"
}
foreach inst $spares {
  lassign [$inst getLocation] x y
  puts $channel [format "added %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
foreach entry $removed_fill {
  puts $channel "removed fill $entry"
}
foreach entry $new_fill {
  puts $channel "added fill $entry"
}
foreach name $emptied {
  puts $channel "net removed $name"
}
dict for {name net} $touched {
  puts $channel "net routed again $name"
}
close $channel

set channel [open $dir/summary.txt w]
puts $channel "cells removed by the sweep: [llength $removed_cells], kept without a load: [llength $kept]"
puts $channel "spare groups: [llength $groups], spare cells: [llength $spares]"
puts $channel "fill removed: [llength $removed_fill], fill added: [llength $new_fill]"
puts $channel "nets routed again by the stage: [dict size $touched], nets removed: [llength $emptied]"
puts $channel "detailed route violations: $violations"
puts $channel "threads: $threads"
close $channel
puts [exec cat $dir/summary.txt]
if {$violations > 0} {
  write_db [file rootname $output_db]_failed.odb
  error "the ECO's routing ended with $violations violations; see $dir/drc.rpt"
}
write_db $output_db
