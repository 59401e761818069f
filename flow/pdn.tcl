# Tap cells, power grid and the top level's M7 tracks
source [file dirname [info script]]/settings.tcl
set out_dir $::env(FLOW_OUT)

read_db $out_dir/2_2_macros.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Taps
tapcell -distance $tap_distance_um -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 straps: a VSS and VDD pair on the two free tracks of a group of three
set m7 [$tech findLayer M7]
set track_pitch [expr {round($m7_pitch_um * $dbu)}]
set track_offset [expr {round($m7_offset_um * $dbu)}]
set half_width [expr {[$m7 getWidth] / 2}]
set first_free [expr {[$die xMin] + $track_offset + $track_pitch}]
set strap_offset [expr {($first_free - $half_width - [$core xMin]) % round($m7_strap_pitch_um * $dbu)}]
set strap_offset_um [expr {double($strap_offset) / $dbu}]

# Standard-cell grid, with the M7 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch $m7_strap_pitch_um -offset $strap_offset_um \
    -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The deck wants 45 nm between V6 cuts, wider than pdngen's default array.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $v6_cut_pitch_um $v6_cut_pitch_um]

# SRAM grid: M5 straps over each macro down to its M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
    -halo [list $macro_halo_um $macro_halo_um $macro_halo_um $macro_halo_um]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.2
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Reserved M7 tracks
# The top level routes its buses on every third M7 track, counted from the die's left edge. Each one is
# blocked for our router by an obstruction exactly one track wide. They go in after pdngen, which would
# otherwise move straps around them.
set reserved 0
for {set x [expr {[$die xMin] + $track_offset}]} {$x < [$die xMax]} {incr x [expr {$reserved_m7_every * $track_pitch}]} {
    odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
    incr reserved
}
puts "Reserved M7 tracks: $reserved, [expr {$reserved_m7_every * $m7_pitch_um}] um apart"

# Every M7 strap must sit on a free track
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
            set track [expr {(([$wire xMin] + [$wire xMax]) / 2 - [$die xMin] - $track_offset) / double($track_pitch)}]
            if {$track != round($track) || round($track) % $reserved_m7_every == 0} {
                error "$net strap at x [expr {double([$wire xMin]) / $dbu}] um is off the free M7 tracks"
            }
        }
    }
}

write_db $out_dir/2_floorplan.odb
