# Shared by the stages that work on the routed design (flow/eco.tcl and
# flow/eco_routed.tcl): loading the stage with its routing settings, the
# extraction rules and via resistances that sign-off extracts with, and the
# routing of a patch

# The database of a routed stage, with the routing layers, the global-route
# adjustments and the tie cells' padding that the earlier stages used
proc load_routed_stage {name} {
    global signal_layers clock_layers routing_adjustment tie_master
    load_stage $name
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer adjustment} $routing_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set_placement_padding -masters $tie_master -left 1 -right 1
    return [ord::get_db_block]
}

# The kit's extraction rules of one corner: max, nom or min
proc kit_extraction_rules {corner_rules} {
    return $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$corner_rules.calibre
}

# The flow's technology LEF leaves the via resistances out; sign-off extracts
# with those of the kit's nominal technology LEF. This sets them and returns
# the flow's own values, for restore_cut_resistance before the database is
# saved, so that the saved database keeps the flow's technology.
proc use_kit_cut_resistance {} {
    global pdk_ref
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
    return $flow_cut_resistance
}

proc restore_cut_resistance {flow_cut_resistance} {
    foreach {cut_layer ohms} $flow_cut_resistance {
        $cut_layer setResistance $ohms
    }
}

# Parasitics of a stage's wires
# Each corner's wires are extracted with the kit's rules for that corner, max
# at ss, nom at tt and min at ff, and with the kit's via resistances, as
# sign-off does.
proc read_extracted_parasitics {stage} {
    global build_dir timing_corners
    set flow_cut_resistance [use_kit_cut_resistance]
    foreach {corner rules} {slow max fast min typ nom} {
        if {$corner ni $timing_corners} {
            continue
        }
        set spef $build_dir/${stage}_$corner.spef
        extract_parasitics -ext_model_file [kit_extraction_rules $rules]
        write_spef $spef
        read_spef -corner $corner $spef
        file delete $spef
    }
    restore_cut_resistance $flow_cut_resistance
}

# Cells as they stand, to find the nets that the repair touches
proc cell_states {} {
    set states [dict create]
    foreach inst [$::block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

# Routing the patch
# Nets of new, resized or moved cells lose their wires and are routed again.
# The router mends antennas at its end, but on clean10's patch it left 12
# rerouted nets over the met3 ratio, so diodes go in by the antenna repair
# and the router routes their nets again, up to three rounds.
#
# A patch beside a macro corner can leave the router cycling between a few
# markers until its time limit (an hour), going on from its own wires each
# time it is called (runs/session_end_layout.rst). So each route of a patch stops
# at eco_route_time_limit, and the nets that the markers name, with every
# net of a cell within eco_knot_margin of a marker, lose their wires and
# are routed afresh, up to three rounds.
proc route_again_on_markers {time_limit drc_file} {
    global block global_route_options eco_knot_margin
    set dbu [$block getDbUnitsPerMicron]
    set margin [expr {round($eco_knot_margin * $dbu)}]
    for {set round 1} {1} {incr round} {
        set channel [open $drc_file r]
        set text [read $channel]
        close $channel
        set markers [regexp -all -line {^violation type:} $text]
        if {$markers == 0} {
            return
        }
        if {$round > 3} {
            puts "ECO: $markers router markers left after three rounds, see $drc_file"
            return
        }
        set nets [dict create]
        foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
            set net [$block findNet [string map {\\ {}} $name]]
            if {$net eq "NULL"} {
                set net [$block findNet $name]
            }
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
        set boxes {}
        foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
            lappend boxes [list [expr {round($x1 * $dbu) - $margin}] [expr {round($y1 * $dbu) - $margin}] \
                [expr {round($x2 * $dbu) + $margin}] [expr {round($y2 * $dbu) + $margin}]]
        }
        foreach inst [$block getInsts] {
            set cell_box [$inst getBBox]
            foreach box $boxes {
                lassign $box x1 y1 x2 y2
                if {[$cell_box xMax] < $x1 || [$cell_box xMin] > $x2 || [$cell_box yMax] < $y1 || [$cell_box yMin] > $y2} {
                    continue
                }
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ![$net isSpecial]} {
                        dict set nets [$net getName] $net
                    }
                }
                break
            }
        }
        puts "ECO: $markers router markers left, round $round: [dict size $nets] nets on and beside them lose their wires and are routed again"
        global_route -start_incremental {*}$global_route_options
        dict for {name net} $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -end_incremental {*}$global_route_options
        route_in_detail $time_limit $drc_file
    }
}

proc antenna_nets {report_file} {
    check_antennas -report_file $report_file
    set channel [open $report_file r]
    set count [regexp -all -line {^Net:} [read $channel]]
    close $channel
    return $count
}

proc route_patch {before stage} {
    global block build_dir global_route_options antenna_diode antenna_margin
    detailed_placement
    check_placement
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

    global eco_route_time_limit
    set time_limit [expr {[info exists ::env(ROUTE_TIME_LIMIT)] ? min($::env(ROUTE_TIME_LIMIT), $eco_route_time_limit) : $eco_route_time_limit}]
    route_in_detail $time_limit $build_dir/${stage}_drc.rpt
    route_again_on_markers $time_limit $build_dir/${stage}_drc.rpt
    for {set round 1} {$round <= 3} {incr round} {
        set broken [antenna_nets $build_dir/${stage}_antennas.rpt]
        if {$broken == 0} {
            break
        }
        puts "ECO: $broken nets break an antenna rule, antenna repair round $round"
        repair_antennas $antenna_diode -ratio_margin $antenna_margin
        route_in_detail $time_limit $build_dir/${stage}_drc.rpt
        route_again_on_markers $time_limit $build_dir/${stage}_drc.rpt
    }
}
