# Timing and area summary of a stage, sourced by the stages after placement

proc corner_slack {corner delay} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        return 0.0
    }
    return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

proc corner_tns {corner delay} {
    set total 0.0
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
    }
    return $total
}

proc report_stage {name} {
    global build_dir
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match *tapvpwrvgnd* [$master getName]]
                || [string match *__fill_* [$master getName]] || [string match *__decap_* [$master getName]]} {
            continue
        }
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }

    set channel [open $build_dir/${name}_summary.rpt w]
    puts $channel [format "%-36s %10d" "standard cells (no taps, fill)" $cells]
    puts $channel [format "%-36s %10.0f" "standard-cell area (um2)" $area]
    foreach corner {slow fast} {
        puts $channel [format "%-36s %10.3f" "setup WNS $corner (ns)" [corner_slack $corner max]]
        puts $channel [format "%-36s %10.3f" "setup TNS $corner (ns)" [corner_tns $corner max]]
        puts $channel [format "%-36s %10.3f" "hold WNS $corner (ns)" [corner_slack $corner min]]
        puts $channel [format "%-36s %10.3f" "hold TNS $corner (ns)" [corner_tns $corner min]]
    }
    close $channel

    report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} > $build_dir/${name}_setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} > $build_dir/${name}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/${name}_checks.rpt

    set channel [open $build_dir/${name}_summary.rpt r]
    puts [read $channel]
    close $channel
}
