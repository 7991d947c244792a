# Report on the placed design: area, utilization, timing, congestion

source flow/setup.tcl
load_stage 3_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_file $build_dir/3_place_report.rpt

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# Cells and area
# Utilization counts standard cells with taps, no fill or decap, over the
# core area less the macro area.
set cells 0
set taps 0
set macros 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set name [$master getName]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
    } elseif {$name eq $tap_master} {
        incr taps
        set tap_area [expr {$tap_area + $area}]
    } elseif {[string match sky130_fd_sc_hd__fill_* $name] || [string match sky130_fd_sc_hd__decap_* $name]} {
        continue
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $tap_area) / ($core_area - $macro_area)}]

# Test control trees
# Largest number of pins that any net of the scan_en and scan_mode trees
# drives, and the buffers in each tree.
proc control_tree {port} {
    set buffers 0
    set widest 0
    set nets [list [[$::block findBTerm $port] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                continue
            }
            if {[string match *buf* [$master getName]] || [string match *inv* [$master getName]]} {
                incr buffers
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    return [list $buffers $widest]
}
lassign [control_tree scan_en] scan_en_buffers scan_en_fanout
lassign [control_tree scan_mode] scan_mode_buffers scan_mode_fanout

# Timing at the slow corner, with the SDC's derates and ideal clocks
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set failing 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    incr failing
}

# Congestion
# A trial global route on met1 to met4, on a copy of the design.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set routable [trial_route $build_dir/3_place_congestion.rpt]
set crowded_area 0.0
set crowded_places 0
set violations 0
set channel [open $build_dir/3_place_congestion.rpt r]
foreach line [split [read $channel] "\n"] {
    if {[regexp {comment: ([0-9]+) violations} $line -> count]} {
        incr violations $count
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
        incr crowded_places
        set crowded_area [expr {$crowded_area + ($x2 - $x1) * ($y2 - $y1)}]
    }
}
close $channel

# Paths between units
# A cell belongs to the unit named first in its instance path; engines are
# named by their region.
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^gen_engine\\?\[([0-9]+)\\?\]} $name -> engine]} {
        return engine_$engine
    }
    if {[regexp {^(u_[a-z_]+)} $name -> unit]} {
        return $unit
    }
    if {[string first / $name] < 0 && [string first . $name] < 0} {
        return port
    }
    return top
}
set pairs [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1] {
    set from [unit_of [$path startpoint]]
    set to [unit_of [$path endpoint]]
    if {$from eq $to} {
        continue
    }
    set key "$from -> $to"
    set slack [sta::time_sta_ui [$path slack]]
    if {![dict exists $pairs $key] || $slack < [lindex [dict get $pairs $key] 0]} {
        dict set pairs $key [list $slack [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
    }
}
set ranked [lsort -real -index 1 [lmap {key value} $pairs {list $key [lindex $value 0] {*}[lrange $value 1 end]}]]

set channel [open $report_file w]
puts $channel "Placed design $design"
puts $channel ""
puts $channel [format "%-34s %12s" "die (um)" [format "%.2f x %.2f" $die_width $die_height]]
puts $channel [format "%-34s %12s" "core (um)" [format "%.2f x %.2f" [um [$core dx]] [um [$core dy]]]]
puts $channel [format "%-34s %12d" "standard cells (without taps)" $cells]
puts $channel [format "%-34s %12d" "tap cells" $taps]
puts $channel [format "%-34s %12d" "macros" $macros]
puts $channel [format "%-34s %12.0f" "standard-cell area with taps (um2)" [expr {$cell_area + $tap_area}]]
puts $channel [format "%-34s %12.0f" "macro area (um2)" $macro_area]
puts $channel [format "%-34s %12.0f" "core area (um2)" $core_area]
puts $channel [format "%-34s %12.1f" "utilization (%)" [expr {100 * $utilization}]]
puts $channel [format "%-34s %12s" "scan_en tree (buffers, fanout)" "$scan_en_buffers, $scan_en_fanout"]
puts $channel [format "%-34s %12s" "scan_mode tree (buffers, fanout)" "$scan_mode_buffers, $scan_mode_fanout"]
puts $channel [format "%-34s %12.3f" "worst setup slack (ns)" $worst]
puts $channel [format "%-34s %12.3f" "total negative slack (ns)" $total]
puts $channel [format "%-34s %12d" "failing endpoints" $failing]
puts $channel [format "%-34s %12s" "trial global route" [expr {$routable ? "clean" : "congested"}]]
puts $channel [format "%-34s %12d" "crowded places" $crowded_places]
puts $channel [format "%-34s %12.1f" "crowded share of the core (%)" [expr {100 * $crowded_area / $core_area}]]
puts $channel [format "%-34s %12d" "expected routing violations" $violations]
puts $channel ""
puts $channel "Worst path between each pair of units (setup, ns)"
foreach entry [lrange $ranked 0 24] {
    lassign $entry key slack from to
    puts $channel [format "%-40s %8.3f  %s -> %s" $key $slack $from $to]
}
close $channel

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $build_dir/3_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/3_place_checks.rpt
set channel [open $report_file r]
puts [read $channel]
close $channel
