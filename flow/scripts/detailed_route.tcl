source flow/scripts/settings.tcl
open_stage $flow_dir/global_route.odb

set dir $report_dir/detailed_route
file mkdir $dir
if {![grt::have_routes]} { error "$flow_dir/global_route.odb holds no global routes" }

# FILL
# Fill goes in ahead of detailed routing, since the decap cells carry first-metal shapes that the router
# must see. Every row is filled, which the DRC deck needs. The filler takes the threshold voltage of its
# neighbours, and the taps are RVT, so all three flavors are offered.
set fill_cells {}
foreach flavor {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# DETAILED ROUTE
puts "detailed routing on $threads threads"
detailed_route -output_drc $dir/drc.rpt -output_maze $dir/maze.log -drc_report_iter_step 5 -verbose 1
set violations [drt::detailed_route_num_drvs]

# ANTENNAS
check_antennas -report_file $dir/antennas.txt

# CHECKS
check_supplies
set channel [open $dir/summary.txt w]
puts $channel "detailed route violations: $violations"
puts $channel "threads: $threads"
close $channel
if {$violations > 0} {
  write_db $flow_dir/route_failed.odb
  error "detailed routing ended with $violations violations; see $dir/drc.rpt"
}
write_db $flow_dir/route.odb
