set limit_um 25.0
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : ""}]
if {![file exists $database]} {
  puts "FAIL spare reach: database '$database' not found"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GROUP CENTRES
# The centre of the bounding box of a group's cells, its tie cell included.
set boxes [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]{2})_[a-z]+[0-9]+$} [$inst getName] -> group]} continue
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {[dict exists $boxes $group]} {
    lassign [dict get $boxes $group] gx0 gy0 gx1 gy1
    set x0 [expr {min($x0, $gx0)}]
    set y0 [expr {min($y0, $gy0)}]
    set x1 [expr {max($x1, $gx1)}]
    set y1 [expr {max($y1, $gy1)}]
  }
  dict set boxes $group [list $x0 $y0 $x1 $y1]
}
if {[dict size $boxes] == 0} {
  puts "FAIL spare reach $database: no spare group found"
  exit 1
}
set centres {}
foreach group [lsort [dict keys $boxes]] {
  lassign [dict get $boxes $group] x0 y0 x1 y1
  lappend centres $group [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}

# DISTANCES
# Every standard cell but the spares, fill, decaps and taps, by the Manhattan distance from its centre to
# the nearest group centre.
set cells 0
set farthest_distance -1
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  if {[regexp {^spare_[0-9]{2}_} [$inst getName]]} continue
  incr cells
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest_distance Inf
  foreach {group group_x group_y} $centres {
    set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest_group $group
    }
  }
  dict incr covered $nearest_group
  if {$nearest_distance > $farthest_distance} {
    set farthest_distance $nearest_distance
    set farthest "[$inst getName] ([$master getName])"
    set farthest_group $nearest_group
  }
}
if {$cells == 0} {
  puts "FAIL spare reach $database: no standard cell found"
  exit 1
}

foreach {group group_x group_y} $centres {
  set count [expr {[dict exists $covered $group] ? [dict get $covered $group] : 0}]
  puts [format "group %s: centre (%.3f, %.3f) um, the nearest for %d cells" $group [expr {$group_x / $dbu}] \
    [expr {$group_y / $dbu}] $count]
}
set farthest_um [expr {$farthest_distance / $dbu}]
set verdict [expr {$farthest_um <= $limit_um ? "PASS" : "FAIL"}]
puts [format "%s spare reach %s: the farthest of %d cells, %s, lies %.3f um from the centre of group %s, %d groups (limit %.0f um)" \
  $verdict $database $cells $farthest $farthest_um $farthest_group [dict size $boxes] $limit_um]
if {$verdict eq "FAIL"} { exit 1 }
