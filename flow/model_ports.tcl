# The block's figures at each port for the Liberty model of one corner (flow/timing_model.py), in an OpenSTA (sta)
# session: the netlist view mctf.v with the kit's and the SRAM macros' Liberty of the corner (MODEL_CORNER), the
# corner's SPEF and the corner's functional view SDC, whose port budgets are numbers, so that only the block's own
# delays change when the derates go (with no driving cell on the clock ports, flow/model_sdc.tcl).
#   inputs: setup and hold slack by data transition;
#   outputs: the latest and earliest arrival by transition of the worst path from a register, from a clock edge
#     at time 0 at the clock port with source latency 0 (the model's arcs start there).
# Each first with the SDC's derates, then again after unset_timing_derate. Writes MODEL_PORTS, tab-separated.
source [file dirname [info script]]/backend_settings.tcl
source [file dirname [info script]]/model_sdc.tcl
set corner $::env(MODEL_CORNER)
set view_dir $::env(VIEW_DIR)

suppress_msg 1212
foreach lib [corner_libs $corner_code($corner)] { read_liberty $lib }
read_verilog $view_dir/mctf.v
link_design mctf
read_model_sdc $view_dir/mctf_func_$corner.sdc $::env(MODEL_PORTS).sdc
read_spef $view_dir/mctf_$corner.spef
set_clock_latency -source 0 [all_clocks]

# An output with no hold check in this mode (scan_out of the cfg_clk chain) has no constrained earliest path, so
# its unconstrained one is taken.
proc output_arrival {port transition delay} {
    set path_end [find_timing_paths -from [all_clocks] -${transition}_to $port -path_delay $delay]
    if {![llength $path_end]} {
        set path_end [find_timing_paths -unconstrained -from [all_clocks] -${transition}_to $port -path_delay $delay]
    }
    if {![llength $path_end]} { return NA }
    return [get_property [lindex [get_property $path_end points] end] arrival]
}

proc port_figures {} {
    set figures {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$direction eq "input"} {
            lappend figures [list $name input \
                {*}[lmap property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
                    get_property $port $property }]]
        } elseif {$direction eq "output"} {
            lappend figures [list $name output \
                [output_arrival $port rise max] [output_arrival $port fall max] \
                [output_arrival $port rise min] [output_arrival $port fall min]]
        } else {
            error "port $name is neither input nor output"
        }
    }
    return $figures
}

set derated [port_figures]
unset_timing_derate
set nominal [port_figures]
set stream [open $::env(MODEL_PORTS).new w]
puts $stream "# port\tdirection\twith the derates: setup rise, setup fall, hold rise, hold fall slack (inputs) or\
    latest rise, latest fall, earliest rise, earliest fall arrival (outputs), in ps\twithout them: the same four"
foreach with $derated without $nominal {
    if {[lindex $with 0] ne [lindex $without 0]} { error "port lists differ: [lindex $with 0] [lindex $without 0]" }
    puts $stream [join [concat $with [lrange $without 2 end]] \t]
}
close $stream
file rename -force $::env(MODEL_PORTS).new $::env(MODEL_PORTS)
puts "model_ports: [llength $derated] ports of mctf at $corner"
