source flow/scripts/settings.tcl
open_stage $::env(DATABASE)

# The kit's rules hold a single RC corner. Extraction edits the routed wires in memory, so it runs in a
# session of its own and the database is not written back.
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
