# ECO round on the routed design: repair, then route only what changed

source flow/setup.tcl
source flow/report_stage.tcl
set ::clock_tree_built 1
load_stage 5_route

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $tie_master -left 1 -right 1

# Parasitics
# Sign-off's own SPEF files (its parasitics folder, given as ECO_SPEF_DIR)
# are read where a run left them, else the routed wires are extracted here.
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
set slow_spef $spef_dir/ss_100C_1v60.spef
set fast_spef $spef_dir/ff_n40C_1v95.spef
if {$spef_dir ne "" && [file exists $slow_spef] && [file exists $fast_spef]} {
    read_spef -corner slow $slow_spef
    read_spef -corner fast $fast_spef
} else {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
}

# Cells as they stand, to find the nets that the repair touches
proc cell_states {} {
    set states [dict create]
    foreach inst [$::block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

remove_fillers
set before [cell_states]

# Repair
# Hold and slew only. Setup repair on the routed wires made the worst slack
# 0.4 ns worse once the touched nets were routed again.
global_route -start_incremental {*}$global_route_options
repair_design_both_modes
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement

# Nets of new, resized or moved cells lose their wires and are routed again.
set touched [dict create]
dict for {name state} [cell_states] {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
        continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental {*}$global_route_options

set route_time_limit [expr {[info exists ::env(ROUTE_TIME_LIMIT)] ? $::env(ROUTE_TIME_LIMIT) : 3600}]
route_in_detail $route_time_limit $build_dir/5_eco_drc.rpt

# The router goes on from its own wires when called again, which closed the
# last knots of the patch in the trial.
set channel [open $build_dir/5_eco_drc.rpt r]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
if {$markers > 0} {
    puts "ECO: $markers router markers left, routing again"
    route_in_detail $route_time_limit $build_dir/5_eco_drc.rpt
}

filler_placement $fill_cells
global_connect
check_placement
save_stage 5_eco

check_antennas -report_file $build_dir/5_eco_antennas.rpt
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage 5_eco
