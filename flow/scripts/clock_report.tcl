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

  # BRANCHES
  # The registers of core_clk by the clock gate ahead of them, or none, with their spread at each corner.
  set branches [dict create]
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set branch free
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set branch [$inst getName]
        break
      }
      set net NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set net [$iterm getNet] }
      }
    }
    dict lappend branches $branch [get_full_name $pin]
  }
  foreach branch [lsort [dict keys $branches]] {
    set pins [dict get $branches $branch]
    set line [format "branch %s: %d registers" $branch [llength $pins]]
    foreach corner {ss ff} {
      set times [lmap pin $pins { clock_arrival $pin $corner }]
      append line [format ", %s mean %.1f, %.1f to %.1f ps" $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    puts $channel $line
  }

  # PORT REGISTERS
  # The first register behind each input and ahead of each output, with the same arrival as above.
  set registers {}
  foreach pin [all_registers -clock_pins] {
    dict set registers [get_full_name [$pin instance]] [get_full_name $pin]
  }
  foreach group {{tile_valid tile_tag tile_data[*]} tile_ready out_ready {out_valid out_data[*]} core_rst_n
    {ring_rst_n ring_in ring_shift ring_update} ring_out} {
    set ports [get_ports $group]
    set clock_pins {}
    foreach port $ports {
      if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -endpoints_only -flat]
      } else {
        set pins [get_fanin -to $port -startpoints_only -flat]
      }
      foreach pin $pins {
        if {[$pin is_top_level_port]} continue
        set instance [get_full_name [$pin instance]]
        if {[dict exists $registers $instance]} { dict set clock_pins [dict get $registers $instance] 1 }
      }
    }
    if {![dict size $clock_pins]} { error "no register behind the ports $group" }
    set count [dict size $clock_pins]
    set line [format "ports %s: %d register%s" [join $group] $count [expr {$count == 1 ? "" : "s"}]]
    foreach corner {ss ff} {
      set times [lmap pin [dict keys $clock_pins] { clock_arrival $pin $corner }]
      set earliest [tcl::mathfunc::min {*}$times]
      set latest [tcl::mathfunc::max {*}$times]
      append line [expr {$latest - $earliest < 0.05 ? [format ", %s %.1f ps" $corner $earliest] \
        : [format ", %s %.1f to %.1f ps" $corner $earliest $latest]}]
    }
    puts $channel $line
  }
  close $channel
  foreach corner {ss ff} {
    report_clock_skew -setup -scenes $corner -digits 1 >> $dir/clocks.txt
  }
  puts [exec cat $dir/clocks.txt]
}
