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
puts "PASS spare ties $database: $group_count groups, $spares spares, each group as planned, every spare input on its\
  group's tie net, every spare output unconnected, dont_touch on every spare"
