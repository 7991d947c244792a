# ECO round on the routed design: repair, then route only what changed

source flow/setup.tcl
source flow/report_stage.tcl
source flow/routed_session.tcl
set ::clock_tree_built 1
set block [load_routed_stage 5_route]

define_process_corner -ext_model_index 0 X
read_extracted_parasitics 5_eco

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
# Clock-pin slew is held to 150 ps at tt, about 0.6 times the slew at ss
# that the aim holds; the pins that still miss it at tt once the design is
# routed and repaired are mended by flow/eco_tree.tcl. The
# leaf buffer or leaf gate of a register or SRAM clock pin above that aim
# becomes the largest of its kind. Clock pins of gates inside the tree are
# held to the general slew limit instead.
set largest_clock_cell {
    sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_4
    sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4
}
proc slow_clock_pins {} {
    global clock_pin_slew_aim
    set pins {}
    foreach pin [get_pins -hierarchical {*/CLK */clk0 */clk1}] {
        if {![string match *sdlclkp* [get_property [get_cells -of_objects $pin] ref_name]]
            && [get_property $pin slew_max] > $clock_pin_slew_aim} {
            lappend pins $pin
        }
    }
    return $pins
}
set slow_sinks 0
set upsized [dict create]
foreach pin [slow_clock_pins] {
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
puts "ECO: $slow_sinks clock pins over $clock_pin_slew_aim ns, [dict size $upsized] drivers made larger"

# A clock pin still over the aim behind a driver of the largest size lies far
# down a long leaf wire (run clean11: 11 row-result registers of the loop
# unit at 193 ps at tt, one of them 240 um from its leaf buffer). The pins
# over the aim on such a net get a buffer of their own at their centre. The
# wires keep their extracted values until they are routed again, so the
# slews here are those of the larger drivers on the routed wires.
set clock_sink_buffer sky130_fd_sc_hd__clkbuf_8
set far_sinks [dict create]
foreach pin [slow_clock_pins] {
    dict lappend far_sinks [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
}
set sink_buffers 0
dict for {net pins} $far_sinks {
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {[tcl::mathfunc::round [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]] / double($dbu)}]
    set y [expr {[tcl::mathfunc::round [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]] / double($dbu)}]
    insert_buffer -buffer_cell $clock_sink_buffer -load_pins [get_pins $pins] -location [list $x $y] \
        -buffer_name clock_sink_buffer -net_name clock_sink
    incr sink_buffers
}
puts "ECO: [dict size $far_sinks] clock nets still over $clock_pin_slew_aim ns at a pin, $sink_buffers sink buffers"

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

# Drivers of slow nets
# Buffers that repair puts on routed nets in the link strip detour again
# once routed (one clkbuf_1 ended 2.8 ns slow in a trial), so the nets of
# either mode still over a slew or load limit get a larger driver of the
# same function instead, registers included, in up to three rounds, since a
# larger driver loads the net before it. The wires keep their extracted
# values until they are routed again.
proc driver_sizes {master} {
    if {![regexp {^(.*)_([0-9]+)$} $master -> family size]} {
        return {}
    }
    set sizes {}
    foreach cell [get_lib_cells -quiet ${family}_*] {
        set name [get_name $cell]
        if {[regexp {_([0-9]+)$} $name -> other] && $other > $size && ![get_property $cell dont_use]} {
            lappend sizes [list $other $name]
        }
    }
    return [lmap entry [lsort -unique -integer -index 0 $sizes] {lindex $entry 1}]
}

proc clock_net {net} {
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
        if {[regexp {/(CLK|clk0|clk1|GATE)$} [get_full_name $pin]]} {
            return 1
        }
    }
    return 0
}

proc size_slow_drivers {pass} {
    global build_dir repair_slew_margin
    set slew_aim [expr {0.5 * (100 - $repair_slew_margin) / 100.0}]
    # Sign-off holds the nets of both modes to the limit, so the case
    # analysis of the function mode is lifted here: with it, the test-enable
    # nets are constant and show no slew (33 SCE pins over the limit at ss in
    # run clean12 went unseen).
    set test_ports [get_ports {scan_mode scan_en}]
    unset_case_analysis $test_ports
    for {set round 1} {$round <= 3} {incr round} {
        report_check_types -max_slew -max_capacitance -violators > $build_dir/5_eco_slew.rpt
        set channel [open $build_dir/5_eco_slew.rpt r]
        set drivers [dict create]
        foreach line [split [read $channel] "\n"] {
            if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} {
                continue
            }
            set pin [get_pins -quiet $pin_name]
            if {$pin eq ""} {
                continue
            }
            set net [get_nets -of_objects $pin]
            set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
            if {$driver eq "" || [clock_net $net]} {
                continue
            }
            dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $net]
        }
        close $channel
        set count 0
        dict for {name net_name} $drivers {
            set cell [get_cells $name]
            if {[[sta::sta_to_db_inst $cell] isDoNotTouch]
                || [get_property $cell is_clock_gate] || [get_property $cell is_macro]} {
                continue
            }
            set sizes [driver_sizes [get_property $cell ref_name]]
            if {[llength $sizes] == 0} {
                continue
            }
            set loads [get_pins -of_objects [get_nets $net_name] -filter "direction==input"]
            foreach master $sizes {
                replace_cell $name $master
                set worst 0
                foreach load $loads {
                    set worst [expr {max($worst, [get_property $load slew_max])}]
                }
                if {$worst <= $slew_aim} {
                    break
                }
            }
            incr count
        }
        puts "ECO: pass $pass, slew round $round, [dict size $drivers] drivers of slow nets, $count made larger"
        if {$count == 0} {
            break
        }
    }
    set_case_analysis 0 $test_ports
}

size_slow_drivers 1

# Setup
# Sizes and pin swaps only, so that no net needs a route of its own.
repair_timing -setup -sequence {size swap} -setup_margin $eco_setup_margin -skip_placing_again -skip_last_gasp
route_patch $before 5_eco

# Second pass
# Some nets of the patch detour once routed, among them the output of a
# buffer that the repair above had put in (431 fF against 199 fF at ss in a
# trial, where the repair had read it within its limit). Their drivers grow
# on the new wires, and the router takes only those.
read_extracted_parasitics 5_eco
set before [cell_states]
global_route -start_incremental {*}$global_route_options
size_slow_drivers 2
route_patch $before 5_eco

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
