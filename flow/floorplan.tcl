# Floorplan: outline, macros, pins, rows and taps

source flow/setup.tcl

read_verilog $build_dir/1_synth.v
link_design $design
read_sdc $sdc_file
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# The one macro instance whose name matches a pattern
proc find_macro {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

# Mean position of a master's pins whose names match a pattern, in um from
# the master's origin
proc pin_centroid {master pattern} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach mterm [$master getMTerms] {
        if {![string match $pattern [$mterm getName]]} {
            continue
        }
        set box [$mterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    if {$count == 0} {
        error "[$master getName] has no pin matching $pattern"
    }
    return [list [um [expr {$sum_x / $count}]] [um [expr {$sum_y / $count}]]]
}

# Macros
set sample_buffers {}
foreach index {0 1 2 3} {
    lappend sample_buffers [find_macro *u_sbuf$index*]
}
set contexts {}
foreach index {0 1 2 3 4 5 6 7} {
    lappend contexts [find_macro *u_ctx$index*]
}
set deskews [list [find_macro *u_dsk0*] [find_macro *u_dsk1*]]
set macros [concat $sample_buffers $contexts $deskews]

set buffer_master [[lindex $sample_buffers 0] getMaster]
set context_master [[lindex $contexts 0] getMaster]
set buffer_width [um [$buffer_master getWidth]]
set buffer_height [um [$buffer_master getHeight]]
set context_width [um [$context_master getWidth]]
set context_height [um [$context_master getHeight]]

# Cell area to be placed
# Netlist cells, the growth of every flop into its scan twin, and a share
# for repair; taps follow from the core.
set netlist_area 0.0
set scan_growth 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set netlist_area [expr {$netlist_area + $area}]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set twin_master [[ord::get_db] findMaster $twin]
        set twin_area [expr {[um [$twin_master getWidth]] * [um [$twin_master getHeight]]}]
        set scan_growth [expr {$scan_growth + $twin_area - $area}]
    }
}
set cell_area [expr {($netlist_area + $scan_growth) * (1.0 + $placement_growth)}]
set tap_master_width [um [[[ord::get_db] findMaster $tap_master] getWidth]]
set tap_share [expr {$tap_master_width / (2.0 * $tap_distance)}]

# Outline at the target utilization
set free_area [expr {$cell_area / ($target_utilization - $tap_share)}]
set core_area [expr {$free_area + $macro_area}]
# The die is a wide by one high, with the core a margin inside it:
# (a h - 2 m) (h - 2 m) = core area, solved for the die height h.
set margin $core_margin
set a $die_aspect
set height [expr {(2.0 * $margin * ($a + 1) + sqrt(4.0 * $margin ** 2 * ($a + 1) ** 2 - 4.0 * $a * (4.0 * $margin ** 2 - $core_area))) / (2.0 * $a)}]
set target_core_width [expr {$a * $height - 2.0 * $margin}]
set target_core_height [expr {$height - 2.0 * $margin}]

# Smallest outline of the arrangement
# West to east: link strip, buffer column, row channel, four context macros
# with pin gaps, the last flush with the east edge. South to north, the
# larger of the buffer column with its channels and the two context rows
# around the deskew column.
set deskew_master [[lindex $deskews 0] getMaster]
set deskew_width [um [$deskew_master getWidth]]
set deskew_height [um [$deskew_master getHeight]]
set least_core_width [expr {$link_strip + $buffer_width + $row_channel + 4 * $context_width + 3 * $pin_gap}]
set column_height [expr {4 * $buffer_height + 5 * $buffer_channel}]
set band_height [expr {2 * $deskew_height + $deskew_gap + 2 * $band_margin}]
set least_core_height [expr {max($column_height, 2 * ($context_height + $scan_macro_inset) + $band_height)}]

puts [format "outline at %.0f%% utilization: core %.1f x %.1f um (cells %.0f um2, scan growth %.0f um2, macros %.0f um2)" \
    [expr {100 * $target_utilization}] $target_core_width $target_core_height $cell_area $scan_growth $macro_area]
puts [format "smallest outline of the arrangement: core %.1f x %.1f um" $least_core_width $least_core_height]

if {[llength $frozen_die] == 2} {
    lassign $frozen_die die_width die_height
    set target_core_width [expr {$die_width - 2.0 * $margin}]
    set target_core_height [expr {$die_height - 2.0 * $margin}]
    puts [format "frozen outline: core %.1f x %.1f um" $target_core_width $target_core_height]
}
if {$least_core_width > $target_core_width || $least_core_height > $target_core_height} {
    error [format "the macro arrangement does not fit the outline at %.0f%% utilization" [expr {100 * $target_utilization}]]
}

