set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : ""}]
if {![file exists $database]} {
  puts "FAIL spare ties: database '$database' not found"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# PLANNED GROUP
# Cell name, count and master of the spares in every group.
set planned {
  inv 2 {^INVx} buf 1 {^BUFx} nand 2 {^NAND2x} nor 2 {^NOR2x} aoi 1 {^AOI22x} oai 1 {^OAI22x}
  xor 1 {^XOR2x} delay 2 {^HB[0-9]xp67_} flop 2 {^SDFHx1_} tie 1 {^TIELOx1_}
}
set faults {}
proc fault {text} { lappend ::faults $text }

# USED SPARES
# An ECO that takes spares into its logic lists them in USED_SPARES, one "instance master" a line. A listed
# spare is held to its new function instead of its tie net.
set used [dict create]
if {[info exists ::env(USED_SPARES)]} {
  set used_path $::env(USED_SPARES)
  if {![file readable $used_path]} {
    puts "FAIL spare ties: used spare list '$used_path' not found"
    exit 1
  }
  set channel [open $used_path]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  foreach line $lines {
    if {![regexp {^(\S+) (\S+)$} $line -> name master]} {
      puts "FAIL spare ties: '$line' in $used_path is not 'instance master'"
      exit 1
    }
    if {[dict exists $used $name]} { fault "$name is listed twice in $used_path" }
    dict set used $name $master
  }
  if {![dict size $used]} {
    puts "FAIL spare ties: $used_path lists no used spare"
    exit 1
  }
}

# Logic functions of the planned combinational spares. An input of a used spare may stay on its group's tie
# net only where the function, with every such input at 0, still depends on each of its other inputs (two
# inputs of an OAI22 on the tie net make a NAND2 of the others, for example).
set functions {
  inv {!$A} buf {$A} delay {$A} nand {!($A && $B)} nor {!($A || $B)}
  aoi {!(($A1 && $A2) || ($B1 && $B2))} oai {!(($A1 || $A2) && ($B1 || $B2))} xor {$A != $B}
}

proc output_of {function values} {
  dict with values {}
  return [expr $function]
}

proc masked_inputs {function tied free} {
  set masked {}
  foreach input $free {
    set others [lsearch -all -inline -not -exact $free $input]
    set controls 0
    for {set code 0} {$code < (1 << [llength $others]) && !$controls} {incr code} {
      set values {}
      foreach pin $tied { dict set values $pin 0 }
      set bit 0
      foreach pin $others {
        dict set values $pin [expr {($code >> $bit) & 1}]
        incr bit
      }
      dict set values $input 0
      set low [output_of $function $values]
      dict set values $input 1
      set controls [expr {[output_of $function $values] != $low}]
    }
    if {!$controls} { lappend masked $input }
  }
  return $masked
}

# A used spare is placed, has every input on a net and every output driving a load. No input of the
# flip-flop stays on a tie net, and an input of a gate only as the function above allows.
proc check_used {inst tie_net tie_nets} {
  global functions
  set name [$inst getName]
  regexp {^spare_[0-9]{2}_([a-z]+)[0-9]+$} $name -> cell
  if {[dict get $::used $name] ne [[$inst getMaster] getName]} {
    fault "$name is listed as used with master [dict get $::used $name], but is a [[$inst getMaster] getName]"
  }
  if {$cell ne "flop" && ![dict exists $functions $cell]} {
    fault "$name is listed as used, but a $cell spare has no function to use"
    return
  }
  set tied {}
  set free {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL"} {
        fault "used spare $name $pin is on no net"
      } elseif {$net eq $tie_net && $cell ne "flop"} {
        lappend tied $pin
      } elseif {$net in $tie_nets} {
        fault "used spare $name $pin is still on the tie net [$net getName]"
      } else {
        lappend free $pin
      }
    } elseif {[$iterm isOutputSignal]} {
      set loads 0
      if {$net ne "NULL"} {
        set loads [llength [$net getBTerms]]
        foreach other [$net getITerms] { if {[$other isInputSignal]} { incr loads } }
      }
      if {!$loads} { fault "used spare $name $pin drives no load" }
    }
  }
  if {[llength $tied] && ![llength $free]} {
    fault "used spare $name has every input on [$tie_net getName]"
  } elseif {[llength $tied]} {
    set masked [masked_inputs [dict get $functions $cell] $tied $free]
    if {[llength $masked]} {
      fault "used spare $name holds [join $tied {, }] on [$tie_net getName], which leaves [join $masked {, }] without effect"
    }
  }
  incr ::tied_low [llength $tied]
}

