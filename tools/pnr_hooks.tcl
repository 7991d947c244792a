# Layout steps that laypnr runs with commands or options of its own. The
# layout scripts call these procedures, so that another place-and-route tool
# needs only its own copy of this file (PNR_HOOKS in tools.mk).

# Trial global route of a placed design, on a copy; 1 if it routes clean
proc trial_route {report_file} {
    return [check_routability -allow_congestion -report_file $report_file]
}

# Clock trees of all clocks in one call. Leaf gates named in leaf_gates drive
# their registers directly; no clock gate is ever copied. The slew aim alone
# left 417 register clock pins over 150 ps at tt after routing (run clean4);
# held as a limit at the sinks too, 11 were left (run a1).
proc build_clock_trees {buffers root_buffer max_skew max_slew leaf_gates} {
    set_cts_config -leaf_gates $leaf_gates
    clock_tree_synthesis -buf_list $buffers -root_buf $root_buffer \
        -max_skew $max_skew -max_slew $max_slew -apply_ndr root_only -no_gate_clones -max_sink_slew $max_slew
}

# Detailed route within a wall time in seconds. laypnr's router also cures
# antennas at its end, and rests on its own once a route stops gaining.
proc route_in_detail {time_limit drc_file} {
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -droute_time_limit $time_limit -output_drc $drc_file
}

# Hold repair on a routed design that pads only the ends that miss the
# margin. Without -hold_missed_only laypnr also pads ends that meet it, and
# put in 1,500 buffers for 16 missing ends in a trial ECO.
proc repair_hold_missed {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Timing and limit repair on the routed design in rounds: each round repairs
# on extracted wires, routes what changed, extracts again, and is taken back
# if it lost. Cell area counts for little on this outline, so setup repair
# may spend more of it for each share of the period.
proc repair_routed_rounds {rounds setup_margin hold_margin rules time_limit} {
    set_opt_config -area_per_period 20
    repair_routed_timing -rounds $rounds -more_rounds -all_gains \
        -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
            -droute_time_limit $time_limit]
}

# Trials of changes on the routed design. open_trial marks the design as it
# stands; close_trial 1 keeps what was changed since, close_trial 0 takes it
# back with its wiring, parasitics and constraints.
proc open_trial {} {
    begin_trial
}

proc close_trial {keep} {
    if {$keep} {
        end_trial -keep
    } else {
        end_trial -undo
    }
}

# Places the cells changed since the last call, routes the changed nets
# globally and in detail, extracts them, and returns a dict with the worst
# setup and hold slack, setup TNS, global-route overflow and router markers
# (keys setup, hold, tns, overflow, violations). The first call opens an
# incremental routing session, which end_edit_routing closes.
proc route_and_time_edits {route_args extract_args} {
    return [follow_edits -detailed -route_args $route_args -extract_args $extract_args]
}

proc end_edit_routing {} {
    global_route -end_incremental
}
