# Placement: global placement, scan stitching, repair, detailed placement

source flow/setup.tcl
load_stage 2_3_pdn

set_routing_layers -signal $signal_layers -clock $clock_layers

# First placement, for the scan chains
global_placement -density $place_density
source flow/scan_stitch.tcl

# Every port gets its own buffer, the scan outputs included.
buffer_ports

# Placement with the chains in
# Timing weights the nets, but the placer's own repair is kept out: run while
# cells are still spread, it buffered every long net and grew the cell area
# by a third. repair_design below works on the finished placement.
# Routability mode swells cells where the wires crowd. On the 56% outline it
# packed the rest of the die to 85% and only moved the crowding, but on the
# 30% outline it halved the crowded gcells.
global_placement -density $place_density -incremental -timing_driven -routability_driven \
    -keep_resize_below_overflow 0
estimate_parasitics -placement

# Unit reset registers
# Each unit's reset register drives that unit's clears through the scan
# multiplexer, and has a whole cycle to take the synchronizer's output. The
# placer left it between the synchronizer and its clears, up to 1 mm from
# the clears' middle, and the clears' tree then missed recovery. The register
# and the multiplexers behind it move to the median of the clears; detailed
# placement legalizes them.
proc matches_any {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc reset_clears {inst} {
    set clears {}
    set path {}
    set queue [list $inst]
    while {[llength $queue] > 0} {
        set driver [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach sink [output_sinks $driver] {
            set cell [$sink getInst]
            if {[[$cell getMaster] isSequential]} {
                if {[[$sink getMTerm] getName] in {RESET_B SET_B}} {
                    lappend clears $cell
                }
            } elseif {[matches_any $::reset_path_masters [[$cell getMaster] getName]]
                      && [lsearch -exact $path $cell] < 0} {
                lappend path $cell
                lappend queue $cell
            }
        }
    }
    return [list $clears $path]
}

proc median {values} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set units [[ord::get_db_block] getDbUnitsPerMicron]
set moved_resets 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $unit_reset_pattern [string map {\\ {}} [$inst getName]]]} {
        continue
    }
    lassign [reset_clears $inst] clears path
    if {[llength $clears] == 0} {
        error "[$inst getName] drives no clears"
    }
    set xs {}
    set ys {}
    foreach clear $clears {
        lassign [$clear getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set x [median $xs]
    set y [median $ys]
    foreach cell [concat [list $inst] $path] {
        $cell setLocation $x $y
    }
    puts [format "reset register %s: %d clears, %d cells moved to (%.1f, %.1f)" [$inst getName] \
        [llength $clears] [expr {1 + [llength $path]}] [expr {double($x) / $units}] [expr {double($y) / $units}]]
    incr moved_resets
}
if {$moved_resets == 0} {
    error "no unit reset registers found"
}

# The partial blockages over the macro channels steer global placement only.
# Later steps would count the taps under them as misplaced, so they go now.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# Repair
# scan_en and scan_mode are under case analysis in the function mode, but
# each reaches thousands of pins and needs its buffer tree.
repair_design_both_modes placement
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
check_placement

# Supplies of the port buffers and repair buffers
global_connect

save_stage 3_place
