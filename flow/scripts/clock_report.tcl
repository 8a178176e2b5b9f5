# Clock arrival of one pin at one corner, in ps, midway between its early and late rise.
proc clock_arrival {pin_name corner} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock corners} $arrivals {
    if {[dict exists $corners $corner]} { return [expr {1e12 * [dict get $corners $corner]}] }
  }
  error "no clock reaches $pin_name at $corner"
}

# Latency, spread and skew of each clock at its registers, and the SRAM clock pins against the mean, per corner.
proc report_clocks {stage} {
  global report_dir
  set dir $report_dir/$stage
  file mkdir $dir
  set channel [open $dir/clocks.txt w]
  set srams [lmap inst [get_cells -filter "ref_name == fakeram_256x128"] { get_full_name $inst }]
  foreach clock {core_clk ring_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    foreach corner {ss ff} {
      set times {}
      dict for {pin corners} $pins { lappend times [expr {1e12 * [dict get $corners $corner]}] }
      set mean [expr {1e12 * [dict get $means $corner]}]
      puts $channel [format "%s %s: %d register clock pins, latency mean %.1f ps, min %.1f, max %.1f, spread %.1f ps" \
        $clock $corner [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
      if {$clock ne "core_clk"} continue
      foreach sram $srams {
        set arrival [clock_arrival $sram/clk $corner]
        puts $channel [format "  %s/clk at %.1f ps, %+.1f ps from the mean" $sram $arrival [expr {$arrival - $mean}]]
      }
    }
  }
  close $channel
  foreach corner {ss ff} {
    report_clock_skew -setup -scenes $corner -digits 1 >> $dir/clocks.txt
  }
  puts [exec cat $dir/clocks.txt]
}
