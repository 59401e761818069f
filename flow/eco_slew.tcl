# Electrical repair on the routed ECO's database, with parasitics extracted from that database
#
# The routed ECO (flow/eco.tcl) repairs slew and capacitance with the parasitics of the first route, and then
# every net is routed again from the guides, so a net's wires can come out longer than the ones that it was
# judged on. In run 12 the ECO found no violation, and after its route 22 pins of net5736 (a BUFx10 with 99
# loads) read up to 327.4 ps at the fast corner against 320 ps, which sign-off failed. This stage judges slew and
# capacitance at both corners on the routed result. If anything is over a Liberty limit it repairs the design
# without a margin, legalizes only the new and resized cells, takes the wires off their nets and routes those
# nets alone: the router keeps every other net's wires. A database without violations passes on unchanged. The
# session fails if the router leaves a marker or an unrouted net, or if extracted parasitics of the result still
# show a slew or capacitance violation at either corner.
set stage_input $::env(ECO_INPUT)
set stage_output $::env(ECO_OUTPUT)
set mode func
set ::clock_tree_built 1
source [file dirname [info script]]/backend_load.tcl
source [file dirname [info script]]/backend_report.tcl
set block [ord::get_db_block]
set stage [file rootname $stage_output]
foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_SPEF) }
report_stage "$stage before" $report_dir/${stage}_before.txt
# Scan enable is left free, as in the other repair stages, so that its net is judged and repaired too: the shift
# mode drives it
free_scan_enable

set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
puts "ECO slew: $slew_violations slew and $cap_violations capacitance violations with extracted parasitics"
if {$slew_violations == 0 && $cap_violations == 0} {
    puts "ECO slew: nothing to mend, so the routed database passes on unchanged"
    write_db $out_dir/$stage_output
    record_run $stage [dict create repaired 0 drc 0]
    exit
}
report_check_types -max_slew -max_capacitance -violators

# Cells as routed
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
repair_design
puts "ECO slew: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance\
    violations after electrical repair (new nets without parasitics)"

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Nets of new, resized and moved cells lose their wires and get new guides
set touched {}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    lappend changed $inst
    puts "ECO slew: cell $name [lindex $now 0]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO slew: [llength $changed] cells changed, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/${stage}_congestion.rpt

# The router routes the nets without wires and keeps the others
detailed_route -output_drc $report_dir/${stage}_drc.rpt -drc_report_iter_step 5 -verbose 1
set violations 0
set handle [open $report_dir/${stage}_drc.rpt]
foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr violations }
}
close $handle
puts "ECO slew: detailed-route violations $violations"

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts "ECO slew: $unrouted nets without wires"
if {$violations > 0 || $unrouted > 0} {
    error "ECO slew: the route left $violations violations and $unrouted nets without wires"
}

# The database is written before extraction, which drops the router's patches, under a temporary name: it takes
# the stage's name only once the routed result has no slew or capacitance violation at either corner.
write_db $out_dir/$stage_output.new
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
set spef $out_dir/objects/${stage}_after.spef
write_spef $spef
foreach corner {slow fast} { read_spef -corner $corner $spef }
set slew_after [sta::max_slew_violation_count]
set cap_after [sta::max_capacitance_violation_count]
puts "ECO slew: $slew_after slew and $cap_after capacitance violations after the route"
report_stage $stage $report_dir/$stage.txt
if {$slew_after > 0 || $cap_after > 0} {
    report_check_types -max_slew -max_capacitance -violators
    error "ECO slew: $slew_after slew and $cap_after capacitance violations remain after the route"
}
file rename -force $out_dir/$stage_output.new $out_dir/$stage_output
record_run $stage [dict create repaired [llength $changed] drc $violations]
