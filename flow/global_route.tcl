# Global routing, repair on the routed estimate, antenna repair

source flow/setup.tcl
source flow/report_stage.tcl
set ::clock_tree_built 1
load_stage 4_cts

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $tie_master -left 1 -right 1

global_route -congestion_report_file $build_dir/5_grt_congestion.rpt {*}$global_route_options

# Repair on the routes
# Only a route without overflow is repaired on. The detours of an overfull
# route read as long wires, and repair on them grows the cell area and the
# crowding further.
if {$repair_on_global_routes} {
    estimate_parasitics -global_routing
    global_route -start_incremental {*}$global_route_options
    repair_design_both_modes global_routing
    repair_timing -setup -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental {*}$global_route_options
    check_placement
    global_connect
}

# Antennas
# The SRAM input pins carry a gate area in the run-time LEF copies, so nets
# into them are repaired too.
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement
global_connect
check_antennas -report_file $build_dir/5_grt_antennas.rpt

estimate_parasitics -global_routing
report_stage 5_grt

save_stage 5_grt
