# Detailed route of the nets that the timing ECO left without wires, on the routed database
#
# The router can stop with DRT-1231 (a pin without an access point) on a pin of a net that the ECO did not
# touch ('signoff help closing', ECOs). This session then takes the wires off every net of that pin's cell,
# adds the pin to the list in ECO_CLEAR and exits with code 3; the make rule runs it again, and each run clears
# the nets of every pin in the list before it routes. Any other error stops the stage.
set stage_input $::env(ECO_INPUT)
set stage_output $::env(ECO_OUTPUT)
set clear_file $::env(ECO_CLEAR)
set ::clock_tree_built 1
source [file dirname [info script]]/backend_load.tcl
source [file dirname [info script]]/backend_report.tcl
set block [ord::get_db_block]
set stage [file rootname $stage_output]

# Pins named by earlier runs of this stage
set pins {}
if {[file exists $clear_file]} {
    set handle [open $clear_file]
    foreach line [split [read $handle] \n] {
        if {[string trim $line] ne ""} { lappend pins [string trim $line] }
    }
    close $handle
}
set cleared 0
foreach pin $pins {
    set cut [string last / $pin]
    # The router prints the database's names, escapes included
    set inst_name [string range $pin 0 [expr {$cut - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "ECO: $pin named by the router has no cell $inst_name" }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "ECO: [llength $pins] pins named by the router, $cleared nets of their cells cleared"

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts "ECO: $unrouted nets without wires"
if {$unrouted == 0} { error "ECO: no net to route; the stage expects the repair sessions' output" }

set router_log $out_dir/logs/${stage}_router.log
if {[catch {tee -file $router_log [list detailed_route -output_drc $report_dir/${stage}_drc.rpt -verbose 1]} message]} {
    set handle [open $router_log]
    set text [read $handle]
    close $handle
    set named [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {[llength $named] == 0} { error "ECO: detailed_route stopped: $message" }
    set handle [open $clear_file a]
    foreach {all pin} $named {
        if {$pin in $pins} { error "ECO: $pin has no access point after its nets were cleared" }
        puts $handle $pin
        puts "ECO: DRT-1231 at $pin; its cell's nets are cleared in the next run"
    }
    close $handle
    exit 3
}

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
record_run $stage [dict create drc $violations cleared_pins [llength $pins]]
