source flow/scripts/settings.tcl
source eco/eco1/procs.tcl
source eco/eco3/procs.tcl

# The hold rule is judged at FF with both modes, as the choice does, and the trial at TT alone, as the trial
# join does. The two cannot share a session, so the script runs once for each: STEP=hold writes the hold of
# every free-running core_clk leaf, and STEP=trial reads it back.
set step $::env(STEP)
if {$step ni {hold trial}} { error "STEP must be hold or trial, not $step" }
set hold_margin 10
set slew_limit 55.0

# HOLD AT FF
if {$step eq "hold"} {
  open_stage $::env(START_DB)
  set ::clock_tree_built 1
  foreach corner {ss ff} {
    read_spef -corner $corner $::env(START_SPEF)
  }
  read_both_modes
  set channel [open $::env(LEAF_HOLDS) w]
  set count 0
  foreach leaf [core_clk_leaves] {
    lassign $leaf net gate sinks
    if {$gate ne "free-running"} continue
    set slack [leaf_hold_slack $net]
    if {$slack eq ""} { set slack none }
    puts $channel "leaf [$net getName] registers [llength $sinks] hold $slack"
    incr count
  }
  close $channel
  if {!$count} { error "no free-running core_clk leaf in $::env(START_DB)" }
  puts "$count free-running core_clk leaves"
  exit
}

# TT SESSION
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

# LISTED LEAVES
# The leaf that ECO 2's group report gives for each group, whatever clock gate it hangs below.
set listed [dict create]
set channel [open $::env(GROUP_REPORT)]
while {[gets $channel line] >= 0} {
  if {![regexp {^group (\d+) .* leaf (\S+) hold \S+ distance \S+ via \S+$} $line -> group leaf]} {
    error "unparsed group line: $line"
  }
  dict set listed $group $leaf
}
close $channel

# FREE-RUNNING LEAVES
set holds [dict create]
set channel [open $::env(LEAF_HOLDS)]
while {[gets $channel line] >= 0} {
  if {![regexp {^leaf (\S+) registers \d+ hold (\S+)$} $line -> leaf hold]} { error "unparsed leaf line: $line" }
  dict set holds $leaf $hold
}
close $channel
set qualifying {}
foreach leaf [core_clk_leaves] {
  lassign $leaf net gate sinks
  if {$gate ne "free-running"} continue
  set name [$net getName]
  if {![dict exists $holds $name]} { error "$name is missing from $::env(LEAF_HOLDS)" }
  set hold [dict get $holds $name]
  dict unset holds $name
  if {$hold ne "none" && $hold >= $hold_margin + 3} { lappend qualifying [list $net $hold $sinks] }
}
if {[dict size $holds]} { error "$::env(LEAF_HOLDS) lists leaves that are not free-running here: [dict keys $holds]" }

# CANDIDATES
# The choice's three nearest hold-qualified leaves of each group, nearest first.
set candidates [dict create]
set channel [open $::env(CANDIDATES)]
while {[gets $channel line] >= 0} {
  if {![regexp {^group (\d+) cost \S+ flop \S+ sources \S+ leaf (\S+) hold (\S+) distance \S+ sink \S+$} $line -> \
      group leaf hold]} {
    error "unparsed candidate line: $line"
  }
  dict lappend candidates $group [list $leaf $hold]
}
close $channel

# GROUPS
set groups [lsort [dict keys [spare_groups]]]
if {![llength $groups]} { error "no spare group in $::env(START_DB)" }
foreach group [lsort -unique [concat [dict keys $listed] [dict keys $candidates]]] {
  if {$group ni $groups} { error "group $group is reported but has no cells in $::env(START_DB)" }
}
set search [dict create]
foreach group $groups {
  set flop [$block findInst spare_${group}_flop0]
  if {$flop eq "NULL"} { error "group $group has no spare_${group}_flop0" }
  if {![dict exists $listed $group]} { error "group $group is missing from $::env(GROUP_REPORT)" }
  if {![dict exists $candidates $group]} { error "group $group is missing from $::env(CANDIDATES)" }
  set leaves {}
  foreach entry $qualifying {
    lassign $entry net hold sinks
    set nearest [lindex [lsort -real -index 0 [lmap sink $sinks { list [distance_um $flop $sink] $sink }]] 0]
    lappend leaves [list $net $hold {*}$nearest]
  }
  set leaves [lsort -real -index 2 $leaves]

  # The candidates must be this database's three nearest, or the choice read another start.
  set expected [lmap entry [lrange $leaves 0 2] { list [[lindex $entry 0] getName] [format %.1f [lindex $entry 1]] }]
  if {[dict get $candidates $group] ne $expected} {
    error "group $group: candidates [dict get $candidates $group] differ from the nearest leaves here, $expected"
  }
  dict set search $group $leaves
}

# EXTRACTED SLEW
set extracted [dict create]
foreach entry $qualifying {
  set net [lindex $entry 0]
  dict set extracted [$net getName] [worst_sink_slew $net]
}

# TRIAL JOIN
# Each leaf is judged as the trial join judges it: the placement estimates of the leaf without and with the
# flip-flop's clock pin give the stub's effect, which is added to the extracted slew. The leaf without the
# pin is the same for every group, so it is estimated once.
set_parasitics_rc
estimate_parasitics -placement
set before [dict create]
foreach entry $qualifying {
  set net [lindex $entry 0]
  dict set before [$net getName] [worst_sink_slew $net]
}

set channel [open $::env(REPORT) w]
foreach group $groups {
  set flop [$block findInst spare_${group}_flop0]
  set clock_pin [pin_of $flop CLK]
  set tie [$clock_pin getNet]
  set listed_leaf [$block findNet [dict get $listed $group]]
  if {$listed_leaf eq "NULL"} { error "group $group lists [dict get $listed $group], which is not in $::env(START_DB)" }
  set listed_gate [leaf_gate $listed_leaf]
  if {$listed_gate eq ""} { error "group $group lists [dict get $listed $group], which does not lead to core_clk" }

  set found ""
  set rejected {}
  set rank 0
  foreach entry [dict get $search $group] {
    lassign $entry leaf hold distance sink
    incr rank
    set name [$leaf getName]
    $flop setDoNotTouch 0
    $clock_pin connect $leaf
    estimate_parasitics -placement
    set after [worst_sink_slew $leaf $flop]
    $clock_pin connect $tie
    $flop setDoNotTouch 1
    set trial [expr {[dict get $extracted $name] + $after - [dict get $before $name]}]
    if {$trial <= $slew_limit} {
      set found [format "leaf %s sink %s hold %.1f trial %.1f distance %.1f rank %d" \
        $name [$sink getName] $hold $trial $distance $rank]
      break
    }
    lappend rejected [format %s:%.1f $name $trial]
  }
  if {$found eq ""} { set found "leaf none sink - hold - trial - distance - rank -" }
  puts $channel [format "group %s flop %s listed %s gate %s %s search %s of %d rejected %s" $group [$flop getName] \
    [$listed_leaf getName] $listed_gate $found [expr {$rank > 3 ? "widened" : "candidates"}] \
    [llength [dict get $search $group]] [expr {[llength $rejected] ? [join $rejected ,] : "-"}]]
}
close $channel
puts [exec cat $::env(REPORT)]
