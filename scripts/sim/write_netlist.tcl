# Simulation netlist of a database, without the cells that have no signal pins (taps, fillers, decaps)
read_db $::env(NETLIST_ODB)
set block [ord::get_db_block]

# A net that carries a port's name but not its pin is written as that port, which joins the two in the
# netlist. Stop here rather than simulate a short that the database does not have.
set clashes {}
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    set port_net [$bterm getNet]
    if {$net ne "NULL" && ($port_net eq "NULL" || [$net getId] != [$port_net getId])} {
        lappend clashes "[$net getName] ([llength [$net getITerms]] pins)"
    }
}
if {[llength $clashes]} {
    puts "ERROR: nets named like a port they are not on: [join $clashes {, }]"
    exit 1
}

set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[lsearch {POWER GROUND} [$mterm getSigType]] < 0} {
                incr signal_pins
            }
        }
        if {$signal_pins == 0} {
            lappend physical_only [$master getName]
        }
    }
}

write_verilog -remove_cells $physical_only $::env(NETLIST_OUT)
