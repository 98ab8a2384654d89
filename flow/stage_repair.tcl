# Set-up cell lists, both modes, hold repair and the cell journal, for the stage hooks and the ECO stage
source [file join [file dirname [info script]] .. tools pnr_hooks.tcl]

# A cell list of the set-up, which writes its lists beside the RC tables that every stage and the ECO read
proc setup_cells {name} {
    set file [file join [file dirname [file dirname $::env(LAYER_PARASITICS_FILE)]] cells $name.txt]
    if {![file readable $file]} { error "set-up: no cell list $file" }
    set handle [open $file]
    set cells [string trim [read $handle]]
    close $handle
    if {![llength $cells]} { error "set-up: $file lists no cells" }
    return $cells
}

# Library cells on the don't-use list of this session, by full name
proc dont_use_cells {} {
    lsort -unique [lmap cell [get_lib_cells */*] { expr {[get_property $cell dont_use] ? [get_full_name $cell] : [continue]} }]
}

# Hold repair with the set-up's hold-fix cells alone
# Every other buffer and inverter is barred for the call, and only those bars are lifted after it. The
# set-up's don't-use list is set again as well, and stays set. A new cell outside the list, or a
# don't-use list other than the one before with the set-up's added, stops the stage.
proc with_hold_fix_cells {args} {
    set fix_cells [setup_cells hold_fix]
    set setup_dont_use [setup_cells dont_use]
    set expected [dont_use_cells]
    foreach name $setup_dont_use {
        foreach cell [get_lib_cells -quiet */$name] { lappend expected [get_full_name $cell] }
    }
    set expected [lsort -unique $expected]
    set found {}
    set barred {}
    foreach cell [get_lib_cells */*] {
        set name [get_name $cell]
        if {$name in $fix_cells} {
            if {[get_property $cell dont_use] || $name in $setup_dont_use} {
                error "hold repair: $name of the hold-fix list is on the dont-use list"
            }
            lappend found $name
            continue
        }
        set repeater [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
        if {$repeater && [get_full_name $cell] ni $expected} { lappend barred $cell }
    }
    foreach name $fix_cells {
        if {$name ni $found} { error "hold repair: $name of the hold-fix list is in no library that was read" }
    }

    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
    set_dont_use $setup_dont_use
    set_dont_use $barred
    set failed [catch {{*}$args} message options]
    unset_dont_use $barred
    if {$failed} { return -options $options $message }
    if {[dont_use_cells] ne $expected} { error "hold repair: the don't-use list was not restored" }

    set added 0
    set strays {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        incr added
        set master [[$inst getMaster] getName]
        if {$master ni $fix_cells} { lappend strays "[$inst getName] ($master)" }
    }
    if {[llength $strays]} {
        error "hold repair added [llength $strays] cells outside the hold-fix list: [join [lrange $strays 0 9] {, }]"
    }
    puts "hold repair: $added cells added, all from the hold-fix list; [llength $barred] library cells barred for it"
}

# Every buffer and inverter on a clock's way from its pin to the registers must be on the set-up's
# clock-tree list. The way is followed through buffers, inverters and clock gates.
proc check_clock_cells {stage} {
    set tree_cells [setup_cells clock_tree]
    set block [ord::get_db_block]
    set nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend nets [$bterm getNet] }
        }
    }
    if {![llength $nets]} { error "clock cells $stage: no clock comes from a pin of the block" }
    set kinds [dict create]
    set seen [dict create]
    set counts [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![dict exists $kinds $master]} {
                set cell [lindex [get_lib_cells -quiet $master] 0]
                set kind end
                if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
                    set kind repeater
                } elseif {$cell ne "" && [get_property $cell is_clock_gate]} {
                    set kind gate
                }
                dict set kinds $master $kind
            }
            set kind [dict get $kinds $master]
            if {$kind eq "end" || ($kind eq "gate" && [[$iterm getMTerm] getName] ne "CLK")} continue
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            if {$kind eq "repeater"} { dict incr counts $master }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    set outside {}
    dict for {master count} $counts {
        puts "clock cells $stage: $count $master"
        if {$master ni $tree_cells} { lappend outside "$count $master" }
    }
    if {[llength $outside]} {
        error "clock cells $stage: not on the set-up's clock-tree list: [join $outside {, }]"
    }
}

# Repair steps in flow order; each stage's first step covers what the flow did before the hook
set ::repair_steps {
    placement.flow placement.setup placement.hold
    clock_tree.flow clock_tree.test_pins clock_tree.setup clock_tree.hold
    global_route.flow global_route.test_pins global_route.spares global_route.antennas global_route.setup global_route.hold
    eco.flow eco.antenna_loads eco.slew eco.hold
}

# Both modes in one session
# The flow reads the functional constraints into the default mode, and the first mode named replaces that one
# with its constraints, so the functional file is read again under its own name. The shift mode gets a scene at
# each corner, on the same libraries. The parasitics script runs once every scene exists and before either
# file is read, so that the port budgets of both modes count from the wired tree.
proc load_modes {func_sdc shift_sdc parasitics} {
    set_mode func
    set_mode shift
    foreach corner {slow fast} {
        define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
    }
    set_mode func
    uplevel #0 $parasitics
    read_sdc -mode func $func_sdc
    read_sdc -mode shift $shift_sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        foreach mode {shift func} {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
    }
    set_mode func
}

# Both modes at each corner apart, as sign-off reads them
# Sign-off reads each mode's constraints in a session of one corner, so every scene here gets a mode of
# its own, read with its corner as SIGNOFF_ROLE for the SRAM derate. The port budgets count from the
# register nearest the mean clock arrival in all scenes that already have clocks, so the fast modes are
# read first, which gives them the reference registers of sign-off's fast corner. The slow modes then
# take one that is near the mean at both corners. The parasitics script runs once every scene exists.
proc load_corner_modes {func_sdc shift_sdc parasitics} {
    set scenes {func_fast fast fast shift_fast shift_fast fast func slow slow shift shift_slow slow}
    foreach {mode scene corner} $scenes {
        set_mode $mode
        define_scene $scene -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
    }
    uplevel #0 $parasitics
    set role_given [info exists ::env(SIGNOFF_ROLE)]
    if {$role_given} { set role $::env(SIGNOFF_ROLE) }
    foreach {mode scene corner} $scenes {
        set ::env(SIGNOFF_ROLE) $corner
        read_sdc -mode $mode [expr {[string match func* $mode] ? $func_sdc : $shift_sdc}]
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    if {$role_given} { set ::env(SIGNOFF_ROLE) $role } else { unset ::env(SIGNOFF_ROLE) }
    set_mode func
}

# Cell journal
# Each step stamps the cells that it added or resized with its name and their master (odb properties, kept in
# the stage databases) and lists them in the stage's journal. A cell's stamp names the last step that touched it.
proc journal_start {stage file} {
    set ::journal_file $file
    close [open $file w]
    journal_step $stage.flow
}

proc journal_step {step} {
    if {$step ni $::repair_steps} { error "journal: $step is not a repair step" }
    set block [ord::get_db_block]
    set added 0
    set resized 0
    set changes {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set stamp [odb::dbStringProperty_find $inst repair_master]
        if {$stamp eq "NULL"} {
            odb::dbStringProperty_create $inst repair_master $master
            odb::dbStringProperty_create $inst repair_step $step
            lappend changes "$step added [$inst getName] $master"
            incr added
        } elseif {[$stamp getValue] ne $master} {
            lappend changes "$step resized [$inst getName] [$stamp getValue] $master"
            $stamp setValue $master
            [odb::dbStringProperty_find $inst repair_step] setValue $step
            incr resized
        }
    }
    # The first stamp of a layout takes in every cell, which is not listed one by one.
    set journal [open $::journal_file a]
    if {$added == [llength [$block getInsts]]} {
        puts $journal "$step stamped $added cells"
    } elseif {[llength $changes]} {
        puts $journal [join $changes "\n"]
    }
    close $journal
    puts "repair step $step: $added cells added, $resized resized ($::journal_file)"
}

# Worst hold path of each mode at the fast corner, and res_ready's own in the shift mode
proc hold_at_fast {} {
    set worst {}
    foreach scene {fast shift_fast} {
        set found 0
        foreach path [find_timing_paths -scenes $scene -path_delay min -sort_by_slack -group_path_count 2 \
                          -endpoint_path_count 1] {
            set to [get_full_name [get_property $path endpoint]]
            set key [expr {$scene eq "shift_fast" && $to eq "res_ready" ? "shift_fast res_ready" : $scene}]
            if {[dict exists $worst $key]} continue
            dict set worst $key [list [get_property $path slack] [get_full_name [get_property $path startpoint]] $to]
            incr found
        }
        if {!$found} { error "no hold path timed in scene $scene" }
    }
    if {![dict exists $worst "shift_fast res_ready"]} {
        set path [lindex [find_timing_paths -scenes shift_fast -path_delay min -to [get_ports res_ready]] 0]
        if {$path eq ""} { error "no hold path timed to res_ready in the shift mode" }
        dict set worst "shift_fast res_ready" [list [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] res_ready]
    }
    return $worst
}

# Hold at the fast corner in both modes, after the stage's last repair
# A miss stops the stage: the repair could not mend it, and a later stage would carry it on.
# res_ready's hold in the shift mode is timed from the clock pin of the register at core_clk's mean
# arrival, and this timer reads it lower than sign-off does on the same parasitics: by 0.061 ns on r36's
# layout with sign-off's SPEF, and by 0.078 ns in trial S11-1's ECO stage. Its clock sets it, not repair
# (flow/clock_balance.tcl), so that end stops a stage only below -0.04 ns, which sign-off would read at
# +0.01 ns or more.
set ::ready_shift_hold_floor -0.04

proc check_hold {stage} {
    set misses {}
    dict for {scene worst} [hold_at_fast] {
        lassign $worst slack from to
        puts [format "hold %s %s %+.3f ns, %s to %s" $stage $scene $slack $from $to]
        set floor [expr {$scene eq "shift_fast res_ready" ? $::ready_shift_hold_floor : 0.0}]
        if {$slack < $floor} { lappend misses [format "%s %+.3f ns (%s to %s)" $scene $slack $from $to] }
    }
    if {[llength $misses]} { error "hold misses at ff after the $stage repair: [join $misses {; }]" }
}

# Five worst hold paths at the fast corner, each with the last step that added or sized one of its cells
proc report_hold_steps {count} {
    set block [ord::get_db_block]
    set rows {}
    foreach scene {fast shift_fast} {
        foreach path [find_timing_paths -scenes $scene -path_delay min -sort_by_slack -group_path_count $count \
                          -endpoint_path_count 1] {
            lappend rows [list [get_property $path slack] $scene $path]
        }
    }
    set endpoints {}
    set rank 0
    foreach row [lsort -real -index 0 $rows] {
        lassign $row slack scene path
        set endpoint [get_full_name [get_property $path endpoint]]
        if {$endpoint in $endpoints} continue
        lappend endpoints $endpoint
        set last -1
        set touched ""
        foreach point [get_property $path points] {
            set name [get_full_name [[get_property $point pin] instance]]
            set inst [$block findInst $name]
            if {$inst eq "NULL"} continue
            set stamp [odb::dbStringProperty_find $inst repair_step]
            if {$stamp eq "NULL"} continue
            set order [lsearch $::repair_steps [$stamp getValue]]
            if {$order > $last} {
                set last $order
                set touched "$name ([[$inst getMaster] getName])"
            }
        }
        set step [expr {$last < 0 ? "unstamped" : [lindex $::repair_steps $last]}]
        puts [format "hold path %d: %+.3f ns at %s, %s to %s, last touched by %s at %s" [incr rank] $slack $scene \
            [get_full_name [get_property $path startpoint]] $endpoint $step $touched]
        if {$rank == $count} break
    }
}
