# Floorplan and scan rules on a placed or routed uluru_rake DEF
# usage: DEF=build/uluru_rake/3_place.def [FLOW_CONFIG=flow/flow.mk] [PENDING=signoff/pending] \
#        [RULES="utilization scan_chains"] [CHAIN_FILE=chains.txt] openroad -no_init -exit scripts/check_floorplan.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set def_file [setting DEF ""]
set flow_config [setting FLOW_CONFIG flow/flow.mk]
set pending_file [setting PENDING signoff/pending]
set chain_file [setting CHAIN_FILE ""]

# Rules to run, all by default
set all_rules {utilization outline macros halo pin_sides routing_layers scan_chains}
set selected_rules [setting RULES $all_rules]
foreach name $selected_rules {
    if {$name ni $all_rules} {
        puts "FLOORPLAN FAIL: unknown rule '$name' in RULES (rules: $all_rules)"
        exit 1
    }
}
proc selected {name} {
    return [expr {$name in $::selected_rules}]
}

# Targets
set target_utilization 56.0
set utilization_tolerance 4.0
set target_aspect 1.5
set aspect_tolerance 0.02
set macro_count 14
set allowed_orients {R0 MX MY}
set signal_layers {met1 met2 met3 met4}
# The cells' pins are on li1, so every via down to a pin starts a path there.
set pin_layer li1
set pin_side_rules {
    sl_*   west
    srch_* north
    sym_*  east
    reg_*  south
    scan_* south
    clk    north
    rst_n  north
}
# Clock port and edge of each chain
set chain_domains {}
for {set chain 0} {$chain < 13} {incr chain} { lappend chain_domains $chain {clk rise} }
lappend chain_domains 13 {sl_clk rise} 14 {sl_clk fall} 15 {reg_clk rise}

# Results
set results {}
proc rule {name passed detail} {
    lappend ::results [list floorplan/$name $passed $detail]
}

# Views
if {$def_file eq "" || ![file readable $def_file]} {
    puts "FLOORPLAN FAIL: no readable DEF (DEF=$def_file)"
    exit 1
}
set platform $::env(FLOW_HOME)/platforms/sky130hd/lef
set sram_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef
read_lef $platform/sky130_fd_sc_hd.tlef
read_lef $platform/sky130_fd_sc_hd_merged.lef
read_lef $sram_lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_lef $sram_lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $def_file

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

# Flow settings, as make would read them (last assignment wins)
set flow {}
if {[file readable $flow_config]} {
    set channel [open $flow_config r]
    foreach line [split [read $channel] "\n"] {
        regsub {#.*} $line {} line
        if {[regexp {^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
            dict set flow $name $value
        }
    }
    close $channel
}
proc flow_value {name} {
    if {[dict exists $::flow $name]} { return [dict get $::flow $name] }
    return ""
}

# Instances by kind
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
set scan_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock] && ![string match *decap* $name]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    lappend cells $inst
    if {[$master getType] eq "CORE_SPACER" || [string match *__decap_* $name]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[$master findMTerm SCD] ne "NULL"} { lappend scan_flops $inst }
}

# Utilization of the core less the macros, counting taps but not fill or decap
if {[selected utilization]} {
    set core_area [expr {[$core dx] * [$core dy] / $micron / $micron}]
    set free_area [expr {$core_area - $macro_area}]
    if {$free_area > 0} {
        set utilization [expr {100.0 * $cell_area / $free_area}]
        rule utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
            [format "%.1f%% (%.0f um2 of cells in %.0f um2), target %.0f%% within %.0f points" \
                $utilization $cell_area $free_area $target_utilization $utilization_tolerance]
    } else {
        rule utilization 0 "the macros fill the core ([format %.0f $macro_area] of [format %.0f $core_area] um2)"
    }
}

# Outline
if {[selected outline]} {
    set width [expr {[$die dx] / $micron}]
    set height [expr {[$die dy] / $micron}]
    set aspect [expr {$height > 0 ? $width / $height : 0}]
    rule outline [expr {abs($aspect / $target_aspect - 1) <= $aspect_tolerance}] \
        [format "die %.1f x %.1f um, %.3f:1 (3:2 within %.0f%%)" $width $height $aspect [expr {100 * $aspect_tolerance}]]
}

# Macro count, placement and orientation
if {[selected macros]} {
    set bad {}
    foreach inst $macros {
        set orient [$inst getOrient]
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            lappend bad "[$inst getName] unplaced"
        } elseif {$orient ni $allowed_orients} {
            lappend bad "[$inst getName] $orient"
        }
    }
    rule macros [expr {[llength $macros] == $macro_count && ![llength $bad]}] \
        "[llength $macros] of $macro_count macros; [expr {[llength $bad] ? [join [lrange $bad 0 4] {, }] : {all placed R0, MX or MY}}]"
}

