source flow/scripts/settings.tcl
source eco/eco1/procs.tcl
open_stage $::env(DATABASE)
set ::clock_tree_built 1
set block [ord::get_db_block]
foreach corner {ss ff} {
  read_spef -corner $corner $::env(SPEF)
}
read_both_modes

# LEAVES
# A leaf is a net that drives the clock pin of a working scan flip-flop. Its clock is the port that its
# drivers lead back to.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set next ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set next [$iterm getNet] }
    }
    if {$next eq "" || $next eq "NULL"} { return "" }
    set net $next
  }
  return ""
}

set hold_margin 10
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[$inst getMaster] getName]] &&
        ![string match spare_* [$inst getName]]} {
      lappend sinks $inst
    }
  }
  if {![llength $sinks] || [clock_root $net] ne "core_clk"} continue
  lappend leaves [list $net [leaf_hold_slack $net] $sinks]
}

# GROUPS
# For each group, the nearest core_clk leaf whose registers keep 3 ps over the hold margin at FF, measured
# from the group's centre to the nearest register on that leaf.
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} { dict lappend groups $group $inst }
}
set channel [open $::env(REPORT) w]
foreach group [lsort [dict keys $groups]] {
  set cells [dict get $groups $group]
  set x_min Inf; set y_min Inf; set x_max -Inf; set y_max -Inf
  set masters [dict create]
  foreach inst $cells {
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
    dict incr masters [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] ""]
  }
  set centre_x [expr {($x_min + $x_max) / 2.0}]
  set centre_y [expr {($y_min + $y_max) / 2.0}]
  set best {}
  foreach leaf $leaves {
    lassign $leaf net slack sinks
    if {$slack eq "" || $slack < $hold_margin + 3} continue
    foreach sink $sinks {
      lassign [box_center [$sink getBBox]] x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance [$net getName] $slack [$sink getName]]
      }
    }
  }
  lassign $best distance leaf slack sink
  set contents [join [lmap {master count} $masters { expr {$count > 1 ? "$count $master" : $master} }] ", "]
  puts $channel [format "group %s centre %.3f %.3f box %.3f %.3f %.3f %.3f cells %d (%s) leaf %s hold %.1f distance %.1f via %s" \
    $group [expr {$centre_x / 1000}] [expr {$centre_y / 1000}] [expr {$x_min / 1000.0}] [expr {$y_min / 1000.0}] \
    [expr {$x_max / 1000.0}] [expr {$y_max / 1000.0}] [llength $cells] $contents $leaf $slack \
    [expr {$distance / 1000}] $sink]
}
close $channel
puts "[dict size $groups] groups, [llength $leaves] core_clk leaves"
