# Layout settings for uluru_rake, by stage

# The flow's make include exports the keep-out around macros and the routing
# layers, which the floorplan check reads from there too.
foreach name {MACRO_PLACE_HALO MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![info exists ::env($name)]} {
        error "$name is not set; run the flow through make"
    }
}
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set macro_halo [expr {max($halo_x, $halo_y)}]
set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Design and folders
set design uluru_rake
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set kit_dir [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "$build_dir/kit"}]
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set pdk_ref $::env(PDK_ROOT)/sky130A/libs.ref
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/func.sdc"}]

# Libraries
set site_name unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master sky130_fd_sc_hd__conb_1
set sram_256x32 sky130_sram_1kbyte_1rw1r_32x256_8
set sram_512x32 sky130_sram_2kbyte_1rw1r_32x512_8
set layout_dont_use {
    sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlclkp_*
    sky130_fd_sc_hd__*_16
}

# Floorplan: outline
# Utilization is cell area with taps over core area less macro area. The
# specification's outline is 56%, where the route needs about 85% of the
# tracks on met1 to met4 and overflows. The layout takes the smallest 3:2
# outline that routed in the trials (runs/outline_trials.rst) until the wire
# falls, and the 56% outline stays open in signoff/pending.
set target_utilization 0.30
set die_aspect 1.5
set core_margin 5.0
# Growth of the cell area from the netlist to the placed design, beyond
# scan flops and taps: port buffers, the scan_en tree and slew repair of
# long nets. The first full-size placement added 13%.
set placement_growth 0.13
# Frozen outline {width height} in um. The die is the 30% outline derived
# from the netlist of 7d95b73 and stays fixed through later RTL changes, so
# that the pins and the hand-off abstract keep their places.
set frozen_die {3389.22 2265.32}

# Floorplan: arrangement
set link_strip 110.0
# Height of the link strip, around the link pins, that holds the sl_clk
# registers
set link_region_height 400.0
# Registers of the link FIFO's words and read pointer
set link_word_pattern {u_link_fifo.words*}
set link_read_pointer_pattern {u_link_fifo.read_binary*}
set buffer_channel 40.0
set buffer_mouth_keepout 150.0
set row_channel 75.0
set pin_gap 30.0
# u_ctx0 and u_ctx6 stand this far in from the core edge, a multiple of the
# gcell step, because the scan reads their port 1, whose pins face the edge.
set scan_macro_inset 27.6
set deskew_gap 60.0
# The symbol pins and the deskew macros' east pins share this channel. At
# 40 um it crowded over its whole height in the trial route.
set deskew_east_channel 80.0
set deskew_pin_margin 25.0
set band_margin 20.0
# Share of an engine region that the engine's cells fill after scan. The
# engines route easily, and the band between the two engine rows, which
# holds the path manager and the scheduler, gets the height they give up.
# At 0.8 the trial route got worse again, and at 0.4 on the 30% outline too.
set region_density 0.55
# The engines' read-request registers, which stand beside the sample
# buffers (floorplan.tcl, Sequencer region)
set sequencer_pattern {gen_engine*.u_engine.u_sequencer.*}
# Macro top edges sit just above a multiple of the gcell step; edges 2.5
# to 3.6 um above one overflowed global routing on sky130.
set gcell_step 6.9
set macro_top_range {0.8 1.6}

# Floorplan: pins
set pin_layer_vertical met2
set pin_layer_horizontal met3
set link_pin_span 120.0
set symbol_pin_span 200.0

# Power grid
set power_net vccd1
set ground_net vssd1
set rail_width 0.48
set strap_width 1.6
set met4_pitch 54.28
set met5_pitch 54.4

# Placement
# Just above the utilization, so that the placer spreads the cells over the
# whole free area instead of packing the band and leaving the channels to the
# wires. On the 56% outline 0.60 gave 92,000 tracks over 115% and 0.57
# 76,000.
set place_density 0.33
set tap_distance 14
set scan_chain_count 16
set core_scan_chains 13
# Flops that must not end a scan chain
set sync_first_stage {*.stage1*}

# The units' reset registers (plan, Reset tree), each moved among the
# clears it drives after global placement
set unit_reset_pattern {*_reset.released$*}
# Cells between a reset register and its clears: the scan multiplexer and
# any buffers or inverters
set reset_path_masters {sky130_fd_sc_hd__mux2_* sky130_fd_sc_hd__buf_* sky130_fd_sc_hd__inv_*
    sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv_*}

