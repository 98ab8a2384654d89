# Picture of the change's region: the layout as released, with the change's nets drawn over it
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_def $::env(CHANGED_DEF)

set nets {}
foreach line [split [string trim [read [open $::env(CHANGED_NETS)]]] "\n"] {
    set name [lindex $line 0]
    if {[lindex $line 1] ne "emptied"} {
        lappend nets $name
    }
}
foreach name $nets {
    select -type Net -name $name -highlight 0
}
save_image -area $::env(PICTURE_AREA) -width 640 -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    $::env(PICTURE)
puts "picture: [llength $nets] nets drawn"
exit
