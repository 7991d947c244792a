# Insertion, skew and slew of the clock trees, one mode and corner a session
# usage: DEF=... SPEF=... CORNER=ss|ff MODE=func|shift SDC=constraints/func.sdc REPORT_DIR=... \
#        openroad -no_init -exit scripts/clock_tree.tcl

source scripts/load_corner.tcl
source scripts/path_report.tcl

set mode [require_env MODE]
set sdc_file [require_file [require_env SDC]]
set report_dir [require_env REPORT_DIR]
file mkdir $report_dir
set check clocks/$mode/$corner

# Limits, in ns
set core_insertion_limit 4.5
set core_skew_limit 0.6
set link_insertion_limit 3.5

load_parasitics
set ::clock_tree_built 1
read_sdc $sdc_file

# The clock that each clock port carries in this mode
proc port_clock {port} {
    set found {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_full_name $source] eq $port} { lappend found $clock }
        }
    }
    if {[llength $found] != 1} {
        puts "FAIL $::check: [llength $found] clocks on the port $port in $::sdc_file"
        exit 1
    }
    return [lindex $found 0]
}

proc port_pin {clock port} {
    foreach source [get_property $clock sources] {
        if {[get_full_name $source] eq $port} { return $source }
    }
}

# Inverters between a net and its clock port, counted back through buffers, inverters and
# clock gates. The answer is kept for each net, because most sinks share their last nets.
set inverting {__(inv|bufinv|clkinv|clkinvlp)_[0-9]+$}
set passing {__(buf|bufbuf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+|inv|bufinv|clkinv|clkinvlp)_[0-9]+$}
set net_parity {}
proc inversions_to_port {net {depth 0}} {
    set key [$net getName]
    if {[dict exists $::net_parity $key]} { return [dict get $::net_parity $key] }
    if {$depth > 100} { return -1 }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            dict set ::net_parity $key 0
            return 0
        }
    }
    set result -1
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {clkp_} $master]} {
            set input [$inst findITerm CLK]
        } elseif {[regexp $::passing $master]} {
            set input [$inst findITerm A]
        } else {
            break
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set upstream [inversions_to_port [$input getNet] [expr {$depth + 1}]]
        if {$upstream >= 0} { set result [expr {$upstream + [regexp $::inverting $master]}] }
        break
    }
    dict set ::net_parity $key $result
    return $result
}

# Latency of a clock at each of its register and SRAM clock pins, from the arrival of the
# edge that the pin acts on, less the arrival of the port edge that launched it.
proc sink_latencies {clock port} {
    set source [port_pin $clock $port]
    set port_arrival(rise) [get_property $source arrival_max_rise]
    set port_arrival(fall) [get_property $source arrival_max_fall]
    set latencies {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        set active [expr {[string match *_N [get_property $pin lib_pin_name]] ? "fall" : "rise"}]
        set net [[sta::sta_to_db_pin $pin] getNet]
        set parity [expr {$net eq "NULL" ? -1 : [inversions_to_port $net]}]
        if {$parity < 0} {
            puts "FAIL $::check: cannot trace $name back to $port"
            exit 1
        }
        set edge [expr {$parity % 2 ? ($active eq "rise" ? "fall" : "rise") : $active}]
        set arrival [get_property $pin arrival_max_$active]
        if {$arrival eq "" || abs($arrival) > 1e6} {
            puts "FAIL $::check: no arrival of [get_full_name $clock] at $name"
            exit 1
        }
        lappend latencies [list $name [expr {$arrival - $port_arrival($edge)}] $edge]
    }
    if {![llength $latencies]} {
        puts "FAIL $::check: [get_full_name $clock] reaches no register"
        exit 1
    }
    return [lsort -real -index 1 $latencies]
}

set faults {}
set figures {}

# Core clock, over every register and SRAM clock pin
# Skew is the spread of the late arrivals. OCV between branches is budgeted apart and is
# left out here.
set core_clock [port_clock clk]
set core [sink_latencies $core_clock clk]
lassign [lindex $core 0] core_early core_min
lassign [lindex $core end] core_late core_max
set core_skew [expr {$core_max - $core_min}]
set sram_pins [lsearch -all -inline -regexp -index 0 $core {u_macro/clk[01]$}]
lappend figures [format "clk ([get_full_name $core_clock]) insertion %.3f ns at %s, skew %.3f ns over %d pins (%d of them SRAM, %.3f to %.3f ns)" \
    $core_max $core_late $core_skew [llength $core] [llength $sram_pins] \
    [expr {[llength $sram_pins] ? [lindex $sram_pins 0 1] : 0}] [expr {[llength $sram_pins] ? [lindex $sram_pins end 1] : 0}]]
