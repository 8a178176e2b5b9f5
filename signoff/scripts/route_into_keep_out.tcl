source flow/scripts/settings.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# One signal net gets an M2 wire, a via and an M3 wire at the middle of the keep-out's floor area.
set die [$block getDieArea]
set core [$block getCoreArea]
set x [expr {[$core xMax] - ([$core xMax] - [$core xMin]) * $keep_out_width_fraction / 2}]
set y [expr {[$core yMax] - ([$core yMax] - [$core yMin]) * $keep_out_height_fraction / 2}]
set x [expr {int($x) / 36 * 36}]
set y [expr {int($y) / 36 * 36}]

set via NULL
foreach candidate [$tech getVias] {
  if {[[$candidate getBottomLayer] getName] eq "M2" && [[$candidate getTopLayer] getName] eq "M3"} { set via $candidate }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} break
}

set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M2] ROUTED
$encoder addPoint [expr {$x - 720}] $y
$encoder addPoint $x $y
$encoder addTechVia $via
$encoder addPoint $x [expr {$y + 720}]
$encoder end
puts "[$net getName] routed through the keep-out at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
write_db $::env(COPY)
