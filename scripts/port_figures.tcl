# Delay cells on the residual inputs and scan_en timing of a layout, at one corner

# Design, constraints and parasitics
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
set design_kind [file extension $::env(PORT_DESIGN)]
if {$design_kind eq ".odb"} {
    read_db $::env(PORT_DESIGN)
} else {
    if {[info exists ::env(LEF_FILES)]} {
        foreach lef $::env(LEF_FILES) {
            read_lef $lef
        }
    }
    if {$design_kind eq ".def"} {
        read_def $::env(PORT_DESIGN)
    } else {
        read_verilog $::env(PORT_DESIGN)
        link_design $::env(PORT_TOP)
    }
}
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

set corner $::env(CORNER)
set slow [expr {$::env(SIGNOFF_ROLE) eq "slow"}]
set delay [expr {$slow ? "max" : "min"}]

# Hold repair names its cells hold<N>. The name marks them better than the master, since the repair
# also used plain buffers. Each cell comes with its delay on the path.
proc delay_cells {path} {
    set cells {}
    set previous 0.0
    foreach point [get_property $path points] {
        set arrival [get_property $point arrival]
        if {[regexp {^(hold\d+)/X$} [get_full_name [get_property $point pin]] -> cell]} {
            lappend cells $cell [format %.4f [expr {$arrival - $previous}]]
        }
        set previous $arrival
    }
    return $cells
}

# Residual inputs, every path to each port register
set residual_inputs [get_ports {res_valid res_i[*] res_q[*] res_signal[*] res_first res_last res_packet}]
set residual_paths {}
foreach port $residual_inputs {
    set paths [find_timing_paths -path_delay $delay -from $port -group_path_count 1000 -endpoint_path_count 10]
    if {![llength $paths]} {
        error "no timed path from [get_full_name $port]"
    }
    foreach path $paths {
        set entry [list [get_full_name $port] [get_full_name [get_property $path endpoint]] \
                       [get_property $path slack] {*}[delay_cells $path]]
        puts "path $entry"
        lappend residual_paths $entry
    }
}

# One row for the worst path into each port register
set check [expr {$slow ? "setup" : "hold"}]
puts "table Residual inputs at $corner, func mode, $check (ns)"
puts "table [format {%-14s %-34s %-50s %7s %8s %8s} input endpoint {delay cells} delay $check without]"
set shown {}
foreach entry $residual_paths {
    lassign $entry input endpoint slack
    if {"$input $endpoint" in $shown} continue
    lappend shown "$input $endpoint"
    set masters [dict create]
    set total 0.0
    foreach {cell cell_delay} [lrange $entry 3 end] {
        dict incr masters [string map {sky130_fd_sc_hd__ {}} [get_property [get_cells $cell] ref_name]]
        set total [expr {$total + $cell_delay}]
    }
    set summary [join [lmap {master count} $masters {string cat $count x $master}] ", "]
    set without [expr {$slow ? $slack + $total : $slack - $total}]
    puts "table [format {%-14s %-34s %-50s %7.3f %8.3f %8.3f} $input $endpoint $summary $total $slack $without]"
}
puts "table"

if {$slow} {
    # Larger minimum input delay, an estimate from the fast corner's figures. A cell can go where
    # every hold path through it keeps the hold repair's margin, longest cells first, and then the
    # setup paths through it gain its delay at this corner.
    set hold_paths {}
    set fast_delay [dict create]
    set fast_log [open $::env(FAST_FIGURES)]
    foreach line [split [read $fast_log] \n] {
        if {![string match "path *" $line]} continue
        set cells [lrange $line 4 end]
        lappend hold_paths [lindex $line 3] $cells
        foreach {cell cell_delay} $cells {
            if {![dict exists $fast_delay $cell] || $cell_delay > [dict get $fast_delay $cell]} {
                dict set fast_delay $cell $cell_delay
            }
        }
    }
    close $fast_log
    if {![llength $hold_paths]} {
        error "no hold paths in $::env(FAST_FIGURES)"
    }
    set candidates [lsort -stride 2 -index 1 -real -decreasing $fast_delay]
    set setup_before [tcl::mathfunc::min {*}[lmap entry $residual_paths {lindex $entry 2}]]

    # Rest of the block, without the residual inputs
    set_false_path -setup -from $residual_inputs
    set rest [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay max -group_path_count 1] \
                                         {get_property $path slack}]]

    puts "table Estimate for a larger minimum input delay on the residual inputs, from $corner and the fast corner,"
    puts "table keeping $::env(HOLD_MARGIN) ns of hold slack (ns)"
    puts "table [format {%-8s %-13s %-11s %-12s %-8s %-12s} minimum {cells that go} {cells left} {worst setup} gain {block worst}]"
    foreach minimum {0.0 0.5 1.0 1.5} {
        set used [lrepeat [expr {[llength $hold_paths] / 2}] 0.0]
        set removed {}
        foreach {cell cell_delay} $candidates {
            set fits 1
            foreach {slack cells} $hold_paths used_here $used {
                if {[dict exists $cells $cell] &&
                    $used_here + [dict get $cells $cell] > $slack + $minimum - $::env(HOLD_MARGIN)} {
                    set fits 0
                }
            }
            if {!$fits} continue
            lappend removed $cell
            set used [lmap {slack cells} $hold_paths used_here $used {
                expr {[dict exists $cells $cell] ? $used_here + [dict get $cells $cell] : $used_here}
            }]
        }
        set setup_after {}
        foreach entry $residual_paths {
            set gain 0.0
            foreach {cell cell_delay} [lrange $entry 3 end] {
                if {$cell in $removed} {
                    set gain [expr {$gain + $cell_delay}]
                }
            }
            lappend setup_after [expr {[lindex $entry 2] + $gain}]
        }
        set setup_after [tcl::mathfunc::min {*}$setup_after]
        puts "table [format {%-8.1f %-13d %-11d %-12.3f %-8.3f %-12.3f} $minimum [llength $removed] \
                         [expr {[dict size $fast_delay] - [llength $removed]}] $setup_after \
                         [expr {$setup_after - $setup_before}] [expr {min($setup_after, $rest)}]]"
    }
    puts "table"
}

