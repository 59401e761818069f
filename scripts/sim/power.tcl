# Power at the typical corner of a database for one activity file, or the database's parasitics as SPEF
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set parasitics $::env(POWER_PARASITICS)

read_db $::env(POWER_ODB)

# Extraction
if {$parasitics eq "extract"} {
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            incr routed
        }
    }
    if {$routed == 0} {
        puts "ERROR: the database has no routed wires to extract from"
        exit 1
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    file delete -force [[ord::get_db_block] getName].totCap
    write_spef $::env(POWER_SPEF)
    exit
}

# Typical libraries of every threshold flavour that the block uses
set flavours {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> suffix]} {
        dict set flavours $suffix 1
    }
}
foreach suffix [dict keys $flavours] {
    set threshold [dict get {L LVT SL SLVT R RVT} $suffix]
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${threshold}_TT_nldm_*.lib*]
        if {[llength $files] != 1} {
            puts "ERROR: expected one TT library for $group $threshold, found [llength $files]"
            exit 1
        }
        read_liberty [lindex $files 0]
    }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32} {
    read_liberty $lib_dir/$macro.lib
}

read_sdc constraints/mctf_func.sdc

if {$parasitics eq "placement"} {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
} else {
    read_spef $parasitics
}

read_saif -scope mctf $::env(POWER_SAIF)
puts "ACTIVITY"
report_activity_annotation
report_power -digits 6 > $::env(POWER_REPORT)
puts "POWER $::env(POWER_REPORT)"
