# Abstract and netlists of the routed design for the hand-off
# usage: FINAL_ODB=... HANDOFF_DIR=... $(HANDOFF_PNR) flow/handoff_abstract.tcl

set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir
read_db $::env(FINAL_ODB)

# Every routing layer that the block uses, met5 with the grid included, is
# blocked over the whole die, so the top routes round the block and joins
# it only at its pins.
write_abstract_lef -bloat_occupied_layers $out_dir/uluru_rake.lef

write_verilog $out_dir/uluru_rake.v
write_verilog -include_pwr_gnd $out_dir/uluru_rake.pg.v
puts "HANDOFF PASS abstract: uluru_rake.lef, uluru_rake.v and uluru_rake.pg.v in $out_dir"
