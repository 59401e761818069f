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

# Die at its aspect around the core that the utilization needs, with the core on whole rows and sites
set margin_x [expr {2 * $core_margin_x_um}]
set margin_y [expr {2 * $core_margin_y_um}]
set b [expr {$margin_x + $die_aspect * $margin_y}]
set height_exact [expr {($b + sqrt($b * $b + 4 * $die_aspect * ($needed - $margin_x * $margin_y))) / (2 * $die_aspect)}]
set die_height [expr {floor($height_exact / $row_height + 1e-9) * $row_height}]
set die_width [expr {round($die_aspect * $die_height * 1000) / 1000.0}]
set core_height [expr {$die_height - $margin_y}]
set core_width [expr {floor(($die_width - $margin_x) / $site_width + 1e-9) * $site_width}]
set core_area [expr {$core_width * $core_height}]

lappend report "Core sizing"
lappend report [format "  standard cells: %d, %.1f um2 as synthesized" $cells [expr {$cell_area - $scan_area + $flop_area}]]
lappend report [format "  flops: %d, %.1f um2 as DFFHQN, %.1f um2 as SDFH (+%.1f um2)" $flops $flop_area $scan_area \
    [expr {$scan_area - $flop_area}]]
lappend report [format "  standard cells with scan flops: %.1f um2" $cell_area]
lappend report "  macros:"
lappend report {*}$lines
lappend report [format "  macros in all: %.1f um2" $macro_area]
lappend report [format "  core area needed: (%.1f + %.1f) / %.3f = %.1f um2" $cell_area $macro_area $core_utilization $needed]
lappend report [format "  die height at %.1f:1 around that core: %.3f um, rounded down to %d rows: %.3f um" \
    $die_aspect $height_exact [expr {round($die_height / $row_height)}] $die_height]
lappend report [format "  die width: %.3f x %.1f = %.3f um" $die_height $die_aspect $die_width]
lappend report [format "  core: %d rows (%.3f um), %d sites (%.3f um)" [expr {round($core_height / $row_height)}] \
    $core_height [expr {round($core_width / $site_width)}] $core_width]
lappend report [format "  core: %.3f x %.3f um = %.1f um2, utilization %.2f%%" $core_width $core_height $core_area \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
lappend report [format "  die: %.3f x %.3f um = %.1f um2, aspect %.4f" $die_width $die_height \
    [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
lappend report [format "  margins: %.3f um left, %.3f um right, %.3f um bottom, %.3f um top" $core_margin_x_um \
    [expr {$die_width - $core_margin_x_um - $core_width}] $core_margin_y_um \
    [expr {$die_height - $core_margin_y_um - $core_height}]]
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
