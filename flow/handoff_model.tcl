# Timing model of the block's ports at one corner, in functional mode
# usage: FINAL_ODB=... CORNER=ss|tt|ff SPEF_DIR=... KIT_DIR=... SDC=... MODEL_SDC=... LIB_OUT=...
#        $(HANDOFF_PNR) flow/handoff_model.tcl

source flow/handoff_load.tcl

set lib_out $::env(LIB_OUT)

# The driving cells go, or the clock port's driver counts into every arc. The derates go
# too: the model writer keeps them in its setup and hold arcs but not in its delay arcs, so
# the model is written without them and the top applies its own.
set channel [open [require_file $::env(SDC)] r]
set lines [split [read $channel] "\n"]
close $channel
set model_sdc $::env(MODEL_SDC)
file mkdir [file dirname $model_sdc]
set channel [open $model_sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_timing_derate)\M}] "\n"]
close $channel
read_sdc $model_sdc

write_timing_model -library_name uluru_rake_$corner -cell_name uluru_rake $lib_out.partial
file rename -force $lib_out.partial $lib_out
puts "HANDOFF PASS model/$corner: $lib_out"
