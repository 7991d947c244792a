# Scan flops in place of plain ones, and the test enables of the clock gates

source flow/setup.tcl
load_stage 2_1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

set scan_enable [port_net scan_en]
set scan_mode [port_net scan_mode]

# The twin has the pins of the plain cell under the same names and adds SCD
# and SCE, so the instance is made anew under its old name, in its old group.
proc replace_master {inst master} {
    set name [$inst getName]
    set group [$inst getGroup]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $::block $master $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    if {$group ne "NULL"} {
        $group addInst $inst
    }
    return $inst
}

# Flops
# Every flop takes its scan twin. SCE goes to scan_en now, SCD is stitched
# after the first placement.
set flops {}
set without_twin {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        lappend flops $inst $twin
    } elseif {[string match sky130_fd_sc_hd__df* [$master getName]]} {
        lappend without_twin [$inst getName]
    }
}
if {[llength $without_twin] > 0} {
    error "flops without a scan twin: [lrange $without_twin 0 9]"
}
set swapped 0
foreach {inst twin} $flops {
    set inst [replace_master $inst [$db findMaster $twin]]
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped"

# Clock gates
# Synthesis ties the test enable of the gates it infers to 0; scan_mode must
# hold every gate open in the shift mode. Tie cells left without a load go.
set reconnected 0
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SCE]
    set net [$test_enable getNet]
    if {$net eq $scan_mode} {
        continue
    }
    set driver ""
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getMaster]
            }
        }
    }
    if {$net ne "NULL" && ($driver eq "" || [$driver getName] ne $tie_master)} {
        continue
    }
    $test_enable disconnect
    $test_enable connect $scan_mode
    incr reconnected
}
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master} {
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set used 1
        }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "clock gates moved to scan_mode: $reconnected, unused tie cells removed: $removed"

save_stage 2_2_scan
