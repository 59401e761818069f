# Session set-up of the placement stages: views, database, constraints and wire parasitics
source [file dirname [info script]]/settings.tcl
set out_dir $::env(FLOW_OUT)

source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_db $out_dir/$stage_input
read_sdc constraints/mctf_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use $dont_use_cells
