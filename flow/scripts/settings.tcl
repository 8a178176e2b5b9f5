set design maggiore
set flow_dir build/flow
set report_dir $flow_dir/reports
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# CLOCK
set core_period_ps 941

# LIBRARIES BY CORNER
# SS is the kit's WC corner and FF its BC corner. The SRAM has only the typical view, used at both.
# ABC rejects a first library that holds only buffers and inverters, so SIMPLE comes first.
set libraries(ss) {}
set libraries(ff) {}
foreach flavor {LVT SLVT} {
  lappend libraries(ss) \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
  lappend libraries(ff) \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${flavor}_FF_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${flavor}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavor}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${flavor}_FF_nldm_220123.lib
}
set sram_lib $lib_dir/fakeram_256x128.lib
lappend libraries(ss) $sram_lib
lappend libraries(ff) $sram_lib

# Synthesis maps to LVT alone; SLVT is left to timing repair.
set synthesis_libraries [lsearch -all -inline $libraries(ss) *_LVT_*]

# PHYSICAL VIEWS
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/fakeram_256x128.lef]
set site asap7sc7p5t

# ROUTING LAYERS
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set min_routing_layer M2
set max_routing_layer M7

# SYNTHESIS
# The kit's smallest sizes crowd the routing. DFFHQx4 has no scan twin, and scan cells and clock gates come
# only from the swap and the wrappers.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* SDF* ICG* DFFASRHQN* DFFL* DHL* DLL*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set pass_buffer {BUFx2_ASAP7_75t_L A Y}
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898 ;# four buffer inputs, as the platform gives ABC

# FLOORPLAN
set sram_master fakeram_256x128
set tap_cell TAPCELL_ASAP7_75t_R
set utilization 0.54
set keep_out_width_fraction 0.25
set keep_out_height_fraction [expr {1.0 / 3}]
set core_margin 2.16
set channel_width 16.0
set channel_min_width 15.0
set keep_out_clearance 5.0
set keep_out_rail_clearance 0.036
set tap_distance 25
set macro_halo 2.0
set pin_layer_horizontal M4
set pin_layer_vertical M5

# POWER GRID
set power_net VDD
set ground_net VSS
set rail_width 0.018

# PLACEMENT
set place_density 0.60
# Flip-flops and clock gates stay LVT; combinational cells may go to SLVT in timing repair.
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* SDFL* ICG* SDFH*_SL}
set scan_band_height 2.7

# SHARED STEPS
# Libraries, technology and the database of a stage, for every OpenROAD stage.
proc open_stage {database} {
  global libraries tech_lef cell_lefs threads
  set_thread_count $threads
  define_corners ss ff
  foreach corner {ss ff} {
    foreach lib $libraries($corner) { read_liberty -corner $corner $lib }
  }
  if {[file extension $database] eq ".odb"} {
    read_db $database
  } else {
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
  }
}

# Wire parasitics of the platform, with clock wires on M5 instead of the platform's clock estimate.
proc set_parasitics_rc {} {
  set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
  set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.84542E-01
  set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.53955E-01
  set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 1.89434E-01
  set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.71593E-01
  set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 1.76146E-01
  set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.47030E-01
  set_layer_rc -via V1 -resistance 1.72E-02
  set_layer_rc -via V2 -resistance 1.72E-02
  set_layer_rc -via V3 -resistance 1.72E-02
  set_layer_rc -via V4 -resistance 1.18E-02
  set_layer_rc -via V5 -resistance 1.18E-02
  set_layer_rc -via V6 -resistance 8.20E-03
  set_layer_rc -via V7 -resistance 8.20E-03
  set_layer_rc -via V8 -resistance 6.30E-03
  set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
  set_wire_rc -clock -layer M5
}

# The SDC is read through this so that a name that matches nothing stops the stage.
proc read_constraints {sdc} {
  tee -variable messages [list read_sdc $sdc]
  set missing [regexp -all -inline -line {^.*not found.*$} $messages]
  if {[llength $missing]} {
    error "$sdc names objects that do not exist:\n[join $missing \n]"
  }
}

