# Clock of the power check's own test

create_clock -name clk -period 9.042 [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
