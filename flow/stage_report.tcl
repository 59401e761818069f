# Timing and clock report of a stage's database in one mode, with extracted parasitics once it is routed
set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
set stage_input $stage.odb
set ::clock_tree_built 1
source [file dirname [info script]]/backend_load.tcl
source [file dirname [info script]]/backend_report.tcl

# The global-route stage is judged on placement estimates here, since its routes stay in that session
if {[regexp {^(3_|4_|5_1_)} $stage]} {
    estimate_parasitics -placement
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    set spef $out_dir/objects/${stage}_$mode.spef
    file mkdir [file dirname $spef]
    write_spef $spef
    foreach corner {slow fast} { read_spef -corner $corner $spef }
}

report_stage "$stage" $report_dir/${stage}_$mode.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $report_dir/${stage}_${mode}_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    >> $report_dir/${stage}_${mode}_paths.txt
sta::redirect_file_begin $report_dir/${stage}_${mode}_skew.txt
report_clock_skew
sta::redirect_file_end
record_run "$stage report"