# Keep-outs around the macros
if {[selected halo]} {
    set halo [flow_value MACRO_PLACE_HALO]
    if {[llength $halo] != 2 || ![string is double -strict [lindex $halo 0]] || ![string is double -strict [lindex $halo 1]]
            || [lindex $halo 0] <= 0 || [lindex $halo 1] <= 0} {
        rule halo 0 "MACRO_PLACE_HALO in $flow_config is not two positive numbers ('$halo')"
    } else {
        set keep_outs {}
        foreach inst $macros {
            set box [$inst getBBox]
            lappend keep_outs [list [$inst getName] \
                [expr {[$box xMin] - [lindex $halo 0] * $micron}] [expr {[$box yMin] - [lindex $halo 1] * $micron}] \
                [expr {[$box xMax] + [lindex $halo 0] * $micron}] [expr {[$box yMax] + [lindex $halo 1] * $micron}]]
        }
        set intruders {}
        foreach inst $cells {
            if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
            set box [$inst getBBox]
            foreach keep_out $keep_outs {
                lassign $keep_out macro x0 y0 x1 y1
                if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                    lappend intruders "[$inst getName] at $macro"
                    break
                }
            }
        }
        rule halo [expr {![llength $intruders]}] \
            "[llength $intruders] cells inside the $halo um keep-out[expr {[llength $intruders] ? ": [join [lrange $intruders 0 2] {, }]" : ""}]"
    }
}

# Pin sides and pin layers
# The supply pins sit on met5 at the strap ends, where the grid wants them, so only signal ports
# are held to the sides and to the signal layers.
set misplaced {}
set high_pins {}
set supply_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        incr supply_pins
        continue
    }
    set port [$bterm getName]
    set wanted ""
    foreach {pattern side} $pin_side_rules {
        if {[string match $pattern $port]} { set wanted $side; break }
    }
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] in {NONE UNPLACED}} {
        lappend misplaced "$port unplaced"
        continue
    }
    set box [$bterm getBBox]
    set gaps [list west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
                   south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    if {$side ne $wanted} { lappend misplaced "$port on the $side side[expr {$wanted eq "" ? ", with no rule" : ", wants $wanted"}]" }
    foreach pin $pins {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {$layer ni $signal_layers} { lappend high_pins "$port on $layer" }
        }
    }
}
if {[selected pin_sides]} {
    rule pin_sides [expr {![llength $misplaced]}] \
        "[llength $misplaced] signal ports off their side[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 4] {, }]" : ""}] ($supply_pins supply pins not judged)"
}

