# Parasitics of one corner, written as SPEF for the timing and power checks
# usage: DEF=... CORNER=ss|tt|ff SPEF_OUT=... [SOURCE=extract|placement] openroad -no_init -exit scripts/parasitics.tcl

source scripts/load_corner.tcl

set spef_out [require_env SPEF_OUT]
set source [expr {[info exists ::env(SOURCE)] ? $::env(SOURCE) : "extract"}]
# The SPEF is written under another name and renamed once it is whole, so that a run
# cut short leaves no file that make would take as up to date.
set spef_partial $spef_out.partial
file delete -force $spef_out $spef_partial
file mkdir [file dirname $spef_out]

# Signal nets with two or more pins, and those of them with wires
set signal_nets 0
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr signal_nets
    if {[$net getWire] ne "NULL"} { incr routed_nets }
}

if {$source eq "extract"} {
    # Extraction needs the router's wires. A placed DEF would give pin loads alone and
    # every check after it would read far too little delay.
    if {$routed_nets < $signal_nets} {
        puts "PARASITICS FAIL $corner: $routed_nets of $signal_nets signal nets have wires in $def_file"
        exit 1
    }
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rc_rules_file
    write_spef $spef_partial
    set origin "extracted with [file tail $rc_rules_file]"
} elseif {$source eq "placement"} {
    # Estimates from the placement, for trying the checks before the layout is routed
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement -spef_file $spef_partial
    set origin "estimated from placement with the platform's wire RC"
} else {
    puts "PARASITICS FAIL $corner: unknown SOURCE '$source' (extract or placement)"
    exit 1
}

if {![file exists $spef_partial] || [file size $spef_partial] == 0} {
    puts "PARASITICS FAIL $corner: no SPEF written to $spef_partial"
    exit 1
}
file rename -force $spef_partial $spef_out
puts "PARASITICS PASS $corner: $signal_nets signal nets ($routed_nets routed) of $def_file, $origin, in $spef_out"
