# Constraints of one mode at one corner, written from the routed database
# usage: FINAL_ODB=... CORNER=ss|tt|ff SPEF_DIR=... KIT_DIR=... MODE=func|shift
#        SDC_OUT=... $(HANDOFF_PNR) flow/handoff_sdc.tcl

source flow/handoff_load.tcl

set mode $::env(MODE)
set sdc_out $::env(SDC_OUT)

# Each port budget takes the register whose clock arrival lies nearest the mean at
# this corner as its reference pin, as when sign-off reads the flow's constraints at
# this corner alone. The written file then needs none of the procedures that chose it.
set ::clock_tree_built 1
read_sdc [require_file constraints/$mode.sdc]
write_sdc -digits 6 $sdc_out.partial

set channel [open $sdc_out.partial r]
set text [read $channel]
close $channel
# The driving cells name the corner's library. Without the name they resolve in
# whichever cell library the reader has loaded.
regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
set channel [open $sdc_out.partial w]
puts -nonewline $channel $text
close $channel

foreach word {at_mean_arrival mean_clock_arrival source} {
    if {[regexp -line "^\\s*$word\\M" $text]} {
        puts "HANDOFF FAIL sdc/$mode/$corner: the written constraints still call $word"
        exit 1
    }
}
file rename -force $sdc_out.partial $sdc_out
puts "HANDOFF PASS sdc/$mode/$corner: $sdc_out, reference pins chosen at $corner alone"
