# Repair rounds on the routed design after the ECO, each routed and extracted
# again before it is judged
# The ECO repairs once on the wires it extracts and routes its patch blind;
# some nets of the patch then detour and end slow. Here each round of repair
# (setup, hold, slew and load) is routed and extracted again, and a round
# that left the design worse or did not route is taken back, so a repair
# that detours stays out. On clean12's layout the rounds took the pins over
# the slew limit at ss from 290 to 230 and left setup as it was
# (runs/routed_repair.rst).

source flow/setup.tcl
source flow/report_stage.tcl
set ::clock_tree_built 1
load_stage 5_eco

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $tie_master -left 1 -right 1

# The rounds extract with the kit's rules for the slow corner and the via
# resistances of its nominal technology LEF, as sign-off does; the saved
# database keeps the flow's technology.
set kit_tech_lef $pdk_ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set channel [open $kit_tech_lef r]
set tech_text [read $channel]
close $channel
set flow_cut_resistance {}
foreach layer {mcon via via2 via3 via4} {
    if {![regexp "\nLAYER $layer\n(.*?)\nEND $layer\n" $tech_text -> body]
        || ![regexp {RESISTANCE\s+([0-9.]+)\s*;} $body -> ohms]} {
        error "no resistance for $layer in $kit_tech_lef"
    }
    set cut_layer [[ord::get_db_tech] findLayer $layer]
    lappend flow_cut_resistance $cut_layer [$cut_layer getResistance]
    $cut_layer setResistance $ohms
}
define_process_corner -ext_model_index 0 X

# Four rounds, and the further ones that the repair adds where a round is
# made again or closes a near miss (fifteen on clean12's layout, three of
# them kept). The rounds read hold at ff on the slow corner's wires, a little
# better than sign-off reads it; the ECO's hold margin covers that.
remove_fillers
set time_limit [expr {[info exists ::env(ROUTE_TIME_LIMIT)] ? $::env(ROUTE_TIME_LIMIT) : 3600}]
repair_routed_rounds 4 $eco_routed_setup_margin $eco_hold_margin \
    $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre $time_limit

foreach {cut_layer ohms} $flow_cut_resistance {
    $cut_layer setResistance $ohms
}
filler_placement $fill_cells
global_connect
check_placement
save_stage 5_eco_routed

check_antennas -report_file $build_dir/5_eco_routed_antennas.rpt
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage 5_eco_routed
