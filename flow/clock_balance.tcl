# core_clk trunk: delay pads ahead of the early gates and taps
# The builder balances the tree below each gate or tap on its own, so a small or compact one comes
# out up to 0.7 ns earlier than the FFT's. Each early gate or tap gets a chain of clock buffers
# between the middle net and its clock pin, until its latest register is within one pad of the
# latest register of the clock. A pad that makes its tree the latest is taken out again, so the
# insertion delay stays.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set pad_master sky130_fd_sc_hd__clkbuf_2
if {$pad_master ni [setup_cells clock_tree]} { error "clock pads: $pad_master is not on the set-up's clock-tree list" }
set pad_delay 0.18
set pad_rounds 8
# res_ready's setup kept on placement parasitics; r25's res_ready lost 0.08 ns from here to extraction
set ready_floor 0.10

proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(clk)?(buf|inv)_} $master] || ([string match *dlclkp* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
            # Buffers, inverters and gates behind the head are followed to the registers they clock
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[clock_sinks [$output getNet]]
                }
            }
        } else {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}

proc remove_pad {pad} {
    set input_net [[$pad findITerm A] getNet]
    set output_net [[$pad findITerm X] getNet]
    foreach load [$output_net getITerms] {
        if {[$load isInputSignal]} {
            $load disconnect
            $load connect $input_net
        }
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output_net
}

proc latest_arrival {pins} {
    set latest 0.0
    foreach pin $pins {
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        if {$arrival > $latest} { set latest $arrival }
    }
    return $latest
}

# Gates and taps on the middle net and on the root's branches, each with the clock pins of its tree
set heads {}
set trunk_loads {}
foreach net [$block getNets] {
    if {[$net getName] eq "clknet_trunk_middle" || [string match clknet_trunk_branch_* [$net getName]] ||
        [string match clknet_trunk_far* [$net getName]]} {
        lappend trunk_loads {*}[$net getITerms]
    }
}
# The far gates' buffer passes the branch on to its gates, which are heads of their own.
foreach iterm $trunk_loads {
    if {[$iterm isOutputSignal] || [string match clock_trunk_far* [[$iterm getInst] getName]]} { continue }
    foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} { set tree [$output getNet] }
    }
    lappend heads [list $iterm [clock_sinks $tree] ""]
}
if {$heads eq ""} { error "clock pads: no gates or taps on clknet_trunk_middle" }

# The residual input registers stay early on purpose (flow/clock_trunk.tcl), so their tap gets no pad.
set pad_index 0
set done {}
foreach head $heads {
    if {[[[lindex $head 0] getInst] getName] eq "clock_tap_residual"} { lappend done [lindex $head 0] }
}
for {set round 0} {$round < $pad_rounds} {incr round} {
    set latest_of {}
    foreach head $heads {
        lappend latest_of [latest_arrival [lindex $head 1]]
    }
    if {$round == 0} { set target [tcl::mathfunc::max {*}$latest_of] }

    # Pads of the last round that overshot
    set removed 0
    foreach head $heads latest $latest_of {
        set pad [lindex $head 2]
        if {$pad ne "" && $latest > $target + 0.005} {
            remove_pad $pad
            lappend done [lindex $head 0]
            incr removed
        }
    }
    if {$removed > 0} { estimate_parasitics -placement }

    set padded 0
    set index 0
    foreach head $heads latest $latest_of {
        lset heads $index 2 ""
        set iterm [lindex $head 0]
        if {$target - $latest >= $pad_delay && $iterm ni $done} {
            set inst [$iterm getInst]
            lassign [$inst getLocation] x y
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            set pad [insert_buffer -buffer_cell $pad_master -load_pins [get_pins $pin] \
                -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
                -buffer_name clock_pad_$pad_index -net_name clknet_pad_$pad_index]
            lset heads $index 2 [$block findInst [get_full_name $pad]]
            incr pad_index
            incr padded
        }
        incr index
    }
    if {$padded > 0} { estimate_parasitics -placement }

    # res_ready leaves from the register behind the ready tap, timed from the clock at its pin, so each pad
    # there comes off its setup slack and adds to its shift-mode hold, which counts from the mean arrival.
    # The tap takes pads while the setup stays over the floor; the pad that takes it under is taken out.
    set index 0
    foreach head $heads {
        set pad [lindex $head 2]
        if {$pad ne "" && [[[lindex $head 0] getInst] getName] eq "clock_tap_ready"} {
            set slack [get_property [lindex [find_timing_paths -path_delay max -to [get_ports res_ready]] 0] slack]
            if {$slack < $ready_floor} {
                remove_pad $pad
                lset heads $index 2 ""
                lappend done [lindex $head 0]
                incr padded -1
                estimate_parasitics -placement
                puts "clock pads: ready tap's pad taken out, res_ready at [format %+.3f $slack] ns with it"
            }
        }
        incr index
    }
    puts "clock pads: round $round, latest register [format %.3f $target] ns, $padded pads, $removed taken out"
    if {$padded == 0} { break }
}
# Pads of the last round that overshot, which no later round would take out
set removed 0
foreach head $heads {
    set pad [lindex $head 2]
    if {$pad ne "" && [latest_arrival [lindex $head 1]] > $target + 0.005} {
        remove_pad $pad
        incr removed
    }
}
if {$removed > 0} {
    estimate_parasitics -placement
    puts "clock pads: $removed pads of the last round taken out"
}
set residual_slack [get_property [lindex [find_timing_paths -path_delay max -to [get_ports res_ready]] 0] slack]
puts "clock pads: res_ready setup [format %+.3f $residual_slack] ns on placement parasitics"
