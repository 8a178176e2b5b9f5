set database [expr {[info exists ::env(POWER_DB)] ? $::env(POWER_DB) : ""}]
set map_path [expr {[info exists ::env(POWER_MAP)] ? $::env(POWER_MAP) : ""}]
if {![file exists $database]} {
  puts "FAIL power split: database '$database' not found"
  exit 1
}
if {$map_path eq ""} {
  puts "FAIL power split: POWER_MAP not set"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# UNITS BY NAME
# A flip-flop carries the name of one of the wires on its output, and after flattening that can be a wire of
# the unit that reads it. A register named after a top-level wire belongs to the unit that drives the wire in
# rtl/maggiore.sv.
set wire_units {
  coef_write_data tile_port coef_write_address tile_port sample_row tile_port tile_ready tile_port
  coefficient_error tile_port
  job_params job_sync job_start job_sync job_running job_sync core_busy_ring job_sync
  coefficient_error_ring job_sync go_lost job_sync
  read_pair row_prefetch
  first_row position coef_read_address position points_pending position p0_advance position
  out_data output_port out_valid output_port
  ring_out ring
}

# Registers named after an input of the unit that reads them, or after a plain copy of one (samples is
# window_rows), with the unit that drives that input. A unit of the same lane is given without its prefix.
set input_units {
  lane {p2_valid window_extract p2_window window_extract p2_phase window_extract p2_raw_count window_extract
        p0_valid position lanes_active position ready_registered output_port kernel job_sync}
  window_extract {p0_select position p0_raw_count position samples row_prefetch}
  position {rows_captured row_prefetch}
  job_sync {job_word ring}
}

# The copies of core_reset and of ring_reset were each merged into one flip-flop, which took the name of the
# job_sync port it feeds. Both are registers of the top module.
set top_registers {core_reset_entry ring_reset_entry job_sync.core_rst job_sync.busy_sync.rst}
set block_units {tile_port tile_buffer row_prefetch position output_port ring job_sync}
set port_units {tile_ready tile_port out_valid output_port out_data output_port ring_out ring scan_out top}

# Input ports of each unit's module, to catch a register named after one that the tables above miss.
set rtl_dir [expr {[info exists ::env(POWER_RTL)] ? $::env(POWER_RTL) : "rtl"}]
set module_inputs {}
foreach module {lane window_extract tile_port tile_buffer row_prefetch position output_port ring job_sync} {
  if {[catch {open $rtl_dir/$module.sv} source]} {
    puts "FAIL power split: $rtl_dir/$module.sv not found"
    exit 1
  }
  set text [read $source]
  close $source
  set pattern {^\s*input\s+logic\s*(?:\[[^\]]*\]\s*)*(\w+)}
  dict set module_inputs $module [lmap {line port} [regexp -all -inline -line $pattern $text] { set port }]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc name_unit {name} {
  global wire_units input_units top_registers block_units module_inputs
  set base [regsub {\$_.*$} $name {}]
  if {$base in $top_registers} { return top }
  set lane ""
  if {[regexp {^(lanes\[[0-9]+\]\.)(lane|window_extract)\.(.*)$} $base -> lane module rest]} {
    set unit $lane$module
  } elseif {[lindex [split $base .] 0] in $block_units} {
    set module [lindex [split $base .] 0]
    set unit $module
    set rest [string range $base [string length $module.] end]
  } else {
    set wire [regsub {\[.*$} $base {}]
    if {[dict exists $wire_units $wire]} { return [dict get $wire_units $wire] }
    puts "FAIL power split: no unit for register $name"
    exit 1
  }
  set signal [regsub {[\[.].*$} $rest {}]
  if {[dict exists $input_units $module $signal]} {
    set source [dict get $input_units $module $signal]
    return [expr {$source in {lane window_extract} ? "$lane$source" : $source}]
  }
  if {$signal eq $rest || [string index $rest [string length $signal]] eq "\["} {
    if {[lsearch -exact [dict get $module_inputs $module] $signal] >= 0} {
      puts "FAIL power split: register $name is named after the input $signal of $module, with no source unit"
      exit 1
    }
  }
  return $unit
}

# CELL CLASSES
set kind {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master isBlock]} {
    dict set kind $inst sram
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
    dict set kind $inst physical
  } elseif {[string match ICG* $cell]} {
    dict set kind $inst gate
  } elseif {"CLOCK" in [lmap term [$master getMTerms] { $term getSigType }]} {
    dict set kind $inst flop
  } elseif {[regexp {^(BUF|INV)} $cell]} {
    dict set kind $inst buffer
  } else {
    dict set kind $inst logic
  }
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return NULL }
  return [$iterm getNet]
}

