# Stage reports of the back-end: slack by corner, clock tree, port registers and area
set stage_figures {}

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

# Worst and total slack of each corner, setup and hold
proc report_slack {handle} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        foreach {side label} {max setup min hold} {
            set worst [sta::worst_slack_scene $scene $side]
            set total [sta::total_negative_slack_scene_cmd $scene $side]
            puts $handle [format "%-5s %-5s WNS %8.1f ps  TNS %10.1f ps" $corner $label \
                [ps $worst] [ps $total]]
            dict set ::stage_figures ${corner}_${label}_wns [ps $worst]
            dict set ::stage_figures ${corner}_${label}_tns [ps $total]
        }
    }
}

# Largest slew at the registers' clock pins and at any pin of a clock network, over both corners
proc report_clock_slew {handle} {
    set sinks {}
    foreach pin [sta::all_registers -clock_pins] { dict set sinks [get_full_name $pin] 1 }
    set worst {sink 0.0 network 0.0}
    set where {sink "" network ""}
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin]} continue
        set slew [get_property $pin slew_max]
        set name [get_full_name $pin]
        set kinds network
        if {[dict exists $sinks $name]} { lappend kinds sink }
        foreach kind $kinds {
            if {$slew > [dict get $worst $kind]} {
                dict set worst $kind $slew
                dict set where $kind $name
            }
        }
    }
    puts $handle [format "largest slew at a register clock pin %.1f ps (%s), in the clock network %.1f ps (%s)" \
        [dict get $worst sink] [dict get $where sink] [dict get $worst network] [dict get $where network]]
    dict set ::stage_figures clock_slew [format %.1f [dict get $worst sink]]
    dict set ::stage_figures clock_network_slew [format %.1f [dict get $worst network]]
}

# Registers on port paths, as a dict of instance names. Scan enable and test mode are constants in both modes.
proc port_register_names {} {
    set data_inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {clk cfg_clk scan_en test_mode}} { lappend data_inputs $port }
    }
    set port_registers {}
    foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
        dict set port_registers [get_full_name [$pin instance]] 1
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
        set inst [$pin instance]
        if {$inst ne "NULL"} { dict set port_registers [get_full_name $inst] 1 }
    }
    return $port_registers
}

# Latency of each register against its clock's mean, over all registers and over those on port paths
proc report_clock_arrival {handle} {
    set port_registers [port_register_names]
    foreach clock {clk cfg_clk} {
        lassign [::clock_arrival::measure $clock] name pins means
        if {![dict size $means]} {
            puts $handle "$clock: ideal"
            continue
        }
        dict for {corner mean} $means {
            set low 1.0
            set high -1.0
            set port_worst 0.0
            set port_pin ""
            set count 0
            dict for {pin corners} $pins {
                if {![dict exists $corners $corner]} continue
                set time [dict get $corners $corner]
                set low [expr {min($low, $time)}]
                set high [expr {max($high, $time)}]
                set name [get_full_name [$pin instance]]
                if {[dict exists $port_registers $name]} {
                    incr count
                    if {abs($time - $mean) > $port_worst} {
                        set port_worst [expr {abs($time - $mean)}]
                        set port_pin $name
                    }
                }
            }
            puts $handle [format "%-7s %-4s latency mean %6.1f ps, min %6.1f, max %6.1f, spread %5.1f ps" \
                $clock $corner [ps $mean] [ps $low] [ps $high] [ps [expr {$high - $low}]]]
            dict set ::stage_figures ${clock}_${corner}_spread [ps [expr {$high - $low}]]
            dict set ::stage_figures ${clock}_${corner}_port_skew [ps $port_worst]
            puts $handle [format "%-7s %-4s %d port registers, farthest %.1f ps from the mean (%s)" \
                $clock $corner $count [ps $port_worst] $port_pin]
        }
    }
}

# Cell area and utilization, without fill
proc report_area {handle} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    set fill_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master isFiller]} {
            set fill_area [expr {$fill_area + $area}]
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    dict set ::stage_figures cells $cells
    dict set ::stage_figures cell_area [format %.1f $cell_area]
    dict set ::stage_figures utilization [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    puts $handle [format "cells %d, cell area %.1f um2, macros %.1f um2, fill %.1f um2, utilization %.1f%%" \
        $cells $cell_area $macro_area $fill_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

proc report_stage {stage file} {
    set handle [open $file w]
    puts $handle "$stage, mode $::mode"
    report_slack $handle
    report_clock_slew $handle
    report_clock_arrival $handle
    report_area $handle
    close $handle
    puts [exec cat $file]
}

# One line for each run in runs.txt, which the placement stages write too
proc record_run {stage {extra {}}} {
    set figures [dict merge $::stage_figures $extra]
    set line [format "%s  %-18s mode %s" [clock format [clock seconds] -format "%Y-%m-%d %H:%M" -gmt 1] $stage $::mode]
    foreach key {slow_setup_wns slow_setup_tns fast_hold_wns fast_hold_tns slow_hold_wns fast_setup_wns
            clk_slow_spread clk_slow_port_skew clock_slew utilization cell_area overflow drc} {
        if {[dict exists $figures $key]} { append line "  $key [dict get $figures $key]" }
    }
    set handle [open $::out_dir/runs.txt a]
    puts $handle $line
    close $handle
}
