# Sample-link clock and lane window of the lane skew check's own test

create_clock -name sl_clk -period 50.862 [get_ports sl_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set lanes [get_ports {sl_data* sl_frame}]
set_input_delay -clock sl_clk -max 23.431 $lanes
set_input_delay -clock sl_clk -min 2.0 $lanes
set_input_delay -clock sl_clk -clock_fall -max 23.431 -add_delay $lanes
set_input_delay -clock sl_clk -clock_fall -min 2.0 -add_delay $lanes
