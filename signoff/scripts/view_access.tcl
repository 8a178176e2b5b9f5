source flow/scripts/settings.tcl
set lef $::env(LEF)
set work $::env(WORK)
file mkdir $work

# TEST TOP
# Every signal pin of the abstract goes to a port of a top level of its own, with the block placed on the
# kit's M4 and M5 tracks: x on a multiple of 0.432 um and y on a multiple of 2.16 um from the origin.
read_lef $tech_lef
read_lef [lindex $cell_lefs 2]
read_lef $lef
read_liberty $::env(LIBERTY)
set master [[lindex [[ord::get_db] getLibs] end] findMaster $design]
if {$master eq "NULL"} { error "$lef has no macro $design" }
set widths {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
  regexp {^([^\[]+)(?:\[(\d+)\])?$} [$mterm getName] -> base bit
  set direction [expr {[$mterm getIoType] eq "OUTPUT" ? "output" : "input"}]
  set high [expr {$bit eq "" ? -1 : $bit}]
  if {[dict exists $widths $base]} { set high [expr {max($high, [lindex [dict get $widths $base] 1])}] }
  dict set widths $base [list $direction $high]
}
set channel [open $work/top.v w]
puts $channel "module top ([join [dict keys $widths] {, }]);"
dict for {base entry} $widths {
  lassign $entry direction high
  puts $channel "  $direction [expr {$high < 0 ? "" : "\[$high:0\] "}]$base;"
}
puts $channel "  $design block ([join [lmap base [dict keys $widths] {format ".%s(%s)" $base $base}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $work/top.v
link_design top

set margin_x 14.688
set margin_y 15.120
set width [expr {[$master getWidth] / 1000.0 + 2 * $margin_x}]
set height [expr {[$master getHeight] / 1000.0 + 2 * $margin_y}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 4.32 4.32 [expr {$width - 4.32}] [expr {$height - 4.32}]] \
  -site $site
source $platform_dir/openRoad/make_tracks.tcl
set instance [[ord::get_db_block] findInst block]
$instance setLocation [expr {round($margin_x * 1000)}] [expr {round($margin_y * 1000)}]
$instance setPlacementStatus FIRM
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# ROUTING
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_route
detailed_route -output_drc $work/drc.rpt -verbose 1
set nets 0
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr nets
  if {[$net getWire] ne "NULL"} { incr routed }
}
set violations [detailed_route_num_drvs]
if {$routed != $nets || $violations != 0 || $nets == 0} {
  puts "FAIL access: $routed of $nets nets routed, $violations violations, see $work/drc.rpt"
} else {
  puts "PASS access: all $nets pins of the abstract routed to a test top with no violation"
}
