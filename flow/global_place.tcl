# Timing-driven global placement
set stage_input 2_scan.odb
source [file dirname [info script]]/load.tcl

# One tie cell beside each load
repair_tie_fanout -separation 0 [get_full_name [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]]
repair_tie_fanout -separation 0 [get_full_name [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]]]

# Synthesis buffers go, so that timing-driven placement sees the real loads
remove_buffers

global_connect
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $out_dir/3_1_place_gp.odb
