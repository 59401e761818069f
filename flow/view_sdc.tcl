# Stand-alone hand-off SDC of one mode at one corner, from the project's SDC, on the final database with the
# corner's extracted parasitics (run by make views; VIEW_MODE, VIEW_CORNER, VIEW_SOURCE_SDC, VIEW_OUTPUT).
#
# The source SDC is evaluated here statement by statement, as read_sdc would, with the clock tree built. Every SDC
# command that it runs is recorded with its evaluated arguments. The view keeps the source's comments and writes
# each statement that is already plain SDC as it stands; a statement with variables, loops, helper procs or a
# -reference_pin is written as the plain commands that it ran, with names for objects and numbers for delays.
# A port delay with -reference_pin counts from the clock's arrival at that pin; here it becomes a number from the
# clock edge at the block's clock port: + the pin's clock latency for an input delay, - it for an output delay,
# the late latency for -max and the early one for -min, as OpenSTA resolves it. Helpers (source, proc, set) leave
# no trace but a comment.
source [file dirname [info script]]/backend_settings.tcl
set out_dir $::env(FLOW_OUT)
set view_dir $::env(VIEW_DIR)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set source_sdc $::env(VIEW_SOURCE_SDC)
set output $::env(VIEW_OUTPUT)
set database $out_dir/6_final.odb
set spef $view_dir/mctf_$corner.spef

# Only this corner's Liberty, as for the Liberty view
source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libs $corner_code($corner)] { read_liberty $lib }
read_db $database
read_spef $spef
set ::clock_tree_built 1

