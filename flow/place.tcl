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