# Area of the standard cells without taps, of the macros, and of the core with and without the keep-out, in um2.
proc design_areas {block} {
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set keep_out_area 0.0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set keep_out_area [expr {$keep_out_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  }
  return [dict create cells $cell_area macros $macro_area core $core_area keep_out $keep_out_area]
}

# Worst paths, slack, cell use by threshold voltage and utilization of a stage.
proc report_stage {stage} {
  global report_dir
  set dir $report_dir/$stage
  file mkdir $dir

  report_checks -path_delay max -scenes ss -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $dir/setup_paths.txt
  set channel [open $dir/summary.txt w]
  puts $channel [format "setup WNS at SS: %.1f ps" [sta::worst_slack -scene ss -max]]
  puts $channel [format "setup TNS at SS: %.1f ps" [sta::total_negative_slack -scene ss -max]]
  puts $channel [format "hold WNS at FF: %.1f ps" [sta::worst_slack -scene ff -min]]

  set counts [dict create L 0 SL 0 R 0 other 0]
  set block [ord::get_db_block]
  set total 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr total
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavor]} {
      dict incr counts $flavor
    } else {
      dict incr counts other
    }
  }
  puts $channel "standard cells without taps: $total"
  dict for {flavor count} $counts {
    puts $channel [format "  %-5s %7d  %5.1f%%" $flavor $count [expr {$total ? 100.0 * $count / $total : 0}]]
  }

  set areas [design_areas $block]
  set used [expr {[dict get $areas cells] + [dict get $areas macros]}]
  puts $channel [format "cell area %.1f um2, macro area %.1f um2" [dict get $areas cells] [dict get $areas macros]]
  puts $channel [format "core %.1f um2, keep-out %.1f um2" [dict get $areas core] [dict get $areas keep_out]]
  puts $channel [format "utilization over the core less the keep-out: %.2f%%" \
    [expr {100.0 * $used / ([dict get $areas core] - [dict get $areas keep_out])}]]
  puts $channel [format "utilization over the whole core: %.2f%%" [expr {100.0 * $used / [dict get $areas core]}]]
  close $channel
  puts [exec cat $dir/summary.txt]
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Every macro inside the core, on the manufacturing grid, clear of the keep-out and of every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [box_corners [$block getCoreArea]]
  set faults {}
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [box_corners [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    if {![$inst isPlaced]} { lappend faults "$name is not placed" }
    if {$x0 < [lindex $core 0] || $y0 < [lindex $core 1] || $x1 > [lindex $core 2] || $y1 > [lindex $core 3]} {
      lappend faults "$name is not inside the core"
    }
    if {$x0 % $grid || $y0 % $grid} { lappend faults "$name is off the manufacturing grid" }
    foreach blockage [$block getBlockages] {
      if {[boxes_overlap $box [box_corners [$blockage getBBox]]]} { lappend faults "$name overlaps the keep-out" }
    }
    foreach {other other_box} $placed {
      if {[boxes_overlap $box $other_box]} { lappend faults "$name overlaps $other" }
    }
    lappend placed $name $box
  }
  if {[llength $faults]} { error "illegal macro placement:\n[join $faults \n]" }
  puts "macros: [expr {[llength $placed] / 2}] placed legally"
}

# Every supply pin of every instance on its supply net, and each supply net whole and fed from the block pins.
proc check_supplies {} {
  global power_net ground_net
  set block [ord::get_db_block]
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? $power_net : $ground_net}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        if {$loose < 20} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
        incr loose
      }
    }
  }
  if {$loose} { error "$loose supply pins are not on their supply net" }
  check_power_grid -net $power_net
  check_power_grid -net $ground_net
  puts "supplies: every supply pin connected, $power_net and $ground_net pass check_power_grid"
}

