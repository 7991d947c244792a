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

# Standard-cell LEF: the sdfstp cells have a contact on SET_B at (6.64, 1.445)
# in their layout that the LEF leaves out. The router put its own contact
# beside it, and the two merged into one longer than ct.1_b allows (88
# markers in the first clean route). The copy names the contact in the pin.
set text [read_text $env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef]
set set_b_rect "        RECT 6.640000 1.445000 7.065000 1.765000 ;\n"
set contact "      LAYER mcon ;\n        RECT 6.640000 1.445000 6.810000 1.615000 ;\n"
set patched 0
foreach cell {sdfstp_1 sdfstp_2 sdfstp_4} {
    set begin [string first "MACRO sky130_fd_sc_hd__$cell\n" $text]
    set end [string first "END sky130_fd_sc_hd__$cell\n" $text $begin]
    set at [string first $set_b_rect $text $begin]
    if {$begin < 0 || $at < 0 || $at > $end} {
        error "sky130_fd_sc_hd__$cell: SET_B shape not found in the cell LEF"
    }
    set at [expr {$at + [string length $set_b_rect]}]
    set text "[string range $text 0 [expr {$at - 1}]]$contact[string range $text $at end]"
    incr patched
}
write_text $out_dir/sky130_fd_sc_hd_merged.lef $text
puts "cell LEF: SET_B contact added to $patched sdfstp cells"
