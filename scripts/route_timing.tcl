# Setup paths of a layout at ss_100C_1v60 in functional mode, on global-route or extracted parasitics
read_db $::env(CHECK_ODB)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_RC)
if {$::env(PARASITICS) eq "global_route"} {
    read_guides $::env(GUIDES)
    estimate_parasitics -global_routing
} else {
    read_spef $::env(SPEF)
}

# Each line ends with the cells on the path, so that paths through cells changed after global route
# can be told apart
proc path_line {kind path} {
    set points [get_property $path points]
    set start [get_property [lindex $points 0] arrival]
    set end [get_property [lindex $points end] arrival]
    set cells {}
    foreach point $points {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} { continue }
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[lindex $cells end] ne $cell} { lappend cells $cell }
    }
    puts [format "%s %.4f %.4f %s %s %s" $kind [expr {$end - $start}] [get_property $path slack] \
              [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
              [join $cells ,]]
}

# The worst endpoints, or the paths that the global-route session named, each ending in a rise and in a fall
if {[info exists ::env(PAIRS)]} {
    set pairs [open $::env(PAIRS)]
    while {[gets $pairs line] >= 0} {
        lassign $line start end
        set from [get_ports -quiet $start]
        if {$from eq ""} {
            set from [get_pins -quiet $start]
        }
        set to [get_ports -quiet $end]
        if {$to eq ""} {
            set to [get_pins -quiet $end]
        }
        foreach {transition option} {rise -rise_to fall -fall_to} {
            set path [find_timing_paths -path_delay max -through $from $option $to]
            if {[llength $path] == 1} {
                path_line path_$transition $path
            } else {
                puts "missing $transition $start $end"
            }
        }
    }
    close $pairs
} else {
    foreach path [find_timing_paths -path_delay max -group_path_count $::env(ENDPOINTS) -endpoint_path_count 1 \
                      -sort_by_slack] {
        path_line path $path
    }
}

# Worst slack by clock, register paths and port paths apart
proc worst {args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $paths]} { return "none" }
    format %.4f [get_property [lindex $paths 0] slack]
}
set registers [all_registers -edge_triggered]
foreach clock {core_clk obs_clk} {
    set clocked [all_registers -clock $clock]
    puts "worst $clock registers [worst -from $registers -to $clocked]"
    puts "worst $clock ports [worst -to [get_clocks $clock] -through [concat [all_inputs] [all_outputs]]]"
}
puts "route timing done"
