# Hold repair in the shift mode after the clock tree
# The clock-tree stage repairs the functional mode, where clk and cfg_clk are asynchronous. In shift both come
# from the tester in phase, so the paths from cfg_clk flops into the clk synchronizers and from cfg_rst_n into
# its synchronizer are timed, against a cfg_clk tree that is far shorter than the core's. Only hold is repaired:
# shift has 10 ns.
set stage_input 4_cts.odb
set mode shift
set ::clock_tree_built 1
source [file dirname [info script]]/backend_load.tcl
source [file dirname [info script]]/backend_report.tcl
# With scan_en held at 1, OpenSTA drops the hold checks at the scan flops' D pins, which sign-off times in shift:
# run 4 missed them by up to 32.1 ps (u_regs.read_data_q into the reg_rdata flops). Repair leaves scan_en free.
free_scan_enable

estimate_parasitics -placement
report_stage "4_2_shift_hold before repair" $report_dir/4_2_shift_hold_before.txt
repair_hold -verbose
detailed_placement
check_placement -verbose
write_db $out_dir/4_2_shift_hold.odb

estimate_parasitics -placement
report_stage 4_2_shift_hold $report_dir/4_2_shift_hold.txt
record_run 4_2_shift_hold
