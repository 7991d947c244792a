# Clocks of the clock check's own test, with a clock-path slew limit that no tree meets

create_clock -name clk -period 9.042 [get_ports clk]
create_clock -name sl_clk -period 50.862 [get_ports sl_clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_max_transition 0.05 -clock_path [all_clocks]