proc driver {net} {
  if {$net eq "NULL"} { return NULL }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# CLOCK TREE
# A buffer or inverter is a clock-tree cell when its output drives a clock pin (a pin whose LEF use is CLOCK:
# flip-flop and clock gate CLK, SRAM clk) or another clock-tree cell, so each clock pin is walked back through
# buffers, inverters and clock gates to the root. Names play no part. On the way, each cell counts the
# register and SRAM clock pins of its subtree by unit, and its power is later split in that proportion.
set clock_tree {}
set clock_sinks {}
set gated_by {}
proc walk_clock {net unit} {
  global kind clock_tree clock_sinks
  set steps 0
  while {[set inst [driver $net]] ne "NULL"} {
    set role [dict get $kind $inst]
    if {$role eq "buffer"} {
      dict set clock_tree $inst 1
      set net [pin_net $inst A]
    } elseif {$role eq "gate"} {
      set net [pin_net $inst CLK]
    } else {
      break
    }
    if {$unit ne ""} { dict update clock_sinks $inst sinks { dict incr sinks $unit } }
    if {[incr steps] > 1000} {
      puts "FAIL power split: clock walk from [$net getName] does not end"
      exit 1
    }
  }
}

foreach {inst role} $kind {
  if {$role ni {flop gate sram}} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
    set unit [expr {$role eq "gate" ? "" : [name_unit [plain_name $inst]]}]
    walk_clock [$iterm getNet] $unit
    if {$role ne "flop"} continue
    set source [driver [$iterm getNet]]
    while {$source ne "NULL" && [dict exists $clock_tree $source]} { set source [driver [pin_net $source A]] }
    if {$source ne "NULL" && [dict get $kind $source] eq "gate"} { dict set gated_by $inst $source }
  }
}

# Every clock-tree cell and clock gate must lead to at least one register or SRAM.
foreach inst [concat [dict keys $clock_tree] [lmap {inst role} $kind { if {$role ne "gate"} continue; set inst }]] {
  if {![dict exists $clock_sinks $inst]} {
    puts "FAIL power split: clock cell [plain_name $inst] reaches no register or SRAM clock pin"
    exit 1
  }
}

# FEEDBACK MULTIPLEXERS
# The multiplexer of an enable register takes the register's own QN, directly or through one inverter. A
# hold buffer on D, a repair buffer on QN or a multiplexer spread over two cells hides it, and the register
# is then only counted.
set feedback {}
set enable_registers 0
set behind_buffer 0
set not_found 0
foreach {inst role} $kind {
  if {$role ne "flop" || ![regexp {\$_(DFFE|SDFFE|SDFFCE)_} [$inst getName]]} continue
  incr enable_registers
  set own [pin_net $inst QN]
  set mux [driver [pin_net $inst D]]
  if {$own eq "NULL" || $mux eq "NULL"} {
    incr not_found
    continue
  }
  set found 0
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
    set source [driver $net]
    if {$net eq $own || ($source ne "NULL" && [string match INV* [[$source getMaster] getName]]
                         && [pin_net $source A] eq $own)} {
      set found 1
    }
  }
  if {$found} {
    dict set feedback $mux 1
  } elseif {[string match BUF* [[$mux getMaster] getName]]} {
    incr behind_buffer
  } else {
    incr not_found
  }
}

