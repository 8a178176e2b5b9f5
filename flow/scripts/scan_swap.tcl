source flow/scripts/settings.tcl
open_stage $flow_dir/pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]

# SWAP
# Each DFFHQNx<n> becomes SDFHx<n> of the same flavor: both have D, CLK and QN with the same function, so
# the netlist keeps its polarity. SE goes to scan_en and SI is left for stitching after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> size flavor]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavor] $name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flip-flops: $swapped swapped"

# CLOCK GATE NAMES
# Synthesis numbers the gates that it adds. Each takes the name of the register that most of its flip-flops
# belong to.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![regexp {^_\d+_$} [$inst getName]]} continue
  set registers [dict create]
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set register [string map {\\ {}} [[$iterm getInst] getName]]
    regsub {(\[\d+\])*\$.*$} $register {} register
    dict incr registers $register
  }
  set register [lindex [lsort -stride 2 -index 1 -integer -decreasing $registers] 0]
  set register [string map {[ \\[ ] \\]} $register]
  set name ${register}_gate
  for {set index 1} {[$block findInst $name] ne "NULL"} {incr index} { set name ${register}_gate_$index }
  $inst rename $name
}

# SCAN PORTS
# The RTL ties scan_out low through buffers. They are removed here, before any timing repair, and the
# ports wait for stitching after placement.
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  set tied [$bterm getNet]
  $bterm disconnect
  while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    set driver [[lindex [$tied getITerms] 0] getInst]
    set input NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied
    set tied $input
  }
}

# CHECKS
# No other register may remain outside the scan chains.
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} { error "[$inst getName] ($name) has no scan flip-flop twin" }
}
global_connect
read_constraints flow/constraints/func.sdc
check_supplies

report_stage scan_swap
write_db $flow_dir/scan_swap.odb
