source flow/scripts/settings.tcl
open_stage $flow_dir/floorplan.odb
read_constraints flow/constraints/func.sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# CONNECTIONS
add_global_connection -net $power_net -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# KEEP-OUT ON THE CHIP LAYERS
# pdngen stops straps at obstructions. The keep-out blocks signals only up to M7, so M8 and M9 get
# obstructions for the grid's construction alone, removed again below.
set chip_layer_obstructions {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach layer_name {M8 M9} {
    lappend chip_layer_obstructions [odb::dbObstruction_create $block [$tech findLayer $layer_name] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# STANDARD CELL GRID
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}
# The default V6 and V8 arrays break the spacing rules of the deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The SRAM supply stripes run on M4 across each macro and are joined by M5 straps over it.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

foreach obstruction $chip_layer_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# CHECKS
check_supplies
check_macros

report_stage pdn
write_db $flow_dir/pdn.odb
