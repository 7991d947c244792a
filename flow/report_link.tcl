# Sample link lanes: data minus clock arrival at the capture flops

# For each lane and capture flop, the delay from the pin to D less the sl_clk
# latency at the flop: the late reading at the slow corner and the early one
# at the fast corner. The flow aims at about -0.4 ns, inside -0.8 to 0.
proc report_link_lanes {file} {
    set channel [open $file w]
    puts $channel [format "%-12s %-34s %-5s %8s %8s %8s" lane flop corner data clock skew]
    set outside 0
    foreach port [get_ports {sl_data* sl_frame}] {
        foreach corner {slow fast} delay {max min} {
            set worst {}
            foreach path_end [find_timing_paths -from $port -path_delay $delay -corner $corner \
                    -group_path_count 8 -endpoint_path_count 2 -unique_paths_to_endpoint] {
                set points [$path_end points]
                set data [expr {[[lindex $points end] arrival] - [[lindex $points 0] arrival]}]
                set clock [$path_end target_clk_delay]
                set flop [get_full_name [[$path_end pin] instance]]
                set skew [expr {$data - $clock}]
                if {![dict exists $worst $flop]
                        || ($delay eq "max" && $skew > [lindex [dict get $worst $flop] 2])
                        || ($delay eq "min" && $skew < [lindex [dict get $worst $flop] 2])} {
                    dict set worst $flop [list $data $clock $skew]
                }
            }
            dict for {flop values} $worst {
                lassign $values data clock skew
                set skew_ns [sta::time_sta_ui $skew]
                if {$skew_ns < -0.8 || $skew_ns > 0.0} {
                    incr outside
                }
                puts $channel [format "%-12s %-34s %-5s %8.3f %8.3f %8.3f" [get_full_name $port] $flop $corner \
                    [sta::time_sta_ui $data] [sta::time_sta_ui $clock] $skew_ns]
            }
        }
    }
    puts $channel "lanes outside -0.8 to 0 ns: $outside"
    close $channel
    puts "sample link: $outside lane readings outside -0.8 to 0 ns, see $file"
    return $outside
}
