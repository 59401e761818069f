# Clock-net slew repair after the tree, sourced by the clock-tree stage
#
# The tree builder stops its H-tree at 15 sinks a branch and joins them by one net, so a branch that spans half
# the die ends in a star of 60 um or more (237 ps at clkbuf_leaf_7_clk_regs/A in run 6). Each clock net whose
# worst load slew at the slow corner is over the target gets a larger driver, or, where the driver is the largest
# buffer already, a copy of the driver on the same input net for the half of its loads farthest from it. The copy
# keeps those loads at the same depth of the tree: in run 7 a buffer after the driver (clkslew_28425, 41 ps at SS)
# made the registers behind it the latest of the block, and u_window.g_skid[1].enable_q_reg 48.7 ps from the mean
# against the port-skew limit of 47.05 ps. A clock gate at its largest size still gets a buffer after it, and so
# does every net at the global route: there a copy made in the database left the parasitics estimate inconsistent
# (EST-0104 at the repair_design after it, run 8's first start), while insert_buffer keeps it in step. The routed
# ECO's port-skew trim (flow/port_skew.tcl) then mends the port registers behind such buffers.

set ::clock_copy_count 0

proc clock_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc clock_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set pin [clock_pin $driver]
        if {$pin eq "NULL" || ![sta::is_clock $pin]} continue
        lappend nets $net
    }
    return $nets
}

# Worst excess of a load's slew at the slow corner over its target, and that slew. Register clock pins have
# their own target: sign-off holds them to 60 ps at the typical corner, and the leaf net into
# u_window.g_skid[0].skid_q[63]_reg read 78.2 ps there in run 7 while the nets were repaired against 78 ps.
proc load_excess {net target sink_target} {
    set excess -1e9
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [clock_pin $iterm]
        if {$pin eq "NULL"} continue
        set slew [get_property $pin slew_max]
        set master [[$iterm getInst] getMaster]
        set sink [expr {[$master isSequential] && ![$master isBlock] && \
            [lsearch -exact $::clock_repair_gates [$master getName]] < 0}]
        set limit [expr {$sink ? $sink_target : $target}]
        if {$slew - $limit > $excess} {
            set excess [expr {$slew - $limit}]
            set worst $slew
        }
    }
    return [list $excess $worst]
}

proc next_size {master sizes} {
    set index [lsearch -exact $sizes $master]
    if {$index < 0 || $index == [llength $sizes] - 1} { return "" }
    return [lindex $sizes [expr {$index + 1}]]
}

# With global-route parasitics the repair runs inside an incremental global route, which is closed and reopened
# so that new and resized nets have routes before they are timed
proc clock_parasitics {parasitics} {
    if {$parasitics eq "global_routing"} {
        global_route -end_incremental
        global_route -start_incremental
    }
    estimate_parasitics -$parasitics
}

proc repair_clock_slew {target_ps sink_target_ps {parasitics placement}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set resized 0
    set split 0
    for {set pass 0} {$pass < $::clock_repair_passes} {incr pass} {
        clock_parasitics $parasitics
        set over {}
        foreach net [clock_nets $block] {
            lassign [load_excess $net $target_ps $sink_target_ps] excess slew
            if {$excess > 0} { lappend over [list $net $slew] }
        }
        puts [format "clock slew repair, pass %d: %d clock nets over %.0f ps, or %.0f ps at a register" $pass \
            [llength $over] $target_ps $sink_target_ps]
        if {![llength $over]} break

        foreach entry $over {
            lassign $entry net slew
            set driver [$net getFirstOutput]
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            puts [format "  %s: %.1f ps at %d loads, driven by %s (%s)" [$net getName] $slew \
                [expr {[$net getITermCount] - 1}] [$inst getName] $master]
            set larger [next_size $master $::clock_repair_buffers]
            if {$larger eq ""} { set larger [next_size $master $::clock_repair_gates] }
            if {$larger ne ""} {
                replace_cell [$inst getName] $larger
                incr resized
                continue
            }

            # Split the loads across the longer side of their box and buffer the half away from the driver
            set loads {}
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set box [[$iterm getInst] getBBox]
                lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
            if {[llength $loads] < 2} continue
            set xs [lmap load $loads { lindex $load 1 }]
            set ys [lmap load $loads { lindex $load 2 }]
            set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
            set sorted [lsort -integer -index $axis $loads]
            set half [expr {[llength $sorted] / 2}]
            set low [lrange $sorted 0 [expr {$half - 1}]]
            set high [lrange $sorted $half end]
            set driver_box [$inst getBBox]
            set driver_at [expr {$axis == 1 ? ([$driver_box xMin] + [$driver_box xMax]) / 2 : \
                ([$driver_box yMin] + [$driver_box yMax]) / 2}]
            set low_mid [lindex [lindex $low [expr {[llength $low] / 2}]] $axis]
            set high_mid [lindex [lindex $high [expr {[llength $high] / 2}]] $axis]
            set far [expr {abs($high_mid - $driver_at) >= abs($low_mid - $driver_at) ? $high : $low}]
            set cx [expr {([tcl::mathop::+ {*}[lmap load $far { lindex $load 1 }]] / [llength $far]) / double($dbu)}]
            set cy [expr {([tcl::mathop::+ {*}[lmap load $far { lindex $load 2 }]] / [llength $far]) / double($dbu)}]
            if {$parasitics eq "placement" && [lsearch -exact $::clock_repair_buffers $master] >= 0} {
                # Numbered across the calls of a session and after copies that an earlier stage made
                while {[$block findInst clkcopy_$::clock_copy_count] ne "NULL"} { incr ::clock_copy_count }
                set name clkcopy_$::clock_copy_count
                set copy [odb::dbInst_create $block [$inst getMaster] $name]
                set copy_net [odb::dbNet_create $block ${name}_net]
                $copy_net setSigType CLOCK
                [$copy findITerm A] connect [[$inst findITerm A] getNet]
                [$copy findITerm Y] connect $copy_net
                foreach load $far {
                    set iterm [lindex $load 0]
                    $iterm disconnect
                    $iterm connect $copy_net
                }
                $copy setLocation [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]
                $copy setPlacementStatus PLACED
                incr split
                continue
            }
            set pins [lmap load $far { clock_pin [lindex $load 0] }]
            set name clkslew_$split
            set created [insert_buffer -buffer_cell $::clock_repair_split_buffer -net [get_nets [$net getName]] -load_pins $pins \
                -location [list $cx $cy] -buffer_name $name -net_name ${name}_net]
            set buffer [$block findInst $name]
            if {$buffer eq "NULL"} { set buffer [$block findInst [get_full_name $created]] }
            if {$buffer eq "NULL"} { error "clock slew repair: no buffer $name after insert_buffer ($created)" }
            [[$buffer findITerm Y] getNet] setSigType CLOCK
            incr split
        }
    }
    detailed_placement
    clock_parasitics $parasitics
    set left 0
    foreach net [clock_nets $block] { if {[lindex [load_excess $net $target_ps $sink_target_ps] 0] > 0} { incr left } }
    puts [format "clock slew repair: %d drivers resized, %d drivers copied or buffered, %d clock nets still over %.0f ps" \
        $resized $split $left $target_ps]
    return $left
}
