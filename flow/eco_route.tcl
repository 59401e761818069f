# Detailed route after the timing ECO on the routed database
#
# On this block the router's ECO mode, which keeps the wires of untouched nets, stopped with DRT-1231 (a pin
# without an access point) on pins of nets that the ECO had not touched: run 5's record lists each case, the last
# in the third iteration after the first named pin's nets had been cleared. So this stage takes the wires off
# every signal net and routes the whole block again from the global route's guides, which the ECO sessions kept
# and renewed for the nets that they changed ('signoff help closing', ECOs: slack stayed within 7 ps there).
set stage_input $::env(ECO_INPUT)
set stage_output $::env(ECO_OUTPUT)
set ::clock_tree_built 1
source [file dirname [info script]]/backend_load.tcl
source [file dirname [info script]]/backend_report.tcl
set block [ord::get_db_block]
set stage [file rootname $stage_output]

# Nets that the repair sessions changed have no wires
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}

# A database that both repair sessions left unchanged keeps its route
if {$unrouted == 0} {
    puts "ECO: the repair sessions changed no net, so the routed database passes on unchanged"
    write_db $out_dir/$stage_output
    record_run $stage [dict create drc 0]
    exit
}

set destroyed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "ECO: $unrouted nets left without wires by the repair sessions, $destroyed routed nets cleared"

detailed_route -output_drc $report_dir/${stage}_drc.rpt -drc_report_iter_step 5 -verbose 1

set violations 0
set handle [open $report_dir/${stage}_drc.rpt]
foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr violations }
}
close $handle
puts "ECO: detailed-route violations $violations"

# The database is written before extraction, which drops the router's patches
write_db $out_dir/$stage_output
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
set spef $out_dir/objects/${stage}_after.spef
write_spef $spef
foreach corner {slow fast} { read_spef -corner $corner $spef }
report_stage $stage $report_dir/$stage.txt
record_run $stage [dict create drc $violations]
