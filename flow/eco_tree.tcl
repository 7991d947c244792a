# ECO on the routed design for what the clock tree leaves behind: reset paths
# whose launch and capture clocks the tree sets apart, register clock pins
# over sign-off's slew limit at the typical corner, unit gates whose enable
# the gate's early clock pin leaves short, and clock branches later than the
# latency aim
#
# The tree builder balances the core tree at the slow corner on placement
# estimates. Once routed, a unit's reset register can be clocked later than
# the clears it drives at the end of the unit's reset tree (run E1: the path
# manager's reset register 0.76 ns after hit[0] and hit[2], whose clears lay
# 22 buffers down the tree, recovery -0.181 ns at ss), and a leaf net can
# leave its register clock pins over 150 ps at tt while they meet the ECO's
# aim at ss (E1: 44 engine registers at up to 213 ps at tt). This stage times
# both at the corners that sign-off judges them at, with each corner's wires
# extracted with the kit's rules for it, mends them, routes the patch, and
# judges them again, up to eco_tree_rounds times. The clock tree trials come
# next, each routed and timed on its own and kept only where it gains, and
# the resets and clock pins are judged once more after them.

set with_typical_corner 1
source flow/setup.tcl
source flow/report_stage.tcl
source flow/routed_session.tcl
set ::clock_tree_built 1
set block [load_routed_stage 5_eco_routed]
define_process_corner -ext_model_index 0 X
set dbu [$block getDbUnitsPerMicron]

proc location_um {pin} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

proc centre_um {pins} {
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [location_um $pin] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
}

# Resets
# The reset pins whose recovery slack at ss lies under the margin, each with
# the root of its reset tree: the net behind the unit's reset register and its
# scan multiplexer, before the first buffer of the tree.
proc late_clears {margin} {
    set clears [dict create]
    foreach path [find_timing_paths -path_delay max -corner slow \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
        set pin [get_property $path endpoint]
        if {![regexp {/(RESET_B|SET_B)$} [get_full_name $pin]]} {
            continue
        }
        set net [get_nets -of_objects $pin]
        while {1} {
            set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
            if {$driver eq ""} {
                error "no driver on the reset net [get_full_name $net] of [get_full_name $pin]"
            }
            set cell [get_cells -of_objects $driver]
            if {![regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} [get_property $cell ref_name]]} {
                break
            }
            set net [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
        }
        dict lappend clears [get_full_name $net] [get_full_name $pin]
        puts [format "ECO: recovery %.3f ns at %s, reset tree from %s" \
            [get_property $path slack] [get_full_name $pin] [get_full_name $net]]
    }
    return $clears
}

# The clears of each tree root get a feed of their own: a buffer beside the
# root's driver, repeaters every reset_feed_step um on the straight line, and a
# buffer at the clears' middle that drives them. The walk to the root passes
# inverters as it passes buffers, so the feed, which has none, keeps the
# tree's sense only where the tree holds an even number of them; the two
# trees fed in F1 held buffers alone between the scan multiplexer and the
# clears.
set reset_feeds 0
proc feed_clears {root_name pins} {
    global reset_feed_cell reset_feed_step reset_feeds
    set root [get_nets $root_name]
    set driver [get_pins -of_objects $root -filter "direction==output"]
    lassign [location_um $driver] x0 y0
    lassign [centre_um [get_pins $pins]] x1 y1
    incr reset_feeds
    set name reset_feed_$reset_feeds
    make_net $name
    make_instance ${name}_end $reset_feed_cell
    place_inst -name ${name}_end -location [list $x1 $y1]
    foreach pin $pins {
        disconnect_pin [get_nets -of_objects [get_pins $pin]] [get_pins $pin]
        connect_pin $name [get_pins $pin]
    }
    connect_pin $name [get_pins ${name}_end/X]
    make_net ${name}_trunk
    connect_pin ${name}_trunk [get_pins ${name}_end/A]
    make_instance ${name}_start $reset_feed_cell
    place_inst -name ${name}_start -location [list $x0 $y0]
    connect_pin $root_name [get_pins ${name}_start/A]
    connect_pin ${name}_trunk [get_pins ${name}_start/X]
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set repeaters [expr {int(ceil($length / $reset_feed_step)) - 1}]
    set load [get_pins ${name}_end/A]
    for {set step $repeaters} {$step >= 1} {incr step -1} {
        set share [expr {double($step) / ($repeaters + 1)}]
        set repeater [insert_buffer -buffer_cell $reset_feed_cell -load_pins $load \
            -location [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]] \
            -buffer_name ${name}_repeater -net_name ${name}_trunk]
        set load [get_pins [get_full_name $repeater]/A]
    }
    puts [format "ECO: %d clears fed from %s over %.0f um with %d repeaters" [llength $pins] $root_name $length $repeaters]
}

