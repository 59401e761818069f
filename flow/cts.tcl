# Clock tree, SRAM clock pins, timing repair at both corners and detailed placement
set stage_input 3_place.odb
source [file dirname [info script]]/backend_load.tcl
source [file dirname [info script]]/backend_report.tcl
set block [ord::get_db_block]
free_scan_enable

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, far from the flops' latency, so their clock
# pins are taken off before the tree is built and hung back on the ungated tree after it.
proc tree_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set source [$net getFirstOutput]
        if {$source eq "NULL"} { return "" }
        set inst [$source getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} { return "" }
        set net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
        if {$net eq "" || $net eq "NULL"} { return "" }
    }
    return ""
}

set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name $sram_clock_pins {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend sram_pins [list $inst $iterm [tree_root [$iterm getNet]]]
        $iterm disconnect
    }
}
puts "SRAM clock pins taken off the tree: [llength $sram_pins]"

# Tree
repair_clock_inverters
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter_um

# Port budgets now follow the tree
set ::clock_tree_built 1
read_sdc constraints/mctf_$mode.sdc
free_scan_enable
estimate_parasitics -placement
report_stage "4_cts tree as built" $report_dir/4_cts_tree_built.txt

# Clock nets over the slew target
source [file dirname [info script]]/clock_repair.tcl
repair_clock_slew $clock_slew_target_ps $clock_sink_slew_target_ps

# SRAM clock pins back on the tree
# The SRAMs' typical view asks for 50 ps of hold on every input, so each SRAM is clocked a little ahead of the
# flops. Each SRAM clock pin gets a buffer of its own beside it, fed from the ungated clock net whose arrival
# at one of its buffer pins nearby, plus the wire from there and the new buffer, comes nearest to the flops'
# mean latency less the lead. The buffer sits at the SRAM because the 25 fF clock pins behind a long M5 wire
# would cost far more than the wire into the buffer.
lassign [::clock_arrival::measure clk] name pins means
set target [expr {[dict get $means slow] * 1e12 - $sram_clock_lead_ps}]
set feeds {}
foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    foreach name {A Y} {
        set iterm [$inst findITerm $name]
        if {[$iterm getNet] eq "NULL" || [tree_root [$iterm getNet]] ne "clk"} continue
        set pin [[sta::find_instance [$inst getName]] find_pin $name]
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $arrival clk slow]} continue
        lappend feeds [list [$iterm getNet] [expr {[dict get $arrival clk slow] * 1e12}] [$box xMin] [$box yMin]]
    }
}

foreach entry $sram_pins {
    lassign $entry macro iterm
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set nearest ""
    foreach feed $feeds {
        lassign $feed feed_net arrival feed_x feed_y
        set distance [ord::dbu_to_microns [expr {abs($feed_x - $x) + abs($feed_y - $y)}]]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $feed
            set nearest_distance $distance
        }
        if {$distance > $sram_feed_radius_um} continue
        set cost [expr {abs($arrival + $sram_feed_ps_per_um * $distance + $sram_buffer_delay_ps - $target)}]
        if {$best eq "" || $cost < $best_cost} {
            set best $feed
            set best_cost $cost
        }
    }
    if {$best eq ""} { set best $nearest }
    lassign $best feed_net arrival
    set name [string map {. _ [ _ ] _ \\ {}} [$macro getName]]_[[$iterm getMTerm] getName]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] clkbuf_sram_$name]
    set net [odb::dbNet_create $block clknet_sram_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed_net
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "SRAM clock %s/%s fed from %s, %.1f ps" [$macro getName] [[$iterm getMTerm] getName] \
        [$feed_net getName] $arrival]
}
detailed_placement
estimate_parasitics -placement

# SRAM clock latency against the flops' mean
sta::worst_slack_cmd max
foreach entry $sram_pins {
    lassign $entry macro iterm
    set pin [[sta::find_instance [$macro getName]] find_pin [[$iterm getMTerm] getName]]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrival clk slow]} { error "no clock arrives at [get_full_name $pin]" }
    puts [format "SRAM clock %s: %.1f ps at slow, target %.1f ps" [get_full_name $pin] \
        [expr {[dict get $arrival clk slow] * 1e12}] $target]
}
# cfg_clk tree delayed to the core clock's latency
# The cfg_clk tree is far shorter than the core's (133 ps against 346 ps at SS in run 3). In shift mode both
# clocks come from the tester in phase, and sign-off then missed hold by up to 141 ps at SS on 661 paths from
# cfg_clk flops into clk flops and on scan_out[7]. In the functional mode the clocks are asynchronous and the
# register port's budgets follow the mean arrival, so a delay at the cfg_clk root costs nothing there.
lassign [::clock_arrival::measure cfg_clk] name pins cfg_means
set cfg_gap_ps [expr {([dict get $means slow] - [dict get $cfg_means slow]) * 1e12}]
puts [format "cfg_clk mean %.1f ps, clk mean %.1f ps at slow" [expr {[dict get $cfg_means slow] * 1e12}] \
    [expr {[dict get $means slow] * 1e12}]]
set port_net [[$block findBTerm cfg_clk] getNet]
set delay_cells 0
while {$cfg_gap_ps > $cfg_clock_tolerance_ps && $delay_cells < $cfg_clock_max_delay_cells} {
    insert_buffer -buffer_cell $cfg_clock_delay_cell -net [get_nets [$port_net getName]] \
        -buffer_name cfg_clk_delay_$delay_cells -net_name cfg_clk_delay_$delay_cells
    incr delay_cells
    estimate_parasitics -placement
    lassign [::clock_arrival::measure cfg_clk] name pins cfg_means
    set cfg_gap_ps [expr {([dict get $means slow] - [dict get $cfg_means slow]) * 1e12}]
}
puts [format "cfg_clk delayed by %d %s cells: mean %.1f ps at slow, %.1f ps short of clk" $delay_cells \
    $cfg_clock_delay_cell [expr {[dict get $cfg_means slow] * 1e12}] $cfg_gap_ps]
if {$cfg_gap_ps > $cfg_clock_tolerance_ps} { error "cfg_clk is still $cfg_gap_ps ps short of clk" }
detailed_placement
estimate_parasitics -placement

# The SRAM feeds and the cfg_clk delay cells load the tree again
repair_clock_slew $clock_slew_target_ps $clock_sink_slew_target_ps

write_db $out_dir/4_1_tree.odb
report_stage "4_cts before repair" $report_dir/4_cts_tree.txt

# Timing repair at both corners
repair_design {*}$repair_design_margins
repair_setup -repair_tns 100 -verbose
repair_hold -verbose
detailed_placement
check_placement -verbose
write_db $out_dir/4_cts.odb

estimate_parasitics -placement
report_stage 4_cts $report_dir/4_cts.txt
sta::redirect_file_begin $report_dir/4_cts_skew.txt
report_clock_skew
sta::redirect_file_end
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $report_dir/4_cts_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    >> $report_dir/4_cts_paths.txt
record_run 4_cts
