# uluru_rake functional mode

# Clocks
set core_period 9.042
set link_period 50.862
set register_period 40.0

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name sl_clk -period $link_period [get_ports sl_clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]

set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk]
set_clock_uncertainty -setup [expr {0.03 * $link_period}] [get_clocks sl_clk]
set_clock_uncertainty -setup [expr {0.03 * $register_period}] [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk sl_clk reg_clk}]

# The flow sources this file again once the tree is built, and create_clock leaves a clock ideal.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs come with a typical view only, so their delays get twice the margin of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# Test controls held off in functional mode, so reset synchronizers and clock gates work as in the field.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Boundary
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM Liberty limits address and mask pins to 0.04 ns, which no cell meets. This limit replaces
# it there, and it equals the limit that the same Liberty gives the SRAMs' other inputs.
set_max_transition 0.5 [current_design]

source /opt/signoff/sdc.tcl

# Searcher hits (north)
set core [at_mean_arrival clk]
set hit_inputs [get_ports {srch_valid srch_data*}]
set_input_delay {*}$core -max [expr {0.45 * $core_period}] $hit_inputs
set_input_delay {*}$core -min 0.0 $hit_inputs
set_output_delay {*}$core -max [expr {0.45 * $core_period}] [get_ports srch_ready]
set_output_delay {*}$core -min 0.0 [get_ports srch_ready]

# Combined symbols (east)
set_input_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports sym_ready]
set_input_delay {*}$core -min 0.0 [get_ports sym_ready]
set symbol_outputs [get_ports {sym_valid sym_data*}]
set_output_delay {*}$core -max [expr {0.40 * $core_period}] $symbol_outputs
set_output_delay {*}$core -min 0.0 $symbol_outputs

# Sample link (west)
# Each lane is valid from 2.0 ns before to 2.0 ns after every sl_clk edge at the pins, so the delays
# count from the port's own edge, not from the mean arrival inside, and both edges launch data.
set window 2.0
set link_inputs [get_ports {sl_data* sl_frame}]
set_input_delay -clock sl_clk -max [expr {$link_period / 2 - $window}] $link_inputs
set_input_delay -clock sl_clk -min $window $link_inputs
set_input_delay -clock sl_clk -clock_fall -max [expr {$link_period / 2 - $window}] -add_delay $link_inputs
set_input_delay -clock sl_clk -clock_fall -min $window -add_delay $link_inputs

# Register port (south)
set register [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$register -max [expr {0.50 * $register_period}] $register_inputs
set_input_delay {*}$register -min 0.0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register -max [expr {0.50 * $register_period}] $register_outputs
set_output_delay {*}$register -min 0.0 $register_outputs

# Register file read
# The request address loads on the edge that leaves ACCESS_IDLE and read_hold on the edge that
# leaves ACCESS_SELECT, two states later, so the read mux over the user tables has two cycles. The
# register file asserts in every RTL simulation that the address holds into ACCESS_SELECT. Only
# these start and end points get the exception; every other input of read_hold is one cycle.
set request_address [get_cells u_register_port.u_register_file.request_address*]
set read_hold [get_cells u_register_port.u_register_file.read_hold*]
set_multicycle_path -setup 2 -from $request_address -to $read_hold
set_multicycle_path -hold 1 -from $request_address -to $read_hold

# Scan ports (south)
# Chains 0 to 12 run on clk, 13 and 14 on the rising and falling edges of sl_clk, and 15 on reg_clk.
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12}
set core_scan_in [get_ports [lmap chain $core_chains { format {scan_in[%d]} $chain }]]
set core_scan_out [get_ports [lmap chain $core_chains { format {scan_out[%d]} $chain }]]
set_input_delay {*}$core -max [expr {0.25 * $core_period}] $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max [expr {0.25 * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out

set link [at_mean_arrival sl_clk]
set link_scan_in [get_ports {scan_in[13] scan_in[14]}]
set link_scan_out [get_ports {scan_out[13] scan_out[14]}]
set_input_delay {*}$link -max [expr {0.25 * $link_period}] $link_scan_in
set_input_delay {*}$link -min 0.0 $link_scan_in
set_output_delay {*}$link -max [expr {0.25 * $link_period}] $link_scan_out
set_output_delay {*}$link -min 0.0 $link_scan_out

set_input_delay {*}$register -max [expr {0.25 * $register_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$register -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$register -max [expr {0.25 * $register_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$register -min 0.0 [get_ports {scan_out[15]}]

# Resets
# The three resets are asserted asynchronously and released through their reset synchronizers, so
# they get a bound of one core cycle from the pin and no removal check.
set reset_inputs [get_ports {rst_n sl_rst_n reg_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Link FIFO and register port crossings
# Gray pointers, up flags, request and acknowledge enter their first synchronizer stage within half a
# core cycle. Pointer bits then stay well within a cycle of each other, and the wire adds at most half
# a cycle to the pin-to-buffer latency.
set link_first_stages [get_pins u_link_fifo.*.stage1*/D]
set register_first_stages [get_pins u_register_port.*.stage1*/D]
set_max_delay [expr {$core_period / 2}] -ignore_clock_latency -from [get_clocks sl_clk] -to $link_first_stages
set_max_delay [expr {$core_period / 2}] -ignore_clock_latency -from [get_clocks clk] -to $link_first_stages
set_max_delay [expr {$core_period / 2}] -ignore_clock_latency -from [get_clocks reg_clk] -to $register_first_stages
set_max_delay [expr {$core_period / 2}] -ignore_clock_latency -from [get_clocks clk] -to $register_first_stages

# FIFO words and the register port's held address, data and read data are read no earlier than two core
# edges after their flag reaches a first stage, so one core cycle of wire leaves a full cycle spare.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks sl_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]

# The clocks have no phase relation, so hold between them means nothing. The bounds above stay.
set_false_path -hold -from [get_clocks sl_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks sl_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
