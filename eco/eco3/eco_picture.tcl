read_db $::env(DATABASE)

# The changed nets in their own colours over the routed block, cropped to the group, its sources and the leaf.
set channel [open $::env(CHANGED_NETS)]
set nets [lmap line [split [string trim [read $channel]] \n] { lindex $line 0 }]
close $channel
gui::clear_highlights -1
set group 0
foreach name $nets {
  select -type Net -name $name -highlight [expr {$group % 8}]
  incr group
}
gui::clear_selections
gui::set_display_controls {Layers/*} visible false
gui::set_display_controls {Instances/StdCells/*} visible true
gui::set_display_controls {Misc/Instances/names} visible false
save_image -area {68 58 212 92} -width 1400 $::env(PICTURE)
