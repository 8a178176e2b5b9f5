source flow/scripts/settings.tcl
source flow/scripts/clock_report.tcl
set corner $::env(CORNER)
set references $::env(REFERENCES)
file mkdir [file dirname $references]
file delete -force $references

# DESIGN
# One corner a session, as the sign-off times it: with both corners loaded, at_mean_arrival picks the register
# nearest the mean at both, which is neither corner's own choice.
set_thread_count $threads
define_corners $corner
foreach lib $libraries($corner) {
  read_liberty -corner $corner $lib
}
read_db $::env(FINAL_DB)
read_spef -corner $corner $::env(FINAL_SPEF)
set ::clock_tree_built 1

# CONSTRAINTS
# Both modes take the registers of func. With scan_en held at 1, OpenSTA passes no rising edge through the kit's
# clock gates, so in shift the gated registers would drop out of the mean. The sign-off picks the same register
# in both modes.
read_constraints flow/constraints/func.sdc

# REFERENCE REGISTERS
# The SDC's own call of at_mean_arrival left its words in core_clock and ring_clock.
set channel [open $references w]
puts $channel [join {clock pin arrival_ps mean_ps} \t]
foreach words [list $core_clock $ring_clock] {
  set options [dict create {*}$words]
  if {![dict exists $options -reference_pin]} { error "no reference register for [dict get $options -clock]" }
  set clock [dict get $options -clock]
  set pin [get_full_name [dict get $options -reference_pin]]
  lassign [::clock_arrival::measure $clock] name pins means
  puts $channel [join [list $clock $pin [format %.2f [clock_arrival $pin $corner]] \
    [format %.2f [expr {1e12 * [dict get $means $corner]}]]] \t]
}
close $channel
puts [exec cat $references]
