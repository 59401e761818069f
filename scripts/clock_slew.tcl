# Slew at every pin of the clock network of mctf in one mode at one corner, or a routed database's parasitics
source flow/backend_settings.tcl
read_db $::env(SLEW_ODB)

# Extraction
if {$::env(SLEW_STEP) eq "extract"} {
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} { incr routed }
    }
    if {$routed == 0} {
        puts "ERROR: $::env(SLEW_ODB) has no routed wires to extract from"
        exit 1
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    file delete -force [[ord::get_db_block] getName].totCap
    write_spef $::env(SLEW_SPEF)
    exit
}

# One corner only, so no delay of another corner can leak into the slews
source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libs $::env(SLEW_CORNER)] { read_liberty $lib }
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
read_spef $::env(SLEW_SPEF)

# Limits as the session holds them
write_sdc -no_timestamp $::env(SLEW_TABLE).sdc

# Drivers without parasitics
sta::redirect_file_begin $::env(SLEW_TABLE).annotation
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
set unannotated {}
set handle [open $::env(SLEW_TABLE).annotation]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} { dict set unannotated $name 1 }
}
close $handle

# Walk from each clock's sources through wires and combinational arcs. Register, latch and SRAM clock pins end
# the walk, since only their clock-to-output and check arcs leave them.
set clocks {}
set pins {}
set sinks {}
foreach clock [all_clocks] {
    set clock_name [get_full_name $clock]
    set queue [$clock sources]
    foreach pin $queue {
        dict lappend clocks [get_full_name $pin] $clock_name
        dict set pins [get_full_name $pin] $pin
    }
    while {[llength $queue]} {
        set queue [lassign $queue pin]
        foreach vertex [$pin vertices] {
            set edges [$vertex out_edge_iterator]
            while {[$edges has_next]} {
                set edge [$edges next]
                set role [$edge role]
                if {$role in {"Reg Clk to Q" "Latch En to Q"}} { dict set sinks [get_full_name $pin] 1 }
                if {$role ni {wire combinational}} continue
                if {[$edge is_disabled_constant] || [$edge is_disabled_constraint] || [$edge is_disabled_loop]} continue
                set next [$edge to_pin]
                set next_name [get_full_name $next]
                if {[dict exists $clocks $next_name] && $clock_name in [dict get $clocks $next_name]} continue
                dict lappend clocks $next_name $clock_name
                dict set pins $next_name $next
                lappend queue $next
            }
            $edges finish
        }
    }
}

# The clock network as the timer sees it, to compare with the walk
set network 0
foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} { incr network }
}
foreach port [get_ports *] {
    if {[sta::is_clock [sta::get_port_pin $port]]} { incr network }
}

# One line for each pin: name, direction, instance, master, kind, clocks, rise and fall slew, annotation
set handle [open $::env(SLEW_TABLE) w]
dict for {name clock_names} $clocks {
    set pin [dict get $pins $name]
    if {[$pin is_top_level_port]} {
        set instance -
        set master port
        set kind port
    } else {
        set instance [get_full_name [$pin instance]]
        set master [get_property [$pin instance] ref_name]
        set kind cell
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            set kind macro
        } elseif {[dict exists $sinks $name]} {
            set kind sink
        }
    }
    set annotation -
    if {[$pin is_driver]} {
        if {[dict exists $unannotated $name]} {
            set annotation [expr {[$pin net] eq "NULL" ? "open" : "missing"}]
        } else {
            set annotation spef
        }
    }
    puts $handle [join [list pin $name [get_property $pin direction] $instance $master $kind [join $clock_names ,] \
        [get_property $pin slew_max_rise] [get_property $pin slew_max_fall] $annotation] \t]
}
puts $handle "network\t$network"
puts $handle "done"
close $handle
