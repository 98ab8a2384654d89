# core_clk trunk: the pads ahead of the gates and taps weighed again on extracted wires
# The clock-tree step pads each early gate or tap on placement parasitics (flow/clock_balance.tcl). On
# the extracted layout a padded tree can come out later than the latest tree that has no pad, and then
# sets the latest clock pin: in trial S7-13 the config unit's gate, padded to 2.803 ns against 2.743 on
# placement parasitics, reached 2.885 ns extracted, where the latest unpadded tree reached 2.806. Each
# padded gate or tap whose latest register lies over the latest unpadded one loses the pad next to it
# until it no longer does or has no pad left. The timer reads the extraction that the ECO stage has just
# loaded, and each pad taken out takes its own delay off its tree. The nets whose pins change are routed
# again with the rest of the ECO's nets.
set rebalance_block [ord::get_db_block]
set rebalance_tolerance 0.005

# Registers behind a net, through buffers, inverters and gates
proc rebalance_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(clk)?(buf|inv)_} $master] || ([string match *dlclkp* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[rebalance_sinks [$output getNet]]
                }
            }
        } else {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}

proc rebalance_latest {pins} {
    set latest 0.0
    foreach pin $pins {
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        if {$arrival > $latest} { set latest $arrival }
    }
    return $latest
}

# Each head: the chain of pads from the trunk's net to the gate or tap, nearest the trunk first
set rebalance_heads {}
foreach net [$rebalance_block getNets] {
    if {!([$net getName] eq "clknet_trunk_middle" || [string match clknet_trunk_branch_* [$net getName]] ||
          [string match clknet_trunk_far* [$net getName]])} { continue }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [string match clock_trunk_far* [[$iterm getInst] getName]]} { continue }
        set pads {}
        set inst [$iterm getInst]
        while {[string match clock_pad_* [$inst getName]]} {
            lappend pads $inst
            set next ""
            foreach load [[[$inst findITerm X] getNet] getITerms] {
                if {[$load isInputSignal]} { set next [$load getInst] }
            }
            if {$next eq ""} { error "clock rebalance: pad [$inst getName] drives nothing" }
            set inst $next
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} { set tree [$output getNet] }
        }
        lappend rebalance_heads [list $inst $pads [rebalance_sinks $tree]]
    }
}
if {![llength $rebalance_heads]} { error "clock rebalance: no gates or taps on the trunk's nets" }

set rebalance_target 0.0
foreach head $rebalance_heads {
    lassign $head inst pads sinks
    if {![llength $pads]} {
        set rebalance_target [tcl::mathfunc::max $rebalance_target [rebalance_latest $sinks]]
    }
}
puts [format "clock rebalance: latest register behind an unpadded gate or tap %.3f ns" $rebalance_target]

proc rebalance_remove {pad} {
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

# The ready tap's pads follow res_ready's setup instead (flow/clock_balance.tcl): each pad is taken out,
# last first, while the extracted setup is negative.
set rebalance_removed 0
foreach head $rebalance_heads {
    lassign $head inst pads sinks
    if {[$inst getName] ne "clock_tap_ready"} { continue }
    set slack [get_property [lindex [find_timing_paths -path_delay max -to [get_ports res_ready]] 0] slack]
    while {[llength $pads] && $slack < 0} {
        set pad [lindex $pads end]
        set pads [lrange $pads 0 end-1]
        set pad_name [$pad getName]
        set delay [expr {[get_property [get_pins $pad_name/X] arrival_max_rise]
                         - [get_property [get_pins $pad_name/A] arrival_max_rise]}]
        rebalance_remove $pad
        incr rebalance_removed
        set slack [expr {$slack + $delay}]
        puts [format "clock rebalance: ready tap loses %s (%.3f ns), res_ready setup about %+.3f ns" $pad_name $delay $slack]
    }
}

foreach head $rebalance_heads {
    lassign $head inst pads sinks
    if {[$inst getName] eq "clock_tap_ready"} { continue }
    set latest [rebalance_latest $sinks]
    while {[llength $pads] && $latest > $rebalance_target + $rebalance_tolerance} {
        set pad [lindex $pads end]
        set pads [lrange $pads 0 end-1]
        set pad_name [$pad getName]
        set delay [expr {[get_property [get_pins $pad_name/X] arrival_max_rise]
                         - [get_property [get_pins $pad_name/A] arrival_max_rise]}]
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
        puts [format "clock rebalance: %s at %.3f ns loses %s (%.3f ns)" [$inst getName] $latest $pad_name $delay]
        set latest [expr {$latest - $delay}]
        incr rebalance_removed
    }
}
puts "clock rebalance: $rebalance_removed pads taken out"