# Routing layers of the settings, the pins and any signal wiring
if {[selected routing_layers]} {
    set wire_layers {}
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_JUNCTION
                    || $opcode == $::odb::dbWireDecoder_SHORT || $opcode == $::odb::dbWireDecoder_VWIRE} {
                dict incr wire_layers [[$decoder getLayer] getName]
            }
        }
    }
    set findings {}
    if {[flow_value MIN_ROUTING_LAYER] ne [lindex $signal_layers 0]} { lappend findings "MIN_ROUTING_LAYER is '[flow_value MIN_ROUTING_LAYER]'" }
    if {[flow_value MAX_ROUTING_LAYER] ne [lindex $signal_layers end]} { lappend findings "MAX_ROUTING_LAYER is '[flow_value MAX_ROUTING_LAYER]'" }
    foreach pin [lrange $high_pins 0 2] { lappend findings "pin $pin" }
    dict for {layer count} $wire_layers {
        if {$layer ni $signal_layers && $layer ne $pin_layer} { lappend findings "$count signal paths on $layer" }
    }
    set wiring [expr {[dict size $wire_layers] ? "wiring on [join [lsort [dict keys $wire_layers]] {, }]" : "no signal wiring yet"}]
    rule routing_layers [expr {![llength $findings]}] \
        "[expr {[llength $findings] ? [join $findings {, }] : "met1 to met4 set in $flow_config, signal pins within them"}]; $wiring"
}

# Scan chains
# A chain runs from scan_in[n] through the flops' SCD pins to scan_out[n]. Buffers, inverters and
# the delay cells of hold repair on the way are passed through. Inverters are counted, so that a
# shift test knows what polarity to expect at scan_out.
set passing {__(buf|bufbuf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+|inv|bufinv|clkinv|clkinvlp)_[0-9]+$}
set inverting {__(inv|bufinv|clkinv|clkinvlp)_[0-9]+$}

proc driven_inputs {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} { lappend found $iterm }
    }
    return $found
}

# The next stops of a chain after a net, as {flop INST INVERSIONS} at an SCD pin or
# {port NAME INVERSIONS} at a scan output. A Q pin that also drives a functional output
# port is an ordinary load of the chain, so those ports are only noted.
proc chain_stops {net {depth 0} {inversions 0}} {
    set stops {}
    # Repair strings up to 24 buffers and inverters between the last flop of chain 13,
    # in the link strip, and its scan output on the south edge.
    if {$depth > 64} { return $stops }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        if {[string match {scan_out\[*\]} [$bterm getName]]} {
            lappend stops [list port [$bterm getName] $inversions]
        } else {
            lappend ::functional_ports [$bterm getName]
        }
    }
    foreach iterm [driven_inputs $net] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SCD"} {
            lappend stops [list flop $inst $inversions]
        } elseif {[regexp $::passing $master]} {
            set next [expr {$inversions + [regexp $::inverting $master]}]
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend stops {*}[chain_stops [$output getNet] [expr {$depth + 1}] $next]
                }
            }
        }
    }
    return $stops
}

# Clock port and active edge of a flop, traced back through buffers, inverters and clock gates.
proc clock_domain {inst} {
    set edge rise
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm CLK_N]
        set edge fall
    }
    for {set depth 0} {$depth < 100 && $iterm ne "NULL"} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return [list none $edge] }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $edge] }
        }
        set driver "NULL"
        foreach other [$net getITerms] {
            if {[$other getIoType] eq "OUTPUT"} { set driver $other }
        }
        if {$driver eq "NULL"} { return [list none $edge] }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp $::inverting $master]} {
            set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        }
        if {[regexp {clkp_} $master]} {
            set iterm [$cell findITerm CLK]
        } elseif {[regexp $::passing $master]} {
            set iterm [$cell findITerm A]
        } else {
            return [list "[$cell getName] ($master)" $edge]
        }
    }
    return [list none $edge]
}

