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
source flow/routed_session.tcl
set ::clock_tree_built 1
set block [load_routed_stage 5_eco]

# The rounds extract with the kit's rules for the slow corner and its via
# resistances, as sign-off does; the saved database keeps the flow's
# technology.
set flow_cut_resistance [use_kit_cut_resistance]
define_process_corner -ext_model_index 0 X

# Four rounds, and the further ones that the repair adds where a round is
# made again or closes a near miss (fifteen on clean12's layout, three of
# them kept). The rounds read hold at ff on the slow corner's wires, a little
# better than sign-off reads it; the ECO's hold margin covers that.
remove_fillers
set time_limit [expr {[info exists ::env(ROUTE_TIME_LIMIT)] ? $::env(ROUTE_TIME_LIMIT) : 3600}]
repair_routed_rounds 4 $eco_routed_setup_margin $eco_hold_margin [kit_extraction_rules max] $time_limit
restore_cut_resistance $flow_cut_resistance
filler_placement $fill_cells
global_connect
check_placement
save_stage 5_eco_routed

check_antennas -report_file $build_dir/5_eco_routed_antennas.rpt
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage 5_eco_routed
