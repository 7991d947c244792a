# Shared by the stages that work on the routed design (flow/eco.tcl and
# flow/eco_routed.tcl): loading the stage with its routing settings, and the
# extraction rules and via resistances that sign-off extracts with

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
