# core_clk trunk: delay pads ahead of the early gates and taps
# The builder balances the tree below each gate or tap on its own, so a small or compact one comes
# out up to 0.7 ns earlier than the FFT's. Each early gate or tap gets a chain of clock buffers
# between the middle net and its clock pin, until its latest register is within one pad of the
# latest register of the clock. A pad that makes its tree the latest is taken out again, so the
# insertion delay stays.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set pad_master sky130_fd_sc_hd__clkbuf_2
set pad_delay 0.18
set pad_rounds 8

proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        if {[regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]]} {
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

# Gates and taps, each with the clock pins of its tree
set heads {}
foreach iterm [[$block findNet clknet_trunk_middle] getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} { set tree [$output getNet] }
    }
    lappend heads [list $iterm [clock_sinks $tree] ""]
}
if {$heads eq ""} { error "clock pads: no gates or taps on clknet_trunk_middle" }

set pad_index 0
set done {}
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
    puts "clock pads: round $round, latest register [format %.3f $target] ns, $padded pads, $removed taken out"
    if {$padded == 0} { break }
    estimate_parasitics -placement
}
