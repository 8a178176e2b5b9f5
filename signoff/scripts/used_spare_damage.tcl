read_db $::env(DATABASE)
set block [ord::get_db_block]

# USED SPARES
set channel [open $::env(USED_SPARES)]
set used {}
foreach line [split [string trim [read $channel]] \n] {
  lappend used [lindex $line 0]
}
close $channel

set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]{2})_tie0$} [$inst getName] -> group]} { lappend groups $group }
}
set groups [lsort $groups]
if {[llength $groups] < 2} { error "fewer than two spare groups in $::env(DATABASE)" }

# The first cell of a kind that the ECO has not used, and the tie net of the group after its own.
proc unused_spare {kind} {
  global block groups used
  foreach group $groups {
    foreach index {0 1} {
      set name spare_${group}_$kind$index
      if {$name ni $used && [$block findInst $name] ne "NULL"} {
        set other [lindex $groups [expr {([lsearch $groups $group] + 1) % [llength $groups]}]]
        return [list [$block findInst $name] [$block findNet spare_${other}_low]]
      }
    }
  }
  error "every $kind spare is used"
}

# The database refuses to connect a dont_touch cell or net, so dont_touch is lifted for a move and set back.
proc move {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set inst_dont_touch [$inst isDoNotTouch]
  set dont_touch {}
  foreach other [list $net $old] {
    if {$other ne "NULL"} {
      lappend dont_touch $other [$other isDoNotTouch]
      $other setDoNotTouch 0
    }
  }
  $inst setDoNotTouch 0
  $iterm connect $net
  $inst setDoNotTouch $inst_dont_touch
  foreach {other value} $dont_touch { $other setDoNotTouch $value }
}

proc write_netlist {path} {
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical_only [$master getName] }
    }
  }
  write_verilog -remove_cells $physical_only $path
}

switch $::env(KIND) {
  input {
    lassign [unused_spare nand] inst net
    move [$inst findITerm A] $net
    puts "[$inst getName] A moved to [$net getName]"
    write_db $::env(COPY)
  }
  si - clock {
    set pin [expr {$::env(KIND) eq "si" ? "SI" : "CLK"}]
    lassign [unused_spare flop] inst net
    move [$inst findITerm $pin] $net
    puts "[$inst getName] $pin moved to [$net getName]"
    write_netlist $::env(NETLIST)
  }
  bypass {
    # The used flip-flop's successor on its chain, through the buffers before its SI pin, takes the
    # flip-flop's SI net, and the flip-flop's SI goes back onto its group's tie net.
    set flops [lsearch -all -inline -regexp $used {^spare_[0-9]{2}_flop[0-9]+$}]
    if {[llength $flops] != 1} { error "[llength $flops] used spare flip-flops, one expected" }
    set inst [$block findInst [lindex $flops 0]]
    set pending [list [[$inst findITerm QN] getNet]]
    set successor NULL
    for {set depth 0} {$depth < 8 && $successor eq "NULL" && [llength $pending]} {incr depth} {
      set pending [lassign $pending net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set successor $iterm
        } elseif {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
          lappend pending [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    if {$successor eq "NULL"} { error "no SI pin behind [$inst getName]" }
    regexp {^spare_([0-9]{2})_} [$inst getName] -> group
    move $successor [[$inst findITerm SI] getNet]
    move [$inst findITerm SI] [$block findNet spare_${group}_low]
    puts "[$inst getName] taken out of its chain before [[$successor getInst] getName]"
    write_netlist $::env(NETLIST)
  }
  default { error "KIND must be input, si, clock or bypass" }
}
