source flow/scripts/settings.tcl
read_db $flow_dir/place.odb

# The first mirrored SRAM is put back to R0 in place, so that its pins face away from its channel.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "turned [$inst getName] to R0"
    break
  }
}
write_db $flow_dir/turned.odb
