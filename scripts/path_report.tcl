# Reading OpenSTA's JSON path reports

package require json

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# Checks of a report written by report_checks -format json. Warnings that the
# timer prints while it writes come ahead of the JSON and are dropped.
proc read_path_report {path} {
    set text [read_text $path]
    set start [string first "\{\"checks\"" $text]
    if {$start < 0} {
        if {[string match "*No paths found*" $text]} { return {} }
        puts "FAIL: no path report in $path"
        exit 1
    }
    if {[catch {json::json2dict [string range $text $start end]} report]} {
        puts "FAIL: cannot read the path report $path: $report"
        exit 1
    }
    return [dict get $report checks]
}

# Delay in ns from the first to the last pin of a source or clock path
proc path_delay {pins} {
    if {[llength $pins] < 2} {
        puts "FAIL: a path of [llength $pins] pins in a path report"
        exit 1
    }
    set first [dict get [lindex $pins 0] arrival]
    set last [dict get [lindex $pins end] arrival]
    return [expr {($last - $first) * 1e9}]
}
