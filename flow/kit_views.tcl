# Run-time copies of the SRAM views, written under the build folder.
# usage: tclsh flow/kit_views.tcl OUT_DIR

set out_dir [lindex $argv 0]
file mkdir $out_dir
set sram_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set macros {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

foreach macro $macros {
    # Liberty: the kit puts a 0.04 ns slew limit on the address and mask
    # buses that no driver in the library meets, and repair would chase it
    # forever. Drop those lines; the SDC keeps a design-wide limit.
    set text [read_text $sram_dir/lib/${macro}_TT_1p8V_25C.lib]
    set count [regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*\n} $text {} text]
    if {$count == 0} {
        error "$macro: no 0.04 ns max_transition found in the Liberty view"
    }
    write_text $out_dir/${macro}_TT_1p8V_25C.lib $text

    # LEF: the kit gives no antenna figures, so the checker would pass nets
    # into the macro that break the rule in the GDS. Give every input pin a
    # gate area so that antenna repair protects it.
    set text [read_text $sram_dir/lef/$macro.lef]
    set count [regsub -all {(\n\s*DIRECTION INPUT ;)} $text "\\1\n      ANTENNAGATEAREA 0.06 ;" text]
    if {$count == 0} {
        error "$macro: no input pins found in the LEF view"
    }
    write_text $out_dir/$macro.lef $text
    puts "$macro: $count input pins"
}