# Rows and sites
# Rows start on the row grid of the die. The bottom margin is the first one
# on that grid that puts the top edge of the south context row just above a
# gcell line.
set sites [expr {int(ceil($target_core_width / $site_width))}]
set rows [expr {int(ceil($target_core_height / $row_height))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set core_left [expr {ceil($margin / $site_width) * $site_width}]
set core_bottom {}
for {set step [expr {int(ceil($margin / $row_height))}]} {$step < 40} {incr step} {
    set bottom [expr {$step * $row_height}]
    set above [expr {fmod($bottom + $context_height, $gcell_step)}]
    if {$above >= [lindex $macro_top_range 0] && $above <= [lindex $macro_top_range 1]} {
        set core_bottom $bottom
        break
    }
}
if {$core_bottom eq ""} {
    error "no bottom margin puts the south context row on the gcell grid"
}
# A frozen outline keeps its die exactly, with as many sites and rows as fit.
if {[llength $frozen_die] == 2} {
    lassign $frozen_die frozen_width frozen_height
    set sites [expr {int(($frozen_width - $margin - $core_left) / $site_width + 1e-6)}]
    set rows [expr {int(($frozen_height - $margin - $core_bottom) / $row_height + 1e-6)}]
    set core_width [expr {$sites * $site_width}]
    set core_height [expr {$rows * $row_height}]
}
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_width [expr {[llength $frozen_die] == 2 ? $frozen_width : $core_right + $margin}]
set die_height [expr {[llength $frozen_die] == 2 ? $frozen_height : $core_top + $margin}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/make_tracks.tcl
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

# Spare room goes to the buffer channels and the row channel.
set extra_width [expr {$core_width - $least_core_width}]
set channel [expr {$buffer_channel + ($core_height - $column_height) / 5.0}]
set wide_row_channel [expr {$row_channel + $extra_width}]

# Orientation from the pins
# Port 0 of a sample buffer faces the link strip (west), and port 0 of each
# context macro faces the centre band. No MY is needed while the kit keeps
# addr0 on the west side.
lassign [pin_centroid $buffer_master addr0*] port0_x port0_y
set buffer_orient [expr {$port0_x < $buffer_width / 2 ? "R0" : "MY"}]
lassign [pin_centroid $context_master dout0*] port0_x port0_y
set north_orient [expr {$port0_y < $context_height / 2 ? "R0" : "MX"}]
set south_orient [expr {$north_orient eq "R0" ? "MX" : "R0"}]
lassign [pin_centroid $deskew_master dout0*] port0_x port0_y
set lower_deskew_orient [expr {$port0_y < $deskew_height / 2 ? "MX" : "R0"}]
set upper_deskew_orient [expr {$lower_deskew_orient eq "R0" ? "MX" : "R0"}]

# Top edge just above a gcell line
proc align_top {bottom height} {
    set top [expr {$bottom + $height}]
    set offset [expr {([lindex $::macro_top_range 0] + [lindex $::macro_top_range 1]) / 2.0}]
    set line [expr {round(($top - $offset) / $::gcell_step) * $::gcell_step}]
    return [expr {$line + $offset - $height}]
}

proc place {inst x y orient} {
    set x [snap $x $::site_width]
    set y [snap $y 0.005]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# Sample buffer column
set buffer_left [expr {$core_left + $link_strip}]
set buffer_right [expr {$buffer_left + $buffer_width}]
foreach inst $sample_buffers index {0 1 2 3} {
    set y [expr {$core_bottom + $channel + $index * ($buffer_height + $channel)}]
    place $inst $buffer_left [align_top $y $buffer_height] $buffer_orient
}

# Context rows, flush with the north, south and east core edges but for the
# two macros that the scan reads
set row_west [expr {$buffer_right + $wide_row_channel}]
foreach index {0 1 2 3} {
    set x [expr {$row_west + $index * ($context_width + $pin_gap)}]
    set south_inset [expr {$index == 0 ? $scan_macro_inset : 0.0}]
    set north_inset [expr {$index == 2 ? $scan_macro_inset : 0.0}]
    place [lindex $contexts $index] $x [expr {$core_bottom + $south_inset}] $south_orient
    place [lindex $contexts [expr {$index + 4}]] $x [expr {$core_top - $context_height - $north_inset}] $north_orient
}
set south_row_top [expr {$core_bottom + $context_height + $scan_macro_inset}]
set north_row_bottom [expr {$core_top - $context_height - $scan_macro_inset}]

# Deskew column at mid-height on the east side
set deskew_left [expr {$core_right - $deskew_east_channel - $deskew_width}]
set middle [expr {($core_bottom + $core_top) / 2.0}]
set lower_y [align_top [expr {$middle - $deskew_gap / 2.0 - $deskew_height}] $deskew_height]
set upper_y [align_top [expr {$middle + $deskew_gap / 2.0}] $deskew_height]
if {$lower_y < $south_row_top + $band_margin || $upper_y + $deskew_height > $north_row_bottom - $band_margin} {
    error "the deskew column does not fit between the context rows"
}
place [lindex $deskews 0] $deskew_left $lower_y $lower_deskew_orient
place [lindex $deskews 1] $deskew_left $upper_y $upper_deskew_orient

foreach inst $macros {
    set box [$inst getBBox]
    puts [format "%-40s %-3s %8.2f %8.2f %8.2f %8.2f" [$inst getName] [$inst getOrient] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Channels
# The pin gaps between context macros carry the north and south pins, so no
# cell is placed there. Channels along the buffer column and the deskew pair
# hold the port registers of the macros, and are only kept from filling up.
proc blockage {x1 y1 x2 y2 {density 0}} {
    set box [list [snap $x1 0.005] [snap $y1 0.005] [snap $x2 0.005] [snap $y2 0.005]]
    if {$density > 0} {
        create_blockage -region $box -max_density $density
    } else {
        create_blockage -region $box -soft
    }
}
foreach index {0 1 2} {
    set x [expr {$row_west + ($index + 1) * $context_width + $index * $pin_gap}]
    blockage $x $core_bottom [expr {$x + $pin_gap}] $south_row_top
    blockage $x $north_row_bottom [expr {$x + $pin_gap}] $core_top
}
# The east end of each buffer channel is kept free of cells, so that the
# crossbar's selects settle in the open row channel and not where the port
# data of two macros leaves the channel. Placed there, they overfilled the
# channel ends in the trial route.
foreach inst $sample_buffers {
    set box [$inst getBBox]
    set y [um [$box yMin]]
    blockage $buffer_left [expr {$y - $channel + $macro_halo}] $buffer_right [expr {$y - $macro_halo}] 50
    blockage [expr {$buffer_right - $buffer_mouth_keepout}] [expr {$y - $channel + $macro_halo}] \
        $buffer_right [expr {$y - $macro_halo}]
}
set box [[lindex $sample_buffers 3] getBBox]
blockage $buffer_left [expr {[um [$box yMax]] + $macro_halo}] $buffer_right [expr {$core_top}] 50
blockage $deskew_left [expr {$lower_y + $deskew_height + $macro_halo}] [expr {$deskew_left + $deskew_width}] [expr {$upper_y - $macro_halo}] 50
# The deskew pair's outer edges and west sides are kept from filling up too,
# because the router could not reach their pins there once the ECO had grown
# the drivers beside them.
blockage $deskew_left [expr {$lower_y - $deskew_pin_margin}] [expr {$deskew_left + $deskew_width}] [expr {$lower_y - $macro_halo}] 50
blockage $deskew_left [expr {$upper_y + $deskew_height + $macro_halo}] [expr {$deskew_left + $deskew_width}] [expr {$upper_y + $deskew_height + $deskew_pin_margin}] 50
blockage [expr {$deskew_left - $deskew_pin_margin}] [expr {$lower_y - $deskew_pin_margin}] [expr {$deskew_left - $macro_halo}] [expr {$upper_y + $deskew_height + $deskew_pin_margin}] 50
blockage $buffer_right $core_bottom $row_west $south_row_top 50
blockage $buffer_right $north_row_bottom $row_west $core_top 50

# Sequencer region
# The engines' read-request registers stand together beside the sample
# buffers, where the grant is decided, and not in their engines. The
# request, the grant and the request's next value then stay on the west side
# within the cycle, and only one-way paths cross the band: the grant's start
# out to the engine, and the engine's next finger in to its sequencer. In
# their engines, the request of the far engine reached the grant of another
# through the grant logic and back across the band in one cycle.
# Synthesis names the sequencer's logic gates after the engine, so the group
# takes, besides the sequencer's registers, every gate named after the engine
# that a sequencer register reaches through such gates only and that reaches
# a sequencer register or a cell outside the engine the same way.
proc sequencer_logic {registers engine_prefix} {
    set forward {}
    set queue $registers
    while {[llength $queue] > 0} {
        set inst [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach sink [output_sinks $inst] {
            set cell [$sink getInst]
            set name [$cell getName]
            if {[dict exists $forward $name]
                || [string first $engine_prefix [string map {\\ {}} $name]] != 0
                || [[$cell getMaster] isSequential]} {
                continue
            }
            dict set forward $name $cell
            lappend queue $cell
        }
    }
    # Keep the gates from which a sequencer register or a cell outside the
    # engine is reached.
    set register_names [lmap inst $registers {$inst getName}]
    set kept {}
    set changed 1
    while {$changed} {
        set changed 0
        dict for {name cell} $forward {
            if {[dict exists $kept $name]} {
                continue
            }
            foreach sink [output_sinks $cell] {
                set sink_name [[$sink getInst] getName]
                if {[lsearch -exact $register_names $sink_name] >= 0
                    || [dict exists $kept $sink_name]
                    || [string first $engine_prefix [string map {\\ {}} $sink_name]] != 0} {
                    dict set kept $name $cell
                    set changed 1
                    break
                }
            }
        }
    }
    return [dict values $kept]
}

set sequencer_members {}
set sequencer_registers {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match $sequencer_pattern $name] && [regexp {^gen_engine\[([0-9]+)\]} $name -> index]} {
        dict lappend sequencer_registers $index $inst
    }
}
if {[dict size $sequencer_registers] == 0} {
    error "no sequencer registers found"
}
# Synthesis gives the request registers clock gates of their own, named
# after the engine, which join them.
set sequencer_clock_gates 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^gen_engine\[([0-9]+)\]} $name -> index]
        || ![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]
        || ![dict exists $sequencer_registers $index]} {
        continue
    }
    set register_names [lmap register [dict get $sequencer_registers $index] {$register getName}]
    set loads 0
    set outside 0
    foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$sink getIoType] eq "INPUT"} {
            incr loads
            if {[lsearch -exact $register_names [[$sink getInst] getName]] < 0} {
                incr outside
            }
        }
    }
    if {$loads > 0 && $outside == 0} {
        dict lappend sequencer_registers $index $inst
        incr sequencer_clock_gates
    }
}
set sequencer_cells {}
set sequencer_area 0.0
set sequencer_gates 0
dict for {index registers} $sequencer_registers {
    set gates [sequencer_logic $registers "gen_engine\[$index\]."]
    incr sequencer_gates [llength $gates]
    foreach inst [concat $registers $gates] {
        dict set sequencer_cells [$inst getName] 1
        lappend sequencer_members $inst
        set master [$inst getMaster]
        set twin [scan_twin [$master getName]]
        if {$twin ne ""} {
            set master [[ord::get_db] findMaster $twin]
        }
        set sequencer_area [expr {$sequencer_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
# The grant logic and the rest of the next-value logic stay outside the
# group, so the region holds twice the members' area at the region density.
set sequencer_side [expr {sqrt(2.0 * $sequencer_area * (1.0 + $placement_growth) / $region_density)}]
set x1 [expr {($buffer_right + $row_west - $sequencer_side) / 2.0}]
set y1 [expr {($core_bottom + $core_top - $sequencer_side) / 2.0}]
set sequencer_region [odb::dbRegion_create $block sequencers]
$sequencer_region setRegionType INCLUSIVE
odb::dbBox_create $sequencer_region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round(($x1 + $sequencer_side) * $dbu)}] [expr {round(($y1 + $sequencer_side) * $dbu)}]
set sequencer_group [odb::dbGroup_create $sequencer_region sequencers]
foreach inst $sequencer_members {
    $sequencer_group addInst $inst
}
puts [format "region sequencers: %.0f x %.0f um at (%.0f, %.0f), %d registers, %d clock gates and %d logic gates" \
    $sequencer_side $sequencer_side $x1 $y1 [expr {[llength $sequencer_members] - $sequencer_gates - $sequencer_clock_gates}] \
    $sequencer_clock_gates $sequencer_gates]

# Engine regions
# Two rows over the centre band: engines 0 to NE/2-1 against the south
# context row and the others against the north one, west to east, so the
# north row has the extra engine when the count is odd. Each region is sized
# to hold its engine after scan at the region density. Regions are closed to
# other cells, so the rest of the band between the two engine rows stays free
# for the crossbar on the west side, the scheduler and path manager, the
# register file and the loop unit on the east side.
set engine_count 0
foreach inst [$block getInsts] {
    if {[regexp {^gen_engine\[([0-9]+)\]} [string map {\\ {}} [$inst getName]] -> index]} {
        set engine_count [expr {max($engine_count, $index + 1)}]
    }
}
if {$engine_count == 0} {
    error "no engine cells found"
}
set south_engines [expr {$engine_count / 2}]
set band_left $row_west
set band_right [expr {$deskew_left - $band_margin}]
set band_bottom [expr {$south_row_top + $band_margin}]
set band_top [expr {$north_row_bottom - $band_margin}]
for {set engine 0} {$engine < $engine_count} {incr engine} {
    set row [expr {$engine < $south_engines ? 0 : 1}]
    set columns [expr {$row == 0 ? $south_engines : $engine_count - $south_engines}]
    set column [expr {$row == 0 ? $engine : $engine - $south_engines}]
    set column_width [expr {($band_right - $band_left) / double($columns)}]
    set region_width [expr {$column_width - $band_margin}]
    set name engine_$engine
    set prefix "gen_engine\[$engine\]."
    set members {}
    set area 0.0
    foreach inst [$block getInsts] {
        if {[string first $prefix [string map {\\ {}} [$inst getName]]] != 0
            || [dict exists $sequencer_cells [$inst getName]]} {
            continue
        }
        lappend members $inst
        set master [$inst getMaster]
        set cell [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        set twin [scan_twin [$master getName]]
        if {$twin ne ""} {
            set twin_master [[ord::get_db] findMaster $twin]
            set cell [expr {[um [$twin_master getWidth]] * [um [$twin_master getHeight]]}]
        }
        set area [expr {$area + $cell}]
    }
    if {[llength $members] == 0} {
        error "no cells found for engine $engine"
    }
    set area [expr {$area * (1.0 + $placement_growth)}]
    set region_height [expr {$area / ($region_density * $region_width)}]
    if {2 * $region_height > $band_top - $band_bottom} {
        error [format "engine %d needs regions %.0f um high, the band has %.0f um" \
            $engine $region_height [expr {$band_top - $band_bottom}]]
    }
    set x1 [expr {$band_left + $column * $column_width + $band_margin / 2}]
    set y1 [expr {$row == 0 ? $band_bottom : $band_top - $region_height}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round(($x1 + $region_width) * $dbu)}] [expr {round(($y1 + $region_height) * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "region %s: %.0f x %.0f um at (%.0f, %.0f), %d cells, %.0f um2 with scan" \
        $name $region_width $region_height $x1 $y1 [llength $members] $area]
}

# Link region
# Every register of sl_clk stays in the link strip beside the link pins, so
# that the sl_clk tree is short and the lanes reach their capture flops in
# about the same time. The region is open to other cells.
set link_middle [expr {($core_bottom + $core_top) / 2.0}]
set link_bottom [expr {$link_middle - $link_region_height / 2}]
set link_region [odb::dbRegion_create $block link]
$link_region setRegionType INCLUSIVE
odb::dbBox_create $link_region [expr {round($core_left * $dbu)}] [expr {round($link_bottom * $dbu)}] \
    [expr {round($buffer_left * $dbu)}] [expr {round(($link_bottom + $link_region_height) * $dbu)}]
set link_group [odb::dbGroup_create $link_region link]
set link_flops 0
foreach cell [all_registers -clock sl_clk -cells] {
    $link_group addInst [sta::sta_to_db_inst $cell]
    incr link_flops
}

# The FIFO's read multiplexer joins its words. Placed by the placer alone,
# a third of it stood at the mouth of the buffer channel beside the region,
# so all eight words crossed the region's edge there, and that gcell was the
# most crowded of the route (run clean11). Its cells are those that every
# input reaches from the words or the read pointer, and at least one from a
# word.
set read_sources [dict create]
set word_cells [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match $link_word_pattern $name]} {
        dict set read_sources [$inst getName] 1
        dict set word_cells [$inst getName] 1
    } elseif {[string match $link_read_pointer_pattern $name]} {
        dict set read_sources [$inst getName] 1
    }
}
set queue [dict keys $read_sources]
set read_mux 0
while {[llength $queue] > 0} {
    set inst [$block findInst [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    foreach sink [output_sinks $inst] {
        set cell [$sink getInst]
        set name [$cell getName]
        if {[dict exists $read_sources $name] || [[$cell getMaster] isSequential] || [[$cell getMaster] isBlock]} {
            continue
        }
        set inside 1
        set from_word 0
        foreach iterm [$cell getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach driver [[$iterm getNet] getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                set driver_name [[$driver getInst] getName]
                if {![dict exists $read_sources $driver_name]} {
                    set inside 0
                }
                if {[dict exists $word_cells $driver_name]} {
                    set from_word 1
                }
            }
        }
        if {!$inside} {
            continue
        }
        dict set read_sources $name 1
        lappend queue $name
        if {$from_word} {
            dict set word_cells $name 1
            $link_group addInst $cell
            incr read_mux
        }
    }
}
if {$read_mux == 0} {
    error "no read multiplexer found for the link FIFO"
}

# The logic that feeds only registers of sl_clk joins them: the word write
# multiplexers and their select decode. Placed by the placer alone, these
# stood at the mouth of the buffer channel beside the region, so each word
# bit crossed the region's edge twice there, and global routing overflowed
# at that mouth.
proc in_link_group {cell} {
    set group [$cell getGroup]
    return [expr {$group ne "NULL" && [$group getName] eq "link"}]
}
set link_logic 0
set added 1
while {$added > 0} {
    set added 0
    foreach member [$link_group getInsts] {
        foreach iterm [$member getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach driver [[$iterm getNet] getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                set cell [$driver getInst]
                if {[$cell getGroup] ne "NULL" || [[$cell getMaster] isSequential] || [[$cell getMaster] isBlock]} {
                    continue
                }
                set sinks [output_sinks $cell]
                if {[llength $sinks] == 0} {
                    continue
                }
                set inside 1
                foreach sink $sinks {
                    if {![in_link_group [$sink getInst]]} {
                        set inside 0
                        break
                    }
                }
                if {$inside} {
                    $link_group addInst $cell
                    incr link_logic
                    incr added
                }
            }
        }
    }
}
puts [format "region link: %.0f x %.0f um at (%.0f, %.0f), %d registers of sl_clk, %d cells of the read multiplexer, %d of the write logic" \
    [expr {$buffer_left - $core_left}] $link_region_height $core_left $link_bottom $link_flops $read_mux $link_logic]

# Pins
# Sample link at mid-height on the west edge, symbols at mid-height on the
# east edge, searcher hits north, register and test ports south. The clock
# and core reset come in through the gap between u_ctx4 and u_ctx5.
proc edge_span {inst} {
    set box [$inst getBBox]
    return "[format %.2f [um [$box xMin]]]-[format %.2f [um [$box xMax]]]"
}
set ctx4_box [[lindex $contexts 4] getBBox]
set ctx5_box [[lindex $contexts 5] getBBox]
set ctx7_box [[lindex $contexts 7] getBBox]
set ctx3_box [[lindex $contexts 3] getBBox]
set mid_y [expr {$die_height / 2.0}]
set_io_pin_constraint -pin_names {sl_clk sl_rst_n sl_data* sl_frame} \
    -region left:[expr {$mid_y - $link_pin_span / 2}]-[expr {$mid_y + $link_pin_span / 2}]
set_io_pin_constraint -pin_names {sym_valid sym_ready sym_data*} \
    -region right:[expr {$mid_y - $symbol_pin_span / 2}]-[expr {$mid_y + $symbol_pin_span / 2}]
set_io_pin_constraint -pin_names {clk rst_n} \
    -region top:[um [$ctx4_box xMax]]-[um [$ctx5_box xMin]]
set_io_pin_constraint -pin_names {srch_valid srch_ready srch_data*} \
    -region top:$buffer_right-[um [$ctx7_box xMin]]
set_io_pin_constraint -pin_names {reg_clk reg_rst_n reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata* scan_mode scan_en scan_in* scan_out*} \
    -region bottom:$buffer_right-[um [$ctx3_box xMin]]
set exclusions {}
foreach index {0 1 2 3} {
    lappend exclusions -exclude bottom:[edge_span [lindex $contexts $index]]
    lappend exclusions -exclude top:[edge_span [lindex $contexts [expr {$index + 4}]]]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical {*}$exclusions

# Rows and taps
# Macros are flush with the core edges or at least a channel away from them,
# so no row piece beside a macro is too short for a tap.
tapcell -distance $tap_distance -tapcell_master $tap_master \
    -halo_width_x $halo_x -halo_width_y $halo_y

save_stage 2_1_floorplan