namespace eval view_sdc {
    # Commands that set constraints; queries (get_*, all_*) are not recorded
    variable recorded {
        create_clock create_generated_clock group_path set_clock_gating_check set_clock_groups set_clock_latency
        set_clock_sense set_clock_transition set_clock_uncertainty set_data_check set_disable_timing set_drive
        set_driving_cell set_false_path set_fanout_load set_ideal_latency set_ideal_network set_ideal_transition
        set_input_delay set_input_transition set_load set_logic_dc set_logic_one set_logic_zero set_max_area
        set_max_capacitance set_max_delay set_max_fanout set_max_time_borrow set_max_transition set_min_capacitance
        set_min_delay set_min_pulse_width set_multicycle_path set_operating_conditions set_output_delay
        set_port_fanout_number set_propagated_clock set_resistance set_sense set_case_analysis set_timing_derate
        set_units set_wire_load_min_block_size set_wire_load_mode set_wire_load_model set_wire_load_selection_group
        set_max_dynamic_power set_max_leakage_power unset_case_analysis unset_clock_latency unset_clock_transition
        unset_clock_uncertainty unset_data_check unset_disable_timing unset_input_delay unset_output_delay
        unset_path_exceptions unset_propagated_clock unset_timing_derate delete_clock delete_generated_clock
        current_design set_hierarchy_separator
    }
    variable queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins all_inputs
        all_outputs all_clocks all_registers}
    variable depth 0
    variable statement -1
    variable calls {}
    # Latencies used, for the header: {clock pin edge} -> {max late min early}
    variable latencies {}
    # Output ports whose delay lost a reference pin: port -> {max|min {clock latency}}
    variable output_latency {}

    proc install {} {
        variable recorded
        foreach cmd $recorded {
            if {[info commands ::$cmd] eq ""} continue
            rename ::$cmd ::view_sdc::real_$cmd
            # No {*} in this body: OpenSTA reads the frames' command text as lists (sdc_file_line)
            proc ::$cmd {args} [string map [list CMD $cmd] {
                if {$::view_sdc::depth == 0} {
                    lappend ::view_sdc::calls [list $::view_sdc::statement CMD [::view_sdc::names $args]]
                }
                incr ::view_sdc::depth
                try {
                    return [uplevel 1 [linsert $args 0 ::view_sdc::real_CMD]]
                } finally {
                    incr ::view_sdc::depth -1
                }
            }]
        }
    }

    # An argument list with each object list turned into {objects TYPE NAMES OBJECTS}
    proc names {arguments} {
        set named {}
        foreach argument $arguments {
            if {[catch {llength $argument} count] || $count == 0 || ![all_objects $argument]} {
                lappend named [list literal $argument]
                continue
            }
            set by_type {}
            foreach object $argument {
                regexp {_p_(\w+)$} $object -> type
                dict lappend by_type $type [object_name $type $object]
            }
            lappend named [list objects $by_type $argument]
        }
        return $named
    }

    proc all_objects {words} {
        foreach word $words { if {![regexp {^_[0-9a-f]+_p_\w+$} $word]} { return 0 } }
        return 1
    }

    proc object_name {type object} {
        switch $type {
            Clock { return [sta::get_name $object] }
            LibertyCell { return [list [[$object liberty_library] name] [sta::get_name $object]] }
            LibertyPort { return [sta::get_full_name $object] }
            default { return [sta::get_full_name $object] }
        }
    }

    # Port names, whole buses as BUS[*]
    proc port_patterns {names} {
        set width {}
        foreach port [get_ports *] {
            if {[regexp {^(.*)\[\d+\]$} [sta::get_full_name $port] -> bus]} { dict incr width $bus }
        }
        set taken {}
        foreach name $names { if {[regexp {^(.*)\[\d+\]$} $name -> bus]} { dict incr taken $bus } }
        set patterns {}
        foreach name $names {
            if {[regexp {^(.*)\[\d+\]$} $name -> bus] && [dict get $taken $bus] == [dict get $width $bus]} {
                set name "$bus\[*\]"
            }
            if {$name ni $patterns} { lappend patterns $name }
        }
        return $patterns
    }

    # Names as one Tcl word: bare if plain, else in braces (object names have no spaces or braces)
    proc name_word {names} {
        if {[llength $names] == 1 && [regexp {^[\w.*/-]+$} [lindex $names 0]]} { return [lindex $names 0] }
        foreach name $names { if {[regexp {[\s{}\\]} $name]} { return [list $names] } }
        return "{[join $names]}"
    }

    proc query {type names} {
        switch $type {
            Port { return "\[get_ports [name_word [port_patterns $names]]\]" }
            Pin { return "\[get_pins [name_word $names]\]" }
            Instance { return "\[get_cells [name_word $names]\]" }
            Net { return "\[get_nets [name_word $names]\]" }
            Clock { return "\[get_clocks [name_word $names]\]" }
            LibertyCell {
                # By cell name in any library, as long as that names the same cells at this corner
                set patterns {}
                foreach pair $names {
                    lassign $pair library cell
                    set pattern [expr {[llength [get_lib_cells -quiet */$cell]] == 1 ? "*/$cell" : "$library/$cell"}]
                    if {$pattern ni $patterns} { lappend patterns $pattern }
                }
                return "\[get_lib_cells [name_word $patterns]\]"
            }
            LibertyPort { return "\[get_lib_pins [name_word $names]\]" }
            default { error "view_sdc: no query for $type objects" }
        }
    }

    proc word {argument} {
        lassign $argument kind value
        if {$kind eq "literal"} { return [list $value] }
        set words {}
        dict for {type names} $value { lappend words [query $type $names] }
        return [expr {[llength $words] == 1 ? [lindex $words 0] : "\[list [join $words]\]"}]
    }

    proc number {value} {
        set text [format %.3f $value]
        if {[string first . $text] >= 0} { regsub {\.?0+$} $text {} text }
        if {$text eq "-0"} { return 0 }
        return $text
    }

    # The latency of CLOCK's edge at PIN (rise or fall at the clock source), late for max and early for min
    proc latency {pin clock_name edge side} {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [sta::get_name [lindex $clocks 0]] ne $clock_name} {
            error "view_sdc: reference pin [sta::get_full_name $pin] is reached by [llength $clocks] clocks, not by $clock_name alone"
        }
        set clock [lindex $clocks 0]
        set edge_time [sta::time_sta_ui [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
        set time [expr {[get_property $pin arrival_${side}_$edge] - $edge_time}]
        set key [list $clock_name [sta::get_full_name $pin] $edge]
        dict set ::view_sdc::latencies $key $side $time
        return $time
    }

    # A port delay with -reference_pin as plain port delays: {lines comment}
    proc resolve_port_delay {cmd arguments} {
        set keys {-clock -reference_pin}
        set flags {-rise -fall -max -min -clock_fall -add_delay -network_latency_included -source_latency_included}
        set options {}
        set present {}
        set positional {}
        for {set i 0} {$i < [llength $arguments]} {incr i} {
            set argument [lindex $arguments $i]
            lassign $argument kind value
            if {$kind eq "literal" && $value in $keys} {
                incr i
                dict set options $value [lindex $arguments $i]
            } elseif {$kind eq "literal" && $value in $flags} {
                lappend present $value
            } else {
                lappend positional $argument
            }
        }
        if {[llength $positional] != 2} { error "view_sdc: can't read $cmd [join [lmap a $arguments {word $a}]]" }
        lassign $positional delay ports
        set delay [lindex $delay 1]
        lassign [dict get $options -reference_pin] kind objects pins
        set clock_word [dict get $options -clock]
        lassign $clock_word kind clock_name
        if {$kind eq "objects"} { set clock_name [lindex [dict get $clock_name Clock] 0] }
        if {[llength $pins] != 1} { error "view_sdc: $cmd with [llength $pins] reference pins" }
        set edge [expr {"-clock_fall" in $present ? "fall" : "rise"}]
        set sides {}
        foreach side {max min} { if {"-$side" in $present} { lappend sides $side } }
        if {![llength $sides]} { set sides {max min} }
        set sign [expr {$cmd eq "set_input_delay" ? 1 : -1}]
        set lines {}
        set notes {}
        foreach side $sides {
            set time [latency $pins $clock_name $edge $side]
            set value [expr {$delay + $sign * $time}]
            set words [list $cmd -clock $clock_name]
            foreach flag $present { if {$flag ni {-max -min}} { lappend words $flag } }
            lappend words -$side [number $value] [word $ports]
            lappend lines [join $words]
            lappend notes "-$side $delay [expr {$sign > 0 ? "+" : "-"}] [number $time]"
            if {$cmd eq "set_output_delay"} {
                foreach name [dict get [lindex $ports 1] Port] {
                    dict set ::view_sdc::output_latency $name $side [list $clock_name $time]
                }
            }
        }
        return [list $lines "[join $notes {, }] ($clock_name $edge latency at [sta::get_full_name $pins], [join $sides /])"]
    }

    # A path delay with -ignore_clock_latency leaves out a reference pin's latency from the output delay at the
    # end of its paths (OpenSTA takes it for the capture clock's latency), which a number can't follow. For each
    # output port that such an exception reaches, the same exception narrowed to the port, D - latency, bounds
    # those paths as the source did: (D - L) - (delay - L) = D - delay. {lines note}
    proc compensate {call} {
        lassign $call statement cmd arguments
        if {$cmd ni {set_max_delay set_min_delay}} { return {} }
        set side [expr {$cmd eq "set_max_delay" ? "max" : "min"}]
        set from {}
        set to {}
        set through {}
        set present {}
        set positional {}
        for {set i 0} {$i < [llength $arguments]} {incr i} {
            lassign [lindex $arguments $i] kind value
            if {$kind eq "literal" && $value in {-from -to -through}} {
                incr i
                if {$value eq "-through"} { lappend through [lindex $arguments $i] } else { set [string range $value 1 end] [lindex $arguments $i] }
            } elseif {$kind eq "literal" && [regexp {^-(rise|fall)_(from|to|through)$} $value]} {
                incr i
                lappend present $value
            } elseif {$kind eq "literal" && [regexp {^-[a-z]} $value]} {
                lappend present $value
            } else {
                lappend positional [lindex $arguments $i]
            }
        }
        if {"-ignore_clock_latency" ni $present} { return {} }
        set candidates {}
        dict for {port sides} $::view_sdc::output_latency {
            if {![dict exists $sides $side]} continue
            lassign [dict get $sides $side] clock latency
            if {[llength $to]} {
                set targets [expr {[lindex $to 0] eq "objects" ? [lindex $to 1] : [dict create Port [lindex $to 1] Clock [lindex $to 1]]}]
                set by_port [expr {[dict exists $targets Port] && $port in [dict get $targets Port]}]
                set by_clock [expr {[dict exists $targets Clock] && $clock in [dict get $targets Clock]}]
                if {!$by_port && !$by_clock} continue
            }
            lappend candidates $port $latency
        }
        set groups {}
        foreach {port latency} $candidates {
            set query [list find_timing_paths -path_delay $side -to [get_ports $port]]
            if {[llength $from]} { lappend query -from [raw $from] }
            foreach word $through { lappend query -through [raw $word] }
            set ends [{*}$query]
            if {![llength $ends] || ![[lindex $ends 0] is_path_delay]} continue
            foreach flag $present {
                if {[regexp {_(from|to|through)$} $flag]} { error "view_sdc: $cmd $flag with output delays that lost a reference pin is not handled" }
            }
            dict lappend groups [number [expr {[lindex $positional 0 1] - $latency}]] $port
        }
        set lines {}
        set notes {}
        dict for {value ports} $groups {
            set words [list $cmd $value]
            foreach flag $present { lappend words $flag }
            if {[llength $from]} { lappend words -from [word $from] }
            foreach word $through { lappend words -through [word $word] }
            lappend words -to [query Port $ports]
            lappend lines [join $words]
            lappend notes "[join $ports] [lindex $positional 0 1] - [number [expr {[lindex $positional 0 1] - $value}]]"
        }
        if {![llength $lines]} { return {} }
        return [list $lines [join [list \
            "-ignore_clock_latency leaves the reference register's latency out of an output delay (OpenSTA takes it" \
            "for the capture clock's); a number can't be left out, so the same bound on the ports that it reaches," \
            "less that latency: [join $notes {; }]"] \n]]
    }

    # The objects or the names of an argument, as the command took it
    proc raw {argument} {
        return [expr {[lindex $argument 0] eq "objects" ? [lindex $argument 2] : [lindex $argument 1]}]
    }

    proc render {call} {
        lassign $call statement cmd arguments
        set has_reference 0
        foreach argument $arguments {
            if {[lindex $argument 0] eq "literal" && [lindex $argument 1] eq "-reference_pin"} { set has_reference 1 }
        }
        if {$has_reference && $cmd in {set_input_delay set_output_delay}} { return [resolve_port_delay $cmd $arguments] }
        if {$has_reference} { error "view_sdc: $cmd with -reference_pin is not resolved" }
        return [list [list [join [concat [list $cmd] [lmap argument $arguments {word $argument}]]]] ""]
    }

    # Plain SDC as written: one recorded command, literal words and query brackets only
    proc is_plain {text cmd} {
        variable queries
        regsub -all {\\\n} $text { } text
        regsub {;\s*#[^\n]*$} $text {} text
        set word {(?:-?[\w.*/]+|\{[^{}$\\]*\})}
        set query "\\\[\\s*(?:[join $queries |])(?:\\s+$word)*\\s*\\\]"
        return [regexp "^\\s*[string map {* \\*} $cmd](?:\\s+(?:$word|$query))*\\s*$" $text]
    }

    # Top-level statements of a Tcl file: {first_line text comment_lines}
    proc statements {file} {
        set stream [open $file]
        set found {}
        set comments {}
        set text ""
        set line_number 0
        while {[gets $stream line] >= 0} {
            incr line_number
            if {$text eq "" && [regexp {^\s*(#.*)?$} $line]} {
                lappend comments $line
                continue
            }
            if {$text eq ""} { set first $line_number }
            append text $line "\n"
            if {[info complete $text]} {
                lappend found [list $first [string trimright $text] $comments]
                set comments {}
                set text ""
            }
        }
        close $stream
        if {$text ne ""} { error "view_sdc: incomplete statement at the end of $file" }
        return [list $found $comments]
    }
}

# Evaluate the source SDC
view_sdc::install
lassign [view_sdc::statements $source_sdc] statements trailing
set previous_script [info script]
info script $source_sdc
for {set i 0} {$i < [llength $statements]} {incr i} {
    set view_sdc::statement $i
    lassign [lindex $statements $i] first text comments
    if {[catch {uplevel #0 $text} message]} {
        error "view_sdc: $source_sdc line $first: $message"
    }
}
info script $previous_script
set view_sdc::statement -1

# Clocks that the session propagates without a recorded command (a helper may do it through sta::)
set propagated {}
set recorded_propagation 0
foreach call $view_sdc::calls { if {[lindex $call 1] eq "set_propagated_clock"} { set recorded_propagation 1 } }
foreach clock [sta::all_clocks] { if {[$clock is_propagated]} { lappend propagated [sta::get_name $clock] } }

# Body of the view: every call rendered first, so that the latencies of the output ports are known
set rendered_calls [lmap call $view_sdc::calls { view_sdc::render $call }]
set compensations [lmap call $view_sdc::calls { view_sdc::compensate $call }]
set body {}
set resolved_count 0
for {set i 0} {$i < [llength $statements]} {incr i} {
    lassign [lindex $statements $i] first text comments
    set indices [lsearch -all -exact -index 0 $view_sdc::calls $i]
    foreach comment $comments { lappend body $comment }
    set first_line [lindex [split $text "\n"] 0]
    set more [expr {[string first "\n" $text] >= 0 ? " ..." : ""}]
    set cmd [lindex [regexp -inline {^\s*(\S+)} $text] 1]
    if {![llength $indices]} {
        lappend body "# ($source_sdc:$first, evaluated by the writer and nothing to write: [string trim $first_line]$more)"
        continue
    }
    set plain [expr {[llength $indices] == 1 && [lindex $view_sdc::calls [lindex $indices 0] 1] eq $cmd \
        && [lindex $rendered_calls [lindex $indices 0] 1] eq "" && [view_sdc::is_plain $text $cmd]}]
    if {$plain} {
        lappend body $text
    } else {
        lappend body "# $source_sdc:$first, [string trim $first_line]$more"
        foreach index $indices {
            lassign [lindex $rendered_calls $index] lines note
            if {$note ne ""} {
                foreach part [split $note \n] { lappend body "# $part" }
                incr resolved_count
            }
            foreach line $lines { lappend body $line }
        }
    }
    foreach index $indices {
        lassign [lindex $compensations $index] lines note
        if {![llength $lines]} continue
        foreach part [split $note \n] { lappend body "# $part" }
        foreach line $lines { lappend body $line }
    }
}
foreach comment $trailing { lappend body $comment }
if {[llength $propagated] && !$recorded_propagation} {
    lappend body "" "# The clock tree is built: clocks propagated" "set_propagated_clock \[get_clocks [view_sdc::name_word $propagated]\]"
}

# Header: where the view comes from and how the port budgets were resolved
proc md5 {file} { return [lindex [exec md5sum $file] 0] }
set commit unknown
catch { set commit [exec git rev-parse --short=12 HEAD] }
set source_state "as committed"
if {[catch {exec git diff --quiet HEAD -- $source_sdc}]} { set source_state "modified against that commit" }
set header [list \
    "# mctf hand-off SDC: $mode mode at the $corner corner ($corner_code($corner)), stand-alone, plain SDC with numbers" \
    "# Written by make (views) with flow/view_sdc.tcl from $source_sdc (md5 [md5 $source_sdc], checkout $commit, $source_state);" \
    "# do not edit, change the source SDC and run make views again." \
    "# Database $database (md5 [md5 $database]) with parasitics $spef (md5 [md5 $spef])," \
    "# the kit's $corner_code($corner) Liberty and the SRAM macros' typical Liberty." \
    "#" \
    "# Port budgets: every input and output delay is a number from the clock edge at the clock's port on this block" \
    "# (source latency 0), for clocks propagated through the block's own tree, as this file sets them. The source" \
    "# counts its budgets from a register clock pin (-reference_pin, picked near the mean latency of the clock's" \
    "# registers); the number here adds that pin's clock latency at this corner to an input delay and subtracts it" \
    "# from an output delay, the late latency for -max and the early one for -min (derates included), as OpenSTA" \
    "# does with the reference pin. With the block's netlist and this corner's SPEF the file times exactly as the" \
    "# source SDC does (make check-view-sdc compares them). With the Liberty model mctf_$corner.lib, whose arcs" \
    "# already hold the block's clock latency, the numbers count from the clock's arrival at mctf's clock pin," \
    "# with ideal or propagated clocks at the top. The latencies differ by corner, so each corner has its file." \
    "#" \
    "# Clock latencies at $corner_code($corner) (ps), from the clock edge at the port:"]
dict for {key sides} $view_sdc::latencies {
    lassign $key clock pin edge
    set line "#   $clock ($edge) at $pin:"
    foreach side {max min} { if {[dict exists $sides $side]} { append line " [expr {$side eq "max" ? "late" : "early"}] [view_sdc::number [dict get $sides $side]]" } }
    if {[info commands ::mean_clock_arrival] ne "" && ![catch {mean_clock_arrival $clock} mean]} {
        append line "; mean of the $clock registers [view_sdc::number $mean]"
    }
    lappend header $line
}
if {![dict size $view_sdc::latencies]} { lappend header "#   none: the source SDC has no port delay with a reference pin" }
lappend header ""

set stream [open $output.tmp w]
puts $stream [join [concat $header $body] "\n"]
close $stream
file rename -force $output.tmp $output
puts "view_sdc: wrote $output, $resolved_count port delay commands resolved from reference pins"
