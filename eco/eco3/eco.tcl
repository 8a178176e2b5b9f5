source flow/scripts/settings.tcl
source eco/eco1/procs.tcl
source eco/eco3/procs.tcl
open_stage $::env(START_DB)
set ::clock_tree_built 1
set block [ord::get_db_block]
set dir $::env(ECO_REPORTS)

# CHOICE
# The group, its flip-flop and the leaf come from the choice and the trial join, the sources from the
# choice's report.
set channel [open $dir/choice.txt]
set line [gets $channel]
close $channel
if {![regexp {^group (\d+) flop (\S+) leaf (\S+) sink \S+ hold \S+ distance \S+ trial \S+$} $line -> group flop_name leaf_name]} {
  error "unparsed choice: $line"
}
set sources [dict create]
set channel [open $dir/sources.txt]
while {[gets $channel line] >= 0} {
  dict set sources [lindex $line 0] $line
}
close $channel
foreach key {job_running out_valid reset first_stage} {
  if {![dict exists $sources $key]} { error "no $key in $dir/sources.txt" }
}
set job_running_net [$block findNet [lindex [dict get $sources job_running] 4]]
set valid_net [$block findNet [lindex [dict get $sources out_valid] 4]]
set reset_low [$block findNet [lindex [dict get $sources reset] 3]]
lassign [dict get $sources first_stage] -> first_stage_name -> gate_name -> pin_name job_running_net_name
set busy_input [pin_of [$block findInst $gate_name] $pin_name]
set leaf [$block findNet $leaf_name]
foreach net [list $job_running_net $valid_net $reset_low $leaf] {
  if {$net eq "NULL"} { error "a net of the choice is missing from [$::env(START_DB)]" }
}

# SPARES
# The used cells leave the group's tie net, and dont_touch comes off them so that their pins can be joined.
set flop [$block findInst $flop_name]
set next_gate [$block findInst spare_${group}_oai0]
set tie [[pin_of $flop CLK] getNet]
set used [list $flop $next_gate]
foreach inst $used {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $tie} { $iterm disconnect }
  }
}

# CHAIN
# The flip-flop goes in front of the leaf's register nearest to it, so that its scan output and the
# register's scan input share one leaf. It takes that register's scan input and enable nets.
set successor ""
foreach sink [lsort -command {apply {{a b} {
    global flop
    expr {[distance_um $flop $a] < [distance_um $flop $b] ? -1 : 1}
  }}} [leaf_sinks $leaf]] {
  set si_net [[pin_of $sink SI] getNet]
  if {$si_net ne "NULL"} {
    set successor $sink
    break
  }
}
if {$successor eq ""} { error "no register on $leaf_name has a scan input" }
set chain_net [[pin_of $successor SI] getNet]
set enable_net [[pin_of $successor SE] getNet]

# NEW NETS
# The flip-flop stores the inverted next state, so its QN gives core_busy:
#   core_busy_next_inverted = ~((job_running | out_valid) & ~reset)
set next_inverted [odb::dbNet_create $block core_busy_next_inverted]
set core_busy [odb::dbNet_create $block core_busy]
[pin_of $next_gate A1] connect $job_running_net
[pin_of $next_gate A2] connect $valid_net
[pin_of $next_gate B1] connect $reset_low
[pin_of $next_gate B2] connect $reset_low
[pin_of $next_gate Y] connect $next_inverted
[pin_of $flop D] connect $next_inverted
[pin_of $flop CLK] connect $leaf
[pin_of $flop SE] connect $enable_net
[pin_of $flop SI] connect $chain_net
[pin_of $flop QN] connect $core_busy
$busy_input connect $core_busy
[pin_of $successor SI] connect $core_busy

# HOLD AT THE NEW ENDPOINTS
# Judged on placement estimates, with wires the router has yet to draw. An endpoint under 3 ps over the
# margin at FF gets the group's delay cells at its pin, which take about 30 ps each.
set hold_margin 10
set_parasitics_rc
read_both_modes
estimate_parasitics -placement
set endpoints [list "$flop_name/D" "$flop_name/SI" "[$successor getName]/SI"]
set delay_cells [list [$block findInst spare_${group}_delay0] [$block findInst spare_${group}_delay1]]
set hold_report [open $dir/hold_estimate.txt w]
set delay_nets {}
foreach endpoint $endpoints {
  set slack [endpoint_slack $endpoint min ff]
  puts $hold_report [format "%s hold at FF on placement estimates %.1f ps" $endpoint $slack]
  while {$slack < $hold_margin + 3} {
    if {![llength $delay_cells]} { error "$endpoint holds $slack ps at FF and the group has no delay cell left" }
    set delay_cells [lassign $delay_cells delay]
    regexp {^(.*)/(\w+)$} $endpoint -> inst_name pin
    set load [pin_of [$block findInst $inst_name] $pin]
    set net [$load getNet]
    set delayed [odb::dbNet_create $block [$net getName]_delayed]
    $delay setDoNotTouch 0
    [pin_of $delay A] disconnect
    [pin_of $delay A] connect $net
    [pin_of $delay Y] connect $delayed
    $load connect $delayed
    lappend used $delay
    lappend delay_nets $delayed
    estimate_parasitics -placement
    set slack [endpoint_slack $endpoint min ff]
    puts $hold_report [format "%s after %s: %.1f ps" $endpoint [$delay getName] $slack]
  }
}
close $hold_report

# CHANGED NETS
# A net that only gained pins keeps its wires, and each new pin is joined to them by a stub. One that lost a
# pin loses its wires, since they still reach the pin, and is routed again. Both are routed in a session of
# their own, which is told the new pins of each kept net.
set new_pins [dict create \
  [$valid_net getName] [list spare_${group}_oai0/A2] \
  [$reset_low getName] [list spare_${group}_oai0/B1 spare_${group}_oai0/B2] \
  [$leaf getName] [list $flop_name/CLK] \
  [$enable_net getName] [list $flop_name/SE]]
set rerouted [list $job_running_net $chain_net $tie $next_inverted $core_busy {*}$delay_nets]
set channel [open $dir/changed_nets.txt w]
dict for {name pins} $new_pins {
  puts $channel "$name extended [join $pins { }]"
}
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  puts $channel "[$net getName] rerouted"
}
close $channel

set channel [open $dir/used_spares.txt w]
foreach inst $used {
  puts $channel "[$inst getName] [[$inst getMaster] getName]"
}
close $channel
set channel [open $dir/leaf.txt w]
puts $channel "leaf $leaf_name"
close $channel
set channel [open $dir/connections.txt w]
puts $channel "flop $flop_name clock $leaf_name scan_in [$chain_net getName] scan_enable [$enable_net getName] successor [$successor getName]"
foreach inst $used {
  puts $channel "[$inst getName]: [join [lmap iterm [$inst getITerms] { expr {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND} ? [continue] : "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]" }}] { }]"
}
puts $channel "$gate_name/$pin_name moved from [$job_running_net getName] to core_busy"
close $channel

write_chain_report $::env(CHAIN_REPORT)

# The spares keep dont_touch, the used ones included, so that later stages leave them where they are.
foreach inst $used {
  $inst setDoNotTouch 1
}
write_db $::env(PATCHED_DB)
write_def $::env(PATCHED_DEF)
puts [exec cat $dir/connections.txt]
puts [exec cat $dir/hold_estimate.txt]