# scan_en with its case analysis lifted, from the clock edge at the clock pin, against the clock at each
# scan flip-flop (SCE), clock gate (sdlclkp SCE) and SRAM chip select, which scan_en holds off in shift.
# The uncertainty is left out, so the figures are the tester's own.
# SCAN_EN_LEAD moves the change ahead of the edge, for the check's own test.
unset_case_analysis [get_ports scan_en]
set_clock_uncertainty 0 [all_clocks]
set scan_enables [concat [get_pins */SCE] [get_pins -quiet {*/csb0 */csb1}]]
set edge [expr {$slow ? "latest" : "earliest"}]
set need [expr {$slow ? "settle" : "held"}]
set lead [expr {[info exists ::env(SCAN_EN_LEAD)] ? $::env(SCAN_EN_LEAD) : 0.0}]
set least_held ""
set sram_selects 0
puts "table scan_en at $corner, $check (ns)"
puts "table [format {%-9s %-5s %6s %9s  %-44s %8s %8s %8s %9s} clock kind pins $edge {worst pin} arrival clock $check $need]"
foreach clock {core_clk obs_clk} {
    set_input_delay [expr {-$lead}] -clock $clock [get_ports scan_en]

    # Path figures first, since a pin query may search again and free the paths
    set ends {}
    foreach path [find_timing_paths -path_delay $delay -from [get_ports scan_en] -to $scan_enables \
                      -group_path_count 100000 -endpoint_path_count 1] {
        if {[get_name [$path target_clk]] ne $clock} continue
        lappend ends [get_full_name [$path pin]] [expr {[$path data_arrival_time] * 1e9}] \
            [expr {[$path target_clk_delay] * 1e9}] [expr {[$path margin] * 1e9}]
    }

    array unset pins
    array unset extreme
    array unset worst
    foreach {name data clock_arrival margin} $ends {
        set pin [get_pins $name]
        set master [get_property [get_cells -of_objects $pin] ref_name]
        set kind [expr {[string match *sdlclkp* $master] ? "gate" : [string match sky130_sram* $master] ? "sram" : "flop"}]
        incr pins($kind)
        if {$slow} {
            set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
            set requirement [expr {$data + $margin - $clock_arrival}]
        } else {
            set arrival [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
            set requirement [expr {$clock_arrival + $margin - $data}]
            if {$least_held eq "" || -$requirement < [lindex $least_held 0]} {
                set least_held [list [expr {-$requirement}] $name]
            }
        }
        if {![info exists extreme($kind)] || ($slow ? $arrival > $extreme($kind) : $arrival < $extreme($kind))} {
            set extreme($kind) $arrival
        }
        if {![info exists worst($kind)] || $requirement > [lindex $worst($kind) end]} {
            set worst($kind) [list $name $data $clock_arrival $margin $requirement]
        }
    }
    if {![info exists pins(flop)]} {
        error "no timed path from scan_en to a scan flip-flop on $clock"
    }
    if {[info exists pins(sram)]} {
        incr sram_selects $pins(sram)
    }
    foreach kind [lsort [array names pins]] {
        puts "table [format {%-9s %-5s %6d %9.3f  %-44s %8.3f %8.3f %8.3f %9.3f} $clock $kind $pins($kind) \
                         $extreme($kind) {*}$worst($kind)]"
    }
}
puts "table"
if {$sram_selects != 12} {
    error "scan_en reaches $sram_selects of the 12 SRAM chip selects"
}

# Hold of scan_en at the fast corner: at every SCE pin and chip select, scan_en's earliest arrival less the clock's
# latest arrival at the same cell's clock pin and less the cell's hold time must be 0.05 ns or more.
if {!$slow} {
    lassign $least_held held pin
    set verdict [expr {$held >= 0.05 ? "pass" : "fail"}]
    puts "scan_en hold $verdict: [format %+.3f $held] ns at $pin, at least +0.050 ns (change [format %.3f $lead] ns before the edge)"
}
puts "port figures done"
