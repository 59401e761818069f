# Back-end settings for mctf, sourced by the clock tree, routing, finishing and view stages
source [file dirname [info script]]/settings.tcl

# Corners
# The SRAM macros have a typical view only, which every corner reads.
proc corner_libs {corner} {
    set dir $::lib_dir
    return [list \
        $dir/asap7sc7p5t_AO_LVT_${corner}_nldm_211120.lib.gz \
        $dir/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_220122.lib.gz \
        $dir/asap7sc7p5t_OA_LVT_${corner}_nldm_211120.lib.gz \
        $dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib \
        $dir/asap7sc7p5t_SIMPLE_LVT_${corner}_nldm_211120.lib.gz \
        $dir/asap7sc7p5t_AO_SLVT_${corner}_nldm_211120.lib.gz \
        $dir/asap7sc7p5t_INVBUF_SLVT_${corner}_nldm_220122.lib.gz \
        $dir/asap7sc7p5t_OA_SLVT_${corner}_nldm_211120.lib.gz \
        $dir/asap7sc7p5t_SIMPLE_SLVT_${corner}_nldm_211120.lib.gz \
        {*}$::macro_libs]
}
array set corner_code {slow SS fast FF typical TT}
set rcx_rules $platform_dir/rcx_patterns.rules

# Clock tree
set cts_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set cts_root_buffer BUFx24_ASAP7_75t_L
# Sink clusters of at most 10 flops within 25 um keep each leaf net short
set cts_cluster_size 10
set cts_cluster_diameter_um 25
# Clock-net repair after the tree, against the clock-path transition limit of the SDCs (90 ps) less a share for
# the routed wires, which read up to 13% above the placement estimate at the leaves in run 6
set clock_slew_target_ps 78
# and again at the global route against the limit less 5 ps
set clock_slew_routed_target_ps 85
# Register clock pins against sign-off's 60 ps at the typical corner, judged at the slow corner, which reads
# higher: 55 ps with placement parasitics and 60 ps with the global route's
set clock_sink_slew_target_ps 55
set clock_sink_slew_routed_target_ps 60
set clock_repair_passes 6
set clock_repair_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_repair_gates {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set clock_repair_split_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5
set sram_clock_pins {wclk rclk clk}
set sram_clock_buffer BUFx6f_ASAP7_75t_L
set sram_clock_lead_ps 50
set sram_buffer_delay_ps 20
set sram_feed_radius_um 100
set sram_feed_ps_per_um 0.5
# cfg_clk's root gets delay cells until its mean latency at SS is within this of clk's
set cfg_clock_delay_cell BUFx4_ASAP7_75t_L
set cfg_clock_tolerance_ps 15
set cfg_clock_max_delay_cells 24

# Timing repair, in ps
set setup_margin_ps 5
# SLVT combinational cells, barred from every step but setup repair. Run 4 missed setup by 15.4 ps at SS on the
# energy tree (square_q into group_sum_q) with LVT alone, and repair at global route stopped at -42 ps. The
# specification allows up to 32% SLVT cells.
set setup_vt_cells {*_ASAP7_75t_SL}
set hold_margin_ps 10
# The routed ECO repairs setup further: in run 7 it mended -20.9 ps to +5.0 ps with extracted parasitics, and the
# whole-block route after it gave -6.2 ps at sign-off.
set eco_setup_margin_ps 15
# Port registers farther than the trigger from the mean clock arrival at SS (limit 47.05 ps) move to a leaf net
# of their branch within the target, up to the distance and load count given (flow/port_skew.tcl)
set port_skew_trigger_ps 38
set port_skew_target_ps 25
set port_skew_distance_um 40
set port_skew_max_loads 14
# Electrical repair keeps 10% under the Liberty limits: the route after run 7's ECO left 7 scan-enable pins at
# 323 ps against the fast corner's 320 ps.
set repair_design_margins {-slew_margin 10 -cap_margin 10}
# The platform's *xp* ban covers the delay cells too. Freed for hold repair alone, they took the clock-tree
# stage's hold repair from 6,604 BUFx2 cells to 4,002 HB4xp67 cells (+4.3% area against +5.1%).
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Finishing
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
