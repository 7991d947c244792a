# Timing model of one corner against the routed design at the same corner
# usage: on the routed design
#          ROLE=block DEF=... SPEF=... CORNER=ss|tt|ff SDC=HANDOFF_FUNC_SDC ARCS=FILE \
#          openroad -no_init -exit scripts/check_handoff_model.tcl
#        then on the model
#          ROLE=model LIBERTY=... NETLIST=... CORNER=... SDC=HANDOFF_FUNC_SDC ARCS=FILE WORK_DIR=... \
#          sta -no_init -no_splash -exit scripts/check_handoff_model.tcl

source scripts/handoff_arcs.tcl

# Largest difference of a port slack between model and routed design, in ns
set tolerance 0.010

foreach name {ROLE CORNER SDC ARCS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
set corner $::env(CORNER)
set arcs_file $::env(ARCS)

if {$::env(ROLE) eq "block"} {
    source scripts/load_corner.tcl
    load_parasitics
    read_arc_setting [require_file $::env(SDC)]
    set arcs [measure_arcs]
    file mkdir [file dirname $arcs_file]
    set channel [open $arcs_file w]
    puts $channel $arcs
    close $channel
    puts "PASS model_arcs/block/$corner: [dict size $arcs] port slacks of the routed design in $arcs_file"
    exit 0
}

foreach name {LIBERTY NETLIST WORK_DIR} {
    if {![info exists ::env($name)] || ![file readable $::env($name)] && $name ne "WORK_DIR"} {
        puts "FAIL model/$corner: $name is not set or cannot be read"
        exit 1
    }
}
if {![file readable $arcs_file]} {
    puts "FAIL model/$corner: no port slacks of the routed design in $arcs_file"
    exit 1
}
set channel [open $arcs_file r]
set block_arcs [read $channel]
close $channel

# A top level that holds only the block, with the block's own ports
set channel [open $::env(NETLIST) r]
set header {}
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s} $line]} { lappend header [string trim $line] }
    if {[regexp {^\s*endmodule} $line] || [regexp {^\s*(wire|sky130_)} $line]} break
}
close $channel
set names [lmap line $header { string trimright [lindex $line end] ";" }]
file mkdir $::env(WORK_DIR)
set wrapper $::env(WORK_DIR)/model_top.v
set channel [open $wrapper w]
puts $channel "module model_top ([join $names {, }]);"
foreach line $header { puts $channel "  $line" }
puts $channel "  uluru_rake block ([join [lmap name $names { format {.%s(%s)} $name $name }] {, }]);"
puts $channel "endmodule"
close $channel

if {[catch {read_liberty $::env(LIBERTY)} message]} {
    puts "FAIL model/$corner: the timer does not read $::env(LIBERTY): $message"
    exit 1
}
if {[llength [get_lib_cells -quiet */uluru_rake]] != 1} {
    puts "FAIL model/$corner: $::env(LIBERTY) holds no cell uluru_rake"
    exit 1
}
read_verilog $wrapper
link_design model_top
read_arc_setting $::env(SDC)
set model_arcs [measure_arcs]

# Judgement
set faults {}
set farthest 0.0
dict for {key slack} $block_arcs {
    lassign $key direction port analysis
    set view [expr {$analysis eq "max" ? "setup" : "hold"}]
    if {![dict exists $model_arcs $key]} {
        lappend faults "$direction $port has no $view arc in the model"
        continue
    }
    set model [dict get $model_arcs $key]
    set gap [expr {$model - $slack}]
    set farthest [expr {max($farthest, abs($gap))}]
    puts [format "%-6s %-14s %-5s block %9.4f  model %9.4f  gap %+.4f ns" $direction $port $view $slack $model $gap]
    if {abs($gap) > $tolerance} {
        lappend faults [format "%s %s %s %+.3f ns" $direction $port $view $gap]
    }
}
dict for {key slack} $model_arcs {
    if {![dict exists $block_arcs $key]} {
        lappend faults "model has a [lindex $key 2] arc of [lindex $key 1] that the routed design lacks"
    }
}
set summary [format "%d port slacks, model at most %.4f ns from the routed design, tolerance %.3f ns" \
    [dict size $block_arcs] $farthest $tolerance]
if {![dict size $block_arcs]} { lappend faults "no port slack measured on the routed design" }
if {[llength $faults]} {
    puts "FAIL model/$corner: $summary; [llength $faults] faults: [join [lrange $faults 0 5] {; }]"
    exit 1
}
puts "PASS model/$corner: $summary"
