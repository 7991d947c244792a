# Wire length and cell area of a placed or routed design by unit
#
# Each net is charged to the units whose registers or macros it reaches within
# eight gate levels, forward and back, and each cell to those of its output
# net. Lengths are half perimeters between cell centres, in metres.

if {![info exists ::env(REPORT)]} {
    error "REPORT is not set"
}
if {[info exists ::env(ODB)]} {
    read_db $::env(ODB)
} elseif {[info exists ::env(DEF)] && [info exists ::env(LEFS)]} {
    foreach lef $::env(LEFS) {
        read_lef $lef
    }
    read_def $::env(DEF)
} else {
    error "set ODB, or DEF and LEFS"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc unit {name} {
    if {[regexp {^gen_engine} $name]} {
        return engine
    }
    if {[regexp {^(u_[a-z_]+)} $name -> unit]} {
        return $unit
    }
    return ""
}

proc is_register {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match *df* $master] || [string match *sram* $master] || [string match *dlclkp* $master]}]
}

proc half_perimeter {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}]
}

# Units of the first registers reached downstream (forward 1) or upstream
# (forward 0)
proc reach {net forward} {
    set units {}
    set front [list $net]
    set seen [dict create]
    for {set level 0} {$level < 8 && [llength $front] > 0} {incr level} {
        set next {}
        foreach current $front {
            foreach iterm [$current getITerms] {
                # sinks going forward, drivers going back
                if {[$iterm isOutputSignal] == $forward} {
                    continue
                }
                set inst [$iterm getInst]
                if {[dict exists $seen [$inst getName]]} {
                    continue
                }
                dict set seen [$inst getName] 1
                if {[is_register $inst]} {
                    set name [unit [$inst getName]]
                    if {$name ne ""} {
                        lappend units $name
                    }
                    continue
                }
                # signal pins only: a supply pin would reach into the grid
                foreach other [$inst getITerms] {
                    set onward [expr {$forward ? [$other isOutputSignal] : [$other isInputSignal]}]
                    if {$onward && [$other getNet] ne "NULL"} {
                        lappend next [$other getNet]
                    }
                }
            }
            if {[llength [$current getBTerms]]} {
                lappend units port
            }
        }
        set front $next
        if {[llength $units] > 0} {
            break
        }
    }
    return $units
}

proc key {net} {
    if {[$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]]} {
        return clock
    }
    set units [lsort -unique [concat [reach $net 0] [reach $net 1]]]
    if {[llength $units] == 0} {
        return other
    }
    return [join $units +]
}

# Wire
array set wire {}
array set net_key {}
set total_wire 0.0
foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
        continue
    }
    set length [half_perimeter $net]
    set total_wire [expr {$total_wire + $length}]
    set name [key $net]
    set net_key([$net getName]) $name
    set wire($name) [expr {[info exists wire($name)] ? $wire($name) + $length : $length}]
}

# Cell area
array set area {}
set total_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *tap* [$master getName]] || [string match *fill* [$master getName]]} {
        continue
    }
    set cell [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set total_area [expr {$total_area + $cell}]
    if {[is_register $inst]} {
        set name [unit [$inst getName]]
        if {$name eq ""} {
            set name other
        }
    } else {
        set name other
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [info exists net_key([[$iterm getNet] getName])]} {
                set name $net_key([[$iterm getNet] getName])
            }
        }
    }
    set area($name) [expr {[info exists area($name)] ? $area($name) + $cell : $cell}]
}

# Report
set rows {}
foreach name [lsort -unique [concat [array names wire] [array names area]]] {
    set length [expr {[info exists wire($name)] ? $wire($name) / 1e6 : 0.0}]
    set cells [expr {[info exists area($name)] ? $area($name) / 1e6 : 0.0}]
    lappend rows [list $name $length $cells]
}
set out [open $::env(REPORT) w]
puts $out [format "%-40s %8s %9s %9s" unit wire_m area_mm2 m_per_mm2]
foreach row [lsort -real -decreasing -index 1 $rows] {
    lassign $row name length cells
    if {$length < 0.02 && $cells < 0.01} {
        continue
    }
    puts $out [format "%-40s %8.3f %9.4f %9.1f" $name $length $cells [expr {$cells > 0 ? $length / $cells : 0.0}]]
}
puts $out [format "%-40s %8.3f %9.4f %9.1f" total [expr {$total_wire / 1e6}] [expr {$total_area / 1e6}] \
    [expr {$total_wire / $total_area}]]
close $out
puts "wrote $::env(REPORT)"
