source flow/scripts/settings.tcl
source eco/eco1/procs.tcl
set dir $::env(ECO_REPORTS)/timing
file mkdir $dir
open_stage $::env(INPUT_DB)
set ::clock_tree_built 1

# The project's margins over the whole block, both modes at once, on an extraction made in a session of its
# own. Metal alone leaves nothing to repair here, so a miss stops the stage with its endpoints listed.
set hold_margin 10
set setup_margin 28
foreach corner {ss ff} {
  read_spef -corner $corner $::env(INPUT_SPEF)
}
read_both_modes

set setup [sta::worst_slack -scene ss -max]
set hold [sta::worst_slack -scene ff -min]
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -digits 1 > $dir/setup_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded -digits 1 > $dir/hold_paths.txt

# NEW ENDPOINTS
# The new register's pins and its scan successor's scan input, by the connections that the ECO wrote.
set channel [open $::env(ECO_REPORTS)/connections.txt]
regexp {^flop (\S+) clock \S+ scan_in \S+ scan_enable \S+ successor (\S+)$} [gets $channel] -> flop successor
close $channel
set lines {}
foreach endpoint [list $flop/D $flop/SI $successor/SI] {
  lappend lines [format "%s: setup at SS %.1f ps, hold at FF %.1f ps" $endpoint [endpoint_slack $endpoint max ss] \
    [endpoint_slack $endpoint min ff]]
}
report_checks -from [get_pins $flop/CLK] -path_delay max -scenes ss -format full_clock_expanded -digits 1 \
  -fields {slew capacitance} > $dir/new_register_setup.txt
report_checks -to [get_pins $flop/D] -path_delay min -scenes ff -format full_clock_expanded -digits 1 \
  -fields {slew capacitance} > $dir/new_register_hold.txt

# ELECTRICAL
# Liberty's slew and capacitance limits, which a long new wire on a weak driver breaks first.
report_check_types -max_slew -max_capacitance -violators > $dir/electrical.txt
set channel [open $dir/electrical.txt]
set electrical [regexp -all -line {VIOLATED} [read $channel]]
close $channel

set channel [open $dir/summary.txt w]
puts $channel [format "setup WNS at SS %.1f ps (margin %d), hold WNS at FF %.1f ps (margin %d)" $setup $setup_margin \
  $hold $hold_margin]
puts $channel [join $lines \n]
set misses 0
foreach {delay scene margin} [list min ff $hold_margin max ss $setup_margin] {
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100 -endpoint_path_count 1 \
    -slack_max [expr {$margin - 0.001}]] {
    puts $channel [format "under the margin: %s %s at %s, %.1f ps" [get_full_name [get_property $path endpoint]] \
      [expr {$delay eq "min" ? "hold" : "setup"}] [string toupper $scene] [get_property $path slack]]
    incr misses
  }
}
puts $channel "pins over Liberty's slew or capacitance limit: $electrical"
close $channel
puts [exec cat $dir/summary.txt]
if {$electrical} {
  error "$electrical pins over Liberty's slew or capacitance limit; see $dir/electrical.txt"
}
if {$misses} {
  error "$misses endpoints miss the project's margins; see $dir/summary.txt"
}
