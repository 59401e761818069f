# Flow settings for mctf, sourced by every yosys and openroad stage

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
# SLVT cells are in the database for setup repair alone (see the back-end settings); synthesis maps to LVT.
set slvt_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set lib_dir $platform_dir/lib/NLDM
set macro_masters {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32}
set slow_libs [list \
    $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz]
set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
    lappend macro_libs $lib_dir/$master.lib
    lappend macro_lefs $platform_dir/lef/$master.lef
}

# Synthesis
# DFFHQx4 has no scan twin, so flops must map to DFFHQN for the scan swap.
set dont_use_cells {DFFHQx4_ASAP7_75t_L *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set synth_buffer {BUFx2_ASAP7_75t_L A Y}
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898
set synth_period_ps 941
set plain_flop_modules {mctf_sync mctf_reset_sync}

# Floorplan
# At 53% the netlist rounds up to a die over the outline that was frozen with the RTL (Specification, Floorplan)
set core_utilization 0.532
set die_aspect 1.5
# The left margin is a whole number of M7 pitches, the bottom one a multiple of both the row height and the
# SRAM pins' M4 pitch, and so is the top one, since the die is a whole number of rows high. The right margin
# takes what the site grid leaves of the die's width.
set core_margin_x_um 2.176
set core_margin_y_um 2.16
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance_um 25
set macro_halo_um 1.0
# Rows under 14 um beside a macro get no taps, so pin channels and the stats corner are at least that wide.
set pin_channel_um 14.0
set stats_corner_um 14.0

# Routing layers and the top level's M7 tracks
set min_routing_layer M2
set max_routing_layer M7
set reserved_m7_every 3
set m7_pitch_um 0.064
set m7_offset_um 0.016

# Power grid
set m7_strap_pitch_um 2.688
set v6_cut_pitch_um 0.078

# Placement
set place_density 0.62
set scan_chains 8
set lockup_master DLLx1_ASAP7_75t_L
