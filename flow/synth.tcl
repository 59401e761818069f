# Synthesis of mctf to the asap7 LVT cells at the slow corner
yosys -import
package require json

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out_dir $::env(FLOW_OUT)
set design_file [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]

set handle [open $design_file]
set design [json::json2dict [read $handle]]
close $handle
set top [dict get $design top]

# Kit cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$slow_libs {*}$macro_libs

# RTL
set slang_args [list -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $top]
foreach master $macro_masters {
    lappend slang_args --blackboxed-module $master
}
if {[dict exists $design inc]} {
    foreach dir [dict get $design inc] { lappend slang_args -I$dir }
}
if {[dict exists $design defines] && [dict get $design defines] ne "null"} {
    foreach define [dict get $design defines] { lappend slang_args -D$define }
}
read_slang {*}$slang_args {*}[dict get $design files]
hierarchy -check -top $top

# Synchronizer flops stay plain and off the scan chains. Mark them while their modules are still apart.
foreach module $plain_flop_modules {
    setattr -set mctf_plain 1 "$module\$*/t:\$*ff*"
}

# Coarse synthesis, flattened
synth -flatten -booth -run :fine
opt -purge

# Fine synthesis without the kit's adder cells
synth -top $top -run fine:check -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# Flops keep the names of the registers they hold
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

set dont_use {}
foreach cell $dont_use_cells { lappend dont_use -dont_use $cell }
set lib_args {}
foreach lib $slow_libs { lappend lib_args -liberty $lib }

techmap -map $platform_dir/yoSys/cells_latch_L.v
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use
opt
setundef -zero

set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use -constr $constraints -D $synth_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$synth_buffer

check -assert -mapped
tee -q -o $out_dir/reports/1_synth_stat.txt stat {*}$lib_args

# Cell counts, and flop area at the scan flop's size
set stat [tee -q -s result.string stat -json {*}$lib_args]
set stat [json::json2dict [string range $stat [string first "\{" $stat] end]]
set counts [dict get $stat design num_cells_by_type]
set total 0
set buffers 0
set ties 0
set flops 0
set gates 0
set macros 0
foreach {type count} $counts {
    incr total $count
    if {[regexp {^(BUF|HB)} $type]} { incr buffers $count }
    if {[regexp {^TIE} $type]} { incr ties $count }
    if {[regexp {^DFF} $type]} { incr flops $count }
    if {[regexp {^ICG} $type]} { incr gates $count }
    if {$type in $macro_masters} { incr macros $count }
}
set report [open $out_dir/reports/1_synth_cells.txt w]
puts $report [format "%-34s %8d" "cells" $total]
puts $report [format "%-34s %8d" "buffers" $buffers]
puts $report [format "%-34s %8d" "tie cells" $ties]
puts $report [format "%-34s %8d" "cells without buffers and ties" [expr {$total - $buffers - $ties}]]
puts $report [format "%-34s %8d" "flops" $flops]
puts $report [format "%-34s %8d" "clock gates" $gates]
puts $report [format "%-34s %8d" "macros" $macros]
close $report
puts [exec cat $out_dir/reports/1_synth_cells.txt]

# Plain flops for the scan swap
set plain [open $out_dir/1_synth.plain_flops w]
foreach name [split [string trim [tee -q -s result.string select -list a:mctf_plain]] "\n"] {
    puts $plain [regsub "^$top/\\\\?" $name ""]
}
close $plain

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
