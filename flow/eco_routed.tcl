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
# better than sign-off reads it, so hold is repaired again after them.
remove_fillers
set time_limit [expr {[info exists ::env(ROUTE_TIME_LIMIT)] ? $::env(ROUTE_TIME_LIMIT) : 3600}]
repair_routed_rounds 4 $eco_routed_setup_margin $eco_hold_margin [kit_extraction_rules max] $time_limit
restore_cut_resistance $flow_cut_resistance

# Hold at ff and the input ports
# The rounds read hold at ff on the slow corner's wires. Here each corner's
# wires are extracted with its own rules, and the ends that miss the margin
# get cells. The tree stage had also hung the link reset's
# synchroniser on sl_rst_n itself, beside the port's buffer, where sign-off
# wants a buffer between every port and its logic.
proc buffer_port_loads {} {
    set buffered 0
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in {clk sl_clk reg_clk}} {
            continue
        }
        set loads {}
        set xs {}
        set ys {}
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"] {
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {![regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf|diode)} $master]} {
                lappend loads $pin
                lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $loads] == 0} {
            continue
        }
        set dbu [$::block getDbUnitsPerMicron]
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}]
        set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins $loads -location [list $x $y] \
            -buffer_name port_buffer -net_name port_load
        puts "ECO: [llength $loads] loads of port $name behind a buffer of their own"
        incr buffered
    }
    return $buffered
}

read_extracted_parasitics 5_eco_routed
set before [cell_states]
global_route -start_incremental {*}$global_route_options

# Sign-off times the inputs against the mean clock arrival of each corner on
# its own, the flow against one register for all corners. On the layout of
# d28fa50 five core inputs that the flow read above the hold margin at ff
# came within 0.02 ns in sign-off (scan_in[10] 0.014 ns short), so for this
# repair their minimum input delay is taken earlier by the difference and
# some.
set core_inputs [get_ports {srch_valid srch_data* sym_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3]
    scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}]
set_input_delay {*}[at_mean_arrival clk] -min [expr {-$input_hold_allowance}] $core_inputs
repair_hold_missed $eco_hold_margin
buffer_port_loads
route_patch $before 5_eco_routed

filler_placement $fill_cells
global_connect
check_placement
save_stage 5_eco_routed

check_antennas -report_file $build_dir/5_eco_routed_antennas.rpt
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage 5_eco_routed
