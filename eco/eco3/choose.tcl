source flow/scripts/settings.tcl
source eco/eco1/procs.tcl
source eco/eco3/procs.tcl
open_stage $::env(START_DB)
set ::clock_tree_built 1
foreach corner {ss ff} {
  read_spef -corner $corner $::env(START_SPEF)
}
read_both_modes
set block [ord::get_db_block]
set dir $::env(ECO_REPORTS)
file mkdir $dir

# SOURCES
# The register's next state is ~reset & (job_running | out_valid), one OAI22 of the true values. job_running
# is taken where the busy synchronizer's data gate takes it now, from the inverter of the register's QN. The
# queue's out_valid is taken at the input of the output port's buffer, so that the port keeps its own
# timing: a branch on the port's net put 37 ps on its clock-to-output arc and broke its timing model. The
# core reset comes low from the QN of the synchronizer's reset copy.
set job_running [register_named job_running]
set out_valid [register_named out_valid]
set reset [register_named job_sync.core_rst]
set first_stage [register_named job_sync.busy_sync.first_stage]
set job_idle_net [[pin_of $job_running QN] getNet]
set reset_low_net [[pin_of $reset QN] getNet]
set port_buffer [[[[$block findBTerm out_valid] getNet] getFirstOutput] getInst]
set valid_net [[pin_of $port_buffer A] getNet]
set valid_tap [[$valid_net getFirstOutput] getInst]

# The first stage's data gate takes job_running from an inverter of the register's QN. That input moves to
# the new register, and the inverter's output feeds the OAI22.
set data_gate [[[[pin_of $first_stage D] getNet] getFirstOutput] getInst]
set busy_input ""
foreach iterm [$data_gate getITerms] {
  if {![$iterm isInputSignal]} continue
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set driver_inst [$driver getInst]
  if {[string match INV* [[$driver_inst getMaster] getName]] && [[pin_of $driver_inst A] getNet] eq $job_idle_net} {
    set busy_input $iterm
  }
}
if {$busy_input eq ""} { error "no input of [$data_gate getName] carries job_running" }
set job_running_net [$busy_input getNet]
set job_running_tap [[$job_running_net getFirstOutput] getInst]

set channel [open $dir/sources.txt w]
puts $channel "job_running [$job_running getName] tap [$job_running_tap getName] [$job_running_net getName]"
puts $channel "out_valid [$out_valid getName] tap [$valid_tap getName] [$valid_net getName]"
puts $channel "reset [$reset getName] QN [$reset_low_net getName]"
puts $channel "first_stage [$first_stage getName] gate [$data_gate getName] pin [[$busy_input getMTerm] getName] [[$busy_input getNet] getName]"
close $channel

# LEAVES
# A free-running core_clk leaf qualifies where its registers keep 3 ps over the hold margin at FF. The TT
# slew of a trial join is judged in a session of its own.
set hold_margin 10
set qualifying {}
foreach leaf [core_clk_leaves] {
  lassign $leaf net gate sinks
  if {$gate ne "free-running"} continue
  set slack [leaf_hold_slack $net]
  if {$slack eq "" || $slack < $hold_margin + 3} continue
  lappend qualifying [list $net $slack $sinks]
}

# GROUPS
# Each group is costed by the distances from its flip-flop to the four places that the new wires reach and
# to the nearest qualifying leaf. Three of the places sit at the job synchronizer, beside ring_clk leaves
# whose clock pins read 53 ps of the 60 ps slew limit at TT. Wires run there from group 14, which has the
# shortest longest wire, moved twelve of those registers by 0.58 ps, so the sum keeps them short. Each
# group's three nearest leaves go to the trial.
set candidates {}
dict for {group cells} [spare_groups] {
  set flop [$block findInst spare_${group}_flop0]
  set places [list $job_running_tap $valid_tap $reset $data_gate]
  set sources [lmap place $places { distance_um $flop $place }]
  set leaves {}
  foreach entry $qualifying {
    lassign $entry net slack sinks
    set nearest [lindex [lsort -real -index 0 [lmap sink $sinks { list [distance_um $flop $sink] $sink }]] 0]
    lappend leaves [list [lindex $nearest 0] $net $slack [lindex $nearest 1]]
  }
  set leaves [lrange [lsort -real -index 0 $leaves] 0 2]
  set longest [tcl::mathfunc::max {*}$sources]
  set total [expr {[tcl::mathop::+ {*}$sources] + [lindex $leaves 0 0]}]
  foreach leaf $leaves {
    lassign $leaf distance net slack sink
    lappend candidates [list $longest $total $group [$flop getName] $sources [$net getName] $slack $distance [$sink getName]]
  }
}
set channel [open $dir/candidates.txt w]
foreach candidate [lsort -real -index 1 $candidates] {
  lassign $candidate longest cost group flop sources leaf slack distance sink
  puts $channel [format "group %s cost %.1f flop %s sources %s leaf %s hold %.1f distance %.1f sink %s" $group $cost $flop \
    [join [lmap source $sources { format %.1f $source }] ,] $leaf $slack $distance $sink]
}
close $channel
puts "[llength $qualifying] qualifying free-running leaves, [llength $candidates] candidates"
