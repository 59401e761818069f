# One side of the hand-off SDC check (flow/check_view_sdc.py compares the two), at one corner:
#   CHECK_ROLE=view: a fresh OpenSTA (sta) session with the hand-off views alone, the netlist mctf.v linked as the
#     top with the kit's and the SRAM macros' Liberty of the corner, reads the view SDC between two markers, so
#     that every message of read_sdc can be found in the log; then the corner's SPEF view.
#   CHECK_ROLE=source: the project's SDC as sign-off reads it, in openroad on the final database with the corner's
#     SPEF and the clock tree built, so that each -reference_pin resolves as it does at sign-off.
# Either side writes what OpenSTA holds (write_sdc), the clock arrival at each reference pin, and every port's
# setup and hold slack: CHECK_OUT.sdc, CHECK_OUT.references, CHECK_OUT.slacks (fields separated by tabs).
source [file dirname [info script]]/backend_settings.tcl
set role $::env(CHECK_ROLE)
set corner $::env(CHECK_CORNER)
set sdc $::env(CHECK_SDC)
set out $::env(CHECK_OUT)
set view_dir $::env(VIEW_DIR)
set spef $view_dir/mctf_$corner.spef

proc read_constraints {sdc} {
    puts "@@check_view_sdc read_sdc begin $sdc"
    set failed [catch {read_sdc $sdc} message]
    if {$failed} { puts "@@check_view_sdc read_sdc error [string map {\n { }} $message]" }
    puts "@@check_view_sdc read_sdc end"
    return $failed
}

if {$role eq "view"} {
    suppress_msg 1212
    foreach lib [corner_libs $corner_code($corner)] { read_liberty $lib }
    read_verilog $view_dir/mctf.v
    link_design mctf
    read_constraints $sdc
    write_sdc -no_timestamp $out.sdc
    read_spef $spef
} else {
    source $platform_dir/liberty_suppressions.tcl
    foreach lib [corner_libs $corner_code($corner)] { read_liberty $lib }
    read_db $::env(FLOW_OUT)/6_final.odb
    read_spef $spef
    set ::clock_tree_built 1
    # The reference must read cleanly: the check compares with it
    if {[read_constraints $sdc]} { exit 1 }
    # A load set after the SPEF is timed wrongly until the SPEF is read again ('signoff help timing')
    read_spef $spef
    write_sdc -no_timestamp $out.sdc
}

# Clock arrival at every reference pin that write_sdc names: pin clock edge side time
set stream [open $out.sdc]
set written [read $stream]
close $stream
set stream [open $out.references w]
foreach name [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} $written]] {
    regexp {\{([^\}]*)\}} $name -> name
    set pin [get_pins $name]
    foreach clock [get_property $pin clocks] {
        foreach edge {rise fall} {
            foreach side {max min} {
                puts $stream [join [list $name [get_name $clock] $edge $side [get_property $pin arrival_${side}_$edge]] \t]
            }
        }
    }
}
close $stream

# Worst slack through every port, setup (max) and hold (min), rise and fall
set stream [open $out.slacks w]
foreach port [get_ports *] {
    set line [list [get_full_name $port] [get_property $port direction]]
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        lappend line [get_property $port $property]
    }
    puts $stream [join $line \t]
}
close $stream
puts "@@check_view_sdc done"
