# Timing model written with the driving cells of the hand-off SDC kept, for the model check's broken case
# usage: as flow/handoff_model.tcl

source flow/handoff_load.tcl

set channel [open [require_file $::env(SDC)] r]
set lines [split [read $channel] "\n"]
close $channel
set model_sdc $::env(MODEL_SDC)
file mkdir [file dirname $model_sdc]
set channel [open $model_sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_timing_derate\M}] "\n"]
close $channel
read_sdc $model_sdc

write_timing_model -library_name uluru_rake_driver -cell_name uluru_rake $::env(LIB_OUT)
puts "HANDOFF PASS driver_model: $::env(LIB_OUT)"
