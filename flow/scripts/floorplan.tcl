source flow/scripts/settings.tcl
open_stage lef
read_verilog $flow_dir/synth.v
link_design $design
read_constraints flow/constraints/func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc dbu {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}
set row_site [[lindex [[ord::get_db] getLibs] 0] findSite $site]
set row_height [expr {double([$row_site getHeight]) / $dbu}]
set site_width [expr {double([$row_site getWidth]) / $dbu}]
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]

# OUTLINE
# The outline was set from the frozen netlist at 54% of the core less the keep-out, and is fixed from
# then on. The core is a whole number of eight-row steps tall, which puts its north edge, and so the SRAM
# pins, on M4 tracks. The utilization that these cells give is checked against the target.
set core_width 206.874
set core_height 129.600
set areas [design_areas $block]
set used_area [expr {[dict get $areas cells] + [dict get $areas macros]}]
set keep_out_fraction [expr {$keep_out_width_fraction * $keep_out_height_fraction}]
set placeable_utilization [expr {$used_area / ($core_width * $core_height * (1.0 - $keep_out_fraction))}]
if {abs($placeable_utilization - $utilization) > 0.01} {
  error [format "the fixed outline gives %.2f%% of the core less the keep-out, not %.0f%%" \
    [expr {100.0 * $placeable_utilization}] [expr {100.0 * $utilization}]]
}
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]
puts [format "cells %.1f um2, macros %.1f um2: core %.3f x %.3f um" \
  [dict get $areas cells] [dict get $areas macros] $core_width $core_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# KEEP-OUT
# North-east corner of the core: no cells, and no wires on the signal layers up to the die edge. The
# routing obstructions start one M1 pitch higher, because pdngen drops the rail on the keep-out's south
# edge, which the row below needs, when an obstruction is nearer than the spacing rule.
set keep_out_x0 [expr {$core_x0 + round($core_width * (1.0 - $keep_out_width_fraction) / $site_width) * $site_width}]
set keep_out_y0 [expr {$core_y0 + round($core_height * (1.0 - $keep_out_height_fraction) / $row_height) * $row_height}]
odb::dbBlockage_create $block [dbu $keep_out_x0] [dbu $keep_out_y0] [dbu $core_x1] [dbu $core_y1]
foreach layer_name $signal_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer [dbu $keep_out_x0] [dbu [expr {$keep_out_y0 + $keep_out_rail_clearance}]] \
    [dbu $die_x1] [dbu $die_y1]
}

# tapcell cuts rows only at macros, so the rows beside the keep-out are shortened here. pdngen draws each
# row's south rail, so the first row in the keep-out stays whole to give the row below its north rail.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= [dbu $keep_out_y0] || [$box xMax] <= [dbu $keep_out_x0]} continue
  set name [$row getName]
  set orient [$row getOrient]
  set sites [expr {([dbu $keep_out_x0] - [$box xMin]) / [$row_site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site [$box xMin] [$box yMin] $orient HORIZONTAL $sites [$row_site getWidth]
}

# SRAMS
# Three pairs along the north edge, west to east: tile 0 even and odd, tile 1 even and odd, lane 0 and 1
# coefficients. The west SRAM of a pair is mirrored so that both pin edges face the channel between them.
set tile_srams {}
set lane_srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set name [$inst getName]
  if {[string match *lane* $name]} {
    lappend lane_srams $name
  } elseif {[string match *tile* $name]} {
    lappend tile_srams $name
  } else {
    error "$name is neither a tile buffer nor a lane SRAM"
  }
}
set tile_srams [lsort -dictionary $tile_srams]
set lane_srams [lsort -dictionary $lane_srams]
if {[llength $tile_srams] != 4 || [llength $lane_srams] != 2} {
  error "expected four tile buffer SRAMs and two lane SRAMs, found $tile_srams and $lane_srams"
}

set room [expr {$keep_out_x0 - $keep_out_clearance - $core_x0 - 6 * $sram_width}]
set channel [expr {min($channel_width, floor($room / 3 / $site_width) * $site_width)}]
if {$channel < $channel_min_width} {
  error [format "the outline leaves %.2f um channels, less than %.1f um, before the keep-out" $channel $channel_min_width]
}
puts [format "SRAM channels %.3f um" $channel]

set sram_y [expr {$core_y1 - $sram_height}]
set x $core_x0
foreach {west east} [concat $tile_srams $lane_srams] {
  place_macro -macro_name $west -location [list $x $sram_y] -orientation MY
  set x [expr {$x + $sram_width + $channel}]
  set x [expr {$core_x0 + ceil(($x - $core_x0) / $site_width - 1e-6) * $site_width}]
  place_macro -macro_name $east -location [list $x $sram_y] -orientation R0
  set x [expr {$x + $sram_width}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
puts [format "SRAM row ends %.3f um short of the keep-out" [expr {$keep_out_x0 - $x}]]

# PINS
# Tile port on the west edge below the SRAMs, output port on the east edge below the keep-out, and the
# rest on the south edge: ring port west of the middle, clocks and resets in the middle, scan east of it.
set tile_pins [get_ports {tile_valid tile_tag tile_data[*] tile_ready}]
set out_pins [get_ports {out_valid out_data[*] out_ready}]
set ring_pins [get_ports {ring_in ring_shift ring_update ring_out}]
set clock_pins [get_ports {core_clk ring_clk core_rst_n ring_rst_n}]
set scan_pins [get_ports {scan_en scan_in[*] scan_out[*]}]
set middle [expr {$die_x1 / 2}]
set_io_pin_constraint -pin_names $tile_pins -region [format "left:%.3f-%.3f" [expr {$core_y0 + 2}] [expr {$sram_y - 2}]]
set_io_pin_constraint -pin_names $out_pins -region [format "right:%.3f-%.3f" [expr {$core_y0 + 2}] [expr {$keep_out_y0 - 2}]]
set_io_pin_constraint -pin_names $ring_pins -region [format "bottom:%.3f-%.3f" [expr {$middle - 30}] [expr {$middle - 6}]]
set_io_pin_constraint -pin_names $clock_pins -region [format "bottom:%.3f-%.3f" [expr {$middle - 4}] [expr {$middle + 4}]]
set_io_pin_constraint -pin_names $scan_pins -region [format "bottom:%.3f-%.3f" [expr {$middle + 6}] [expr {$middle + 40}]]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
set keep_out [list [dbu $keep_out_x0] [dbu $keep_out_y0] [dbu $core_x1] [dbu $core_y1]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell && [boxes_overlap [box_corners [$inst getBBox]] $keep_out]} {
    odb::dbInst_destroy $inst
  }
}

# CHECKS
check_macros

report_stage floorplan
write_db $flow_dir/floorplan.odb
