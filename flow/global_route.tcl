# Global route on M2 to M7 and repair at global-route parasitics
set stage_input 4_2_shift_hold.odb
set ::clock_tree_built 1
source [file dirname [info script]]/backend_load.tcl
source [file dirname [info script]]/backend_report.tcl
set block [ord::get_db_block]
free_scan_enable

# The reserved M7 tracks must still be blocked
set reserved 0
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} { incr reserved }
}
if {$reserved == 0} { error "the reserved M7 tracks have lost their obstructions" }
puts "Reserved M7 tracks blocked: $reserved"

# M2 carries the pin access: with 0.35 on M2 and 0.30 on M3, detailed routing ended its first iteration with
# 15,758 violations (5,211 M2 eolKeepOut); 0.6 and 0.5 on the same placement left 24% fewer at each tenth of it.
set layer_adjustments {M2 0.60 M3 0.50 M4 0.30 M5 0.15 M6 0.10 M7 0.10}
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $report_dir/5_1_congestion.rpt -congestion_iterations 100 -verbose

estimate_parasitics -global_routing
report_stage "5_1_global_route before repair" $report_dir/5_1_global_route_before.txt

# Clock nets over the slew target with global-route parasitics
# The placement estimate of the clock-tree stage read 28% under the extracted slew on a long net in run 7
# (78 against 100 ps at SS), while the global route read 6% over it, so the routed target is met here.
source [file dirname [info script]]/clock_repair.tcl
# A legalization first sets up the placer, which insert_buffer calls on (it crashed in pointOffMacro without)
global_route -start_incremental
detailed_placement
repair_clock_slew $clock_slew_routed_target_ps $clock_sink_slew_routed_target_ps global_routing
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_clock.rpt
estimate_parasitics -global_routing

# Repair with global-route parasitics
repair_design {*}$repair_design_margins
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_setup -repair_tns 100 -verbose
repair_hold -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair_timing.rpt
check_placement -verbose
write_db $out_dir/5_1_global_route.odb

estimate_parasitics -global_routing
report_stage 5_1_global_route $report_dir/5_1_global_route.txt
record_run 5_1_global_route
