# Landing checks on the placed design: constraints, macros and supplies
source [file dirname [info script]]/settings.tcl
set out_dir $::env(FLOW_OUT)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out_dir/3_place.odb"}]
set mode $::env(CHECK_MODE)
set report_file $out_dir/reports/check_$mode.txt
set failures {}

source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_db $database
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# Constraints: every name matches, and every endpoint is constrained
sta::redirect_file_begin $out_dir/reports/check_sdc_$mode.txt
read_sdc constraints/mctf_$mode.sdc
sta::redirect_file_end
set handle [open $out_dir/reports/check_sdc_$mode.txt]
set messages [string trim [read $handle]]
close $handle
if {$messages ne ""} {
    lappend failures "constraints/mctf_$mode.sdc: $messages"
}

# In shift, OpenSTA passes no edge through a clock gate whose test enable is held high, so the gated flops and
# the ports they drive show as unconstrained there. Only func is held to check_setup.
if {$mode eq "func"} {
    check_setup -verbose > $out_dir/reports/check_setup_func.txt
    set handle [open $out_dir/reports/check_setup_func.txt]
    set messages [string trim [read $handle]]
    close $handle
    if {$messages ne ""} {
        foreach line [split $messages \n] {
            if {[string match Warning* $line]} { lappend failures "check_setup: $line" }
        }
        lappend failures "check_setup: see $out_dir/reports/check_setup_func.txt"
    }
}

# Macros: fixed, inside the core, on the manufacturing grid and their track grid, apart from each other.
# An SRAM's M4 pins meet the M4 tracks when its origin lies on a multiple of the M4 pitch.
set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
set dbu [$block getDbUnitsPerMicron]
set m4_pitch [expr {round(0.048 * $dbu)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend failures "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
            || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "$name is off the manufacturing grid"
    }
    if {[$box yMin] % $m4_pitch || ([$box xMin] - [$core xMin]) % $site_width} {
        lappend failures "$name is off its track grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macro [[lindex $macros $i] getName] overlaps macro [[lindex $macros $j] getName]"
        }
    }
}
if {[llength $macros] != 10} {
    lappend failures "[llength $macros] macros, not 10"
}

# Supplies: every supply pin on its net, and both nets connected
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "check_power_grid $net: $message"
    }
}

# Legal placement of every cell
if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}

set handle [open $report_file w]
if {[llength $failures]} {
    foreach failure $failures { puts $handle "FAIL $failure" }
} else {
    puts $handle "PASS constraints, endpoints, macros and supplies of $database"
}
close $handle
puts [exec cat $report_file]
if {[llength $failures]} { exit 1 }
