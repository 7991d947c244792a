# Synthesis of uluru_rake for gatesyn.
# usage: gatesyn tools/synth.tcl FILE_LIST SDC KIT_DIR OUT_DIR [THREADS]

lassign $argv file_list sdc_file kit_dir out_dir threads
if {$threads eq ""} {
    set threads 8
}
set top uluru_rake
set pdk $env(PDK_ROOT)/sky130A/libs.ref
set platform $env(FLOW_HOME)/platforms/sky130hd
file mkdir $out_dir

# RTL file list
# One entry a line: a source, or +incdir+DIR and +define+NAME=VALUE as the
# list writer emits them from design.json.
set sources {}
set include_dirs {}
set defines {}
set channel [open $file_list r]
foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[regexp {^\+incdir\+(.+)$} $line -> dir]} {
        lappend include_dirs $dir
    } elseif {[regexp {^\+define\+(.+)$} $line -> define]} {
        lappend defines $define
    } else {
        lappend sources $line
    }
}
close $channel
if {[llength $sources] == 0} {
    error "no RTL sources in $file_list"
}

set_thread_count $threads

# Libraries
# The slow standard-cell corner comes first, so that its units hold. The SRAM
# views are the run-time copies without the 0.04 ns pin slew limit.
read_liberty $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit_dir/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_liberty $kit_dir/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# Wire figures come from the LEF, not from the library's wire-load model,
# which overstates long nets on a die of this size.
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $kit_dir/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_lef $kit_dir/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# Cells kept out
# Scan flops are swapped in after the floorplan, and enable flops have a slow
# scan twin (sedfxtp), so enables become clock gates or multiplexers. Plain
# latch gates are barred because every gate needs the scan_mode override of
# sdlclkp. Delay, clock-tree and physical-only cells are left to layout.
set_dont_use {
    sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
    sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__dfbbp_*
    sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdly*
    sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv_* sky130_fd_sc_hd__clkinvlp_*
    sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tap*
    sky130_fd_sc_hd__diode_* sky130_fd_sc_hd__macro_sparecell sky130_fd_sc_hd__*_16
}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port

# Sources
set read_options [list -top $top]
foreach dir $include_dirs {
    lappend read_options -include $dir
}
foreach define $defines {
    lappend read_options -define $define
}
read_rtl {*}$read_options $sources

# Engines
# finger_engine stays a module while it is built, and the flat netlist names
# every cell of an engine after its instance, so that layout can give each
# engine its region. The other units are flattened, because the SDC names
# pins inside them by their flat names.
set_keep_hierarchy finger_engine

# Registers
# Every register of the RTL stays under its own name, with its own polarity:
# the seven engines are copies of one module, and joining equal registers
# across them would tie one flop to loads all over the die. It also keeps the
# synchronizer stages apart for the crossing check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Clock gates
# Leaf gates for register groups of four bits or more, on top of the unit
# gates that the RTL instantiates.
set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_1 -min_bits 4

# Constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Reset ports as timed inputs, for synthesis only
# gatesyn takes no enable for a clock gate from a register whose clear it
# cannot time, and the scan bypass of the reset synchronizers puts the reset
# port and scan_mode on every clear. With the SDC's reset exceptions in place
# it infers no gate at all, so here the exceptions are dropped and each reset
# is timed to its own clock. scan_mode is timed to clk alone: a delay against
# the asynchronous clocks as well counts as a crossing and blocks the core's
# gates again. Layout and sign-off read the SDC as written.
set reset_ports {rst_n clk sl_rst_n sl_clk reg_rst_n reg_clk}
unset_path_exceptions -from [get_ports [dict keys $reset_ports]]
unset_path_exceptions -setup -from [get_ports [dict keys $reset_ports]]
unset_path_exceptions -hold -from [get_ports [dict keys $reset_ports]]
foreach {port clock} $reset_ports {
    unset_path_exceptions -from [get_ports $port]
    set_input_delay 0 -clock $clock [get_ports $port]
}
set_input_delay 0 -clock clk [get_ports scan_mode]

# The register file's read multicycle, for synthesis only
# gatesyn takes no register under a path exception as the source of a clock
# gate's enable, and with this multicycle in place it gated none of the
# register file's tables (85.9% of the flops behind a gate instead of 97.4%).
# Synthesis times the read in one cycle; layout and sign-off keep the
# exception.
set request_address [get_cells u_register_port.u_register_file.request_address*]
set read_hold [get_cells u_register_port.u_register_file.read_hold*]
if {[llength $request_address] == 0 || [llength $read_hold] == 0} {
    error "the register file's read multicycle names no register; update synth.tcl with the SDC"
}
unset_path_exceptions -setup -from $request_address -to $read_hold
unset_path_exceptions -hold -from $request_address -to $read_hold

# The unit gates are instantiated through the clock_gate wrapper, and some
# are enabled all the time in one mode or another; only dont_touch keeps
# those.
set unit_gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
if {[llength $unit_gates] == 0} {
    flow_warning "no instantiated clock gates found"
} else {
    set_dont_touch $unit_gates
}
puts "instantiated clock gates: [llength $unit_gates]"

synthesize -stages $out_dir/synth_stages

# Results
write_netlist -flat -paths $out_dir/1_synth.v
write_hints $out_dir/synth_hints
report_results > $out_dir/synth_results.rpt
report_cell_usage -flat > $out_dir/synth_cells.rpt
report_checks -path_count 20 > $out_dir/synth_paths.rpt
report_memories > $out_dir/synth_memories.rpt

# Gated share of the flops
# A flop counts as gated when its clock pin is reached from an sdlclkp
# output through buffers and inverters alone.
proc clock_driver_cell {pin} {
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        return [$driver instance]
    }
    return ""
}
set flops 0
set gated 0
foreach clock_pin [all_registers -edge_triggered -clock_pins] {
    set cell [$clock_pin instance]
    if {[get_property $cell is_macro]} {
        continue
    }
    incr flops
    set driver [clock_driver_cell $clock_pin]
    set depth 0
    while {$driver ne "" && $depth < 8} {
        set master [get_property $driver ref_name]
        if {[string match sky130_fd_sc_hd__sdlclkp* $master]} {
            incr gated
            break
        }
        if {![get_property $driver is_buffer] && ![get_property $driver is_inverter]} {
            break
        }
        set driver [clock_driver_cell [lindex [get_pins -of_objects $driver -filter "direction == input"] 0]]
        incr depth
    }
}
set channel [open $out_dir/synth_gating.rpt w]
puts $channel "flops $flops"
puts $channel "gated $gated"
if {$flops > 0} {
    puts $channel [format "gated_share %.3f" [expr {double($gated) / $flops}]]
}
close $channel
puts "flops $flops, behind a clock gate $gated"
