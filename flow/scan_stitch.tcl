# Scan chains stitched by location, sourced by place.tcl

set block [ord::get_db_block]

proc scan_flops {args} {
    set insts {}
    foreach cell [all_registers -edge_triggered -cells {*}$args] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
            lappend insts $inst
        }
    }
    return $insts
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order within a strip: north along its west half, then back south along
# its east half, so that both ends of the chain lie near the south edge
# with the scan pins. Each half runs in bands that alternate direction.
proc strip_order {insts} {
    set points {}
    foreach inst $insts {
        lappend points [list $inst {*}[centre $inst]]
    }
    set points [lsort -integer -index 1 $points]
    set half [expr {[llength $points] / 2}]
    set west [lrange $points 0 [expr {$half - 1}]]
    set east [lrange $points $half end]
    set order {}
    foreach side [list $west $east] direction {up down} {
        if {[llength $side] == 0} {
            continue
        }
        set x_min [lindex $side 0 1]
        set x_max [lindex $side end 1]
        set y_values [lmap point $side {lindex $point 2}]
        set y_min [tcl::mathfunc::min {*}$y_values]
        set y_max [tcl::mathfunc::max {*}$y_values]
        set area [expr {max(1.0, double($x_max - $x_min)) * max(1.0, double($y_max - $y_min))}]
        set band [expr {max(1, int(2.0 * sqrt($area / [llength $side])))}]
        set keyed {}
        foreach point $side {
            lassign $point inst x y
            set row [expr {($y - $y_min) / $band}]
            if {$direction eq "down"} {
                set row [expr {-$row}]
            }
            set key [expr {$row % 2 == 0 ? $x : -$x}]
            lappend keyed [list $inst $row $key]
        }
        foreach point [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
            lappend order [lindex $point 0]
        }
    }
    return $order
}

# A chain never ends on the first stage of a synchronizer, whose output
# would then reach a port of another clock, nor on a flop that already
# drives a port of the block.
proc drives_port {inst} {
    set net [[$inst findITerm Q] getNet]
    return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

proc safe_end {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index > 0} {incr index -1} {
        set inst [lindex $chain $index]
        if {![string match $::sync_first_stage [string map {\\ {}} [$inst getName]]] && ![drives_port $inst]} {
            break
        }
    }
    if {$index != $last} {
        set keep [lindex $chain $index]
        set chain [lreplace $chain $index $index]
        lappend chain $keep
    }
    return $chain
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_q_[$inst getId]"]
        $iterm connect $net
    }
    return $net
}

proc stitch {chain index} {
    set scan_in [$::block findBTerm "scan_in\[$index\]"]
    set scan_out [$::block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "no scan ports for chain $index"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $::block "scan_in_net_$index"]
        $scan_in connect $previous
    }
    foreach inst $chain {
        set data [$inst findITerm SCD]
        $data disconnect
        $data connect $previous
        set previous [output_net $inst]
    }

    # The RTL ties the scan outputs low; the tie goes with the old net.
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq $::tie_master && [$iterm isOutputSignal]} {
                $iterm disconnect
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    $scan_out connect $previous
}

# Flops by clock and edge
# Chains 0 to 12 take the rising edge of clk, 13 the rising edge of sl_clk,
# 14 its falling edge (the Q capture flops) and 15 reg_clk, so no chain
# needs a lockup latch.
set core [scan_flops -rise_clock clk]
set groups [dict create \
    13 [scan_flops -rise_clock sl_clk] \
    14 [scan_flops -fall_clock sl_clk] \
    15 [scan_flops -rise_clock reg_clk]]
set counted [expr {[llength $core] + [llength [dict get $groups 13]] + [llength [dict get $groups 14]] + [llength [dict get $groups 15]]}]
set all_flops 0
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
        incr all_flops
    }
}
if {$counted != $all_flops} {
    error "scan flops: $all_flops in the design, $counted on chains; some flop has no clock, or one of another clock or edge"
}

# Core chains in strips of equal flop count, west to east, matched to the
# scan_in pins in the same order
set points {}
foreach inst $core {
    lappend points [list $inst [lindex [centre $inst] 0]]
}
set points [lsort -integer -index 1 $points]
set total [llength $points]
set strips {}
for {set chain 0} {$chain < $core_scan_chains} {incr chain} {
    set first [expr {$chain * $total / $core_scan_chains}]
    set last [expr {($chain + 1) * $total / $core_scan_chains - 1}]
    lappend strips [lmap point [lrange $points $first $last] {lindex $point 0}]
}
set pins {}
for {set chain 0} {$chain < $core_scan_chains} {incr chain} {
    set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    lappend pins [list $chain [$box xMin]]
}
set pins [lsort -integer -index 1 $pins]
foreach strip $strips pin $pins {
    dict set groups [lindex $pin 0] $strip
}

if {[dict size $groups] != $scan_chain_count} {
    error "[dict size $groups] scan chains, the block has $scan_chain_count"
}

set record [open $build_dir/scan_chains.rpt w]
puts $record "chain length first last"
foreach index [lsort -integer [dict keys $groups]] {
    set flops [dict get $groups $index]
    if {[llength $flops] == 0} {
        error "scan chain $index has no flops"
    }
    set chain [safe_end [strip_order $flops]]
    stitch $chain $index
    puts $record [format "%d %d %s %s" $index [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $record
puts "scan chains stitched: [dict size $groups], $all_flops flops"
