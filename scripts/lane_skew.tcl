# Sample-link lane skew at the capture flops, one corner a session
# usage: DEF=... SPEF=... CORNER=ss|ff SDC=constraints/func.sdc REPORT_DIR=... \
#        openroad -no_init -exit scripts/lane_skew.tcl

source scripts/load_corner.tcl
source scripts/path_report.tcl

set sdc_file [require_file [require_env SDC]]
set report_dir [require_env REPORT_DIR]
file mkdir $report_dir

# Limit and aim, in ns
set limit 0.8
set aim -0.4

load_parasitics
set ::clock_tree_built 1
read_sdc $sdc_file

set lanes [get_ports -quiet {sl_data[*] sl_frame}]
if {[llength $lanes] != 9} {
    puts "FAIL lane_skew/$corner: found [llength $lanes] of the 9 sample-link lanes"
    exit 1
}

# Every path from a lane pin to its capture flop, as setup and as hold sees it. Each path
# gives the delay from the data pin to D and from the sl_clk pin to the flop's clock pin,
# and lane skew is the first less the second. Setup takes late data against an early clock
# and hold the reverse, so the two views bound the skew with the 5% derates on both sides.
set rows {}
foreach {analysis view} {max setup min hold} {
    set json_file $report_dir/lane_paths_${corner}_$view.json
    report_checks -from $lanes -path_delay $analysis -group_path_count 1000 -endpoint_path_count 1 \
        -format json > $json_file
    foreach check [read_path_report $json_file] {
        set lane [dict get $check startpoint]
        set flop [file dirname [dict get $check endpoint]]
        set edge [dict get $check target_clock_edge]
        set data [path_delay [dict get $check source_path]]
        set clock [path_delay [dict get $check target_clock_path]]
        lappend rows [list $lane $edge $flop $view $data $clock [expr {$data - $clock}]]
    }
}

# Judgement
set faults {}
foreach lane [lsort -dictionary [lmap port $lanes {get_full_name $port}]] {
    foreach edge {rise fall} {
        set found [lsearch -all -inline -exact -index 0 [lsearch -all -inline -exact -index 1 $rows $edge] $lane]
        if {![llength $found]} {
            lappend faults "$lane has no $edge-edge capture flop"
        }
    }
}
set skews {}
set farthest 0.0
foreach row $rows {
    lassign $row lane edge flop view data clock skew
    lappend skews $skew
    set farthest [expr {max($farthest, abs($skew - $aim))}]
    if {abs($skew) > $limit} {
        lappend faults [format "%s %s (%s, %s): %+.3f ns" $lane $edge $flop $view $skew]
    }
}

# Table
set table $report_dir/lane_skew_$corner.txt
set channel [open $table w]
puts $channel [format "%-12s %-5s %-6s %8s %8s %8s  %s" lane edge view data clock skew "capture flop"]
foreach row [lsort -dictionary -index 0 [lsort -index 1 [lsort -decreasing -index 3 $rows]]] {
    lassign $row lane edge flop view data clock skew
    puts $channel [format "%-12s %-5s %-6s %8.3f %8.3f %+8.3f  %s" $lane $edge $view $data $clock $skew $flop]
}
close $channel
puts [read_text $table]

if {![llength $skews]} { lappend faults "no path from a lane pin to a flop" }
set range [expr {[llength $skews] ? [format "%+.3f to %+.3f ns" [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews]] : "none"}]
set summary [format "data minus clock %s over %d paths to %d flops, limit +-%.1f ns, at most %.3f ns from the %.1f ns aim" \
    $range [llength $rows] [llength [lsort -unique [lmap row $rows {lindex $row 2}]]] $limit $farthest $aim]
if {[llength $faults]} {
    puts "FAIL lane_skew/$corner: $summary; [llength $faults] faults: [join [lrange $faults 0 5] {; }]"
    exit 1
}
puts "PASS lane_skew/$corner: $summary"