if {[selected scan_chains]} {
    set chained {}
    set chain_faults {}
    set chain_lengths {}
    set chain_rows {}
    foreach {chain domain} $chain_domains {
        set start [$block findBTerm "scan_in\[$chain\]"]
        set finish "scan_out\[$chain\]"
        if {$start eq "NULL" || [$start getNet] eq "NULL"} {
            lappend chain_faults "chain $chain has no scan_in net"
            continue
        }
        set net [$start getNet]
        set length 0
        set inversions 0
        set first ""
        set last ""
        set fault ""
        while {1} {
            set ::functional_ports {}
            set stops [chain_stops $net]
            if {[llength $stops] != 1} {
                set after [expr {$last eq "" ? "scan_in" : [$last getName]}]
                if {![llength $stops] && [llength $::functional_ports]} {
                    set fault "chain $chain ends at the functional port [lindex $::functional_ports 0] after $after"
                } else {
                    set fault "chain $chain branches or stops after $after ([llength $stops] next stops)"
                }
                break
            }
            lassign [lindex $stops 0] kind item passed
            incr inversions $passed
            if {$kind eq "port"} {
                if {$item ne $finish} { set fault "chain $chain ends at $item" }
                break
            }
            if {[dict exists $chained [$item getName]]} {
                set fault "chain $chain meets [$item getName] a second time"
                break
            }
            dict set chained [$item getName] $chain
            incr length
            if {$first eq ""} { set first $item }
            set last $item
            set found [clock_domain $item]
            if {$found ne $domain} {
                set fault "chain $chain: [$item getName] is on [join $found { }], wants [join $domain { }]"
                break
            }
            set output [$item findITerm Q]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                set output [$item findITerm Q_N]
                incr inversions
            }
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                set fault "chain $chain stops at [$item getName], whose output is open"
                break
            }
            set net [$output getNet]
        }
        if {$fault eq "" && $length == 0} { set fault "chain $chain holds no flop" }
        if {$fault eq "" && [string match *.stage1* [$last getName]]} {
            set fault "chain $chain ends on the synchronizer stage [$last getName]"
        }
        if {$fault ne ""} {
            lappend chain_faults $fault
        } else {
            lappend chain_rows [list $chain $length [expr {$inversions % 2}] [$first getName] [$last getName]]
        }
        lappend chain_lengths $length
    }
    set loose 0
    foreach inst $scan_flops {
        if {![dict exists $chained [$inst getName]]} { incr loose }
    }
    if {$loose} { lappend chain_faults "$loose scan flops on no chain" }
    set lengths [expr {[llength $chain_lengths] ? "[tcl::mathfunc::min {*}$chain_lengths] to [tcl::mathfunc::max {*}$chain_lengths] flops" : "none traced"}]
    rule scan_chains [expr {![llength $chain_faults]}] \
        "[expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 3] {; }] : "16 chains, each in its own clock and edge"}]; $lengths a chain, [llength $scan_flops] scan flops"

    # Chains that trace whole, for the shift simulation
    if {$chain_file ne ""} {
        set channel [open $chain_file w]
        puts $channel "# chain length inverted first last, traced from $def_file"
        foreach row $chain_rows { puts $channel [join $row " "] }
        close $channel
    }
}

# Rows of the pending file, by their first word
set listed {}
if {[file readable $pending_file]} {
    set channel [open $pending_file r]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*#} $line] || [string trim $line] eq ""} continue
        dict set listed [lindex [split [string trim $line]] 0] 1
    }
    close $channel
}

# Report
set failed 0
set open 0
foreach result $results {
    lassign $result key passed detail
    if {$passed && [dict exists $listed $key]} {
        puts "FAIL $key: passes, so its row in $pending_file must go ($detail)"
        incr failed
    } elseif {$passed} {
        puts "PASS $key: $detail"
    } elseif {[dict exists $listed $key]} {
        puts "OPEN $key: $detail"
        incr open
    } else {
        puts "FAIL $key: $detail"
        incr failed
    }
}
if {$failed} {
    puts "FLOORPLAN FAIL: $failed rules failed on $def_file"
    exit 1
}
puts "FLOORPLAN [expr {$open ? "OPEN: $open rules listed as pending" : "PASS"}] on $def_file"
exit 0
