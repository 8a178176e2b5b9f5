read_db $::env(DATABASE)
set block [ord::get_db_block]

set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]{2})_tie0$} [$inst getName] -> group]} { lappend groups $group }
}
set groups [lsort $groups]
if {[llength $groups] < 2} { error "fewer than two spare groups in $::env(DATABASE)" }
lassign $groups first second

switch $::env(KIND) {
  input {
    # Pin A of the first group's first NAND2 goes onto the second group's tie net. The database refuses to
    # connect a dont_touch cell or net, so dont_touch is lifted for the move and set back after it.
    set inst [$block findInst spare_${first}_nand0]
    set net [$block findNet spare_${second}_low]
    if {$inst eq "NULL" || $net eq "NULL"} { error "no spare_${first}_nand0 or spare_${second}_low" }
    set net_dont_touch [$net isDoNotTouch]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    [$inst findITerm A] connect $net
    $inst setDoNotTouch 1
    $net setDoNotTouch $net_dont_touch
    puts "spare_${first}_nand0 A moved to spare_${second}_low"
  }
  group {
    # GROUP WHOSE LOSS HURTS MOST
    # The group removed is the one whose cells are left farthest from the next centre, found from the
    # nearest and second nearest centres of every cell that the reach check counts.
    set boxes [dict create]
    foreach inst [$block getInsts] {
      if {![regexp {^spare_([0-9]{2})_} [$inst getName] -> group]} continue
      set box [$inst getBBox]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      if {[dict exists $boxes $group]} {
        lassign [dict get $boxes $group] gx0 gy0 gx1 gy1
        lassign [list [expr {min($x0, $gx0)}] [expr {min($y0, $gy0)}] [expr {max($x1, $gx1)}] [expr {max($y1, $gy1)}]] x0 y0 x1 y1
      }
      dict set boxes $group [list $x0 $y0 $x1 $y1]
    }
    set centres {}
    dict for {group box} $boxes {
      lassign $box x0 y0 x1 y1
      lappend centres $group [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
    }
    set loss [dict create]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
      if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] || [regexp {^spare_[0-9]{2}_} [$inst getName]]} continue
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set nearest Inf
      set second_nearest Inf
      foreach {group group_x group_y} $centres {
        set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
        if {$distance < $nearest} {
          set second_nearest $nearest
          set nearest $distance
          set nearest_group $group
        } elseif {$distance < $second_nearest} {
          set second_nearest $distance
        }
      }
      if {![dict exists $loss $nearest_group] || $second_nearest > [dict get $loss $nearest_group]} {
        dict set loss $nearest_group $second_nearest
      }
    }
    lassign [lsort -real -decreasing -stride 2 -index 1 $loss] removed worst

    set count 0
    foreach inst [$block getInsts] {
      if {![string match spare_${removed}_* [$inst getName]]} continue
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      incr count
    }
    puts [format "group %s removed, %d cells; its cells are then up to %.3f um from the next centre" $removed $count \
      [expr {$worst / [$block getDbUnitsPerMicron]}]]
  }
  default { error "KIND must be input or group" }
}
write_db $::env(COPY)
