# Idle-to-full standard-cell power and the share of flops behind a clock gate
# usage: DEF=... SPEF=... CORNER=tt SDC=constraints/func.sdc IDLE_SAIF=... FULL_SAIF=... SAIF_SCOPE=tb_uluru_rake/dut \
#        REPORT_DIR=... openroad -no_init -exit scripts/power.tcl

source scripts/load_corner.tcl

set sdc_file [require_file [require_env SDC]]
set idle_saif [require_file [require_env IDLE_SAIF]]
set full_saif [require_file [require_env FULL_SAIF]]
set scope [split [require_env SAIF_SCOPE] /]
set report_dir [require_env REPORT_DIR]
file mkdir $report_dir

# Limits
set ratio_limit 0.15
set gated_limit 0.90
set annotated_limit 0.95

load_parasitics
set ::clock_tree_built 1
read_sdc $sdc_file

# Toggle counts of the nets of one instance of a SAIF file, by name without escapes.
# The simulator writes one net a line, so a line-wise reading serves.
proc read_net_activity {path scope} {
    set channel [open $path r]
    set stack {}
    set duration ""
    set unit ""
    set activity {}
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {[regexp {^\(DURATION\s+([0-9]+)\)$} $line -> value]} {
            set duration $value
        } elseif {[regexp {^\(TIMESCALE\s+([0-9]+)\s*(fs|ps|ns|us)\)$} $line -> count scale]} {
            set unit [expr {$count * [dict get {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6} $scale]}]
        } elseif {[regexp {^\(INSTANCE\s+(\S+)$} $line -> name]} {
            lappend stack [string map {\\ {}} $name]
        } elseif {$line eq "(NET"} {
            lappend stack (NET
        } elseif {$line eq ")"} {
            set stack [lrange $stack 0 end-1]
        } elseif {[lindex $stack end] eq "(NET" && [lrange $stack 0 end-1] eq $scope
                && [regexp {^\((\S+)\s+\(T0 ([0-9]+)\)\s+\(T1 ([0-9]+)\)\s+\(TX ([0-9]+)\)\s+\(TC ([0-9]+)\)\)$} $line -> net t0 t1 tx tc]} {
            dict set activity [string map {\\ {}} $net] [list $t1 $tc]
        }
    }
    close $channel
    if {$duration eq "" || $duration == 0 || $unit eq ""} {
        puts "FAIL power: no duration or time scale in $path"
        exit 1
    }
    if {![dict size $activity]} {
        puts "FAIL power: no nets under [join $scope /] in $path"
        exit 1
    }
    return [list $duration $unit $activity]
}

# Every pin takes the toggle rate and duty of its net, so clock pins behind a closed
# gate see a stopped clock. Returns the standard-cell power in mW.
proc window_power {name path} {
    lassign [read_net_activity $path $::scope] duration unit activity
    set seconds [expr {$duration * $unit}]
    set annotated 0
    set pins 0
    set missing {}
    foreach net [get_nets *] {
        set net_pins [get_pins -quiet -of_objects $net]
        incr pins [llength $net_pins]
        set key [get_full_name $net]
        if {![dict exists $activity $key]} {
            if {[llength $net_pins]} { lappend missing $key }
            continue
        }
        lassign [dict get $activity $key] high toggles
        set density [expr {$toggles / $seconds}]
        set duty [expr {double($high) / $duration}]
        foreach pin $net_pins {
            sta::set_power_pin_activity $pin $density $duty
            incr annotated
        }
    }
    set share [expr {$pins ? double($annotated) / $pins : 0}]
    if {$share < $::annotated_limit} {
        puts [format "FAIL power: the %s window gives activity to %d of %d pins (%.1f%%), missing nets such as %s" \
            $name $annotated $pins [expr {100 * $share}] [join [lrange $missing 0 3] {, }]]
        exit 1
    }

    with_output_to_variable text { report_power -digits 5 }
    set channel [open $::report_dir/power_$name.txt w]
    puts $channel $text
    close $channel
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
            puts "FAIL power: no $group row in the power report of the $name window"
            exit 1
        }
        set watts($group) $total
    }
    set cells [expr {($watts(Total) - $watts(Macro) - $watts(Pad)) * 1e3}]
    set summary [format "%.3f mW of cells (sequential %.3f, combinational %.3f, clock %.3f) over %.1f us, activity on %.1f%% of pins" \
        $cells [expr {$watts(Sequential) * 1e3}] [expr {$watts(Combinational) * 1e3}] [expr {$watts(Clock) * 1e3}] \
        [expr {$seconds * 1e6}] [expr {100 * $share}]]
    puts "$name: $summary"
    return $cells
}

set idle_mw [window_power idle $idle_saif]
set full_mw [window_power full $full_saif]

# Flops behind a clock gate, traced from each clock pin back through buffers and inverters
set gate_master {clkp_}
set passing {__(buf|bufbuf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+|inv|bufinv|clkinv|clkinvlp)_[0-9]+$}
set net_gated {}
proc gated_net {net {depth 0}} {
    set key [$net getName]
    if {[dict exists $::net_gated $key]} { return [dict get $::net_gated $key] }
    set result 0
    if {$depth < 100} {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "OUTPUT"} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp $::gate_master $master]} {
                set result 1
            } elseif {[regexp $::passing $master]} {
                set input [[$iterm getInst] findITerm A]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    set result [gated_net [$input getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    dict set ::net_gated $key $result
    return $result
}
set flops 0
set gated 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [regexp $gate_master [$master getName]]} continue
    incr flops
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} { set clock [$inst findITerm CLK_N] }
    if {$clock eq "NULL"} { set clock [$inst findITerm GATE] }
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
        incr gated [gated_net [$clock getNet]]
    }
}
if {!$flops} {
    puts "FAIL power: no flops found in $def_file"
    exit 1
}
set gated_share [expr {double($gated) / $flops}]

# Judgement
if {$full_mw <= 0} {
    puts "FAIL power: no standard-cell power in the full window"
    exit 1
}
set ratio [expr {$idle_mw / $full_mw}]
set summary [format "idle %.3f mW / full %.3f mW = %.1f%% (limit %.0f%%); %d of %d flops behind a clock gate, %.1f%% (limit at least %.0f%%)" \
    $idle_mw $full_mw [expr {100 * $ratio}] [expr {100 * $ratio_limit}] $gated $flops [expr {100 * $gated_share}] [expr {100 * $gated_limit}]]
set faults {}
if {$ratio > $ratio_limit} { lappend faults "idle power over its share" }
if {$gated_share < $gated_limit} { lappend faults "too few gated flops" }
if {[llength $faults]} {
    puts "FAIL power/$corner: [join $faults {, }]: $summary"
    exit 1
}
puts "PASS power/$corner: $summary"
