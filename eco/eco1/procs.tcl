proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# TARGETS
# A new cell is drawn to the start cells that drive or take its nets and to the other new cells on them, and
# the mean is taken again until it settles.
proc relaxed_targets {cells} {
  set block [ord::get_db_block]
  set anchors [dict create]
  set links [dict create]
  foreach inst $cells {
    dict set anchors $inst {}
    dict set links $inst {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {$other_inst in $cells} {
          dict lappend links $inst $other_inst
        } elseif {[$other isOutputSignal] || [$iterm isOutputSignal]} {
          dict lappend anchors $inst [box_center [$other_inst getBBox]]
        }
      }
      foreach bterm [$net getBTerms] {
        dict lappend anchors $inst [box_center [$bterm getBBox]]
      }
    }
  }
  set core [$block getCoreArea]
  set targets [dict create]
  foreach inst $cells {
    dict set targets $inst [box_center $core]
  }
  for {set round 0} {$round < 200} {incr round} {
    foreach inst $cells {
      set points [dict get $anchors $inst]
      foreach other [dict get $links $inst] { lappend points [dict get $targets $other] }
      if {![llength $points]} continue
      set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])}]
      dict set targets $inst [list $x $y]
    }
  }
  return $targets
}

proc compare_width {a b} {
  return [expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}]
}

# FILL
# Fill and decap cells by row, left to right, as {x_min x_max inst}.
proc fill_rows {} {
  set rows [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  dict for {y row} $rows {
    dict set rows $y [lsort -integer -index 0 $row]
  }
  return $rows
}

# A cell takes the run of adjacent fill cells nearest to its target that is at least as wide as it is. A run
# that fits exactly wins over a nearer one that leaves a gap, within 2 um, because every gap needs a new
# filler. Returns the names of the fill cells removed.
proc place_on_fill {inst x y} {
  global fill_rows
  if {![info exists fill_rows]} { set fill_rows [fill_rows] }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [[$inst getMaster] getWidth]
  set best {}
  dict for {row_y row} $fill_rows {
    set distance_y [expr {abs($row_y - $y)}]
    if {$distance_y > 30 * $dbu} continue
    set count [llength $row]
    for {set first 0} {$first < $count} {incr first} {
      set x_min [lindex $row $first 0]
      set x_max [lindex $row $first 1]
      set last $first
      while {$x_max - $x_min < $width && $last + 1 < $count && [lindex $row [expr {$last + 1}] 0] == $x_max} {
        incr last
        set x_max [lindex $row $last 1]
      }
      if {$x_max - $x_min < $width} continue
      set gap [expr {$x_max - $x_min - $width}]
      set cost [expr {abs($x_min + $width / 2 - $x) + $distance_y + ($gap > 0 ? 2 * $dbu : 0)}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $row_y $first $last $x_min]
      }
    }
  }
  if {![llength $best]} { error "no fill within 30 um of [$inst getName] is wide enough" }
  lassign $best cost row_y first last x_min
  set row [dict get $fill_rows $row_y]
  set orient [[lindex $row $first 2] getOrient]
  set removed {}
  foreach entry [lrange $row $first $last] {
    set fill [lindex $entry 2]
    lappend removed "[$fill getName] [[$fill getMaster] getName]"
    odb::dbInst_destroy $fill
  }
  dict set fill_rows $row_y [lreplace $row $first $last]
  $inst setOrient $orient
  $inst setLocation $x_min $row_y
  $inst setPlacementStatus PLACED
  return $removed
}

# DEAD LOGIC
# A net left without loads is removed with the tie or logic cell that drove it, and so on back through the
# cone. Returns the names and masters of the removed cells.
proc sweep_dead {net} {
  set removed {}
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return $removed }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return $removed }
  }
  set driver [$net getFirstOutput]
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} { return $removed }
  set inst [$driver getInst]
  if {[regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} { return $removed }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $removed }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  lappend removed "[$inst getName] [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
  foreach input $inputs {
    lappend removed {*}[sweep_dead $input]
  }
  return $removed
}

