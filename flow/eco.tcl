# Timing ECO on the routed database in one mode: repair with extracted parasitics, and take the wires off the
# touched nets. Both modes leave scan_en free, as the repair stages before routing do. flow/eco_route.tcl then
# routes once for both modes: each detailed_route on this block takes about as long as the first one.
set stage_input $::env(ECO_INPUT)
set stage_output $::env(ECO_OUTPUT)
set mode $::env(ECO_MODE)
set ::clock_tree_built 1
source [file dirname [info script]]/backend_load.tcl
source [file dirname [info script]]/backend_report.tcl
set block [ord::get_db_block]
free_scan_enable
set stage [file rootname $stage_output]

foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_SPEF) }
report_stage "$stage before" $report_dir/${stage}_before.txt

set setup_worst [sta::worst_slack_scene [sta::find_scene slow] max]
set hold_worst [sta::worst_slack_scene [sta::find_scene fast] min]
set port_skew_worst 0.0
if {$mode eq "func"} {
    source [file dirname [info script]]/port_skew.tcl
    set port_registers [port_register_names]
    lassign [port_skew_worst clk $port_registers] port_skew_worst port_skew_register
    puts [format "ECO: port skew %.1f ps (%s), trim above %.1f ps" $port_skew_worst $port_skew_register \
        $port_skew_trigger_ps]
}
# Slew and capacitance over the Liberty limits with extracted parasitics. Run 8's sign-off found 35 pins over
# 320 ps at SS: one net of 106 loads (net7478, the A2 pins of AO21 cells) with its buffer about 25 um from them,
# which the global route's estimate had kept under the limit less its margin.
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
puts "ECO: $slew_violations slew and $cap_violations capacitance violations in $mode with extracted parasitics"
if {$setup_worst >= 0 && $hold_worst >= 0 && $port_skew_worst <= $port_skew_trigger_ps
        && $slew_violations == 0 && $cap_violations == 0} {
    puts "ECO: nothing to mend in $mode"
} else {
    # Cells as routed
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }

    # Repair
    # Buffer removal, pin swaps and cloning would change nets of cells that stay where they are, so they are left
    # out. Setup is mended by sizing and Vt alone: rebuffering builds its trees from the global routes, which on the
    # routed database stopped the first ECO (RSZ-0074, a route found to 1 of 4 pins). Shift has 10 ns, so only its
    # hold is repaired.
    global_route -start_incremental
    set trimmed {}
    if {$mode eq "func"} {
        set trimmed [trim_port_skew clk $port_registers $port_skew_trigger_ps $port_skew_target_ps \
            $port_skew_distance_um $port_skew_max_loads]
        lassign [port_skew_worst clk $port_registers] port_skew_worst port_skew_register
        puts [format "ECO: port skew %.1f ps (%s) after the trim" $port_skew_worst $port_skew_register]
        # Electrical repair first, so that setup repair times the buffers that it adds, against the Liberty
        # limits without the margins of the stages before routing: these parasitics are extracted. The new nets
        # have no parasitics until the ECO route, so setup repair times them by wire-load model. In run 9 the
        # 10% margin added 5 buffers on 7 nets: the BUFx24 in front of 86 of net7478's loads took them from
        # 340 ps to 186 ps after the route, and a BUFx16f on a net that met the limit (net6247, 70 loads) put
        # 35 ps into the path that missed setup by 0.13 ps at sign-off. Without the margin, the same database
        # gets one buffer, on net7478. The nets are the same in both modes, so the shift session leaves this to
        # the functional one.
        repair_design
        puts "ECO: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance\
            violations after electrical repair (new nets without parasitics)"
        set ::setup_margin_ps $::eco_setup_margin_ps
        repair_setup -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -skip_buffering -verbose
    }
    repair_hold -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose

    # Only new and resized cells move in legalization, so the nets of cells that repair left alone keep their wires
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
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set touched [$net getName] $net
        }
    }
    puts "ECO: [llength $changed] cells changed"
    foreach net $trimmed { dict set touched [$net getName] $net }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "ECO: [dict size $touched] nets to route again in $mode"
    global_route -end_incremental -congestion_report_file $report_dir/${stage}_congestion.rpt
}

# Nets left without wires, by this session or an earlier one
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts "ECO: $unrouted nets without wires"
write_db $out_dir/$stage_output
record_run $stage [dict create unrouted $unrouted]
