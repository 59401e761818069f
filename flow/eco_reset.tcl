# Reset-port delay cells after the routed ECO, swapped in place
#
# The shift-mode session of the ECO mends hold from the reset ports into the first stages of the reset
# synchronizers with delay cells, but it cannot see the functional mode's bound on the same wires
# (set_max_delay 941 from rst_n and cfg_rst_n in constraints/mctf_func.sdc). In run 6 its two HB4xp67 cells took
# 81 to 84 ps at SS and broke that bound by up to 54 ps, while shift hold had been short by 12 ps at most. Each
# becomes a BUFx4 of the same size and Vt, whose pins hold the routed vias, so no wire changes:
#   hold13035 (cfg_rst_n)  the vias sit on the A bar at (27, 153) nm and on the Y top arm at (333, 225) nm, which
#                          both masters draw.
#   hold13038 (rst_n)      the A via sits at (27, 81) nm, on both masters' A bar. The Y via's cut spans x = 342 to
#                          360 nm on HB4xp67's bar (342 to 360); BUFx4's bar spans 339 to 357, so the via's own
#                          M1 carries the last 3 nm. The flow's KLayout deck, run on a 4 x 2 um clip around the
#                          two cells, gave the same markers (those of the clip's cut edges) with either master.
# A slower choice on rst_n (HB4xp67 in SLVT and the next buffer in SLVT, the same metal) measured +0.2 ps in the
# flow and -1.6 ps in sign-off. The flow's sessions of both modes measured these swaps before the stage was
# written (runs/run6_eco_full_route.rst); the stage report below and sign-off measure them again. The stage
# stops if a cell is not the master that the table was made for.
set swaps {
    hold13035 HB4xp67_ASAP7_75t_L BUFx4_ASAP7_75t_L
    hold13038 HB4xp67_ASAP7_75t_L BUFx4_ASAP7_75t_L
}
set stage_input $::env(ECO_INPUT)
set stage_output $::env(ECO_OUTPUT)
set ::clock_tree_built 1
source [file dirname [info script]]/backend_load.tcl
source [file dirname [info script]]/backend_report.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set stage [file rootname $stage_output]

set swapped 0
foreach {name from to} $swaps {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "ECO: no cell $name" }
    set master [$inst getMaster]
    if {[$master getName] ne $from} { error "ECO: $name is [$master getName], not $from" }
    set buffer [$db findMaster $to]
    if {$buffer eq "NULL"} { error "ECO: no master $to" }
    if {[$buffer getWidth] != [$master getWidth] || [$buffer getHeight] != [$master getHeight]} {
        error "ECO: $to does not fit the place of $name ($from)"
    }
    if {![$inst swapMaster $buffer]} { error "ECO: swapMaster failed on $name" }
    puts "ECO: $name, $from to $to"
    incr swapped
}

write_db $out_dir/$stage_output
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
set spef $out_dir/objects/${stage}.spef
write_spef $spef
foreach corner {slow fast} { read_spef -corner $corner $spef }
report_stage $stage $report_dir/$stage.txt
record_run $stage [dict create swapped $swapped]
