# Test case for make check-view-sdc-faults: the view SDC of the functional mode at the slow corner, as make views
# wrote it for run 6's final database, with three faults planted (marked FAULT below). The check must fail on it.
# case: mode=func corner=slow
# expect: port 'cur_vaild' not found
# expect: FAIL missing input delay in the view
# expect: cur_valid (-min fall, -min rise)
# expect: FAIL missing output delay in the view
# expect: cur_ready (-max fall, -max rise)
# expect: FAIL input delay differs
#
# mctf hand-off SDC: func mode at the slow corner (SS), stand-alone, plain SDC with numbers
# Written by make (views) with flow/view_sdc.tcl from constraints/mctf_func.sdc (md5 5d39fe339e9822ffce81a0a8668e6ea0, checkout 7679c5f10255, as committed);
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
#   clk (rise) at u_blend.g_group[0].g_lane[3].u_lane.difference_q[3]_reg/CLK: late 345.856 early 295.508; mean of the clk registers 320.677
#   cfg_clk (rise) at u_regs.capture_data_q[3]_reg/CLK: late 366.511 early 319.511; mean of the cfg_clk registers 343.056

# mctf functional mode, in ps and fF

# Clocks
create_clock -name clk -period 941 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# constraints/mctf_func.sdc:8, if {[info exists ::clock_tree_built] && $::clock_tree_built} { ...
set_propagated_clock [get_clocks {clk cfg_clk}]

# Scan and test bypasses are off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port drive and load
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM macros have a typical view only
# constraints/mctf_func.sdc:27, foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32} { ...
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# Port budgets against the mean clock arrival at the registers
# (constraints/mctf_func.sdc:33, evaluated by the writer and nothing to write: source /opt/signoff/sdc.tcl)
# (constraints/mctf_func.sdc:34, evaluated by the writer and nothing to write: set core_clock [at_mean_arrival clk])
# (constraints/mctf_func.sdc:35, evaluated by the writer and nothing to write: set register_clock [at_mean_arrival cfg_clk])

# (constraints/mctf_func.sdc:37, evaluated by the writer and nothing to write: proc port_budget {clock delay pattern} { ...)

# Video ports
# constraints/mctf_func.sdc:51, port_budget $core_clock 470 cur_*
# -max 470 + 345.856 (clk rise latency at u_blend.g_group[0].g_lane[3].u_lane.difference_q[3]_reg/CLK, max)
set_input_delay -clock clk -max 815.856 [get_ports {cur_valid cur_data[*]}]
# -min 0 + 295.508 (clk rise latency at u_blend.g_group[0].g_lane[3].u_lane.difference_q[3]_reg/CLK, min)
# FAULT: a misspelt port
set_input_delay -clock clk -min 295.508 [get_ports {cur_vaild cur_data[*]}]
# -max 470 - 345.856 (clk rise latency at u_blend.g_group[0].g_lane[3].u_lane.difference_q[3]_reg/CLK, max)
# FAULT: the output delay -max of cur_ready is missing
# -min 0 - 295.508 (clk rise latency at u_blend.g_group[0].g_lane[3].u_lane.difference_q[3]_reg/CLK, min)
set_output_delay -clock clk -min -295.508 [get_ports cur_ready]
# constraints/mctf_func.sdc:52, port_budget $core_clock 376 desc_*
# -max 376 + 345.856 (clk rise latency at u_blend.g_group[0].g_lane[3].u_lane.difference_q[3]_reg/CLK, max)
set_input_delay -clock clk -max 721.856 [get_ports {desc_valid desc_data[*]}]
# -min 0 + 295.508 (clk rise latency at u_blend.g_group[0].g_lane[3].u_lane.difference_q[3]_reg/CLK, min)
set_input_delay -clock clk -min 295.508 [get_ports {desc_valid desc_data[*]}]
# -max 376 - 345.856 (clk rise latency at u_blend.g_group[0].g_lane[3].u_lane.difference_q[3]_reg/CLK, max)
set_output_delay -clock clk -max 30.144 [get_ports desc_ready]
# -min 0 - 295.508 (clk rise latency at u_blend.g_group[0].g_lane[3].u_lane.difference_q[3]_reg/CLK, min)
set_output_delay -clock clk -min -295.508 [get_ports desc_ready]
# constraints/mctf_func.sdc:53, port_budget $core_clock 518 fetch_*
# -max 518 + 345.856 (clk rise latency at u_blend.g_group[0].g_lane[3].u_lane.difference_q[3]_reg/CLK, max)
set_input_delay -clock clk -max 863.856 [get_ports {fetch_last fetch_valid fetch_data[*]}]
# -min 0 + 295.508 (clk rise latency at u_blend.g_group[0].g_lane[3].u_lane.difference_q[3]_reg/CLK, min)
set_input_delay -clock clk -min 295.508 [get_ports {fetch_last fetch_valid fetch_data[*]}]
# -max 518 - 345.856 (clk rise latency at u_blend.g_group[0].g_lane[3].u_lane.difference_q[3]_reg/CLK, max)
set_output_delay -clock clk -max 172.144 [get_ports fetch_ready]
# -min 0 - 295.508 (clk rise latency at u_blend.g_group[0].g_lane[3].u_lane.difference_q[3]_reg/CLK, min)
set_output_delay -clock clk -min -295.508 [get_ports fetch_ready]
# constraints/mctf_func.sdc:54, port_budget $core_clock 376 filt_*
# -max 376 + 345.856 (clk rise latency at u_blend.g_group[0].g_lane[3].u_lane.difference_q[3]_reg/CLK, max)
set_input_delay -clock clk -max 721.856 [get_ports filt_ready]
# -min 0 + 295.508 (clk rise latency at u_blend.g_group[0].g_lane[3].u_lane.difference_q[3]_reg/CLK, min)
set_input_delay -clock clk -min 295.508 [get_ports filt_ready]
# -max 376 - 345.856 (clk rise latency at u_blend.g_group[0].g_lane[3].u_lane.difference_q[3]_reg/CLK, max)
set_output_delay -clock clk -max 30.144 [get_ports {filt_valid filt_data[*]}]
# -min 0 - 295.508 (clk rise latency at u_blend.g_group[0].g_lane[3].u_lane.difference_q[3]_reg/CLK, min)
set_output_delay -clock clk -min -295.508 [get_ports {filt_valid filt_data[*]}]
# constraints/mctf_func.sdc:55, port_budget $core_clock 423 stat_*
# -max 423 + 345.856 (clk rise latency at u_blend.g_group[0].g_lane[3].u_lane.difference_q[3]_reg/CLK, max)
set_input_delay -clock clk -max 768.856 [get_ports stat_ready]
# -min 0 + 295.508 (clk rise latency at u_blend.g_group[0].g_lane[3].u_lane.difference_q[3]_reg/CLK, min)
set_input_delay -clock clk -min 295.508 [get_ports stat_ready]
# -max 423 - 345.856 (clk rise latency at u_blend.g_group[0].g_lane[3].u_lane.difference_q[3]_reg/CLK, max)
set_output_delay -clock clk -max 77.144 [get_ports {stat_valid stat_data[*]}]
# -min 0 - 295.508 (clk rise latency at u_blend.g_group[0].g_lane[3].u_lane.difference_q[3]_reg/CLK, min)
set_output_delay -clock clk -min -295.508 [get_ports {stat_valid stat_data[*]}]

