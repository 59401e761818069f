# One side of the comparison of a corner's Liberty model with the block's own timing (flow/check_view_models.py),
# in an OpenSTA (sta) session of its own for the corner (MODEL_CORNER), with the corner's functional view SDC as
# flow/model_sdc.tcl reads it (no driving cell on the clock ports, whose sharp edge the models assume):
#   MODEL_ROLE=block: the netlist view mctf.v with the kit's and the SRAM macros' Liberty and the corner's SPEF;
#     picks the ports to compare (MODEL_PICK per kind and clock: those with the least setup slack and those with
#     the least hold slack) and looks for paths from an input to an output.
#   MODEL_ROLE=model: the Liberty views mctf_CORNER.lib (read -max) and mctf_CORNER_min.lib (read -min), one
#     instance in a wrapper whose ports have mctf's names (MODEL_WRAPPER), so that the same SDC applies as it
#     stands, with the cell's derates at 1.0 since its arcs hold the block's; the ports of MODEL_OUT_block.ports.
# Writes MODEL_OUT_ROLE.ports: port, kind, clock, worst setup and hold slack (rise, fall) and the worst path's far
# end; fields separated by tabs.
source [file dirname [info script]]/backend_settings.tcl
source [file dirname [info script]]/model_sdc.tcl
set role $::env(MODEL_ROLE)
set corner $::env(MODEL_CORNER)
set view_dir $::env(VIEW_DIR)
set out $::env(MODEL_OUT)
set sdc $view_dir/mctf_func_$corner.sdc

suppress_msg 1212
foreach lib [corner_libs $corner_code($corner)] { read_liberty $lib }
if {$role eq "block"} {
    read_verilog $view_dir/mctf.v
    link_design mctf
    read_model_sdc $sdc $out.$role.sdc
    read_spef $view_dir/mctf_$corner.spef
} else {
    # The late model for the maximum analysis and the early one for the minimum, as the integration notes ask
    read_liberty -max $view_dir/mctf_$corner.lib
    read_liberty -min $view_dir/mctf_${corner}_min.lib
    read_verilog $::env(MODEL_WRAPPER)
    link_design mctf_top
    read_model_sdc $sdc $out.$role.sdc
    # The model's arcs hold the block's derates already (flow/timing_model.py), so the SDC's derates stay off the
    # macro, as the integration notes ask of a top-level session
    set model_cells [get_lib_cells [list mctf_$corner/mctf mctf_${corner}_min/mctf]]
    if {[llength $model_cells] != 2} { error "the late and early models' cells: [llength $model_cells] found" }
    set_timing_derate -early 1.0 -cell_delay $model_cells
    set_timing_derate -late 1.0 -cell_delay $model_cells
}

proc slacks {port} {
    return [lmap property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} { get_property $port $property }]
}

# Not by expr ?:, which turns the string INF into the number Inf
proc least {values} {
    set finite [lsearch -all -inline -not -exact $values INF]
    if {![llength $finite]} { return INF }
    return [tcl::mathfunc::min {*}$finite]
}

# The far end of the worst path through a port, setup or hold
proc far_end {port kind side} {
    set option [expr {$kind eq "input" ? "-from" : "-to"}]
    set ends [find_timing_paths $option $port -path_delay $side]
    if {![llength $ends]} { return "-" }
    set path [[lindex $ends 0] path]
    # A path's pins run from its end back to its start, through the clock tree to the clock port
    set pins [$path pins]
    if {$kind eq "input"} { return [get_full_name [lindex $pins 0]] }
    foreach pin $pins { if {[get_property $pin is_register_clock]} { return [get_full_name $pin] } }
    return [get_full_name [lindex $pins end]]
}

# The clock at the port's far end: of the capturing register for an input, of the output delay for an output
proc port_clock {port} {
    set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
        set ends [find_timing_paths $option $port -path_delay $side]
        if {[llength $ends] && ![catch {get_name [[lindex $ends 0] target_clk]} name]} { return $name }
    }
    return "-"
}

if {$role eq "block"} {
    set pick $::env(MODEL_PICK)
    set clock_ports {}
    foreach clock [all_clocks] { foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] } }
    # Candidates: {kind clock setup hold port}
    set candidates {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$direction ni {input output} || $name in $clock_ports} continue
        set values [slacks $port]
        set setup [least [lrange $values 0 1]]
        set hold [least [lrange $values 2 3]]
        if {$setup eq "INF" && $hold eq "INF"} continue
        lappend candidates [list $direction [port_clock $port] $setup $hold $name]
    }
    set picked {}
    foreach kind {input output} {
        foreach clock [lsort -unique [lmap candidate $candidates { lindex $candidate 1 }]] {
            set group [lsearch -all -inline -exact -index 1 [lsearch -all -inline -exact -index 0 $candidates $kind] $clock]
            foreach index {2 3} {
                set finite [lsearch -all -inline -not -exact -index $index $group INF]
                foreach candidate [lrange [lsort -real -index $index $finite] 0 [expr {$pick - 1}]] {
                    if {[lindex $candidate 4] ni $picked} { lappend picked [lindex $candidate 4] }
                }
            }
        }
    }
    # Paths from an input straight to an output
    set through [find_timing_paths -from [all_inputs] -to [all_outputs] -path_delay min_max -unconstrained -group_path_count 5]
    set stream [open ${out}_block.through w]
    foreach end $through {
        set pins [[$end path] pins]
        puts $stream [join [list [get_full_name [lindex $pins end]] [get_full_name [lindex $pins 0]] [$end slack]] \t]
    }
    close $stream
} else {
    set stream [open ${out}_block.ports]
    set picked [lmap line [split [string trim [read $stream]] \n] { lindex [split $line \t] 0 }]
    close $stream
}

set stream [open ${out}_$role.ports w]
foreach name $picked {
    set port [get_ports $name]
    set kind [get_property $port direction]
    puts $stream [join [concat [list $name $kind [port_clock $port]] [slacks $port] \
        [list [far_end $port $kind max] [far_end $port $kind min]]] \t]
}
close $stream
puts "@@check_view_models done"
