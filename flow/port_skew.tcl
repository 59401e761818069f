# Port-register skew trim on the routed database, sourced by the functional ECO
#
# Sign-off holds each register on a port path to 5% of the clk period (47.05 ps) from the mean clock arrival at
# SS, since the port budgets count from that mean. The tree is balanced with estimated clock wires, and the route
# moves the arrivals apart: in run 7 the farthest port register went from 40.3 ps at the global route to 48.7 ps
# routed. Here, with extracted parasitics, each port register farther than the trigger from the mean moves its
# clock pin to a nearby leaf net of the same branch (the same clock gate, or none) whose registers arrive within
# the target of the mean, or, where none is near, to the net into its own leaf buffer if that arrives within the
# target. An early register with neither gets a later clock instead: its leaf net's early port registers move
# behind a copy of the leaf's own buffer, placed among them. Timing repair follows, and the route after the ECO
# wires every changed net again.

# The clock gate that a clock net hangs under, or the clock port at its root
proc clock_branch {net} {
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "port [$net getName]" }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return [$inst getName] }
        set net [$input getNet]
    }
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Farthest distance of a port register's clock arrival from the mean at SS, in ps, with its register
proc port_skew_worst {clock port_registers} {
    lassign [::clock_arrival::measure $clock] name pins means
    set mean [dict get $means slow]
    set worst 0.0
    set where ""
    dict for {pin corners} $pins {
        if {![dict exists $corners slow]} continue
        set inst [get_full_name [$pin instance]]
        if {![dict exists $port_registers $inst]} continue
        set offset [expr {abs([dict get $corners slow] - $mean) * 1e12}]
        if {$offset > $worst} {
            set worst $offset
            set where $inst
        }
    }
    return [list $worst $where]
}

# Returns the nets whose loads changed
proc trim_port_skew {clock port_registers trigger_ps target_ps max_distance_um max_loads} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [::clock_arrival::measure $clock] name pins means
    set mean [dict get $means slow]

    # Leaf nets: the registers on each, their mean arrival, branch and driver
    set leaf_times {}
    set register_net {}
    dict for {pin corners} $pins {
        if {![dict exists $corners slow]} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set offset [expr {([dict get $corners slow] - $mean) * 1e12}]
        dict lappend leaf_times [$net getName] $offset
        dict set register_net [get_full_name [$pin instance]] [list $iterm $net $offset]
    }
    set leaves {}
    dict for {net_name offsets} $leaf_times {
        set net [$block findNet $net_name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        dict set leaves $net_name [list $net [clock_branch $net] [inst_centre [$driver getInst]] \
            [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] [llength $offsets]]
    }

    set changed {}
    set moved 0
    set early {}
    dict for {register entry} $register_net {
        lassign $entry iterm net offset
        if {![dict exists $port_registers $register] || abs($offset) <= $trigger_ps} continue
        set branch [clock_branch $net]
        lassign [inst_centre [$iterm getInst]] x y
        set best ""
        set best_distance [expr {$max_distance_um * $dbu}]
        dict for {leaf_name leaf} $leaves {
            lassign $leaf leaf_net leaf_branch centre leaf_offset loads
            if {$leaf_name eq [$net getName] || $leaf_branch ne $branch} continue
            if {abs($leaf_offset) > $target_ps || $loads >= $max_loads} continue
            set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
            if {$distance < $best_distance} {
                set best $leaf_name
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            # The net one level up, into the register's own leaf buffer: the same branch, one buffer earlier
            set driver [[$net getFirstOutput] getInst]
            set input [$driver findITerm A]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set arrival [::clock_arrival::at_vertex \
                    [lindex [[sta::find_pin "[$driver getName]/A"] vertices] 0] rise]
                set up_offset [expr {([dict get $arrival $clock slow] - $mean) * 1e12}]
                if {abs($up_offset) <= $target_ps} {
                    set up_net [$input getNet]
                    set best [$up_net getName]
                    set best_distance 0
                    if {![dict exists $leaves $best]} {
                        dict set leaves $best [list $up_net [clock_branch $up_net] [inst_centre $driver] $up_offset 0]
                    }
                }
            }
        }
        if {$best eq ""} {
            puts [format "port skew trim: %s at %+.1f ps, no leaf net of its branch (%s) within %.0f um" \
                $register $offset $branch $max_distance_um]
            if {$offset < 0} { dict lappend early [$net getName] $iterm }
            continue
        }
        lassign [dict get $leaves $best] leaf_net leaf_branch centre leaf_offset loads
        $iterm disconnect
        $iterm connect $leaf_net
        dict set leaves $best [list $leaf_net $leaf_branch $centre $leaf_offset [expr {$loads + 1}]]
        dict set changed [$net getName] $net
        dict set changed $best $leaf_net
        incr moved
        puts [format "port skew trim: %s at %+.1f ps moved from %s to %s (%+.1f ps, %.1f um)" $register $offset \
            [$net getName] $best $leaf_offset [expr {double($best_distance) / $dbu}]]
    }

    # Early registers left over: a copy of their leaf buffer in front of them
    set delayed 0
    dict for {net_name iterms} $early {
        set net [$block findNet $net_name]
        set leaf_buffer [[$net getFirstOutput] getInst]
        set sum_x 0
        set sum_y 0
        foreach iterm $iterms {
            lassign [inst_centre [$iterm getInst]] x y
            incr sum_x $x
            incr sum_y $y
        }
        set name port_skew_delay_$delayed
        set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
        set buffer_net [odb::dbNet_create $block ${name}_net]
        $buffer_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffer_net
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $buffer_net
        }
        $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
        $buffer setPlacementStatus PLACED
        dict set changed $net_name $net
        dict set changed ${name}_net $buffer_net
        incr delayed
        puts [format "port skew trim: %d early registers of %s behind %s (%s)" [llength $iterms] $net_name $name \
            [[$leaf_buffer getMaster] getName]]
    }
    puts "port skew trim: $moved registers moved, $delayed leaf buffers copied for early registers"
    return [dict values $changed]
}
