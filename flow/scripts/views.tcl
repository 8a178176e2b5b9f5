source flow/scripts/settings.tcl
set view $::env(VIEW)
set database $::env(FINAL_DB)
set views_dir $::env(VIEWS_DIR)
set views_report_dir $::env(VIEWS_REPORT_DIR)
file mkdir $views_dir $views_report_dir
set header "Written by make views (flow/views.mk) from the final database; views/ holds the copy made by make views-commit"

if {$view eq "lef"} {
  read_db $database
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_width [$die dx]
  set die_height [$die dy]
  if {[$die xMin] != 0 || [$die yMin] != 0} { error "the die does not start at the origin" }
  proc microns {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
  }

  # PINS
  # Supply pins are the chip's M8 and M9 straps that pdngen drew as block pins.
  set pins {}
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {![llength $shapes]} { error "port [$bterm getName] has no pin shape" }
    lappend pins [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] [lsort -dictionary $shapes]]
  }
  set pins [lsort -dictionary -index 0 $pins]

  # Nothing else of the block may lie on M8 or M9, because the abstract leaves those layers open.
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        set layer [[$wire getTechLayer] getName]
        if {$layer ni {M8 M9}} continue
        set inside 0
        foreach bpin [[$block findBTerm [$net getName]] getBPins] {
          foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq $layer && [$wire xMin] >= [$box xMin] && [$wire yMin] >= [$box yMin]
                && [$wire xMax] <= [$box xMax] && [$wire yMax] <= [$box yMax]} { set inside 1 }
          }
        }
        if {!$inside} { error "[$net getName] has a $layer shape outside its pins" }
      }
    }
  }

  # OBSTRUCTIONS
  # M1 to M7 are covered over the whole die, the keep-out included. Each pin is left open on its own layer by
  # two track pitches, so that the top's router may reach it along the edge too. The kit's spacing to wide
  # metal, 0.072 um on M4 and M5, applies to the cover: an opening of one pitch left core_clk with no access
  # point (DRT-0073).
  set obstructions {}
  foreach layer_name $signal_layers {
    set opening [expr {2 * [[$tech findLayer $layer_name] getPitch]}]
    set notches [dict create west {} east {} south {} north {}]
    set depths [dict create west 0 east 0 south 0 north 0]
    foreach pin $pins {
      foreach shape [lindex $pin 3] {
        lassign $shape layer x0 y0 x1 y1
        if {$layer ne $layer_name} continue
        if {$x0 == 0} {
          set edge west
          set depth $x1
          set span [list [expr {$y0 - $opening}] [expr {$y1 + $opening}]]
        } elseif {$x1 == $die_width} {
          set edge east
          set depth [expr {$die_width - $x0}]
          set span [list [expr {$y0 - $opening}] [expr {$y1 + $opening}]]
        } elseif {$y0 == 0} {
          set edge south
          set depth $y1
          set span [list [expr {$x0 - $opening}] [expr {$x1 + $opening}]]
        } elseif {$y1 == $die_height} {
          set edge north
          set depth [expr {$die_height - $y0}]
          set span [list [expr {$x0 - $opening}] [expr {$x1 + $opening}]]
        } else {
          error "[lindex $pin 0] on $layer_name does not touch the die edge"
        }
        dict lappend notches $edge $span
        dict set depths $edge [expr {max([dict get $depths $edge], $depth + $opening)}]
      }
    }
    set west [dict get $depths west]
    set east [expr {$die_width - [dict get $depths east]}]
    set south [dict get $depths south]
    set north [expr {$die_height - [dict get $depths north]}]
    set rects [list [list $west $south $east $north]]

    # Each edge strip is covered between its merged notches.
    foreach edge {west east south north} {
      if {[dict get $depths $edge] == 0} continue
      switch $edge {
        west { set low 0; set high $die_height }
        east { set low 0; set high $die_height }
        south { set low $west; set high $east }
        north { set low $west; set high $east }
      }
      set free $low
      set segments {}
      foreach span [lsort -integer -index 0 [dict get $notches $edge]] {
        lassign $span from to
        if {$edge in {south north} && ($from < $west || $to > $east)} {
          error "a pin on $layer_name meets the corner of the $edge edge"
        }
        if {$edge in {west east} && (($from < $south && $south > 0) || ($to > $north && $north < $die_height))} {
          error "a pin on $layer_name meets the corner of the $edge edge"
        }
        set from [expr {max($from, $low)}]
        set to [expr {min($to, $high)}]
        if {$from > $free} { lappend segments [list $free $from] }
        set free [expr {max($free, $to)}]
      }
      if {$free < $high} { lappend segments [list $free $high] }
      foreach segment $segments {
        lassign $segment from to
        switch $edge {
          west { lappend rects [list 0 $from $west $to] }
          east { lappend rects [list $east $from $die_width $to] }
          south { lappend rects [list $from 0 $to $south] }
          north { lappend rects [list $from $north $to $die_height] }
        }
      }
    }
    lappend obstructions $layer_name $rects
  }

  # ABSTRACT
  set lef [open $views_dir/$design.lef w]
  puts $lef "# $header"
  puts $lef "VERSION 5.8 ;"
  puts $lef "BUSBITCHARS \"\[\]\" ;"
  puts $lef "DIVIDERCHAR \"/\" ;"
  puts $lef "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
  puts $lef "MACRO $design"
  puts $lef "  CLASS BLOCK ;"
  puts $lef "  ORIGIN 0 0 ;"
  puts $lef "  FOREIGN $design 0 0 ;"
  puts $lef "  SIZE [microns $die_width] BY [microns $die_height] ;"
  foreach pin $pins {
    lassign $pin name direction use shapes
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION $direction ;"
    puts $lef "    USE $use ;"
    puts $lef "    PORT"
    set current ""
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      if {$layer ne $current} {
        puts $lef "      LAYER $layer ;"
        set current $layer
      }
      puts $lef "        RECT [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
    }
    puts $lef "    END"
    puts $lef "  END $name"
  }
  puts $lef "  OBS"
  foreach {layer rects} $obstructions {
    puts $lef "    LAYER $layer ;"
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      puts $lef "      RECT [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
    }
  }
  puts $lef "  END"
  puts $lef "END $design\n\nEND LIBRARY"
  close $lef
  puts "abstract: [llength $pins] pins, obstructions on [join $signal_layers {, }]"
  exit
}

