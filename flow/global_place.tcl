# Timing-driven global placement
set stage_input 2_scan.odb
source [file dirname [info script]]/load.tcl

# One tie cell beside each load
repair_tie_fanout -separation 0 [get_full_name [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]]
repair_tie_fanout -separation 0 [get_full_name [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]]]

# Synthesis buffers go, so that timing-driven placement sees the real loads
remove_buffers

global_connect
global_placement -timing_driven -routability_driven -density $place_density

# Stragglers
# Density spreading leaves a few hundred cells of the crowded west half in the empty east and south, up to
# 150 um from every cell that they connect to, where no repair can recover their paths. Each cell that lies
# more than 30 um from the mean of the cells on its nets of up to 30 pins moves to that mean, three times
# over, and detailed placement legalizes it with the rest.
set block [ord::get_db_block]
set straggler_limit [expr {30 * [$block getDbUnitsPerMicron]}]
for {set pass 1} {$pass <= 3} {incr pass} {
    set moves {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isFixed] || ![$inst isPlaced]} { continue }
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
            set others [$net getITerms]
            if {[llength $others] > 30} { continue }
            foreach other $others {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} { continue }
                set box [$other_inst getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
                incr count
            }
            foreach bterm [$net getBTerms] {
                lassign [$bterm getFirstPinLocation] found x y
                if {$found} {
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
        }
        if {$count == 0} { continue }
        set box [$inst getBBox]
        set mean_x [expr {$sum_x / $count}]
        set mean_y [expr {$sum_y / $count}]
        set center_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set center_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        if {hypot($mean_x - $center_x, $mean_y - $center_y) > $straggler_limit} {
            lappend moves [list $inst [expr {round($mean_x - [$box getDX] / 2.0)}] \
                [expr {round($mean_y - [$box getDY] / 2.0)}]]
        }
    }
    foreach move $moves {
        lassign $move inst x y
        $inst setLocation $x $y
    }
    puts "stragglers, pass $pass: [llength $moves] cells moved to the mean of their nets"
}
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $out_dir/3_1_place_gp.odb
