source flow/scripts/settings.tcl
set mode $::env(MODE)
open_stage $flow_dir/place.odb
read_constraints flow/constraints/$mode.sdc
set_parasitics_rc
estimate_parasitics -placement

report_stage report_$mode
set dir $report_dir/report_$mode

# TIMING
report_checks -path_delay min -scenes ff -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $dir/hold_paths.txt
report_checks -path_delay max -scenes ss -group_path_count 1 -format end > $dir/setup_groups.txt
report_checks -path_delay max -scenes ss -path_group {path delay} -group_path_count 20 -format end > $dir/crossings.txt
tee -file $dir/logic_depth.txt -quiet {report_logic_depth_histogram}
tee -file $dir/check_setup.txt -quiet {check_setup -verbose}

# ELECTRICAL
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/electrical.txt

# CELLS
tee -file $dir/cell_usage.txt -quiet {report_cell_usage -verbose}
tee -file $dir/area.txt -quiet {report_design_area}
