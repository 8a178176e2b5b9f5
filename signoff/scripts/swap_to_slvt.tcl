read_db $::env(DATABASE)
set db [ord::get_db]

# Every LVT standard cell with an SLVT twin takes the twin, flip-flops included.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name]} continue
  set twin [$db findMaster [string range $name 0 end-1]SL]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr swapped
}
puts "$swapped cells swapped to SLVT"
write_db $::env(COPY)