# Register port
# constraints/mctf_func.sdc:58, port_budget $register_clock 2250 reg_*
# -max 2250 + 366.511 (cfg_clk rise latency at u_regs.capture_data_q[3]_reg/CLK, max)
# FAULT: the budget without the clock latency, as if the reference pin were the clock port
set_input_delay -clock cfg_clk -max 2250 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
# -min 0 + 319.511 (cfg_clk rise latency at u_regs.capture_data_q[3]_reg/CLK, min)
set_input_delay -clock cfg_clk -min 319.511 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
# -max 2250 - 366.511 (cfg_clk rise latency at u_regs.capture_data_q[3]_reg/CLK, max)
set_output_delay -clock cfg_clk -max 1883.489 [get_ports {reg_ack reg_rdata[*]}]
# -min 0 - 319.511 (cfg_clk rise latency at u_regs.capture_data_q[3]_reg/CLK, min)
set_output_delay -clock cfg_clk -min -319.511 [get_ports {reg_ack reg_rdata[*]}]

# Resets and scan
# constraints/mctf_func.sdc:61, port_budget $core_clock 470 {rst_n scan_en test_mode scan_in[*] scan_out[*]}
# -max 470 + 345.856 (clk rise latency at u_blend.g_group[0].g_lane[3].u_lane.difference_q[3]_reg/CLK, max)
set_input_delay -clock clk -max 815.856 [get_ports {rst_n scan_en test_mode scan_in[*]}]
# -min 0 + 295.508 (clk rise latency at u_blend.g_group[0].g_lane[3].u_lane.difference_q[3]_reg/CLK, min)
set_input_delay -clock clk -min 295.508 [get_ports {rst_n scan_en test_mode scan_in[*]}]
# -max 470 - 345.856 (clk rise latency at u_blend.g_group[0].g_lane[3].u_lane.difference_q[3]_reg/CLK, max)
set_output_delay -clock clk -max 124.144 [get_ports {scan_out[*]}]
# -min 0 - 295.508 (clk rise latency at u_blend.g_group[0].g_lane[3].u_lane.difference_q[3]_reg/CLK, min)
set_output_delay -clock clk -min -295.508 [get_ports {scan_out[*]}]
# constraints/mctf_func.sdc:62, port_budget $register_clock 470 cfg_rst_n
# -max 470 + 366.511 (cfg_clk rise latency at u_regs.capture_data_q[3]_reg/CLK, max)
set_input_delay -clock cfg_clk -max 836.511 [get_ports cfg_rst_n]
# -min 0 + 319.511 (cfg_clk rise latency at u_regs.capture_data_q[3]_reg/CLK, min)
set_input_delay -clock cfg_clk -min 319.511 [get_ports cfg_rst_n]

# Each reset is asynchronous and enters a two-flop synchronizer. Bound the wire to the first stage to one core
# period and drop its hold check, which has no meaning for an asynchronous input.
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# The register port crosses between clk and cfg_clk by a four-phase request and acknowledge with held data.
# Bound every path between the two clocks to one core period so that held data settles before the
# synchronized request, and drop the hold checks between the unrelated clocks.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# -ignore_clock_latency leaves the reference register's latency out of an output delay (OpenSTA
#  takes it for the capture clock's), a number can't be left out: the same bound on the ports that it
#  reaches, less that latency: scan_out[7] 941 - 345.856
set_max_delay 595.144 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_ports {scan_out[7]}]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