# Register clock pins
# The slew at tt of every register and SRAM clock pin, from report_slews on the
# pins whose slew at ss is over the aim divided by 0.7: on every register
# clock pin of E1's sign-off report the tt slew was at most 0.67 times the ss
# slew.
proc typical_slew {pin} {
    with_output_to_variable text { report_slews -corner typ -digits 4 $pin }
    set worst ""
    foreach {match value} [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] {
        if {$worst eq "" || $value > $worst} {
            set worst $value
        }
    }
    if {$worst eq ""} {
        error "no slew at tt for [get_full_name $pin]: $text"
    }
    return $worst
}

proc slow_typical_clock_pins {aim} {
    set pins {}
    set screen [expr {$aim / 0.7}]
    foreach pin [get_pins -hierarchical {*/CLK */clk0 */clk1}] {
        if {[string match *sdlclkp* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        if {[get_property $pin slew_max] > $screen && [typical_slew $pin] > $aim} {
            lappend pins $pin
        }
    }
    return $pins
}

# A driver smaller than the largest of its kind becomes that; the pins behind
# a driver of the largest size get a clock buffer of their own at their middle.
set largest_clock_cell {
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_4
    sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4
}
# The pins are halved across the longer side of their box, so that each half
# gets a buffer of its own behind the same driver: a single buffer for all of
# them would meet the same load again one level further down.
proc split_by_position {pins} {
    if {[llength $pins] < 2} {
        return [list $pins]
    }
    set points {}
    foreach pin $pins {
        lappend points [list $pin {*}[location_um $pin]]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [list [lmap point [lrange $sorted 0 [expr {$half - 1}]] {lindex $point 0}] \
        [lmap point [lrange $sorted $half end] {lindex $point 0}]]
}

proc mend_clock_pins {pins} {
    global largest_clock_cell
    set by_net [dict create]
    foreach pin $pins {
        dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
    }
    set resized 0
    set split 0
    dict for {net net_pins} $by_net {
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction==output"]]
        set master [get_property $driver ref_name]
        if {[dict exists $largest_clock_cell $master]} {
            replace_cell [get_full_name $driver] [dict get $largest_clock_cell $master]
            incr resized
        } else {
            foreach group [split_by_position $net_pins] {
                insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $group \
                    -location [centre_um $group] -buffer_name clock_pin_buffer -net_name clock_pin
            }
            incr split
        }
    }
    puts "ECO: [llength $pins] clock pins on [dict size $by_net] nets: $resized drivers made larger, $split nets split"
}

# The loop of judging and mending: each round extracts every corner's wires,
# and mends what misses, then routes the patch
proc mend_resets_and_clock_pins {stage} {
    global recovery_margin clock_pin_slew_aim_typical eco_tree_rounds global_route_options
    for {set round 1} {1} {incr round} {
        read_extracted_parasitics $stage
        set clears [late_clears $recovery_margin]
        set slow_pins [slow_typical_clock_pins $clock_pin_slew_aim_typical]
        puts "ECO: round $round, [dict size $clears] reset trees with clears under the recovery margin,\
            [llength $slow_pins] register clock pins over the slew aim at tt"
        if {[dict size $clears] == 0 && [llength $slow_pins] == 0} {
            return
        }
        if {$round > $eco_tree_rounds} {
            puts "ECO: reset recovery or register clock-pin slew still short after $eco_tree_rounds rounds"
            return
        }
        set before [cell_states]
        global_route -start_incremental {*}$global_route_options
        dict for {root pins} $clears {
            feed_clears $root $pins
        }
        if {[llength $slow_pins] > 0} {
            mend_clock_pins $slow_pins
        }
        route_patch $before $stage
    }
}

# Clock tree trials
# Each move below is placed, routed in detail and extracted on its own, with
# the kit's slow-corner rules for every corner as the repair rounds of
# flow/eco_routed.tcl use them, and kept only if setup at ss gets no worse,
# hold keeps clock_trial_hold_floor (or what it was, if lower), the router
# leaves no marker, and the move gains what it is for.
proc clock_sink_latencies {} {
    set latencies {}
    foreach pin [get_pins -hierarchical {*/CLK */clk0 */clk1}] {
        if {[string match *sdlclkp* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        # the latency aim is for clk alone
        set clocks [get_property $pin clocks]
        if {$arrival eq "" || [llength $clocks] != 1 || [get_full_name $clocks] ne "clk"} {
            continue
        }
        lappend latencies [list [get_full_name $pin] $arrival]
    }
    return $latencies
}

proc trial_state {} {
    global trial_route_args trial_extract_args clock_latency_aim
    set state [route_and_time_edits $trial_route_args $trial_extract_args]
    set latest 0.0
    set excess 0.0
    foreach entry [clock_sink_latencies] {
        set arrival [lindex $entry 1]
        set latest [expr {max($latest, $arrival)}]
        if {$arrival > $clock_latency_aim} {
            set excess [expr {$excess + $arrival - $clock_latency_aim}]
        }
    }
    dict set state latest $latest
    dict set state excess $excess
    return $state
}

proc trial_holds {state current} {
    global clock_trial_hold_floor
    return [expr {[dict get $state violations] == 0
        && [dict get $state overflow] <= [dict get $current overflow]
        && [dict get $state setup] >= [dict get $current setup] - 0.0005
        && [dict get $state hold] >= min($clock_trial_hold_floor, [dict get $current hold])}]
}

# Unit gates whose enable misses setup change places with the clock buffer
# that they drive alone: the gate's clock pin then comes that buffer's delay
# later, its registers about as late as before (u_path_gate in E1: enable
# slack -0.433 to -0.341 ns on this extraction).
proc swap_gate_below_buffer {gate_name} {
    global unit_gate_master
    set clock_net [get_full_name [get_nets -of_objects [get_pins $gate_name/CLK]]]
    set gated_net [get_full_name [get_nets -of_objects [get_pins $gate_name/GCLK]]]
    set loads [get_pins -of_objects [get_nets $gated_net] -filter "direction==input"]
    if {[llength $loads] != 1} {
        return 0
    }
    set buffer [get_full_name [get_cells -of_objects $loads]]
    if {![string match *clkbuf* [get_property [get_cells $buffer] ref_name]]} {
        return 0
    }
    set tree_net [get_full_name [get_nets -of_objects [get_pins $buffer/X]]]
    disconnect_pin $clock_net [get_pins $gate_name/CLK]
    disconnect_pin $gated_net [get_pins $buffer/A]
    disconnect_pin $gated_net [get_pins $gate_name/GCLK]
    disconnect_pin $tree_net [get_pins $buffer/X]
    connect_pin $clock_net [get_pins $buffer/A]
    connect_pin $gated_net [get_pins $buffer/X]
    connect_pin $gated_net [get_pins $gate_name/CLK]
    connect_pin $tree_net [get_pins $gate_name/GCLK]
    replace_cell $gate_name $unit_gate_master
    return 1
}

proc try_gate_swaps {current} {
    global unit_gate_pattern block
    foreach inst [$block getInsts] {
        if {![string match $unit_gate_pattern [string map {\\ {}} [$inst getName]]]} {
            continue
        }
        set name [$inst getName]
        set before [get_property [get_pins $name/GATE] slack_max]
        if {$before >= 0} {
            continue
        }
        open_trial
        if {![swap_gate_below_buffer $name]} {
            close_trial 0
            continue
        }
        set state [trial_state]
        set after [get_property [get_pins $name/GATE] slack_max]
        set kept [expr {[trial_holds $state $current] && $after > $before
            && [dict get $state latest] <= [dict get $current latest] + 0.001}]
        puts [format "ECO: gate %s below its buffer: enable slack %.3f to %.3f ns, setup %.3f ns, hold %.3f ns, %s" \
            $name $before $after [dict get $state setup] [dict get $state hold] [expr {$kept ? "kept" : "taken back"}]]
        if {$kept} {
            close_trial 1
            set current $state
        } else {
            close_trial 0
        }
    }
    return $current
}

# A clock buffer above registers later than the latency aim hangs on its
# parent's input net, one level higher, or, where it is the parent's only
# load, the parent goes. Kept where the latest arrival falls and the sum of
# arrivals over the aim does not grow, or where that sum falls by 1 ns and
# the latest arrival does not grow; setup TNS may lose 1 ns.
proc clock_in_iterm {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc latest_below {} {
    set latest [dict create]
    foreach entry [clock_sink_latencies] {
        lassign $entry pin arrival
        set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
        while {$net ne "NULL"} {
            set driver [net_driver $net]
            if {$driver eq ""} {
                break
            }
            set name [$driver getName]
            if {![dict exists $latest $name] || [dict get $latest $name] < $arrival} {
                dict set latest $name $arrival
            }
            set input [clock_in_iterm $driver]
            if {$input eq ""} {
                break
            }
            set net [$input getNet]
        }
    }
    return $latest
}

proc try_latency_trims {current} {
    global block clock_latency_aim clock_trial_count
    set tried [dict create]
    set trials 0
    while {$trials < $clock_trial_count} {
        set candidates {}
        dict for {name latest} [latest_below] {
            if {$latest <= $clock_latency_aim || [dict exists $tried $name]} {
                continue
            }
            set inst [$block findInst $name]
            if {![string match *clkbuf* [[$inst getMaster] getName]]} {
                continue
            }
            set parent [net_driver [[clock_in_iterm $inst] getNet]]
            if {$parent eq "" || ![string match *clkbuf* [[$parent getMaster] getName]]
                    || [clock_in_iterm $parent] eq ""} {
                continue
            }
            lappend candidates [list $name $latest]
        }
        if {[llength $candidates] == 0} {
            break
        }
        set gained 0
        foreach candidate [lsort -real -decreasing -index 1 $candidates] {
            if {$trials >= $clock_trial_count} {
                break
            }
            lassign $candidate name latest
            dict set tried $name 1
            set inst [$block findInst $name]
            set input [clock_in_iterm $inst]
            set parent_net [$input getNet]
            set parent [net_driver $parent_net]
            set loads 0
            foreach iterm [$parent_net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            incr trials
            open_trial
            if {$loads == 1} {
                set move "[$parent getName] removed"
                remove_buffers [list [$parent getName]]
            } else {
                set move "$name one level up"
                set pin [get_pins $name/[[$input getMTerm] getName]]
                disconnect_pin [get_nets [$parent_net getName]] $pin
                connect_pin [[[clock_in_iterm $parent] getNet] getName] $pin
            }
            set state [trial_state]
            set earlier [expr {[dict get $state latest] < [dict get $current latest] - 0.005
                && [dict get $state excess] <= [dict get $current excess]}]
            set fewer_late [expr {[dict get $state latest] <= [dict get $current latest] + 0.001
                && [dict get $state excess] < [dict get $current excess] - 1.0}]
            set kept [expr {[trial_holds $state $current]
                && [dict get $state tns] >= [dict get $current tns] - 1.0 && ($earlier || $fewer_late)}]
            if {$kept} {
                close_trial 1
                set current $state
                incr gained
                puts [format "ECO: %s: latest clk arrival %.3f ns, %.1f ns over the aim in all, setup %.3f ns, hold %.3f ns" \
                    $move [dict get $state latest] [dict get $state excess] [dict get $state setup] [dict get $state hold]]
                # the cones below have moved: find the candidates again
                break
            }
            close_trial 0
        }
        if {$gained == 0} {
            break
        }
    }
    puts "ECO: $trials latency trials"
    return $current
}

# Setup paths between registers whose clocks the tree sets apart: for each of
# the worst setup ends, the launching register's leaf driver hangs one level
# higher (its registers clocked earlier), or the capturing register's leaf
# driver gets a clock buffer in front (its registers clocked later). Kept
# where the worst setup slack gains a picosecond and TNS loses at most 1 ns,
# and the latest arrival does not grow.
proc leaf_driver {pin} {
    set cell [get_cells -of_objects $pin]
    foreach name {CLK clk0 clk1} {
        set clock_pin [get_pins -quiet [get_full_name $cell]/$name]
        if {$clock_pin ne ""} {
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction==output"]
            if {$driver eq ""} {
                return ""
            }
            return [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        }
    }
    return ""
}

proc lift_leaf {inst} {
    set input [clock_in_iterm $inst]
    if {$input eq ""} {
        return 0
    }
    set parent [net_driver [$input getNet]]
    if {$parent eq "" || ![string match *clkbuf* [[$parent getMaster] getName]] || [clock_in_iterm $parent] eq ""} {
        return 0
    }
    set pin [get_pins [$inst getName]/[[$input getMTerm] getName]]
    disconnect_pin [get_nets [[$input getNet] getName]] $pin
    connect_pin [[[clock_in_iterm $parent] getNet] getName] $pin
    return 1
}

proc delay_leaf {inst} {
    global clock_skew_delay_cell
    set input [clock_in_iterm $inst]
    if {$input eq ""} {
        return 0
    }
    insert_buffer -buffer_cell $clock_skew_delay_cell -load_pins [get_pins [$inst getName]/[[$input getMTerm] getName]] \
        -buffer_name clock_skew_delay -net_name clock_skew_delay
    return 1
}

proc try_skew_moves {current} {
    global clock_skew_ends clock_skew_passes
    set tried [dict create]
    set kept 0
    for {set pass 1} {$pass <= $clock_skew_passes} {incr pass} {
        set kept_before $kept
        # the ends' leaves are named before any trial retimes the design
        set moves {}
        foreach path [find_timing_paths -path_delay max -corner slow -group_path_count $clock_skew_ends \
                -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
            set launch [leaf_driver [get_property $path startpoint]]
            if {$launch ne ""} {
                lappend moves [list lift_leaf [$launch getName]]
            }
            set capture [leaf_driver [get_property $path endpoint]]
            if {$capture ne ""} {
                lappend moves [list delay_leaf [$capture getName]]
            }
        }
        foreach move $moves {
            if {[dict exists $tried $move]} {
                continue
            }
            dict set tried $move 1
            lassign $move kind name
            open_trial
            if {![$kind [$::block findInst $name]]} {
                close_trial 0
                continue
            }
            set state [trial_state]
            set ok [expr {[trial_holds $state $current]
                && [dict get $state setup] > [dict get $current setup] + 0.001
                && [dict get $state tns] >= [dict get $current tns] - 1.0
                && [dict get $state latest] <= [dict get $current latest] + 0.001}]
            if {$ok} {
                close_trial 1
                set current $state
                incr kept
                puts [format "ECO: %s %s: setup %.3f ns, TNS %.1f ns, hold %.3f ns" $kind $name \
                    [dict get $state setup] [dict get $state tns] [dict get $state hold]]
            } else {
                close_trial 0
            }
        }
        if {$kept == $kept_before} {
            break
        }
    }
    puts "ECO: [dict size $tried] skew trials, $kept kept"
    return $current
}

remove_fillers
mend_resets_and_clock_pins 5_eco_tree

set flow_cut_resistance [use_kit_cut_resistance]
set trial_route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_time_limit $clock_trial_route_time]
set trial_extract_args [list -ext_model_file [kit_extraction_rules max]]
set current [trial_state]
puts [format "ECO: before the clock trials: latest clk arrival %.3f ns, setup %.3f ns, hold %.3f ns" \
    [dict get $current latest] [dict get $current setup] [dict get $current hold]]
set current [try_gate_swaps $current]
set current [try_latency_trims $current]
set current [try_skew_moves $current]
end_edit_routing
restore_cut_resistance $flow_cut_resistance

# The trials move clock pins and loads: judge the resets and clock pins again
mend_resets_and_clock_pins 5_eco_tree

# Hold
# The feeds and the larger clock drivers change the hold of the paths through
# and from them; the ends that miss the margin get cells, on each corner's
# extracted wires.
set before [cell_states]
global_route -start_incremental {*}$global_route_options
repair_hold_missed $eco_hold_margin
route_patch $before 5_eco_tree

filler_placement $fill_cells
global_connect
check_placement
save_stage 5_eco_tree

check_antennas -report_file $build_dir/5_eco_tree_antennas.rpt
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage 5_eco_tree
