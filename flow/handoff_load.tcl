# Routed database, libraries and parasitics for the hand-off views
# Reads FINAL_ODB, CORNER (ss, tt or ff), SPEF_DIR and KIT_DIR.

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

# Only one corner a session. With several corners loaded the timer mixes them in a
# generated clock's latency, so a fast-corner view would carry slow delays.
set corner $::env(CORNER)
if {![dict exists $cell_libraries $corner]} {
    puts "HANDOFF FAIL: give one corner (ss, tt or ff), not '$corner'"
    exit 1
}

# The SRAMs have a typical view only, so it stands in at every corner.
read_liberty [require_file $pdk_ref/sky130_fd_sc_hd/lib/[dict get $cell_libraries $corner].lib]
foreach sram $srams {
    read_liberty [require_file $kit_dir/${sram}_TT_1p8V_25C.lib]
}

read_db [require_file $::env(FINAL_ODB)]
read_spef [require_file $::env(SPEF_DIR)/$corner.spef]