if {$core_max > $core_insertion_limit} {
    lappend faults [format "clk insertion %.3f ns over %.1f ns at %s" $core_max $core_insertion_limit $core_late]
}
if {$core_skew > $core_skew_limit} {
    lappend faults [format "clk skew %.3f ns over %.1f ns, from %s to %s" $core_skew $core_skew_limit $core_early $core_late]
}
if {[llength $sram_pins] != 28} {
    lappend faults "clk reaches [llength $sram_pins] of the 28 SRAM clock pins"
}

# Sample-link clock, both edges
set link_clock [port_clock sl_clk]
set link [sink_latencies $link_clock sl_clk]
lassign [lindex $link end] link_late link_max
set link_falling [llength [lsearch -all -exact -index 2 $link fall]]
lappend figures [format "sl_clk ([get_full_name $link_clock]) insertion %.3f ns at %s over %d pins (%d from the falling edge)" \
    $link_max $link_late [llength $link] $link_falling]
if {$link_max > $link_insertion_limit} {
    lappend faults [format "sl_clk insertion %.3f ns over %.1f ns at %s" $link_max $link_insertion_limit $link_late]
}

# Sink tables
foreach {name rows} [list clk $core sl_clk $link] {
    set channel [open $report_dir/latency_${name}_${mode}_$corner.txt w]
    puts $channel "# pin latency_ns port_edge"
    foreach row $rows { puts $channel [format "%s %.4f %s" {*}$row] }
    close $channel
}

# Slew at every pin of each tree: the port nets, the buffers, inverters and gates, and the
# sinks. It is judged where the SDC limits slew on clock paths, and then the smallest such
# limit is held against every tree. Without one the worst slew is only reported, because
# a design-wide limit is the sign-off command's to judge.
set slew_limit ""
foreach line [split [read_text $sdc_file] "\n"] {
    if {![regexp {^\s*set_max_transition\s} $line] || ![string match *-clock_path* $line]} continue
    if {![regexp {^\s*set_max_transition\s+(?:-\S+\s+)*([0-9][0-9.eE+-]*)\s} $line -> value]
            || ![string is double -strict $value]} {
        puts "FAIL $check: cannot read the clock-path slew limit in '[string trim $line]'"
        exit 1
    }
    if {$slew_limit eq "" || $value < $slew_limit} { set slew_limit $value }
}
set worst 0.0
set worst_pin ""
set over {}
set tree_pins 0
set channel [open $report_dir/clock_slew_${mode}_$corner.txt w]
puts $channel "# pin slew_ns"
foreach port {clk sl_clk reg_clk} {
    set nets [list [[$block findBTerm $port] getNet]]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            set pin [get_pins -quiet $name]
            if {[llength $pin] != 1} {
                puts "FAIL $check: cannot find the tree pin $name in the timer"
                exit 1
            }
            set slew [get_property $pin slew_max]
            set pin_name [get_full_name $pin]
            incr tree_pins
            puts $channel [format "%s %.4f" $pin_name $slew]
            if {$slew > $worst} { set worst $slew; set worst_pin $pin_name }
            if {$slew_limit ne "" && $slew > $slew_limit} { lappend over [format "%s %.3f ns" $pin_name $slew] }
            if {[$iterm getIoType] ne "INPUT"} continue
            set master [[$inst getMaster] getName]
            if {[regexp $passing $master] || ([regexp {clkp_} $master] && [[$iterm getMTerm] getName] eq "CLK")} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
}
close $channel
if {$slew_limit eq ""} {
    lappend figures [format "clock slew at most %.3f ns at %s over %d tree pins, not judged: no clock-path limit in %s" \
        $worst $worst_pin $tree_pins [file tail $sdc_file]]
} else {
    lappend figures [format "clock slew at most %.3f ns at %s over %d tree pins, limit %s ns" $worst $worst_pin $tree_pins $slew_limit]
    if {[llength $over]} {
        lappend faults "[llength $over] clock tree pins over the $slew_limit ns slew limit: [join [lrange $over 0 4] {, }]"
    }
}

if {[llength $faults]} {
    puts "FAIL $check: [join $faults {; }] ([join $figures {; }])"
    exit 1
}
puts "PASS $check: [join $figures {; }]"
