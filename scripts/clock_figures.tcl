# Clock arrival and slew on the clock trees of a layout, at one corner and mode
read_db $::env(CHECK_ODB)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

# Constraints ahead of the parasitics, since a load set later is timed wrongly until they are read again
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# Parasitics: extracted where the layout is routed, else from the global routes or the placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
source $::env(LAYER_RC)
if {$routed} {
    extract_parasitics -ext_model_file $::env(RC_RULES)
    write_spef $::env(EXTRACTED_SPEF)
    read_spef $::env(EXTRACTED_SPEF)
    puts "parasitics extracted"
} elseif {[info exists ::env(GUIDES)] && [file exists $::env(GUIDES)]} {
    read_guides $::env(GUIDES)
    estimate_parasitics -global_routing
    puts "parasitics global_route"
} else {
    estimate_parasitics -placement
    puts "parasitics placement"
}

# Clock tree: from each clock port through buffers, inverters, gates and muxes to the clock pins
set tree_cell {sky130_fd_sc_hd__(clk)?(buf|inv|bufinv|dlygate|dlymetal|clkdlybuf|sdlclkp|dlclkp|mux2i?)\w*}
set register_cell {sky130_fd_sc_hd__(s?e?df|dl[rx])\w*|sky130_sram_\w+}
set sinks [dict create core_clk {} obs_clk {}]
foreach clock {core_clk obs_clk} {
    set buffers 0
    set nets [list [get_nets -of_objects [get_ports $clock]]]
    set seen [dict create]
    puts "pin $clock port [format %.4f [get_property [get_ports $clock] slew_max]]"
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [get_pins -of_objects $net] {
            if {[get_property $pin direction] ne "input"} continue
            set name [get_full_name $pin]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            set slew [format %.4f [get_property $pin slew_max]]
            if {[regexp "^$register_cell\$" $master]} {
                puts "pin $clock sink $slew $name [format %.4f [get_property $pin arrival_max_rise]]"
                dict lappend sinks $clock $pin
            } elseif {[regexp "^$tree_cell\$" $master]} {
                puts "pin $clock tree $slew $name"
                if {[regexp {clk(buf|inv)} $master]} { incr buffers }
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    puts "pin $clock tree [format %.4f [get_property $output slew_max]] [get_full_name $output]"
                    set next [get_nets -quiet -of_objects $output]
                    if {$next ne ""} { lappend nets $next }
                }
            } else {
                puts "pin $clock data $slew $name $master"
            }
        }
    }
    puts "buffers $clock $buffers"
}

# Registers of the residual port, found through its timed paths, with the arrival of the rising edge
if {$::env(MODE) eq "func"} {
    set residual_inputs [get_ports {res_valid res_i[*] res_q[*] res_signal[*] res_first res_last res_packet}]
    set port_registers [dict create]
    foreach path [find_timing_paths -path_delay max -from $residual_inputs -group_path_count 100000 \
                      -endpoint_path_count 1] {
        set cell [get_cells -of_objects [get_property $path endpoint]]
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin is_clock]} { dict set port_registers [get_full_name $pin] $pin }
        }
    }
    # res_ready's register is clocked apart from the input registers, on a tap of its own
    set ready_registers [dict create]
    foreach path [find_timing_paths -path_delay max -to [get_ports res_ready] -group_path_count 100000 \
                      -endpoint_path_count 100000] {
        set cell [get_cells -of_objects [get_property $path startpoint]]
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin is_clock]} {
                dict set ready_registers [get_full_name $pin] $pin
                dict unset port_registers [get_full_name $pin]
            }
        }
    }
    dict for {name pin} $port_registers {
        puts "residual [format %.4f [get_property $pin arrival_max_rise]] $name"
    }
    dict for {name pin} $ready_registers {
        puts "ready [format %.4f [get_property $pin arrival_max_rise]] $name"
    }
}
# Latest arrival without the on-chip variation derates, for comparison
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach clock {core_clk obs_clk} {
    set latest 0.0
    foreach pin [dict get $sinks $clock] {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    puts "nominal $clock [format %.4f $latest]"
}
puts "clock figures done"