# SCAN SUCCESSOR
# The scan input that a flip-flop's output reaches through buffers and delay cells, or NULL where that is a
# scan_out port.
proc scan_successor {flop} {
  set pending [list [[$flop findITerm QN] getNet]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net in $seen} continue
    lappend seen $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
      if {[regexp {^(BUF|HB)} $master]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
  }
  return NULL
}

# CHAINS
# Each chain traced from its scan_in port to its scan_out port, as the stitching stage reports it.
proc write_chain_report {path} {
  set block [ord::get_db_block]
  set channel [open $path w]
  for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while {$net ne "NULL" && [llength $flops] < 100000} {
      set next NULL
      set pending [list $net]
      set seen {}
      while {[llength $pending] && $next eq "NULL"} {
        set pending [lassign $pending current]
        if {$current in $seen} continue
        lappend seen $current
        foreach iterm [$current getITerms] {
          if {![$iterm isInputSignal]} continue
          if {[[$iterm getMTerm] getName] eq "SI"} {
            set next [$iterm getInst]
            break
          }
          if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            lappend pending [[[$iterm getInst] findITerm Y] getNet]
          }
        }
      }
      if {$next eq "NULL"} break
      lappend flops $next
      set net [[$next findITerm QN] getNet]
    }
    puts $channel "chain $index: [llength $flops] flip-flops, first [[lindex $flops 0] getName], last [[lindex $flops end] getName]"
  }
  close $channel
}

# TIMING AT THE ECO'S ENDPOINTS
# Both modes are timed together: scan_en is left free so that the scan stitches into SI are timed beside the
# functional paths, and the scan enable's own paths are cut, as in the base's hold rounds.
proc read_both_modes {} {
  read_constraints flow/constraints/func.sdc
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

proc endpoint_object {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins]} { return $pins }
  return [get_ports $name]
}

proc endpoint_slack {name delay scene} {
  set paths [find_timing_paths -to [endpoint_object $name] -path_delay $delay -scenes $scene -group_path_count 1]
  if {![llength $paths]} { return "" }
  return [get_property [lindex $paths 0] slack]
}

# Each endpoint under the hold target gets delay cells at its pin, one HB4xp67 (about 30 ps at FF) for every
# 25 ps missing, each on the fill next to the pin. Returns the lines of the report and fills the dictionary
# of touched nets.
proc repair_endpoint_hold {endpoints target prefix touched_name} {
  upvar $touched_name touched
  set block [ord::get_db_block]
  set report {}
  set index 0
  foreach name $endpoints {
    set slack [endpoint_slack $name min ff]
    if {$slack eq "" || $slack >= $target} continue
    if {![llength [get_pins -quiet $name]]} { error "port $name reads $slack ps of hold, under $target" }
    set count [expr {int(ceil(($target - $slack) / 25.0))}]
    for {set i 0} {$i < $count} {incr i} {
      set pin [get_pins $name]
      regexp {^(.*)/(\w+)$} $name -> inst_name pin_name
      set iterm [[$block findInst $inst_name] findITerm $pin_name]
      set old [$iterm getNet]
      insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $pin -buffer_name ${prefix}_$index \
        -net_name ${prefix}_net_$index
      # The command may add a number to the names that it is given, so the buffer is found as the driver.
      set buffer [[[$iterm getNet] getFirstOutput] getInst]
      $buffer rename ${prefix}_$index
      [$iterm getNet] rename ${prefix}_net_$index
      lassign [box_center [[$iterm getInst] getBBox]] x y
      set removed [place_on_fill $buffer $x $y]
      lappend report [list $buffer $name $slack $removed]
      foreach net [list $old [$iterm getNet]] {
        dict set touched [$net getName] $net
      }
      incr index
    }
  }
  return $report
}

# The worst hold slack at FF of the scan flip-flops on a clock net.
proc leaf_hold_slack {net} {
  set worst ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match SDFH* [[$inst getMaster] getName]]} continue
    foreach pin {D SI} {
      set slack [endpoint_slack "[$inst getName]/$pin" min ff]
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} { set worst $slack }
    }
  }
  return $worst
}
