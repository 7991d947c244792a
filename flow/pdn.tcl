# Power grid: met1 rails, met4 and met5 straps, SRAM rings joined on met5

source flow/setup.tcl
load_stage 2_2_scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supply nets
foreach {net type} [list $power_net POWER $ground_net GROUND] {
    if {[$block findNet $net] eq "NULL"} {
        set supply [odb::dbNet_create $block $net]
        $supply setSpecial
        $supply setSigType $type
    }
}
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Core grid
# Both strap layers run out to the die edge, where the supply comes in.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $strap_width -pitch $met4_pitch \
    -offset [expr {$met4_pitch / 2}] -extend_to_boundary
add_pdn_stripe -grid core_grid -layer met5 -width $strap_width -pitch $met5_pitch \
    -offset [expr {$met5_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# Macro grid
# The SRAM rings are on met3 and met4; the met5 straps that cross a macro
# drop vias onto the ring's met4 sides.
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells {sky130_sram_.*} \
    -halo [list $halo_x $halo_y $halo_x $halo_y] -grid_over_boundary
add_pdn_connect -grid macro_grid -layers {met4 met5}

pdngen -dont_add_pins

# Supply pins
# One pin at each end of every strap, at the die edge: met5 on the west and
# east edges, met4 on the north and south edges.
set pin_depth [expr {round(2.0 * $strap_width * $dbu)}]
set die [$block getDieArea]
set pin_count 0
foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                continue
            }
            set layer [[$shape getTechLayer] getName]
            set ends {}
            if {$layer eq "met5"} {
                if {[$shape xMin] <= [$die xMin]} {
                    lappend ends [list [$die xMin] [$shape yMin] [expr {[$die xMin] + $pin_depth}] [$shape yMax]]
                }
                if {[$shape xMax] >= [$die xMax]} {
                    lappend ends [list [expr {[$die xMax] - $pin_depth}] [$shape yMin] [$die xMax] [$shape yMax]]
                }
            } elseif {$layer eq "met4"} {
                if {[$shape yMin] <= [$die yMin]} {
                    lappend ends [list [$shape xMin] [$die yMin] [$shape xMax] [expr {[$die yMin] + $pin_depth}]]
                }
                if {[$shape yMax] >= [$die yMax]} {
                    lappend ends [list [$shape xMin] [expr {[$die yMax] - $pin_depth}] [$shape xMax] [$die yMax]]
                }
            }
            foreach end $ends {
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin [$shape getTechLayer] {*}$end
                $pin setPlacementStatus FIRM
                incr pin_count
            }
        }
    }
}
puts "supply pins: $pin_count"
if {$pin_count == 0} {
    error "no strap reaches the die edge"
}

foreach net_name [list $power_net $ground_net] {
    check_power_grid -net $net_name -floorplanning
}

save_stage 2_3_pdn
