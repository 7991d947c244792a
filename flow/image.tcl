# Picture of a placed layout from its DEF, for the documents
# usage: IMAGE_DEF=... IMAGE_FILE=... openroad -no_init -exit flow/image.tcl

source flow/settings.tcl

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $kit_dir/$sram_256x32.lef
read_lef $kit_dir/$sram_512x32.lef
read_def $::env(IMAGE_DEF)

# The supply grid would cover the cells. Without a GUI the display controls
# can't hide it, so its wires are dropped from this session's copy.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}

# Cells are drawn only above about two pixels per row.
save_image -width 2400 $::env(IMAGE_FILE)
