# Filler cells, supply connections, final database, DEF and netlist
set stage_input [expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "5_route.odb"}]
set ::clock_tree_built 1
source [file dirname [info script]]/backend_load.tcl

# The kit's DRC deck wants every row filled. Gaps beside SLVT cells take SLVT fillers, or the placer stops
# (DPL-0050 for the SLVTN implant).
lappend fill_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
filler_placement $fill_cells
check_placement -verbose
global_connect

# The database and DEF are written before any extraction, which drops the router's patches.
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog -remove_cells $fill_cells $out_dir/6_final.v
