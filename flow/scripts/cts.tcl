source flow/scripts/settings.tcl
source flow/scripts/clock_report.tcl
source flow/scripts/hold_buffers.tcl
open_stage $flow_dir/place.odb
read_constraints flow/constraints/func.sdc
set_parasitics_rc
set_dont_use $repair_dont_use

set block [ord::get_db_block]

# TIE CELLS
# One tie cell drove every constant output buffer, with a slew of over 500 ps; each load gets its own.
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
detailed_placement

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the registers. Their
# clock pins are taken off before the tree is built and joined to the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set pin [$inst findITerm clk]
  dict set sram_clocks [$inst getName] [$pin getNet]
  $pin disconnect
}

# CLOCK TREES
set clock_buffer BUFx12f_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] -sink_clustering_enable \
  -repair_clock_nets -dont_use_dummy_load
set ::clock_tree_built 1
file mkdir $report_dir/cts
report_cts -out_file $report_dir/cts/tree.txt

# SRAM CLOCK BRANCHES
# Each SRAM clock pin is driven by a clock buffer beside it, shared by a tile pair in its channel, and behind
# the lane's gate for a coefficient SRAM, whose gate is too weak for the wire up to the pin. The buffer's
# input, or the gate's clock pin, is then moved onto the net of the free-running tree whose arrival, plus the
# measured delay of the branch, comes nearest the registers' mean arrival.
estimate_parasitics -placement
read_constraints flow/constraints/func.sdc

# Output pins of the buffers of core_clk's own tree, before any clock gate, with their late arrival at SS.
proc tree_drivers {} {
  global clock_buffer
  set drivers {}
  foreach inst [get_cells -filter "ref_name == $clock_buffer"] {
    set output [get_pins -of_objects $inst -filter "direction == output"]
    set net [get_nets -of_objects $output]
    if {![regexp {^(clknet_.*_)?core_clk(_regs)?$} [get_full_name $net]]} continue
    set location [[[ord::get_db_block] findInst [get_full_name $inst]] getLocation]
    lappend drivers [list [get_full_name $net] [get_property $output arrival_max_rise] {*}$location]
  }
  return $drivers
}

# Moves the input pin across the tree's nets within 120 um until the sinks' mean arrival comes within 5 ps of
# the target, and leaves it on the best net measured. The branch adds to its driver's arrival a delay of its own plus a
# wire term that grows with the driver's distance; both are fitted to the trials so far, and the first try
# is the nearest driver.
proc balance_branch {input sinks target} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [[$input getInst] getLocation] x y
  set tried {}
  set trials {}
  if {[$input getNet] ne "NULL"} {
    set arrival [expr {[tcl::mathop::+ {*}[lmap sink $sinks { clock_arrival $sink ss }]] / [llength $sinks]}]
    dict set tried [[$input getNet] getName] [expr {abs($arrival - $target)}]
  }
  for {set round 0} {$round < 6} {incr round} {
    set slope 0.3
    if {[llength $trials] > 1} {
      set mean_distance [expr {[tcl::mathop::+ {*}[lmap trial $trials { lindex $trial 0 }]] / [llength $trials]}]
      set mean_delay [expr {[tcl::mathop::+ {*}[lmap trial $trials { lindex $trial 1 }]] / [llength $trials]}]
      set spread 0.0
      set covariance 0.0
      foreach trial $trials {
        lassign $trial distance delay
        set spread [expr {$spread + ($distance - $mean_distance) ** 2}]
        set covariance [expr {$covariance + ($distance - $mean_distance) * ($delay - $mean_delay)}]
      }
      if {$spread > 1.0} { set slope [expr {min(1.0, max(0.0, $covariance / $spread))}] }
    }
    if {[llength $trials]} {
      set own [expr {[tcl::mathop::+ {*}[lmap trial $trials { expr {[lindex $trial 1] - $slope * [lindex $trial 0]} }]] \
        / [llength $trials]}]
    }
    set best ""
    foreach driver [tree_drivers] {
      lassign $driver net arrival driver_x driver_y
      set distance [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}]
      if {[dict exists $tried $net] || $distance > 120.0} continue
      if {[llength $trials]} {
        set cost [expr {abs($arrival + $own + $slope * $distance - $target)}]
      } else {
        set cost $distance
      }
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_arrival $arrival
        set best_distance $distance
        set best_cost $cost
      }
    }
    if {$best eq ""} break
    $input disconnect
    $input connect [$block findNet $best]
    estimate_parasitics -placement
    set arrivals [lmap sink $sinks { clock_arrival $sink ss }]
    set arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set tried $best [expr {abs($arrival - $target)}]
    lappend trials [list $best_distance [expr {$arrival - $best_arrival}]]
    puts [format "%s on %s, %.0f um away: sinks at %.1f ps against %.1f" [[$input getInst] getName] $best \
      $best_distance $arrival $target]
    if {abs($arrival - $target) < 5.0} break
  }
  set kept [lindex [lsort -real -stride 2 -index 1 $tried] 0]
  if {[[$input getNet] getName] ne $kept} {
    $input disconnect
    $input connect [$block findNet $kept]
  }
  puts "[[$input getInst] getName] kept on $kept"
}

