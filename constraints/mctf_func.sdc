# mctf functional mode, in ps and fF

# Clocks
create_clock -name clk -period 941 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_max_transition 90 -clock_path [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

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
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival cfg_clk]

proc port_budget {clock delay pattern} {
    set inputs [get_ports -filter "direction == input" $pattern]
    set outputs [get_ports -filter "direction == output" $pattern]
    if {[llength $inputs]} {
        set_input_delay {*}$clock -max $delay $inputs
        set_input_delay {*}$clock -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock -max $delay $outputs
        set_output_delay {*}$clock -min 0 $outputs
    }
}

# Video ports
port_budget $core_clock 470 cur_*
port_budget $core_clock 376 desc_*
port_budget $core_clock 518 fetch_*
port_budget $core_clock 376 filt_*
port_budget $core_clock 423 stat_*

# Register port
port_budget $register_clock 2250 reg_*

# Resets and scan
port_budget $core_clock 470 {rst_n scan_en test_mode scan_in[*] scan_out[*]}
port_budget $register_clock 470 cfg_rst_n

# Each reset pin is asynchronous and enters a two-flop synchronizer, whose first stage may take a change one edge
# late. The wire to that stage is bounded to one period as for any input: the bound keeps the clock latency on
# both ends, so the port budget, which already counts from the mean arrival, is not charged the latency again.
# The hold check is dropped, and the proof mctf_reset_sync shows that a capture one edge late moves the reset by
# one edge and no more.
set_max_delay 941 -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# The register port crosses between clk and cfg_clk by a four-phase request and acknowledge with held data.
# Bound every path between the two clocks to one core period so that held data settles before the
# synchronized request, and drop the hold checks between the unrelated clocks.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
