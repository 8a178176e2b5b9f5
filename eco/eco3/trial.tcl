source flow/scripts/settings.tcl
source eco/eco1/procs.tcl
source eco/eco3/procs.tcl

# The sign-off judges clock-pin slew at TT, so this session times at TT alone.
set_thread_count $threads
define_corners tt
foreach lib $libraries(ss) {
  read_liberty -corner tt [string map {_SS_ _TT_} $lib]
}
read_db $::env(START_DB)
set ::clock_tree_built 1
read_constraints flow/constraints/func.sdc
read_spef -corner tt $::env(START_SPEF)
set block [ord::get_db_block]
set dir $::env(ECO_REPORTS)

# CANDIDATES
# In the order of their cost, as the choice wrote them.
set candidates {}
set channel [open $dir/candidates.txt]
while {[gets $channel line] >= 0} {
  if {![regexp {^group (\d+) cost \S+ flop (\S+) sources \S+ leaf (\S+) hold (\S+) distance (\S+) sink (\S+)$} $line -> \
      group flop leaf hold distance sink]} {
    error "unparsed candidate line: $line"
  }
  lappend candidates [list $group $flop $leaf $hold $distance $sink]
}
close $channel
if {![llength $candidates]} { error "no candidate leaf in $dir/candidates.txt" }

set extracted [dict create]
foreach candidate $candidates {
  set leaf [lindex $candidate 2]
  if {![dict exists $extracted $leaf]} {
    dict set extracted $leaf [worst_sink_slew [$block findNet $leaf]]
  }
}

# TRIAL JOIN
# Metal alone cannot split a leaf, so the joined leaf must keep every clock pin at or below 55 ps. The
# extraction holds no wire for the new stub, so the stub's effect is taken from placement estimates of the
# leaf without and with the new pin and added to the extracted slew.
set slew_limit 55.0
set_parasitics_rc
set report [open $dir/trial.txt w]
set choice ""
foreach candidate $candidates {
  lassign $candidate group flop_name leaf_name hold distance sink
  set flop [$block findInst $flop_name]
  set leaf [$block findNet $leaf_name]
  set clock_pin [pin_of $flop CLK]
  set tie [$clock_pin getNet]
  estimate_parasitics -placement
  set before [worst_sink_slew $leaf]
  $flop setDoNotTouch 0
  $clock_pin connect $leaf
  estimate_parasitics -placement
  set after [worst_sink_slew $leaf $flop]
  $clock_pin connect $tie
  $flop setDoNotTouch 1
  set trial [expr {[dict get $extracted $leaf_name] + $after - $before}]
  puts $report [format "group %s flop %s leaf %s hold %s distance %s extracted %.1f estimate %.1f to %.1f trial %.1f" \
    $group $flop_name $leaf_name $hold $distance [dict get $extracted $leaf_name] $before $after $trial]
  if {$trial <= $slew_limit} {
    set choice [list $group $flop_name $leaf_name $sink $hold $distance $trial]
    break
  }
}
close $report
if {$choice eq ""} { error "no candidate leaf keeps its clock pins at or below $slew_limit ps at TT; see $dir/trial.txt" }
lassign $choice group flop leaf sink hold distance trial
set channel [open $dir/choice.txt w]
puts $channel "group $group flop $flop leaf $leaf sink $sink hold $hold distance $distance trial $trial"
close $channel
puts [exec cat $dir/trial.txt]
