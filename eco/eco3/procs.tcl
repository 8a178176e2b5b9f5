# REGISTERS BY NAME
# Flattening names a register after a net that it drives, with the cell's type after a dollar sign.
proc register_named {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "$name\$*" [$inst getName]]} { return $inst }
  }
  error "no register named $name"
}

proc pin_of {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} { error "[$inst getName] has no pin $name" }
  return $iterm
}

proc distance_um {a b} {
  lassign [box_center [$a getBBox]] ax ay
  lassign [box_center [$b getBBox]] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# CLOCK LEAVES
# The clock gate that a clock net hangs below, "free-running" where it leads back to core_clk through buffers
# and inverters alone, or "" where it does not lead to core_clk.
proc leaf_gate {net} {
  set gate free-running
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "core_clk" ? $gate : ""}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && $gate eq "free-running"} { set gate [$inst getName] }
    set next ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set next [$iterm getNet] }
    }
    if {$next eq "" || $next eq "NULL"} { return "" }
    set net $next
  }
  return ""
}

# The working scan flip-flops whose clock pins a net drives.
proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[$inst getMaster] getName]] &&
        ![string match spare_* [$inst getName]]} {
      lappend sinks $inst
    }
  }
  return $sinks
}

# Every core_clk leaf as {net gate sinks}.
proc core_clk_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sinks [leaf_sinks $net]
    if {![llength $sinks]} continue
    set gate [leaf_gate $net]
    if {$gate eq ""} continue
    lappend leaves [list $net $gate $sinks]
  }
  return $leaves
}

# SPARE GROUPS
proc spare_groups {} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} { dict lappend groups $group $inst }
  }
  return $groups
}

# The worst clock-pin slew at the current scene of the flip-flops on a net, the named extra one included.
proc worst_sink_slew {net {extra ""}} {
  set worst 0.0
  foreach inst [concat [leaf_sinks $net] $extra] {
    set worst [expr {max($worst, [get_property [get_pins [$inst getName]/CLK] slew_max])}]
  }
  return $worst
}
