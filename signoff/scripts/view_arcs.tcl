source flow/scripts/settings.tcl
set side $::env(SIDE)
set corner $::env(CORNER)
set mode $::env(MODE)
set table $::env(TABLE)

# DESIGN
# The block either as the top level sees it, one cell of the timing model in a wrapper, or as it was built,
# the final netlist with its parasitics on the kit's cells.
if {$side eq "model"} {
  # The top reads the late model with -max and the early one with -min. A single file stands for both.
  set model $::env(MODEL)
  set early_model $::env(MODEL_EARLY)
  if {$early_model eq $model} {
    read_liberty $model
  } else {
    read_liberty -max $model
    read_liberty -min $early_model
  }
  set channel [open $model]
  set text [read $channel]
  close $channel
  set widths {}
  foreach {- name from to} [regexp -all -inline {type \("(\w+)"\) \{[^\}]*?bit_from : (\d+);\s*bit_to : (\d+);} $text] {
    dict set widths $name "\[$from:$to\]"
  }
  set ports {}
  foreach {- kind name direction} [regexp -all -inline {\n    (pin|bus)\("(\w+)"\) \{\n(?:      bus_type : \w+;\n)?      direction : (\w+);} $text] {
    lappend ports [list $name $direction [expr {$kind eq "bus" ? [dict get $widths $name] : ""}]]
  }
  if {[llength $ports] < 10} { error "$model: only [llength $ports] ports found" }
  set wrapper [file rootname $table].wrapper.v
  set channel [open $wrapper w]
  puts $channel "module wrapper ([join [lmap port $ports {lindex $port 0}] {, }]);"
  foreach port $ports {
    lassign $port name direction width
    puts $channel "  $direction $width $name;"
  }
  puts $channel "  $design block ([join [lmap port $ports {format ".%s(%s)" [lindex $port 0] [lindex $port 0]}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design wrapper
} else {
  foreach lib $libraries($corner) {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design $design
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
}

# CONSTRAINTS
# The hand-off constraints of the mode without drivers, loads, port delays, multicycle paths and uncertainty,
# which the model leaves to the top level. Every port is then timed from or to its clock's edge at the port,
# so that the slack gives the arc: a setup time is the period less the slack, a hold time the negative slack.
# The file's load goes too: OpenSTA keeps the parasitics that it reduced at the load of its first timing, and
# kept the 10 fF under a later, smaller set_load.
set channel [open $::env(SDC)]
set text [read $channel]
close $channel
foreach pattern {{^set_driving_cell .*$} {^set_load .*$} {^set_input_delay .*$} {^set_output_delay .*$}
  {^set_multicycle_path .*$}} {
  set text [regsub -all -line $pattern $text ""]
}
if {$mode eq "shift"} {
  set text [regsub -all -line {^set_case_analysis 1 \[get_ports scan_en\]$} $text ""]
}
if {$side eq "model"} {
  # The model has no inside: keep the clocks and the mode.
  set kept {}
  foreach line [split $text \n] {
    if {[regexp {^(source|create_clock|set_case_analysis) } $line]} { lappend kept $line }
  }
  set text [join $kept \n]
}
set sdc [file rootname $table].sdc
set channel [open $sdc w]
puts $channel $text
close $channel
read_sdc $sdc
# The top level times the model with its built clock tree. With ideal clocks OpenSTA would move the clock pin
# early by the model's own insertion delay (macro clock tree delay).
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# The models were characterized with 20 ps at the clock ports.
set_input_transition 20 [get_ports {core_clk ring_clk}]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {core_clk ring_clk}} { lappend data_inputs $port }
}

set clocks [dict create core_clk {tile_valid tile_tag tile_data[*] out_ready core_rst_n tile_ready out_valid out_data[*]
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_en
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]} \
  ring_clk {ring_in ring_shift ring_update ring_rst_n ring_out scan_in[8] scan_out[8]}]
if {$mode eq "shift"} {
  dict lappend clocks ring_clk scan_en
}

# ARCS
# One row for each port bit, clock, check, transition at the port and point, in ps. Inputs are driven with
# each transition and outputs loaded with each load in turn, both at the port.
proc ps {seconds} { return [format %.2f [expr {$seconds * 1e12}]] }
proc path_through_sram {path_end} {
  global sram_master
  foreach pin [[$path_end path] pins] {
    if {[[[$pin instance] cell] name] eq $sram_master} { return 1 }
  }
  return 0
}

set rows {}
foreach slew {5 20 80} load {1 10 30} {
  set_input_transition $slew $data_inputs
  set_load $load [all_outputs]
  # The SPEF is read again at each point, so that every load is timed afresh.
  if {$side eq "database"} {
    read_spef $::env(SPEF)
  }
  dict for {clock names} $clocks {
    set period [sta::time_ui_sta [get_property [get_clocks $clock] period]]

    # A port of both clocks is timed from one at a time, since a crossing's exception would otherwise
    # bound its paths to the other clock's registers.
    foreach port [get_ports $names] {
      if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock $port
      } else {
        set_output_delay 0 -clock $clock $port
      }
    }
    foreach port [get_ports $names] {
      set name [get_full_name $port]
      set input [expr {[get_property $port direction] eq "input"}]
      foreach transition {rise fall} {
        foreach delay {max min} {
          if {$input} {
            set ends [find_timing_paths -${transition}_from $port -to [get_clocks $clock] -path_delay $delay -group_path_count 1]
          } else {
            set ends [find_timing_paths -from [get_clocks $clock] -${transition}_to $port -path_delay $delay -group_path_count 1]
          }
          if {![llength $ends]} continue
          set end [lindex $ends 0]
          if {$input} {
            set check [expr {$delay eq "max" ? "setup" : "hold"}]
            set value [expr {$delay eq "max" ? $period - [$end slack] : -[$end slack]}]
            set point $slew
          } else {
            set check [expr {$delay eq "max" ? "output_max" : "output_min"}]
            set value [$end data_arrival_time]
            set point $load
          }
          lappend rows [join [list $name $clock $check $transition $point [ps $value] \
            [expr {$side eq "model" ? 0 : [path_through_sram $end]}] [get_full_name [[$end path] pin]]] \t]
        }
      }
    }
  }
}

set channel [open $table w]
puts $channel [join {port clock check transition at ps sram endpoint} \t]
puts $channel [join $rows \n]
close $channel
puts "arcs: [llength $rows] rows in $table"
