# Detailed route and antenna check
set stage_input 5_1_global_route.odb
set ::clock_tree_built 1
source [file dirname [info script]]/backend_load.tcl
source [file dirname [info script]]/backend_report.tcl

if {![grt::have_routes]} { error "5_1_global_route.odb holds no global route" }

# ROUTE_END_ITERATION stops the router after that iteration, for a quick pass to GDS with its violations
set iterations {}
if {[info exists ::env(ROUTE_END_ITERATION)]} { set iterations [list -droute_end_iter $::env(ROUTE_END_ITERATION)] }
detailed_route -output_drc $report_dir/5_route_drc.rpt -output_maze $out_dir/logs/5_route_maze.log \
    -drc_report_iter_step 5 -verbose 1 {*}$iterations

# The kit has no antenna rules, so this is clean by construction; it still runs to show it.
check_antennas -report_file $report_dir/5_route_antennas.txt

# Router markers left after the last iteration
set violations 0
set handle [open $report_dir/5_route_drc.rpt]
foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr violations }
}
close $handle
puts "Detailed-route violations: $violations"

report_design_area
write_db $out_dir/5_route.odb
record_run 5_route [dict create drc $violations]
