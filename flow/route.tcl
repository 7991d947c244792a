# Detailed routing and fill

source flow/setup.tcl
source flow/report_stage.tcl
set ::clock_tree_built 1
load_stage 5_grt

set_routing_layers -signal $signal_layers -clock $clock_layers
set route_time_limit [expr {[info exists ::env(ROUTE_TIME_LIMIT)] ? $::env(ROUTE_TIME_LIMIT) : 3600}]

route_in_detail $route_time_limit $build_dir/5_route_drc.rpt

# Fill
# Plain fill cells only: decap cells put in after routing can break the
# spacing to wires that are already there.
filler_placement $fill_cells
global_connect
check_placement

# Extraction drops the router's patches, so the stage is saved first.
save_stage 5_route

check_antennas -report_file $build_dir/5_route_antennas.rpt
check_wiring
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage 5_route
