# Hand-off constraints of one mode against the flow's own, at one corner
# usage: with the flow's constraints on the routed design
#          ROLE=flow DEF=... SPEF=... CORNER=ss|tt|ff MODE=func|shift SLACKS=FILE \
#          openroad -no_init -exit scripts/check_handoff_sdc.tcl
#        then with the hand-off SDC on the netlist
#          ROLE=handoff NETLIST=... SPEF=... CORNER=... MODE=... SDC=... SLACKS=FILE \
#          sta -no_init -no_splash -exit scripts/check_handoff_sdc.tcl

# Largest difference of a worst slack, in ns. Port paths, and the totals that hold them,
# may differ by more. The flow's constraints choose their reference pins here on the DEF,
# while the hand-off file's were chosen when it was written, from the layout database at
# the same corner.
set tolerance 0.001
set port_tolerance 0.010

foreach name {ROLE CORNER MODE SLACKS SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
set corner $::env(CORNER)
set mode $::env(MODE)
set slacks_file $::env(SLACKS)

proc worst_slack_of {args} {
    set slacks {}
    foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        lappend slacks [get_property $path slack]
    }
    return [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
}

# Worst and total negative slack, and the worst slack of paths from inputs and to outputs
proc measure_slacks {} {
    set slacks {}
    foreach {analysis view} {max setup min hold} {
        dict set slacks "worst $view" [worst_slack_of -path_delay $analysis]
        dict set slacks "total $view" [total_negative_slack -$analysis]
        dict set slacks "inputs $view" [worst_slack_of -from [all_inputs] -path_delay $analysis]
        dict set slacks "outputs $view" [worst_slack_of -to [all_outputs] -path_delay $analysis]
    }
    return $slacks
}

if {$::env(ROLE) eq "flow"} {
    source scripts/load_corner.tcl
    load_parasitics
    set ::clock_tree_built 1
    read_sdc [require_file constraints/$mode.sdc]
    set slacks [measure_slacks]
    file mkdir [file dirname $slacks_file]
    set channel [open $slacks_file w]
    puts $channel $slacks
    close $channel
    puts "PASS sdc/flow/$mode/$corner: [join [lmap {name value} $slacks { format {%s %s} $name $value }] {, }]"
    exit 0
}

# The hand-off file must stand alone, with every port delay a number.
set sdc_file $::env(SDC)
if {![file readable $sdc_file]} {
    puts "FAIL sdc/$mode/$corner: cannot read $sdc_file"
    exit 1
}
set channel [open $sdc_file r]
set text [read $channel]
close $channel
set faults {}
foreach word {source at_mean_arrival mean_clock_arrival} {
    if {[regexp -line "^\\s*$word\\M" $text] || [regexp "\\\[$word\\M" $text]} {
        lappend faults "$sdc_file calls $word"
    }
}
if {[regexp {/opt/signoff} $text]} { lappend faults "$sdc_file names the sign-off installation" }
foreach line [regexp -all -inline -line {^\s*set_(?:input|output)_delay\s.*$} $text] {
    if {![regexp {^\s*set_(input|output)_delay\s+-?[0-9.]+(e-?[0-9]+)?\s} $line]} {
        lappend faults "a port delay that is no number: [string range [string trim $line] 0 80]"
        break
    }
}
if {[llength $faults]} {
    puts "FAIL sdc/$mode/$corner: [join $faults {; }]"
    exit 1
}
if {![file readable $slacks_file]} {
    puts "FAIL sdc/$mode/$corner: no slacks of the flow's constraints in $slacks_file"
    exit 1
}
set channel [open $slacks_file r]
set flow_slacks [read $channel]
close $channel

# Netlist, libraries and parasitics, as an integrator reads them
set cell_libraries {
    ss sky130_fd_sc_hd__ss_100C_1v60
    tt sky130_fd_sc_hd__tt_025C_1v80
    ff sky130_fd_sc_hd__ff_n40C_1v95
}
if {![dict exists $cell_libraries $corner]} {
    puts "FAIL sdc/$mode/$corner: unknown corner (ss, tt or ff)"
    exit 1
}
set pdk_ref $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $pdk_ref/sky130_fd_sc_hd/lib/[dict get $cell_libraries $corner].lib
foreach sram {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    read_liberty $pdk_ref/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
}
read_verilog $::env(NETLIST)
link_design uluru_rake
read_spef $::env(SPEF)
read_sdc $sdc_file
set slacks [measure_slacks]

# Judgement
set faults {}
dict for {name flow} $flow_slacks {
    set handoff [dict get $slacks $name]
    set limit [expr {[lindex $name 0] in {inputs outputs total} ? $port_tolerance : $tolerance}]
    if {$flow eq "none" || $handoff eq "none"} {
        set gap [expr {$flow eq $handoff ? 0.0 : "none"}]
    } else {
        set gap [expr {$handoff - $flow}]
    }
    puts [format "%-14s flow %12s  hand-off %12s  gap %s" $name $flow $handoff \
        [expr {$gap eq "none" ? "no path on one side" : [format %+.4f $gap]}]]
    if {$gap eq "none" || abs($gap) > $limit} {
        lappend faults "$name [expr {$gap eq "none" ? "on one side only" : [format {%+.4f ns} $gap]}]"
    }
}
set summary "worst setup [dict get $slacks {worst setup}], hold [dict get $slacks {worst hold}] ns; tolerance $tolerance ns, on port paths and totals $port_tolerance ns"
if {[llength $faults]} {
    puts "FAIL sdc/$mode/$corner: $summary; [llength $faults] faults: [join $faults {; }]"
    exit 1
}
puts "PASS sdc/$mode/$corner: $summary, as with the flow's constraints"