# UNITS OF LOGIC
# A cell takes the units of the first registers, SRAM pins and output ports in its fan-out cone, with equal
# weights. Clock gates and clock-tree cells on the way end the cone with the units of their subtree.
set cone_units {}
interp recursionlimit {} 20000
proc cone {inst} {
  global kind cone_units clock_sinks port_units
  if {[dict exists $cone_units $inst]} { return [dict get $cone_units $inst] }
  dict set cone_units $inst {}
  set units {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} continue
      set port [regsub {\[.*$} [$bterm getName] {}]
      if {![dict exists $port_units $port]} {
        puts "FAIL power split: no unit for output port [$bterm getName]"
        exit 1
      }
      dict set units [dict get $port_units $port] 1
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set sink [$load getInst]
      switch [dict get $kind $sink] {
        sram - flop { dict set units [name_unit [plain_name $sink]] 1 }
        gate { foreach unit [dict keys [dict get $clock_sinks $sink]] { dict set units $unit 1 } }
        physical {}
        default {
          if {[dict exists $clock_sinks $sink]} {
            foreach unit [dict keys [dict get $clock_sinks $sink]] { dict set units $unit 1 }
          } else {
            foreach unit [cone $sink] { dict set units $unit 1 }
          }
        }
      }
    }
  }
  set units [lsort [dict keys $units]]
  dict set cone_units $inst $units
  return $units
}

# The buffers that synthesis left on the merged reset copies drive nothing, so a cell without loads takes the
# units of the registers in its fan-in instead.
proc fanin {inst visited} {
  global kind
  set units {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [set source [driver [$iterm getNet]]] eq "NULL"} continue
    if {[dict exists $visited $source]} continue
    dict set visited $source 1
    switch [dict get $kind $source] {
      sram - flop { dict set units [name_unit [plain_name $source]] 1 }
      logic - buffer { foreach unit [fanin $source $visited] { dict set units $unit 1 } }
    }
  }
  return [lsort [dict keys $units]]
}

# MAP
# The hold repair names its buffers hold<N>, and a stage may rename its own hold_<stage>_<N>.
set channel [open $map_path w]
puts $channel "# written by flow/scripts/power_split.tcl (make power-split) from $database"
set roles {}
set unloaded 0
set clock_unloaded 0
foreach {inst role} $kind {
  set name [plain_name $inst]
  if {$role eq "sram"} {
    set units [name_unit $name]
  } elseif {$role eq "physical"} {
    set units none
  } elseif {[dict exists $clock_tree $inst] || $role eq "gate"} {
    set role [expr {$role eq "gate" ? "clock_gate" : "clock_tree"}]
    set units [join [lmap {unit count} [dict get $clock_sinks $inst] { set unit "$unit:$count" }] ,]
  } elseif {$role eq "flop"} {
    set role [expr {[dict exists $gated_by $inst] ? "gated_flop" : "free_flop"}]
    set units [name_unit $name]
  } else {
    if {[dict exists $feedback $inst]} {
      set role feedback_mux
    } elseif {[regexp {^hold(_[a-z0-9_]+_)?[0-9]+$} $name]} {
      set role hold_buffer
    } else {
      set role logic
    }
    set units [cone $inst]
    if {![llength $units]} {
      set units [fanin $inst [dict create $inst 1]]
      incr unloaded
    }
    # A clock buffer that a gate's branch left when it moved to another net drives no sink; it is counted with
    # the clock tree and charged to the top.
    set output [lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
    if {![llength $units] && $output ne "" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      set role clock_tree
      set units top
      incr clock_unloaded
    }
    if {![llength $units]} {
      puts "FAIL power split: $name reaches no register, SRAM or output port"
      exit 1
    }
    set units [join [lmap unit $units { set unit "$unit:1" }] ,]
  }
  dict incr roles $role
  puts $channel "$name\t$role\t$units"
}
close $channel

dict for {role count} $roles { puts [format "%-13s %6d" $role $count] }
puts "enable registers $enable_registers: feedback multiplexers [dict size $feedback],\
  D behind a buffer $behind_buffer, no multiplexer with QN at D $not_found"
puts "cells without loads, taken by their fan-in: $unloaded"
puts "clock buffers that reach no sink, charged to the top: $clock_unloaded"
puts "map $map_path: [llength [dict keys $kind]] instances"