# One branch for each tile pair, on the free-running clock, and one for each lane's SRAM, behind its gate. A
# tile buffer's input stays open until its branch is balanced, so that its wire does not load the clock port.
set core_clock_net [[$block findBTerm core_clk] getNet]
set branch_nets {}
set branch_srams {}
dict for {name net} $sram_clocks {
  regexp {(tile|lane)s\\?\[(\d+)\\?\]} $name -> kind index
  dict set branch_nets ${kind}_$index $net
  dict lappend branch_srams ${kind}_$index $name
}
set buffers {}
dict for {branch names} $branch_srams {
  set pins [lmap name $names { [$block findInst $name] findITerm clk }]
  set x [expr {[tcl::mathop::+ {*}[lmap pin $pins { [$pin getBBox] xCenter }]] / [llength $pins]}]
  set y [expr {[tcl::mathop::+ {*}[lmap pin $pins { [$pin getBBox] yCenter }]] / [llength $pins]}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] ${branch}_sram_clock_buffer]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${branch}_sram_clock]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $pins { $pin connect $net }
  if {[dict get $branch_nets $branch] ne $core_clock_net} {
    [$buffer findITerm A] connect [dict get $branch_nets $branch]
  }
  dict set buffers $branch $buffer
}
global_connect
detailed_placement

# GATED BRANCHES
# The tree builder left the registers behind some gates up to 30 ps from the others, and a register of one gate
# often feeds one of another directly (the prefetch queue's rows). Each gate's clock input is moved across the
# tree's nets like an SRAM buffer's, until its registers' mean arrival is within 5 ps of the mean of all.
proc gated_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    } elseif {![$master isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pins {*}[gated_registers [$output getNet]] }
      }
    }
  }
  return $pins
}

set gate_sinks [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[lmap clock $clocks { get_full_name $clock }] ne "core_clk"} continue
  set sinks [gated_registers [[$inst findITerm GCLK] getNet]]
  if {[llength $sinks]} { dict set gate_sinks [$inst getName] $sinks }
}

# A branch's long input wire loads the tree net that it joins, which moves the other branches and the mean, so
# the branches are balanced again against the new mean until each gate's is within 5 ps of it and each SRAM's
# within 10 ps.
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  set core_mean [expr {1e12 * [dict get [lindex [::clock_arrival::measure core_clk] 2] ss]}]
  set balanced 1
  dict for {gate sinks} $gate_sinks {
    set arrival [expr {[tcl::mathop::+ {*}[lmap sink $sinks { clock_arrival $sink ss }]] / [llength $sinks]}]
    if {abs($arrival - $core_mean) < 5.0} continue
    set balanced 0
    balance_branch [[$block findInst $gate] findITerm CLK] $sinks $core_mean
  }
  dict for {branch buffer} $buffers {
    set sinks [lmap name [dict get $branch_srams $branch] { string cat $name /clk }]
    set net [dict get $branch_nets $branch]
    if {$net eq $core_clock_net} {
      set input [$buffer findITerm A]
    } else {
      set input [[[$net getFirstOutput] getInst] findITerm CLK]
    }
    if {[$input getNet] ne "NULL"} {
      set arrival [expr {[tcl::mathop::+ {*}[lmap sink $sinks { clock_arrival $sink ss }]] / [llength $sinks]}]
      if {abs($arrival - $core_mean) < 10.0} continue
    }
    set balanced 0
    balance_branch $input $sinks $core_mean
  }
  if {$balanced} break
}

# SCAN STITCHES BY CLOCK LEAF
# A stitch between two leaves of the tree needed a hold buffer in about half the cases, and one within a
# leaf almost never (runs/15). Each chain keeps its flip-flops and both its ends, and is stitched again leaf
# by leaf, in the order in which the placed chain first reached each leaf.
proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set flop [scan_successor [[$inst findITerm Y] getNet]]
    if {$flop ne ""} { return $flop }
  }
  return ""
}

proc leaf_changes {chain} {
  set changes 0
  foreach previous [lrange $chain 0 end-1] flop [lrange $chain 1 end] {
    if {[[$flop findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} { incr changes }
  }
  return $changes
}

set changes_before 0
set changes_after 0
for {set index 0} {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
  set chain {}
  set flop [scan_successor [$port getNet]]
  while {$flop ne ""} {
    lappend chain $flop
    set flop [scan_successor [[$flop findITerm QN] getNet]]
  }
  set leaves [dict create]
  set reached {}
  foreach flop [lrange $chain 1 end-1] {
    set leaf [[$flop findITerm CLK] getNet]
    if {![dict exists $leaves $leaf]} { lappend reached $leaf }
    dict lappend leaves $leaf $flop
  }
  set order [list [lindex $chain 0]]
  foreach leaf $reached { lappend order {*}[dict get $leaves $leaf] }
  lappend order [lindex $chain end]
  if {[lsort $order] ne [lsort $chain]} { error "chain $index changed its flip-flops when stitched again" }
  incr changes_before [leaf_changes $chain]
  incr changes_after [leaf_changes $order]
  foreach previous [lrange $order 0 end-1] flop [lrange $order 1 end] {
    set input [$flop findITerm SI]
    $input disconnect
    $input connect [[$previous findITerm QN] getNet]
  }
}
puts "scan stitches between clock leaves: $changes_before before, $changes_after after, in $index chains"

estimate_parasitics -placement
report_clocks cts_before_repair

# TIMING REPAIR
# The hold margin covers the gap between these estimates and extracted parasitics at sign-off.
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
detailed_placement
estimate_parasitics -placement
repair_hold 10
puts "hold buffers of the clock-tree stage: [name_hold_buffers cts]"
detailed_placement
check_placement -verbose
global_connect
check_supplies
check_macros

estimate_parasitics -placement
report_clocks cts
report_stage cts
write_db $flow_dir/cts.odb
