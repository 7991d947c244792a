# uluru_rake scan shift mode

# Tester clocks
set scan_period 40.0

create_clock -name scan_clk -period $scan_period [get_ports clk]
create_clock -name scan_sl_clk -period $scan_period [get_ports sl_clk]
create_clock -name scan_reg_clk -period $scan_period [get_ports reg_clk]

set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks {scan_clk scan_sl_clk scan_reg_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {scan_clk scan_sl_clk scan_reg_clk}]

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

# Shift holds both test controls high: flops take scan data, clock gates are forced open and the
# reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Boundary
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM Liberty limits address and mask pins to 0.04 ns, which no cell meets. This limit replaces
# it there, and it equals the limit that the same Liberty gives the SRAMs' other inputs.
set_max_transition 0.5 [current_design]

source /opt/signoff/sdc.tcl

# The tester drives and strobes every pin a quarter period from its clock's edge.
set outside [expr {0.25 * $scan_period}]

# Searcher hits, symbols and chains 0 to 12
set core [at_mean_arrival scan_clk]
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12}
set core_inputs [get_ports [list srch_valid srch_data* sym_ready {*}[lmap chain $core_chains { format {scan_in[%d]} $chain }]]]
set core_outputs [get_ports [list srch_ready sym_valid sym_data* {*}[lmap chain $core_chains { format {scan_out[%d]} $chain }]]]
set_input_delay {*}$core -max $outside $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max $outside $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Sample link and chains 13 (rising edge) and 14 (falling edge)
set link [at_mean_arrival scan_sl_clk]
set link_inputs [get_ports {sl_data* sl_frame scan_in[13] scan_in[14]}]
set link_outputs [get_ports {scan_out[13] scan_out[14]}]
set_input_delay {*}$link -max $outside $link_inputs
set_input_delay {*}$link -min 0.0 $link_inputs
set_output_delay {*}$link -max $outside $link_outputs
set_output_delay {*}$link -min 0.0 $link_outputs

# Register port and chain 15
set register [at_mean_arrival scan_reg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[15]}]
set register_outputs [get_ports {reg_ack reg_rdata* scan_out[15]}]
set_input_delay {*}$register -max $outside $register_inputs
set_input_delay {*}$register -min 0.0 $register_inputs
set_output_delay {*}$register -max $outside $register_outputs
set_output_delay {*}$register -min 0.0 $register_outputs

# Resets
# With the synchronizers bypassed the reset pins reach every flop directly. The tester holds them
# inactive while it shifts, so they get a bound of one scan cycle and no removal check.
set reset_inputs [get_ports {rst_n sl_rst_n reg_rst_n}]
set_max_delay $scan_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Crossings between tester clocks
# No chain crosses a clock domain and the tester gives its three clocks no phase relation, so the
# functional crossings keep only a bound of one scan cycle.
set_max_delay $scan_period -ignore_clock_latency -from [get_clocks scan_sl_clk] -to [get_clocks scan_clk]
set_max_delay $scan_period -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks scan_sl_clk]
set_max_delay $scan_period -ignore_clock_latency -from [get_clocks scan_reg_clk] -to [get_clocks scan_clk]
set_max_delay $scan_period -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks scan_reg_clk]
set_false_path -hold -from [get_clocks scan_sl_clk] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks scan_sl_clk]
set_false_path -hold -from [get_clocks scan_reg_clk] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks scan_reg_clk]
