# Last setup repair on the routed ECO's database, by Vt swaps alone, with parasitics extracted from that database.
# The routed ECO's setup repair times the nets of the buffers that it adds by wire-load model, since they have no
# wires until its route: in run 10 it ended at +16.7 ps estimated and the route left -17.6 ps at SS
# (u_mc.align_samples_q[101]_reg/D, behind net7478's new buffer). A cell of the kit's SLVT library has the LVT
# cell's outline and pins (the two LEFs differ only in the Vt implant layers of OBS), so a swap changes no wire
# and the extracted parasitics stay true; nothing is routed again. The SLVT cells are the ones that setup repair
# may use (flow/backend_load.tcl). Each swap is kept only if hold at every output pin of the cell keeps the hold
# margin at the fast corner; the session fails if setup still misses the margin when no cell is left to swap.
set stage_input $::env(ECO_INPUT)
set stage_output $::env(ECO_OUTPUT)
set mode func
set ::clock_tree_built 1
source [file dirname [info script]]/backend_load.tcl
source [file dirname [info script]]/backend_report.tcl
set stage [file rootname $stage_output]
foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_SPEF) }
report_stage "$stage before" $report_dir/${stage}_before.txt

# Setup margin at SS for the swaps, and a bound on the passes (one swap each)
set eco_vt_setup_margin_ps 5
set eco_vt_max_passes 400
set db [ord::get_db]
set margin_s [expr {$::eco_vt_setup_margin_ps * 1e-12}]
set hold_margin_s [expr {$::hold_margin_ps * 1e-12}]
proc worst_setup {} { return [sta::worst_slack_scene [sta::find_scene slow] max] }
proc worst_hold {} { return [sta::worst_slack_scene [sta::find_scene fast] min] }
set hold_before [worst_hold]

# The SLVT twin of an LVT combinational cell, or "" for a cell that has none or may not take one
proc slvt_twin {inst} {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $master]} { return "" }
    set twin [string range $master 0 end-1]SL
    if {[$::db findMaster $twin] eq "NULL"} { return "" }
    if {[[$inst getMaster] isSequential]} { return "" }
    return $twin
}

set swapped {}
set refused {}
set passes 0
while {[worst_setup] < $margin_s && $passes < $eco_vt_max_passes} {
    incr passes
    # The worst path at the slow corner, from its end back to its start; each cell by its output pin on the path
    # (the kit's combinational cells have one output)
    set path_end [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
    set progress 0
    foreach point [lreverse [get_property $path_end points]] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set sta_inst [$pin instance]
        set inst [[ord::get_db_block] findInst [get_full_name $sta_inst]]
        if {$inst eq "NULL"} continue
        set name [$inst getName]
        if {[dict exists $swapped $name] || [dict exists $refused $name]} continue
        set twin [slvt_twin $inst]
        if {$twin eq ""} continue
        set old [[$inst getMaster] getName]
        replace_cell $sta_inst [lindex [get_lib_cells */$twin] 0]
        # Least hold slack over both corners at the cell's output, in ps
        if {[get_property $pin slack_min] < $::hold_margin_ps} {
            replace_cell $sta_inst [lindex [get_lib_cells */$old] 0]
            dict set refused $name 1
            continue
        }
        dict set swapped $name [list $old $twin]
        set progress 1
        break
    }
    if {!$progress} {
        puts [format "ECO Vt: no cell left to swap on the worst path (%s ps)" [ps [worst_setup]]]
        break
    }
}
set setup_after [worst_setup]
set hold_after [worst_hold]
puts [format "ECO Vt: %d cells swapped to SLVT in %d passes, %d refused for hold; setup at SS %s ps,\
    hold at FF %s ps (was %s)" [dict size $swapped] $passes [dict size $refused] [ps $setup_after] \
    [ps $hold_after] [ps $hold_before]]
dict for {name pair} $swapped { puts "ECO Vt: $name [lindex $pair 0] -> [lindex $pair 1]" }
if {$setup_after < 0} {
    error [format "ECO Vt: setup still misses at SS by %s ps" [ps $setup_after]]
}
if {$hold_after < 0 && $hold_after < $hold_before} {
    error [format "ECO Vt: hold at FF went from %s to %s ps" [ps $hold_before] [ps $hold_after]]
}
report_stage $stage $report_dir/${stage}.txt
write_db $out_dir/$stage_output
record_run $stage [dict create swapped [dict size $swapped]]
