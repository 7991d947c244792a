# Technology, one timing corner and a layout, for the checks that time the design
# Reads DEF and CORNER (ss, tt or ff), and SPEF where one is given.

proc require_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
    return $::env($name)
}

proc require_file {path} {
    if {![file readable $path]} {
        puts "FAIL: cannot read $path"
        exit 1
    }
    return $path
}

set def_file [require_file [require_env DEF]]
set corner [require_env CORNER]

# Corners of the specification and the typical one, each with the matching extraction rules
set corner_table {
    ss {sky130_fd_sc_hd__ss_100C_1v60 max}
    tt {sky130_fd_sc_hd__tt_025C_1v80 nom}
    ff {sky130_fd_sc_hd__ff_n40C_1v95 min}
}
if {![dict exists $corner_table $corner]} {
    puts "FAIL: unknown corner '$corner' (ss, tt or ff)"
    exit 1
}
lassign [dict get $corner_table $corner] cell_library rc_rules
set pdk_ref $::env(PDK_ROOT)/sky130A/libs.ref
set rc_rules_file [require_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc_rules.calibre]
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set srams {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}

read_lef [require_file $platform_dir/lef/sky130_fd_sc_hd.tlef]
read_lef [require_file $platform_dir/lef/sky130_fd_sc_hd_merged.lef]
foreach sram $srams {
    read_lef [require_file $pdk_ref/sky130_sram_macros/lef/$sram.lef]
}

# The SRAMs have a typical view only, which the SDC derates at every corner.
read_liberty [require_file $pdk_ref/sky130_fd_sc_hd/lib/$cell_library.lib]
foreach sram $srams {
    read_liberty [require_file $pdk_ref/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib]
}

read_def $def_file
set block [ord::get_db_block]

# Parasitics from SPEF, and every driver of a loaded net annotated
proc load_parasitics {} {
    set spef [require_file [require_env SPEF]]
    read_spef $spef
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set missing {}
    foreach line [split $text "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            lappend missing $name
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        puts "FAIL: [llength $missing] drivers of loaded nets have no parasitics in $spef: [join [lrange $missing 0 4] {, }]"
        exit 1
    }
    puts "Parasitics from $spef, every loaded net annotated"
}