# TIMING MODEL
# One corner a session: with both corners loaded, the fast model takes the slow corner's clock-to-output.
lassign [split $view :] mode corner
set_thread_count $threads
foreach lib $libraries($corner) {
  read_liberty $lib
}
read_db $database
read_spef $::env(FINAL_SPEF)
set ::clock_tree_built 1

# CONSTRAINTS
# The top level gives its own drivers, loads and port delays. set_driving_cell would count the driver into
# every arc, and set_load would count the top's load twice. Multicycle paths stay with the top as well, so
# that a setup time is the period less the slack.
set channel [open flow/constraints/$mode.sdc]
set text [read $channel]
close $channel
foreach pattern {{^set_driving_cell .*$} {^set_load .*$} {^set_input_delay .*$} {^set_output_delay .*$}
  {^set_multicycle_path .*$}} {
  set text [regsub -all -line $pattern $text ""]
}

# OpenSTA passes no edge through a clock gate whose test enable is held at 1, which would leave the gated
# registers, and with them most of the scan chains, out of the shift model. scan_en is left free there
# instead, so the model holds the shift and the capture paths at the test clocks.
if {$mode eq "shift" && ![regsub -all -line {^set_case_analysis 1 \[get_ports scan_en\]$} $text "" text]} {
  error "flow/constraints/shift.sdc no longer holds scan_en at 1 by case analysis"
}
set sdc $views_report_dir/${mode}_model.sdc
set channel [open $sdc w]
puts -nonewline $channel $text
close $channel
read_constraints $sdc
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# Every arc is characterized with this transition at the clock ports.
set clock_transition 20
set_input_transition $clock_transition [get_ports {core_clk ring_clk}]

# SKELETON
# write_timing_model sets the derates aside, so only its pins, capacitances and clock tree paths are kept.
set library [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
set skeleton $views_report_dir/$library.model.lib
write_timing_model -library_name $library -cell_name $design $skeleton
report_checks -path_delay min_max -group_path_count 5 -format end > $views_report_dir/${library}_checks.txt

# The model's own output pin capacitance is added to the top's load, so each output is characterized with
# the top's load less that capacitance.
set channel [open $skeleton]
set text [read $channel]
close $channel
set own_load [dict create]
foreach {- name capacitance} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : output;\s*capacitance : ([0-9.]+);} $text] {
  dict set own_load $name $capacitance
}

# CHARACTERIZATION
# With the derates of the mode on, each input bit is timed from its clock's edge at the port and each output
# bit to it, at every index point: setup time is the period less the setup slack, hold time the negative
# hold slack, and clock to output the data arrival.
set slews {5 10 15 20 30 40 60 80}
set loads {1 2 3 5 10 15 20 30}
set clocks [dict create core_clk {tile_valid tile_tag tile_data[*] out_ready core_rst_n tile_ready out_valid out_data[*]
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_en
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]} \
  ring_clk {ring_in ring_shift ring_update ring_rst_n ring_out scan_in[8] scan_out[8]}]
if {$mode eq "shift"} {
  dict lappend clocks ring_clk scan_en
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {core_clk ring_clk}} { lappend data_inputs $port }
}

set rows {}
foreach slew $slews load $loads {
  set_input_transition $slew $data_inputs
  foreach port [all_outputs] {
    set name [get_full_name $port]
    if {![dict exists $own_load $name]} { error "$skeleton has no capacitance for output $name" }
    set_load [expr {max(0.0, $load - [dict get $own_load $name])}] $port
  }
  # OpenSTA keeps the parasitics that it reduced at the load of its first timing, which moved clock to output
  # by up to 2.5 ps at other loads. The SPEF is read again at each point, so that every load is timed afresh.
  read_spef $::env(FINAL_SPEF)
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
            set index $slew
            set port_slew ""
          } else {
            set check [expr {$delay eq "max" ? "output_max" : "output_min"}]
            set value [$end data_arrival_time]
            set index $load
            set port_slew [get_property $port slew_${delay}_$transition]
          }
          lappend rows [join [list $name $clock $check $transition $index \
            [format %.4f [sta::time_sta_ui $value]] $port_slew] \t]
        }
      }
    }
  }
}

# CLOCK TREE PATHS
# The insertion delay with the derates on, indexed by the clock ports' transition.
tee -variable latencies {report_clock_latency -include_internal_latency -digits 4}
set section ""
foreach line [split $latencies \n] {
  if {[regexp {^Clock (\S+)$} $line -> clock]} continue
  if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} { set section $from$to; continue }
  if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late] && $section in {riserise fallfall}} {
    set transition [expr {$section eq "riserise" ? "rise" : "fall"}]
    lappend rows [join [list $clock $clock tree_min $transition $clock_transition $early ""] \t]
    lappend rows [join [list $clock $clock tree_max $transition $clock_transition $late ""] \t]
  }
}

set table $views_report_dir/$library.arcs.tsv
set channel [open $table w]
puts $channel [join {port clock check transition index ps slew} \t]
puts $channel [join $rows \n]
close $channel
puts "arcs: [llength $rows] rows in $table, clock ports at $clock_transition ps"
