# Core size, rows and tracks
source [file dirname [info script]]/settings.tcl
set out_dir $::env(FLOW_OUT)

read_lef $tech_lef
read_lef $cell_lef
read_lef $slvt_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_verilog $out_dir/1_synth.v
link_design mctf

# Cell area with every flop at its scan twin's size
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set flop_area 0.0
set scan_area 0.0
set flops 0
set cells 0
array set macro_count {}
array set macro_size {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set name [$master getName]
    if {[$master isBlock]} {
        incr macro_count($name)
        set macro_size($name) [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
        continue
    }
    incr cells
    if {[regsub {^DFFHQN} $name SDFH twin]} {
        set scan_master [[ord::get_db] findMaster $twin]
        incr flops
        set flop_area [expr {$flop_area + $area}]
        set area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
        set scan_area [expr {$scan_area + $area}]
    }
    set cell_area [expr {$cell_area + $area}]
}

set macro_area 0.0
set lines {}
foreach name [lsort [array names macro_count]] {
    lassign $macro_size($name) width height
    set area [expr {$macro_count($name) * $width * $height}]
    set macro_area [expr {$macro_area + $area}]
    lappend lines [format "  %d x %s, %.2f x %.2f um: %.1f um2" $macro_count($name) $name $width $height $area]
}

set row_height 0.27
set site_width 0.054
set needed [expr {($cell_area + $macro_area) / $core_utilization}]
set height_exact [expr {sqrt($needed / $core_aspect)}]
set core_height [expr {round($height_exact / $row_height) * $row_height}]
set core_width [expr {round($core_aspect * $core_height / $site_width) * $site_width}]
set core_area [expr {$core_width * $core_height}]

lappend report "Core sizing"
lappend report [format "  standard cells: %d, %.1f um2 as synthesized" $cells [expr {$cell_area - $scan_area + $flop_area}]]
lappend report [format "  flops: %d, %.1f um2 as DFFHQN, %.1f um2 as SDFH (+%.1f um2)" $flops $flop_area $scan_area \
    [expr {$scan_area - $flop_area}]]
lappend report [format "  standard cells with scan flops: %.1f um2" $cell_area]
lappend report "  macros:"
lappend report {*}$lines
lappend report [format "  macros in all: %.1f um2" $macro_area]
lappend report [format "  core area needed: (%.1f + %.1f) / %.2f = %.1f um2" $cell_area $macro_area $core_utilization $needed]
lappend report [format "  height at %.1f:1: sqrt(%.1f / %.1f) = %.2f um, rounded to %d rows: %.2f um" \
    $core_aspect $needed $core_aspect $height_exact [expr {round($core_height / $row_height)}] $core_height]
lappend report [format "  width: %.1f x %.2f = %.2f um, on the site grid: %.3f um" $core_aspect $core_height \
    [expr {$core_aspect * $core_height}] $core_width]
lappend report [format "  core: %.3f x %.3f um = %.1f um2, utilization %.2f%%" $core_width $core_height $core_area \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
set die_width [expr {$core_width + 2 * $core_margin_x_um}]
set die_height [expr {$core_height + 2 * $core_margin_y_um}]
lappend report [format "  die: %.3f x %.3f um with margins of %.3f um (x) and %.3f um (y)" $die_width $die_height \
    $core_margin_x_um $core_margin_y_um]
set handle [open $out_dir/reports/2_floorplan_sizing.txt w]
puts $handle [join $report \n]
close $handle
puts [join $report \n]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x_um $core_margin_y_um [expr {$core_margin_x_um + $core_width}] \
        [expr {$core_margin_y_um + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

write_db $out_dir/2_1_core.odb
