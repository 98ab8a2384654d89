# Stage table of a clock tree: the path from the clock pin to chosen sinks, with each stage's
# cell and wire delay, position, fanout and wire length
read_db $::env(CHECK_ODB)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    source $::env(LAYER_RC)
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc location {inst_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} { return "- -" }
    set box [$inst getBBox]
    return [format "%.0f %.0f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

# Routed length of a net from its wire shapes, in um
proc wire_length {net_name} {
    set net [$::block findNet $net_name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { return 0 }
    return [expr {[[$net getWire] getLength] / double($::units)}]
}

proc clock_input {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_clock]} { return $pin }
    }
    foreach name {A CLK GATE} {
        set pin [get_pins -quiet [get_full_name $cell]/$name]
        if {$pin ne ""} { return $pin }
    }
    return ""
}

proc arrival {pin edge} {
    return [get_property $pin arrival_max_$edge]
}

# Walk from a sink back to the port with the edge that each pin carries, then print the stages
# from the port forward. An inverter's input carries the other edge of its output.
proc stage_table {sink_name} {
    set sink [get_pins $sink_name]
    set stages {}
    set pin $sink
    set edge rise
    while {1} {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            set port [get_ports -quiet -of_objects $net]
            lappend stages [list port [get_full_name $port] [get_full_name $net] $pin $edge {} {}]
            break
        }
        set cell [get_cells -of_objects $driver]
        set input [clock_input $cell]
        set input_edge $edge
        if {[regexp {__(clk)?inv_} [get_property $cell ref_name]]} {
            set input_edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        }
        lappend stages [list cell [get_full_name $cell] [get_full_name $net] $pin $edge $driver $input]
        if {$input eq ""} { break }
        set pin $input
        set edge $input_edge
    }
    puts "path to $sink_name, arrival [format %.3f [arrival $sink rise]] ns"
    puts [format "  %-44s %-14s %7s %7s %7s %7s %6s %6s %10s" stage cell x_um y_um cell_ns wire_ns fanout len_um arrival_ns]
    foreach stage [lreverse $stages] {
        lassign $stage kind name net load edge driver input
        set fanout [llength [get_pins -of_objects [get_nets $net] -filter "direction == input"]]
        set length [format %.0f [wire_length $net]]
        set at_load [arrival $load $edge]
        if {$kind eq "port"} {
            set at_driver [arrival [get_ports $name] $edge]
            set cell_delay 0.0
            set master port
            set box [[$::block findBTerm $name] getBBox]
            set where [format "%.0f %.0f" [expr {[$box xMin] / double($::units)}] [expr {[$box yMin] / double($::units)}]]
        } else {
            set at_driver [arrival $driver $edge]
            set input_edge [expr {[regexp {__(clk)?inv_} [get_property [get_cells $name] ref_name]] ? ($edge eq "rise" ? "fall" : "rise") : $edge}]
            set cell_delay [expr {$at_driver - [arrival $input $input_edge]}]
            set master [string map {sky130_fd_sc_hd__ ""} [get_property [get_cells $name] ref_name]]
            set where [location $name]
        }
        lassign $where x y
        puts [format "  %-44s %-14s %7s %7s %7.3f %7.3f %6d %6s %10.3f" [string range $name end-43 end] $master $x $y \
                  $cell_delay [expr {$at_load - $at_driver}] $fanout $length $at_load]
    }
}

# Sinks: the latest, the earliest and the named ones
set sinks {}
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk0] [get_pins -hierarchical */clk1]] {
    # Spare flip-flops have their clocks tied and no clock at all
    set clocks [get_property $pin clocks]
    if {![llength $clocks] || [lsearch [get_full_name $clocks] core_clk] < 0} continue
    lappend sinks [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
}
set sinks [lsort -real -index 0 $sinks]
puts "core_clk sinks [llength $sinks], [format %.3f [lindex $sinks 0 0]] to [format %.3f [lindex $sinks end 0]] ns"
set chosen [list [lindex $sinks end 1] [lindex $sinks 0 1]]
foreach name [split [expr {[info exists ::env(CLOCK_SINKS)] ? $::env(CLOCK_SINKS) : ""}] " "] {
    if {$name ne ""} { lappend chosen $name }
}
foreach name $chosen {
    stage_table $name
}

# obs_clk: its sinks' spread and mean, and the path to its latest and earliest sinks
set obs_sinks {}
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk0] [get_pins -hierarchical */clk1]] {
    set clocks [get_property $pin clocks]
    if {![llength $clocks] || [lsearch [get_full_name $clocks] obs_clk] < 0} continue
    lappend obs_sinks [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
}
set obs_sinks [lsort -real -index 0 $obs_sinks]
set obs_sum 0.0
foreach sink $obs_sinks { set obs_sum [expr {$obs_sum + [lindex $sink 0]}] }
puts "obs_clk sinks [llength $obs_sinks], [format %.3f [lindex $obs_sinks 0 0]] to [format %.3f [lindex $obs_sinks end 0]] ns,\
    mean [format %.3f [expr {$obs_sum / [llength $obs_sinks]}]] ns"
stage_table [lindex $obs_sinks end 1]
stage_table [lindex $obs_sinks 0 1]
# Clock gates: arrival at the gate, its delay, and the registers behind it
proc sinks_behind {pin} {
    set found {}
    set nets [list [get_nets -of_objects $pin]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set master [get_property $cell ref_name]
            # Buffers, inverters and gates behind the gate, such as the FFT's word gates, are followed
            if {[regexp {__(clk)?(buf|inv)_} $master] || ([regexp {dlclkp} $master] && [get_property $load lib_pin_name] eq "CLK")} {
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    lappend nets [get_nets -of_objects $output]
                }
            } else {
                lappend found $load
            }
        }
    }
    return $found
}
puts [format "  %-48s %7s %7s %8s %6s %6s %9s %9s  %s" gate x_um y_um clk_ns gate_ns sinks first_ns last_ns "sinks x and y, 5% to 95%"]
foreach cell [get_cells -hierarchical *] {
    if {![regexp {dlclkp} [get_property $cell ref_name]]} continue
    set name [get_full_name $cell]
    set clock_pin [get_pins $name/CLK]
    set gated [get_pins $name/GCLK]
    set arrivals {}
    set xs {}
    set ys {}
    foreach sink [sinks_behind $gated] {
        lappend arrivals [get_property $sink arrival_max_rise]
        lassign [location [get_full_name [get_cells -of_objects $sink]]] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set arrivals [lsort -real $arrivals]
    lassign [location $name] x y
    set count [llength $xs]
    set low [expr {int(0.05 * $count)}]
    set high [expr {int(0.95 * $count)}]
    puts [format "  %-48s %7s %7s %8.3f %7.3f %6d %9.3f %9.3f  %s-%s %s-%s" [string range $name end-47 end] $x $y \
              [get_property $clock_pin arrival_max_rise] \
              [expr {[get_property $gated arrival_max_rise] - [get_property $clock_pin arrival_max_rise]}] \
              [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
              [lindex $xs $low] [lindex $xs $high] [lindex $ys $low] [lindex $ys $high]]
}
puts "clock stages done"
