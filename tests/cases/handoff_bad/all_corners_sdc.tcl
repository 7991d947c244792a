# Constraints of one mode written with every corner loaded in one session, for the constraint check's broken case
# usage: FINAL_ODB=... CORNERS="ss tt ff" SPEF_DIR=... KIT_DIR=... MODE=func|shift SDC_OUT=...
#        $(HANDOFF_PNR) tests/cases/handoff_bad/all_corners_sdc.tcl

set pdk_ref $::env(PDK_ROOT)/sky130A/libs.ref
set cell_libraries {
    ss sky130_fd_sc_hd__ss_100C_1v60
    tt sky130_fd_sc_hd__tt_025C_1v80
    ff sky130_fd_sc_hd__ff_n40C_1v95
}
set corners $::env(CORNERS)

define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $pdk_ref/sky130_fd_sc_hd/lib/[dict get $cell_libraries $corner].lib
    foreach sram {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
        read_liberty -corner $corner $::env(KIT_DIR)/${sram}_TT_1p8V_25C.lib
    }
}
read_db $::env(FINAL_ODB)
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_DIR)/$corner.spef
}

set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc
write_sdc -digits 6 $::env(SDC_OUT).partial

# Driving cells without their library, as in the hand-off file
set channel [open $::env(SDC_OUT).partial r]
set text [read $channel]
close $channel
regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
set channel [open $::env(SDC_OUT) w]
puts -nonewline $channel $text
close $channel
file delete $::env(SDC_OUT).partial
puts "HANDOFF PASS all_corners_sdc: $::env(SDC_OUT), reference pins chosen over [join $corners {, }]"
