# Routed database, libraries and parasitics for the hand-off views
# Reads FINAL_ODB, CORNERS (one or more of ss tt ff), SPEF_DIR and KIT_DIR.

set pdk_ref $::env(PDK_ROOT)/sky130A/libs.ref
set kit_dir $::env(KIT_DIR)
set cell_libraries {
    ss sky130_fd_sc_hd__ss_100C_1v60
    tt sky130_fd_sc_hd__tt_025C_1v80
    ff sky130_fd_sc_hd__ff_n40C_1v95
}
set srams {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}

proc require_file {path} {
    if {![file readable $path]} {
        puts "HANDOFF FAIL: cannot read $path"
        exit 1
    }
    return $path
}

set corners $::env(CORNERS)
foreach corner $corners {
    if {![dict exists $cell_libraries $corner]} {
        puts "HANDOFF FAIL: unknown corner '$corner' (ss, tt or ff)"
        exit 1
    }
}

# The SRAMs have a typical view only, so it stands in at every corner.
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$scope [require_file $pdk_ref/sky130_fd_sc_hd/lib/[dict get $cell_libraries $corner].lib]
    foreach sram $srams {
        read_liberty {*}$scope [require_file $kit_dir/${sram}_TT_1p8V_25C.lib]
    }
}

read_db [require_file $::env(FINAL_ODB)]

foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_spef {*}$scope [require_file $::env(SPEF_DIR)/$corner.spef]
}
