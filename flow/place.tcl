# Port buffers, electrical repair, detailed placement and the placed timing report
set stage_input 3_place_global.odb
source [file dirname [info script]]/load.tcl
set report_dir $out_dir/reports

estimate_parasitics -placement

# A buffer at every switching port
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
# buffer_ports skips inputs under case analysis
foreach port {scan_en test_mode} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] \
        -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# Both modes hold the scan enable constant, which leaves its 6,112 pins on one net through repair_design. Freed
# here it gets a buffer tree before the clock tree is built. Its setup is left out, as in the later stages: the
# functional budget was written for a constant, and shift gives it 4 ns.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_design
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set summary [open $report_dir/3_place_timing.txt w]
puts $summary "Placed timing at the slow corner, func mode, ideal clocks"
puts $summary [format "WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "setup endpoints failing: %d" [sta::endpoint_violation_count max]]
close $summary
report_design_area >> $report_dir/3_place_timing.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 \
    > $report_dir/3_place_paths.txt

# Start, end and depth of the worst paths
set depth [open $report_dir/3_place_depth.txt w]
foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    set path [$path_end path]
    set cells {}
    foreach pin [$path pins] {
        set inst [$pin instance]
        if {$inst ne "NULL"} { lappend cells [get_full_name $inst] }
    }
    puts $depth [format "%8.1f ps  %3d cells  %s -> %s" [sta::time_sta_ui [$path slack]] \
        [llength [lsort -unique $cells]] [get_full_name [[$path start_path] pin]] [get_full_name [$path pin]]]
}
close $depth

write_db $out_dir/3_place.odb
write_def $out_dir/3_place.def
