# Hand-off views of the final block: one session for each corner's Liberty and SPEF, one for the LEF abstract
source [file dirname [info script]]/backend_settings.tcl
set out_dir $::env(FLOW_OUT)
set view_dir $::env(VIEW_DIR)
set view $::env(VIEW)

# LEF abstract
# The routing obstructions over the reserved M7 tracks are taken out of this session's copy, or the abstract
# would block the very tracks that the top routes on. -bloat_occupied_layers would cover the whole of M7.
if {$view eq "abstract"} {
    read_db $out_dir/6_final.odb
    set block [ord::get_db_block]
    foreach obstruction [$block getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} { odb::dbObstruction_destroy $obstruction }
    }
    write_abstract_lef $view_dir/mctf.lef
    exit
}

# Liberty and SPEF of one corner
# Only this corner's Liberty is loaded: with several, the fast view takes the slow clock-to-output.
source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libs $corner_code($view)] { read_liberty $lib }
read_db $out_dir/6_final.odb
set ::clock_tree_built 1
# This copy of the functional SDC has no set_driving_cell, whose delay write_timing_model would count into
# every arc from an input.
read_sdc $view_dir/mctf_views.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $view_dir/mctf_$view.spef
read_spef $view_dir/mctf_$view.spef

# The model's arcs start at the clock port, so the source latency stays out of it
set_clock_latency -source 0 [all_clocks]
# write_timing_model leaves out the SDC's set_timing_derate (the same file with and without the derates lines
# was read at SS, and the two libraries were equal) and gives each output one arc, from the late path, that
# serves hold too. Its model is written here as the nominal one; flow/model_ports.tcl measures the block at each
# port with the view SDC, with and without the derates, and flow/timing_model.py moves the nominal figures to the
# block's own and adds an early arc to each output.
file mkdir [file dirname $::env(VIEW_NOMINAL)]
write_timing_model -library_name mctf_$view -cell_name mctf $::env(VIEW_NOMINAL)
