# Constraints of one mode, written from the routed database
# usage: FINAL_ODB=... CORNERS="ss tt ff" SPEF_DIR=... KIT_DIR=... MODE=func|shift
#        SDC_OUT=... $(HANDOFF_PNR) flow/handoff_sdc.tcl

source flow/handoff_load.tcl

set mode $::env(MODE)
set sdc_out $::env(SDC_OUT)

# With every corner loaded, each port budget takes the register whose clock
# arrival lies nearest the mean at all corners at once as its reference pin.
# The written file then needs none of the procedures that chose it.
set ::clock_tree_built 1
read_sdc [require_file constraints/$mode.sdc]
write_sdc -digits 6 $sdc_out.partial

set channel [open $sdc_out.partial r]
set text [read $channel]
close $channel
# The driving cells name the library of the first corner. Without the name they load
# with any corner's library.
regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
set channel [open $sdc_out.partial w]
puts -nonewline $channel $text
close $channel

foreach word {at_mean_arrival mean_clock_arrival source} {
    if {[regexp -line "^\\s*$word\\M" $text]} {
        puts "HANDOFF FAIL sdc/$mode: the written constraints still call $word"
        exit 1
    }
}
file rename -force $sdc_out.partial $sdc_out
puts "HANDOFF PASS sdc/$mode: $sdc_out, reference pins chosen over [join $corners {, }]"
