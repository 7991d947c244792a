# Libraries and technology, read by every layout stage

source flow/settings.tcl
source $::env(PNR_HOOKS)

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $kit_dir/sky130_fd_sc_hd_merged.lef
read_lef $kit_dir/$sram_256x32.lef
read_lef $kit_dir/$sram_512x32.lef

# Timing corners
# Setup is met at the slow corner and hold at both. The SRAMs have a typical
# view only, which the SDC derates by 10%, so it stands in at every corner.
# The typical corner is loaded only by a stage that sets with_typical_corner
# before it sources this file (flow/eco_tree.tcl, for sign-off's clock-pin
# slew limit at tt).
set timing_corners {slow fast}
if {[info exists with_typical_corner] && $with_typical_corner} {
    lappend timing_corners typ
}
define_corners {*}$timing_corners
read_liberty -corner slow $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
if {"typ" in $timing_corners} {
    read_liberty -corner typ $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
}
foreach corner $timing_corners {
    read_liberty -corner $corner $kit_dir/${sram_256x32}_TT_1p8V_25C.lib
    read_liberty -corner $corner $kit_dir/${sram_512x32}_TT_1p8V_25C.lib
}

set_dont_use $layout_dont_use

# Slew and load repair in both modes
# scan_mode and scan_en are constant under the function mode's case analysis,
# so repair leaves the nets behind their first buffers alone, yet sign-off
# holds them to the slew limit too (up to 8.2 ns at the clock gates' SCE pins
# in the first clean route). The case analysis is lifted while repair runs.
# The wire estimate skips constant nets as well: estimated with the case
# analysis on, the scan_mode nets to the leaf clock gates read no wire at all,
# and after the tree builder had moved those gates beside their registers,
# up to 1.3 mm from the buffers that fed them, repair left 2.8 ns of slew on
# them (run clean4). So the estimate is made again without the case analysis
# where the wires are estimated (placement or global_routing); on extracted
# or read parasitics, with no argument, it stands as it is.
# The slew margin leaves room for the detours of the route.
proc repair_design_both_modes {{estimate ""} {cap_margin 0}} {
    global repair_slew_margin
    set test_ports [get_ports {scan_mode scan_en}]
    unset_case_analysis $test_ports
    if {$estimate ne ""} {
        estimate_parasitics -$estimate
    }
    repair_design -slew_margin $repair_slew_margin -cap_margin $cap_margin
    set_case_analysis 0 $test_ports
    if {$estimate ne ""} {
        estimate_parasitics -$estimate
    }
}

proc load_stage {name} {
    global build_dir sdc_file platform_dir
    read_db $build_dir/$name.odb
    read_sdc $sdc_file
    source $platform_dir/setRC.tcl
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
}

# Scan twin of a flop master, or "" where the library has none
proc scan_twin {master_name} {
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} $master_name -> base]} {
        return ""
    }
    set twin sky130_fd_sc_hd__s$base
    if {[[ord::get_db] findMaster $twin] eq "NULL"} {
        return ""
    }
    return $twin
}

# Input signal pins on the nets that an instance's output signal pins drive
proc output_sinks {inst} {
    set sinks {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach sink [[$iterm getNet] getITerms] {
            if {[$sink isInputSignal]} {
                lappend sinks $sink
            }
        }
    }
    return $sinks
}
