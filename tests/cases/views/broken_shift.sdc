# Test case for make check-view-sdc-faults: the view SDC of the shift mode at the slow corner, as make views
# wrote it for run 6's final database, with its register-port budgets put back as the project's SDC has them
# (marked FAULT below): the sign-off helper sourced and delays from a reference pin. On this machine the helper
# exists and the file times as the source does, so only the plain-SDC rule can catch it.
# case: mode=shift corner=slow
# expect: FAIL view is not plain SDC
# expect: 'source' is no SDC command
# expect: set_input_delay with -reference_pin
# expect: set_output_delay with -reference_pin
#
# mctf hand-off SDC: shift mode at the slow corner (SS), stand-alone, plain SDC with numbers
# Written by make (views) with flow/view_sdc.tcl from constraints/mctf_shift.sdc (md5 e6946d63c9668d677e3b3dee14f37494, checkout 7679c5f10255, as committed);
# do not edit, change the source SDC and run make views again.
# Database build/flow/6_final.odb (md5 4513175e06a44f31e9473ab7e5a14102) with parasitics build/views/mctf_slow.spef (md5 86cffee6e3f2ec24534d08435acc8b58),
# the kit's SS Liberty and the SRAM macros' typical Liberty.
#
# Port budgets: every input and output delay is a number from the clock edge at the clock's port on this block
# (source latency 0), for clocks propagated through the block's own tree, as this file sets them. The source
# counts its budgets from a register clock pin (-reference_pin, picked near the mean latency of the clock's
# registers); the number here adds that pin's clock latency at this corner to an input delay and subtracts it
# from an output delay, the late latency for -max and the early one for -min (derates included), as OpenSTA
# does with the reference pin. With the block's netlist and this corner's SPEF the file times exactly as the
# source SDC does (make check-view-sdc compares them). With the Liberty model mctf_slow.lib, whose arcs
# already hold the block's clock latency, the numbers count from the clock's arrival at mctf's clock pin,
# with ideal or propagated clocks at the top. The latencies differ by corner, so each corner has its file.
#
# Clock latencies at SS (ps), from the clock edge at the port:
#   clk (rise) at u_window.g_frame[0].match_q[2]_reg/CLK: late 346.362 early 297.693; mean of the clk registers 321.069
#   cfg_clk (rise) at reg_ack_q_reg/CLK: late 355.393 early 314.364; mean of the cfg_clk registers 334.801

# mctf scan shift mode, in ps and fF

# Clocks
# Both clocks come from the tester in phase during shift, so paths between them are timed normally.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# constraints/mctf_shift.sdc:9, if {[info exists ::clock_tree_built] && $::clock_tree_built} { ...
set_propagated_clock [get_clocks {clk cfg_clk}]

# Scan enable and test mode are held on while the chains shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Port drive and load
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM macros have a typical view only
# constraints/mctf_shift.sdc:28, foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32} { ...
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# Every port at 4 ns against the mean clock arrival
# (constraints/mctf_shift.sdc:34, evaluated by the writer and nothing to write: source /opt/signoff/sdc.tcl)
# (constraints/mctf_shift.sdc:35, evaluated by the writer and nothing to write: set core_clock [at_mean_arrival clk])
# (constraints/mctf_shift.sdc:36, evaluated by the writer and nothing to write: set register_clock [at_mean_arrival cfg_clk])

# (constraints/mctf_shift.sdc:38, evaluated by the writer and nothing to write: proc port_budget {clock delay pattern} { ...)

# constraints/mctf_shift.sdc:51, port_budget $core_clock 4000 {cur_* desc_* fetch_* filt_* stat_* rst_n scan_en test_mode scan_in[*] scan_out[*]}
# -max 4000 + 346.362 (clk rise latency at u_window.g_frame[0].match_q[2]_reg/CLK, max)
set_input_delay -clock clk -max 4346.362 [get_ports {cur_valid cur_data[*] desc_valid desc_data[*] fetch_last fetch_valid fetch_data[*] filt_ready stat_ready rst_n scan_en test_mode scan_in[*]}]
# -min 0 + 297.693 (clk rise latency at u_window.g_frame[0].match_q[2]_reg/CLK, min)
set_input_delay -clock clk -min 297.693 [get_ports {cur_valid cur_data[*] desc_valid desc_data[*] fetch_last fetch_valid fetch_data[*] filt_ready stat_ready rst_n scan_en test_mode scan_in[*]}]
# -max 4000 - 346.362 (clk rise latency at u_window.g_frame[0].match_q[2]_reg/CLK, max)
set_output_delay -clock clk -max 3653.638 [get_ports {cur_ready desc_ready fetch_ready filt_valid filt_data[*] stat_valid stat_data[*] scan_out[*]}]
# -min 0 - 297.693 (clk rise latency at u_window.g_frame[0].match_q[2]_reg/CLK, min)
set_output_delay -clock clk -min -297.693 [get_ports {cur_ready desc_ready fetch_ready filt_valid filt_data[*] stat_valid stat_data[*] scan_out[*]}]
# constraints/mctf_shift.sdc:52, port_budget $register_clock 4000 {reg_* cfg_rst_n}
# FAULT: the helper and a reference pin, as in constraints/mctf_shift.sdc
source /opt/signoff/sdc.tcl
set_input_delay -clock cfg_clk -reference_pin [get_pins {reg_ack_q_reg/CLK}] -max 4000 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] cfg_rst_n}]
set_input_delay -clock cfg_clk -reference_pin [get_pins {reg_ack_q_reg/CLK}] -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] cfg_rst_n}]
set_output_delay -clock cfg_clk -reference_pin [get_pins {reg_ack_q_reg/CLK}] -max 4000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay -clock cfg_clk -reference_pin [get_pins {reg_ack_q_reg/CLK}] -min 0 [get_ports {reg_ack reg_rdata[*]}]
