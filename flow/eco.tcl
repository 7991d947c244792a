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
# Each corner's wires are extracted with the kit's rules for that corner, max
# at ss and min at ff, and with the via resistances of its nominal technology
# LEF, which the flow's technology LEF leaves out.
set kit_tech_lef $pdk_ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set channel [open $kit_tech_lef r]
set tech_text [read $channel]
close $channel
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
foreach {corner rules} {slow max fast min} {
    set spef $build_dir/5_eco_$corner.spef
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef $spef
    read_spef -corner $corner $spef
    file delete $spef
}
# The saved database keeps the flow's technology.
foreach {cut_layer ohms} $flow_cut_resistance {
    $cut_layer setResistance $ohms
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
global_route -start_incremental {*}$global_route_options

# Sample link lanes
# On the routed sl_clk tree the data reach the capture flops 0.56 to 0.87 ns
# ahead of the clock at ss, past the 0.8 ns window, where the tree stage had
# aimed at 0.4 ns. A slower cell adds 0.30 ns at ss and 0.10 ns at ff.
set lane_delay_eco_cell sky130_fd_sc_hd__clkdlybuf4s25_1
set lane_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_delay_cell && [string match lane_delay* [$inst getName]]} {
        set name [$inst getName]
        unset_dont_touch $name
        replace_cell $name $lane_delay_eco_cell
        set_dont_touch $name
        incr lane_count
    }
}
set lane_ports [llength [get_ports {sl_data* sl_frame}]]
if {$lane_count != $lane_ports} {
    error "expected $lane_ports lane delay cells, found $lane_count"
}

# Register clock pins
# Clock-pin slew is held to 150 ps at tt, about the tree's slew aim at ss. The
# leaf buffer or leaf gate of a register or SRAM clock pin above that aim
# becomes the largest of its kind. Clock pins of gates inside the tree are
# held to the general slew limit instead.
set largest_clock_cell {
    sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_4
    sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4
}
set slow_sinks 0
set upsized [dict create]
foreach pin [get_pins -hierarchical {*/CLK */clk0 */clk1}] {
    if {[string match *sdlclkp* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    if {[get_property $pin slew_max] <= $clock_max_slew} {
        continue
    }
    incr slow_sinks
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
    set master [get_property $driver ref_name]
    if {[dict exists $largest_clock_cell $master]} {
        dict set upsized [get_full_name $driver] [dict get $largest_clock_cell $master]
    }
}
dict for {name master} $upsized {
    replace_cell $name $master
}
puts "ECO: $slow_sinks clock pins over $clock_max_slew ns, [dict size $upsized] drivers made larger"

# Hold
# Only the ends that miss the margin get cells. The margin covers the
# difference between this extraction and sign-off's, which read the hold
# slack at ss up to 0.095 ns lower on the ends that came closest (run clean7).
repair_hold_missed $eco_hold_margin

# Slew and load
# Most pins over the slew limit after routing lie on the test-enable trees
# (1,859 SCE pins of 3,313 at ss in run clean7), which the function mode
# holds constant, and repair there changes no timed path. Repair on every
# net also rebuffered the detoured nets of the worst setup paths, and once
# routed again they made the worst slack 0.4 ns worse, so repair is held to
# the test-enable trees, to nets over a load limit and to the SRAM outputs.
# An SRAM output read 28.0 fF at ss in sign-off against its limit of 27.6 fF
# and under it here, so the repair keeps 10% of each load limit in hand.
set sram_load_margin 10
set repair_nets [dict create]
set front {}
foreach port {scan_mode scan_en} {
    lappend front [[$block findBTerm $port] getNet]
}
while {[llength $front] > 0} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {[dict exists $repair_nets [$net getName]]} {
        continue
    }
    dict set repair_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {__(buf|inv|clkbuf|clkinv)_[0-9]+$} [[$inst getMaster] getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend front [$output getNet]
            }
        }
    }
}
set test_net_count [dict size $repair_nets]
report_check_types -max_capacitance -violators > $build_dir/5_eco_load.rpt
set channel [open $build_dir/5_eco_load.rpt r]
foreach line [split [read $channel] "\n"] {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} {
        continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        set pin [get_ports $pin_name]
    }
    dict set repair_nets [get_full_name [get_nets -of_objects $pin]] 1
}
close $channel
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            dict set repair_nets [[$iterm getNet] getName] 1
        }
    }
}
set held {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $repair_nets [$net getName]]} {
        lappend held [$net getName]
    }
}
puts "ECO: repair on $test_net_count test-enable nets and [expr {[dict size $repair_nets] - $test_net_count}] SRAM outputs or nets over a load limit"
set_dont_touch $held
repair_design_both_modes "" $sram_load_margin
unset_dont_touch $held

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
proc route_again_on_markers {time_limit drc_file} {
    set channel [open $drc_file r]
    set markers [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    if {$markers > 0} {
        puts "ECO: $markers router markers left, routing again"
        route_in_detail $time_limit $drc_file
    }
}
route_again_on_markers $route_time_limit $build_dir/5_eco_drc.rpt

# Antennas
# The router mends antennas at its end, but on clean10's patch it left 12
# rerouted nets over the met3 ratio. Diodes then go in by the antenna repair
# and the router routes their nets again, up to three rounds.
proc antenna_nets {report_file} {
    check_antennas -report_file $report_file
    set channel [open $report_file r]
    set count [regexp -all -line {^Net:} [read $channel]]
    close $channel
    return $count
}
for {set round 1} {$round <= 3} {incr round} {
    set broken [antenna_nets $build_dir/5_eco_antennas.rpt]
    if {$broken == 0} {
        break
    }
    puts "ECO: $broken nets break an antenna rule, antenna repair round $round"
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    route_in_detail $route_time_limit $build_dir/5_eco_drc.rpt
    route_again_on_markers $route_time_limit $build_dir/5_eco_drc.rpt
}

filler_placement $fill_cells
global_connect
check_placement
save_stage 5_eco

set broken [antenna_nets $build_dir/5_eco_antennas.rpt]
if {$broken > 0} {
    puts "ECO: $broken nets still break an antenna rule, see $build_dir/5_eco_antennas.rpt"
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage 5_eco
