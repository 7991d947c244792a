# Clock trees, then setup and hold repair behind them

source flow/setup.tcl
source flow/report_stage.tcl
source flow/report_link.tcl
load_stage 3_place

set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_master -left 1 -right 1
unset_dont_use $clock_trunk_buffer

# Clock gates
# The unit gates that the RTL instantiates stand at the taps of the core
# tree, one per unit, and are never copied. Each gate is sized for what it
# drives: synthesis leaves them all at the smallest size, whose edge at the
# slow corner spends most of the slew budget.
set unit_gates {}
set compact_gates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sky130_fd_sc_hd__sdlclkp_* $master]} {
        continue
    }
    if {[string match $unit_gate_pattern [string map {\\ {}} [$inst getName]]]} {
        lappend unit_gates $inst
        $inst swapMaster [$db findMaster $unit_gate_master]
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set fanout [expr {[llength $xs] - 1}]
    $inst swapMaster [$db findMaster [expr {$fanout > 4 ? "sky130_fd_sc_hd__sdlclkp_4" : "sky130_fd_sc_hd__sdlclkp_2"}]]

    # A gate whose registers lie close together drives them directly and
    # counts as a leaf of the tree. One whose registers are spread out gets
    # its own small tree, or its wire alone breaks the slew limit.
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
    if {$span < $leaf_gate_span} {
        lappend compact_gates [$inst getName]
    }
}
if {[llength $unit_gates] != $unit_gate_count} {
    error "expected $unit_gate_count unit clock gates, found [llength $unit_gates]"
}
puts "unit clock gates: [llength $unit_gates], leaf gates driving their registers directly: [llength $compact_gates]"
detailed_placement

# Trees
# One call builds the core, link and register trees. The SRAM clock pins are
# sinks of the core tree like any register.
build_clock_trees $clock_buffers $clock_trunk_buffer $clock_max_skew $clock_max_slew $compact_gates
report_cts -out_file $build_dir/4_cts_tree.rpt

# Timing behind the trees
# The SDC is read again with the trees built, so that the clocks are
# propagated and the port budgets count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $sdc_file

# Sample link lanes
# With the tree built, data reaches the capture flops about 0.7 ns ahead of
# sl_clk at the slow corner. One small cell behind each lane's input buffer
# brings that to about -0.4 ns, the middle of the window at both corners.
set lane_delays {}
foreach port [get_ports {sl_data* sl_frame}] {
    set input_net [[$block findBTerm [get_full_name $port]] getNet]
    set input_buffer {}
    foreach iterm [$input_net getITerms] {
        set input_buffer [$iterm getInst]
    }
    set lane_net [[$input_buffer findITerm X] getNet]
    lappend lane_delays [insert_buffer -buffer_cell $lane_delay_cell -net [$lane_net getName] \
        -buffer_name lane_delay -net_name lane]
}
set_dont_touch [lmap inst $lane_delays {get_full_name $inst}]
detailed_placement

estimate_parasitics -placement
repair_design_both_modes placement
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

set unit_count 0
foreach inst [$block getInsts] {
    if {[string match $unit_gate_pattern [string map {\\ {}} [$inst getName]]]} {
        incr unit_count
    }
}
if {$unit_count != $unit_gate_count} {
    error "$unit_count unit clock gates left after repair, expected $unit_gate_count"
}

report_clock_latency -corner slow -digits 3 > $build_dir/4_cts_clocks.rpt
report_clock_skew -corner slow -digits 3 >> $build_dir/4_cts_clocks.rpt
report_clock_latency -corner fast -digits 3 >> $build_dir/4_cts_clocks.rpt
report_clock_skew -corner fast -digits 3 >> $build_dir/4_cts_clocks.rpt
report_link_lanes $build_dir/4_cts_link.rpt
report_stage 4_cts

save_stage 4_cts