# SPARES BY GROUP
set groups [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {[regexp {^spare_([0-9]{2})_[a-z]+[0-9]+$} $name -> group]} {
    dict lappend groups $group $inst
  } else {
    fault "$name is not named spare_<group>_<cell><n>"
  }
}
if {[dict size $groups] == 0} {
  puts "FAIL spare ties $database: no spare group found"
  exit 1
}

set tie_nets {}
foreach group [dict keys $groups] {
  set tie [$block findInst spare_${group}_tie0]
  if {$tie ne "NULL" && [$tie findITerm L] ne "NULL" && [[$tie findITerm L] getNet] ne "NULL"} {
    lappend tie_nets [[$tie findITerm L] getNet]
  }
}
set tied_low 0
set used_dont_touch 0
dict for {name master} $used {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fault "$name is listed as used, but there is no such instance"
  } elseif {![regexp {^spare_([0-9]{2})_[a-z]+[0-9]+$} $name -> group] || ![dict exists $groups $group]} {
    fault "$name is listed as used, but is not a spare of any group"
  }
}

set spares 0
foreach group [lsort [dict keys $groups]] {
  set members [dict get $groups $group]
  incr spares [llength $members]

  # CONTENTS
  set expected {}
  foreach {cell count pattern} $planned {
    for {set index 0} {$index < $count} {incr index} {
      set name spare_${group}_$cell$index
      lappend expected $name
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        fault "$name is missing from group $group"
      } elseif {![regexp $pattern [[$inst getMaster] getName]]} {
        fault "$name is a [[$inst getMaster] getName], not a cell matching $pattern"
      }
    }
  }
  foreach inst $members {
    if {[$inst getName] ni $expected} { fault "[$inst getName] is not a planned cell of group $group" }
  }

  # TIE NET
  # Driven by the group's tie cell alone, and loaded by nothing but the group's own spares.
  set tie_name spare_${group}_tie0
  set tie [$block findInst $tie_name]
  set tie_net NULL
  if {$tie ne "NULL" && [$tie findITerm L] ne "NULL"} { set tie_net [[$tie findITerm L] getNet] }
  if {$tie_net eq "NULL"} {
    fault "$tie_name drives no net"
  } else {
    if {[$tie_net getName] ne "spare_${group}_low"} {
      fault "$tie_name drives [$tie_net getName], not spare_${group}_low"
    }
    foreach bterm [$tie_net getBTerms] { fault "[$tie_net getName] reaches port [$bterm getName]" }
    foreach iterm [$tie_net getITerms] {
      set pin "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal] && [$iterm getInst] ne $tie} {
        fault "[$tie_net getName] is also driven by $pin"
      } elseif {[$iterm isInputSignal] && ![string match spare_${group}_* [[$iterm getInst] getName]]} {
        fault "[$tie_net getName] also drives $pin, which is not a spare of group $group"
      }
    }
  }

  # PINS, DONT_TOUCH AND PLACEMENT
  foreach inst $members {
    set name [$inst getName]
    if {[dict exists $used $name]} {
      check_used $inst $tie_net $tie_nets
      if {![$inst isPlaced]} { fault "$name is not placed" }
      if {[$inst isDoNotTouch]} { incr used_dont_touch }
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL"} {
          fault "$name $pin is on no net, not on spare_${group}_low"
        } elseif {$net ne $tie_net} {
          fault "$name $pin is on [$net getName], not on spare_${group}_low"
        }
      } elseif {[$iterm isOutputSignal] && $inst ne $tie && $net ne "NULL"} {
        fault "$name $pin drives [$net getName], but a spare output must be unconnected"
      }
    }
    if {![$inst isDoNotTouch]} { fault "$name has no dont_touch" }
    if {![$inst isPlaced]} { fault "$name is not placed" }
  }
}

set group_count [dict size $groups]
if {[llength $faults]} {
  foreach text [lrange $faults 0 19] { puts $text }
  puts "FAIL spare ties $database: [llength $faults] faults in $group_count groups, first: [lindex $faults 0]"
  exit 1
}
if {![dict size $used]} {
  puts "PASS spare ties $database: $group_count groups, $spares spares, each group as planned, every spare input on its\
    group's tie net, every spare output unconnected, dont_touch on every spare"
} else {
  puts "PASS spare ties $database: $group_count groups, $spares spares, each group as planned, every unused spare input\
    on its group's tie net, every unused spare output unconnected, dont_touch on every unused spare; [dict size $used]\
    used spares ([join [lsort [dict keys $used]] {, }]) off the tie nets and driving loads, $tied_low inputs held low\
    by their function, $used_dont_touch with dont_touch"
}
