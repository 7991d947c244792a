# Port arcs of the block, timed alike on the routed design and on its timing model

# Ports compared, each with the clock that launches or captures it
set arc_inputs {
    srch_valid clk  srch_data[0] clk  srch_data[31] clk  sym_ready clk
    reg_req reg_clk  reg_write reg_clk  reg_addr[0] reg_clk  reg_wdata[31] reg_clk
    sl_data[0] sl_clk  sl_data[7] sl_clk  sl_frame sl_clk
}
set arc_outputs {
    srch_ready clk  sym_valid clk  sym_data[0] clk  sym_data[31] clk
    reg_ack reg_clk  reg_rdata[0] reg_clk  reg_rdata[31] reg_clk
}

# Clocks, output loads and test controls of the hand-off constraints, and nothing else:
# no port delay, uncertainty or derate, as the model is written. Clocks are propagated on
# both sides, so that the model's clock tree arcs count.
proc read_arc_setting {sdc_file} {
    set channel [open $sdc_file r]
    set lines [split [read $channel] "\n"]
    close $channel
    set kept [lsearch -all -inline -regexp $lines {^\s*(create_clock|set_load|set_case_analysis)\M}]
    if {[llength [lsearch -all -inline -regexp $kept {^\s*create_clock}]] != 3} {
        puts "FAIL: $sdc_file does not create the three functional clocks"
        exit 1
    }
    foreach line $kept { uplevel #0 $line }
    set_propagated_clock [all_clocks]
}

# {direction port analysis} -> worst slack in ns, with zero port delays on every compared
# port. The link clock launches on both edges.
proc measure_arcs {} {
    foreach {port clock} $::arc_inputs {
        set_input_delay 0 -clock $clock [get_ports $port]
        if {$clock eq "sl_clk"} {
            set_input_delay 0 -clock $clock -clock_fall -add_delay [get_ports $port]
        }
    }
    foreach {port clock} $::arc_outputs {
        set_output_delay 0 -clock $clock [get_ports $port]
    }
    set arcs {}
    foreach {direction list} [list input $::arc_inputs output $::arc_outputs] {
        foreach {port clock} $list {
            foreach analysis {max min} {
                set option [expr {$direction eq "input" ? "-from" : "-to"}]
                set slacks {}
                foreach path [find_timing_paths $option [get_ports $port] -path_delay $analysis \
                                  -group_path_count 10 -endpoint_path_count 1] {
                    lappend slacks [get_property $path slack]
                }
                if {[llength $slacks]} {
                    dict set arcs [list $direction $port $analysis] [tcl::mathfunc::min {*}$slacks]
                }
            }
        }
    }
    return $arcs
}