# Repair
# Share of the slew limit, in percent, that repair keeps in hand for the route
set repair_slew_margin 20

# Clock trees
# The builder's skew limit counts its own reserve for routing: at 0.45 ns the
# core tree came out at 0.66 ns, at 0.3 ns at 0.47 ns, against the
# specification's 0.6 ns. The builder aims at 4/5 of its register-pin
# slew limit. At 0.22 ns its leaf buffers drove about six registers each;
# at 0.25 ns the core tree has a third fewer leaf buffers and reaches its
# registers 0.85 ns earlier at the tree stage and 1.1 ns earlier once
# routed, and the idle power stays within its share (at 0.22 ns on the
# same placement it read 15.9%). Sign-off holds
# register clock pins to 150 ps at tt, about 0.6 times their slew at ss, so
# the ECO holds them to 0.23 ns at ss; 44 engine registers still read up to
# 213 ps at tt in E1's routed layout (runs/session_end_layout.rst), and the
# ECO after the repair rounds holds them at tt itself. The
# largest clock buffer, kept out of placement and repair, serves the trunk.
set unit_gate_pattern {*_gate.u_cell}
set unit_gate_count 11
set unit_gate_master sky130_fd_sc_hd__sdlclkp_4
set leaf_gate_span 40.0
set clock_trunk_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_max_skew 0.3
set clock_max_slew 0.25
set clock_pin_slew_aim 0.23
set hold_margin 0.1
# Hold slack that the ECO on the routed wires aims for at the ends that miss
# it. Sign-off's extraction read the hold slack at ss up to 0.095 ns lower
# than the ECO's on the ends that came closest (run clean7).
set eco_hold_margin 0.1
# Setup slack that the ECO's sizing aims for. Sign-off read the worst slack
# at ss 0.13 to 0.36 ns lower than the ECO's extraction in the trials
# (runs/link_strip.rst).
set eco_setup_margin 0.3
set input_hold_allowance 0.2
set lane_delay_cell sky130_fd_sc_hd__clkbuf_1

# Global routing
# Room kept free for pin access and the detailed router, set only ahead of
# global routing. The placer reads the same adjustments and then swells
# cells and packs the rest of the die.
set clock_layers met3-met4
set routing_adjustment {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
# A route that overflows stops the flow. Repair on the routes is off: on the
# 30% outline it added 7,000 buffers and resized 18,000 cells for no gain in
# setup, and the route then overflowed again. Timing is repaired on the
# extracted wires of the routed design instead.
set global_route_options {}
set repair_on_global_routes 0

# Antennas
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30

# Detailed routing and fill
# Wall time of each detailed route of a patch, in seconds. The patches of
# the session-mend layouts routed in 2 to 5 minutes where they closed.
set eco_route_time_limit 600
# Reach round a marker left by such a route within which the nets of every
# cell are routed again, in microns
set eco_knot_margin 10.0
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
# Setup slack that the repair rounds on the routed design aim for, on the
# extraction that sign-off makes
set eco_routed_setup_margin 0.05

# Resets and register clock pins behind the routed tree (flow/eco_tree.tcl)
# Recovery slack at ss, on the stage's own extraction, under which the clears
# of a reset tree get a feed of their own from its root. That extraction read
# the worst recovery of E1 0.14 ns lower than sign-off's.
set recovery_margin 0.2
set reset_feed_cell sky130_fd_sc_hd__buf_8
# Length of wire in um that each cell of a feed drives
set reset_feed_step 400.0
# Slew at tt that register and SRAM clock pins are held to; sign-off's limit
# is 150 ps
set clock_pin_slew_aim_typical 0.135
set eco_tree_rounds 3
# Clock tree trials on the routed design (flow/eco_tree.tcl): the clk
# arrival at ss, on the trials' extraction, above which a register's clock
# branch is tried one level higher; the most trials; the router's wall time
# for each, in seconds; and the hold slack, on the trials' extraction, that
# a kept trial must leave (the hold repair after the trials aims at
# eco_hold_margin on each corner's own extraction)
set clock_latency_aim 6.35
set clock_trial_count 150
set clock_trial_route_time 120
set clock_trial_hold_floor 0.02
# Worst setup ends whose launching and capturing clock leaves are tried
# earlier and later, in up to clock_skew_passes passes that each find the
# worst ends again, and the cell put in front of a capturing leaf
set clock_skew_ends 40
set clock_skew_passes 3
set clock_skew_delay_cell sky130_fd_sc_hd__clkbuf_2
