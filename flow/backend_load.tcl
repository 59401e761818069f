# Session set-up of the back-end stages: slow and fast corners, database, constraints and wire parasitics
source [file dirname [info script]]/backend_settings.tcl
set out_dir $::env(FLOW_OUT)
set report_dir $out_dir/reports
if {![info exists mode]} { set mode func }

source $platform_dir/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [corner_libs $corner_code($corner)] { read_liberty -corner $corner $lib }
}
read_db $out_dir/$stage_input
read_sdc constraints/mctf_$mode.sdc

source $platform_dir/setRC.tcl
# The platform's clock wire estimate (51 ohm/um) is far above the M5 that the tree is routed on.
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells $setup_vt_cells]

# The repair stages leave the scan enable free, so that its net is buffered and the shift paths get hold repair
# too. Its setup is left out there: the functional budget was written for a constant, and shift gives it 4 ns.
# Test mode stays held, or it would open paths from the reset ports through the synchronizer bypass that
# neither mode has. Reports keep the mode's case analysis, as sign-off does.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}

# Hold repair with the delay cells, which stay barred from every other repair
proc repair_hold {args} {
    set cells [get_lib_cells $::hold_delay_cells]
    unset_dont_use $cells
    repair_timing -hold -hold_margin $::hold_margin_ps {*}$args
    set_dont_use $cells
}

# Setup repair with the SLVT cells, which stay barred from every other repair. The general bars (the *xp* cells
# and the rest) hold for SLVT too.
proc repair_setup {args} {
    unset_dont_use [get_lib_cells $::setup_vt_cells]
    set_dont_use $::dont_use_cells
    repair_timing -setup -setup_margin $::setup_margin_ps {*}$args
    set_dont_use [get_lib_cells $::setup_vt_cells]
}
