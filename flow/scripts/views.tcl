source flow/scripts/settings.tcl
set corner $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# ONE CORNER
# A view is written in a session that holds its corner alone: with both loaded, the fast view would take the
# slow corner's clock-to-output.
set_thread_count $threads
foreach lib $libraries($corner) {
  read_liberty $lib
}
read_db $flow_dir/final.odb
read_spef $flow_dir/final_$corner.spef
set ::clock_tree_built 1

# CONSTRAINTS WITHOUT THE PORT DRIVER
# write_timing_model counts the clock port's driving cell into every arc, so the functional constraints are
# read without set_driving_cell; the top level adds its own drivers.
set channel [open flow/constraints/func.sdc]
set text [read $channel]
close $channel
set sdc $flow_dir/views_func.sdc
set channel [open $sdc w]
puts -nonewline $channel [regsub -all -line {^set_driving_cell .*$} $text ""]
close $channel
read_constraints $sdc

# TIMING MODEL
# The model holds the tree's latency from the port, with no source latency of its own.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
file mkdir $report_dir/views
report_checks -path_delay min_max -group_path_count 5 -format end > $report_dir/views/checks_$corner.txt
