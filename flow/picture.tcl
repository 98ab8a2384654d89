# Picture of a layout: SRAMs, cells, signal wires, pins and outline, without the supply nets
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_def $::env(PLACED_DEF)
save_image -width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}] -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
