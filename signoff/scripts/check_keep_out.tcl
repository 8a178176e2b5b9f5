source flow/scripts/settings.tcl
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : ""}]
if {![file exists $database]} {
  puts "FAIL keep-out: database '$database' not found"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [box_corners [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_corners [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

# KEEP-OUT
# Derived from the core and the settings as floorplan.tcl derives it, up to the die edge. Wires may come
# within the rail clearance of its south edge, where the row below keeps its north rail.
set site_dbu [expr {round(0.054 * $dbu)}]
set row_dbu [expr {round(0.27 * $dbu)}]
set keep_out_x0 [expr {$core_x0 + round(($core_x1 - $core_x0) * (1.0 - $keep_out_width_fraction) / $site_dbu) * $site_dbu}]
set keep_out_y0 [expr {$core_y0 + round(($core_y1 - $core_y0) * (1.0 - $keep_out_height_fraction) / $row_dbu) * $row_dbu}]
set cell_region [list $keep_out_x0 $keep_out_y0 $die_x1 $die_y1]
set wire_region [list $keep_out_x0 [expr {$keep_out_y0 + round($keep_out_rail_clearance * $dbu)}] $die_x1 $die_y1]
set region_text [format "x %.3f to %.3f um, y %.3f to %.3f um" [expr {double($keep_out_x0) / $dbu}] \
  [expr {double($die_x1) / $dbu}] [expr {double($keep_out_y0) / $dbu}] [expr {double($die_y1) / $dbu}]]

# CELLS
set cells_inside 0
foreach inst [$block getInsts] {
  if {[boxes_overlap [box_corners [$inst getBBox]] $cell_region]} {
    incr cells_inside
    if {$cells_inside <= 10} { puts "[$inst getName] ([[$inst getMaster] getName]) lies in the keep-out" }
  }
}

# WIRES AND VIAS
# A via counts on its lower layer, so a via from M7 up to the grid on M8 counts too.
set shapes_checked 0
set shapes_inside 0
set nets_inside 0
set routed_nets 0
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set boxes {}
  if {[$net getWire] ne "NULL"} {
    if {[$net getSigType] ni {POWER GROUND}} { incr routed_nets }
    $path_iterator begin [$net getWire]
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        lappend boxes $layer [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      lappend boxes $layer [box_corners $box]
    }
  }
  set count 0
  incr shapes_checked [expr {[llength $boxes] / 2}]
  foreach {layer box} $boxes {
    if {$layer in $signal_layers && [boxes_overlap $box $wire_region]} { incr count }
  }
  if {$count} {
    incr nets_inside
    incr shapes_inside $count
    if {$nets_inside <= 10} { puts "[$net getName] has $count wires or vias on M1 to M7 in the keep-out" }
  }
}

if {$routed_nets == 0} {
  puts "FAIL keep-out $database: no signal net is routed, so the wiring went unchecked ($cells_inside cells and $shapes_inside supply shapes inside)"
  exit 1
}
if {$cells_inside || $shapes_inside} {
  puts "FAIL keep-out $database: $cells_inside cells and $shapes_inside wires or vias of $nets_inside nets in the keep-out ($region_text)"
  exit 1
}
puts "PASS keep-out $database: no cell and no wire or via on M1 to M7 in the keep-out ($region_text), $shapes_checked shapes of $routed_nets routed signal nets and the supplies checked"
