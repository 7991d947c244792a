# Final database, DEF, netlist and parasitics of the routed design

source flow/setup.tcl
source flow/report_stage.tcl
source flow/report_link.tcl
set ::clock_tree_built 1
load_stage $::env(FINAL_SOURCE)

save_stage 6_final
write_verilog $build_dir/6_final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
report_clock_latency -corner slow -digits 3 > $build_dir/6_final_clocks.rpt
report_clock_skew -corner slow -digits 3 >> $build_dir/6_final_clocks.rpt
report_clock_latency -corner fast -digits 3 >> $build_dir/6_final_clocks.rpt
report_clock_skew -corner fast -digits 3 >> $build_dir/6_final_clocks.rpt
report_link_lanes $build_dir/6_final_link.rpt
check_antennas -report_file $build_dir/6_final_antennas.rpt
report_stage 6_final
