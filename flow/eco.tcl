# Slew and hold ECO on the routed layout, timed on extracted parasitics
# Antenna repair after detailed routing hangs gates with an open output on nets that the last
# slew repair left close to the limit, so slew is repaired once more here, on OpenRCX parasitics,
# then hold in both modes at the fast corner, and only the nets that changed are routed again.

# Each scene names its own libraries (load_corner_modes), so no corners are defined.
set libraries {}
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
    if {$lib ni $libraries} {
        read_liberty $lib
        lappend libraries $lib
    }
}
read_db $::env(ROUTED_ODB)
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [info script]] stage_repair.tcl]
journal_start eco $::env(ECO_DIR)/eco.repairs

# Extraction by OpenRCX, at the max rules for the slow scenes and the min rules for the fast ones
# The router's own extraction read 4% more capacitance than OpenRCX on r36's wires, and put this
# stage's hold at ff up to 0.05 ns off sign-off's. OpenRCX runs in openroad on a DEF of the layout, as
# sign-off runs it, with the via resistances that the layer parasitics file gave the cut layers.
proc extract {name} {
    set def $::env(ECO_DIR)/$name.def
    write_def $def
    set cuts {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "CUT"} {
            lappend cuts [$layer getName] [format %.6g [$layer getResistance]]
        }
    }
    foreach rc {max min} {
        set spef $::env(ECO_DIR)/$name.$rc.spef
        set script $::env(ECO_DIR)/$name.$rc.rcx.tcl
        set log $::env(ECO_DIR)/$name.$rc.rcx.log
        file delete $spef
        set file [open $script w]
        puts $file [join [list \
            "foreach lef {$::env(ECO_LEFS)} { read_lef \$lef }" \
            "read_def $def" \
            "dict for {layer ohms} {$cuts} { \[\[ord::get_db_tech\] findLayer \$layer\] setResistance \$ohms }" \
            "define_process_corner -ext_model_index 0 X" \
            "extract_parasitics -ext_model_file $::env(RC_RULES_[string toupper $rc])" \
            "write_spef $spef"] "\n"]
        close $file
        if {[catch {exec openroad -exit -no_splash -threads 4 $script > $log 2>@1} message] || ![file exists $spef]} {
            error "extraction of $def at the $rc rules gave no SPEF ($message), see $log"
        }
    }
}

proc read_extracted {name} {
    foreach {scene rc} {slow max shift_slow max fast min shift_fast min} {
        read_spef -corner $scene $::env(ECO_DIR)/$name.$rc.spef
    }
}

extract before
set ::clock_tree_built 1
load_corner_modes $::env(ECO_SDC) $::env(ECO_SHIFT_SDC) {read_extracted before}

# Sign-off checks slew on every net in both modes, so the test pins' case analysis is lifted in the
# functional mode, at both corners, while slew is repaired.
set test_pins [get_ports {scan_en test_mode}]
proc functional_test_pins {state} {
    foreach mode {func func_fast} {
        set_mode $mode
        if {$state eq "free"} {
            unset_case_analysis $::test_pins
        } else {
            set_case_analysis $state $::test_pins
        }
    }
    set_mode func
}
functional_test_pins free
puts "ECO slew before"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Connectivity of every net, to find the nets that the repair changes
set block [ord::get_db_block]
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}
# Placed cells are locked while the new ones are legalized, and only those are unlocked after, so that
# the cells the floorplan locked (taps among them) stay locked.
set cells_before [dict create]
set locked_here {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked_here [$inst getName]
    }
}

# Antenna loads on clock nets
# The router's antenna repair hangs buffers with an open output on wires over the rule ("antload" cells).
# On a clock net such a buffer is a clock cell, and in run r43's first build one buf_1 hung on an obs_clk
# leaf net, which the clock-cell check stops on. It takes the clock-tree list's smallest clkbuf, whose
# input has at least as much gate area (clkbuf_2 0.213 um2 against buf_1's 0.1965 um2), and is placed
# again; its net is routed again below.
set tree_cells [setup_cells clock_tree]
set smallest_clkbuf [lindex [lsort -dictionary [lsearch -all -inline $tree_cells *clkbuf_*]] 0]
if {$smallest_clkbuf eq ""} { error "antenna loads: the clock-tree list has no clkbuf" }
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $tree_cells} continue
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} continue
    set on_clock 0
    set loaded 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$iterm isInputSignal] && [$net getSigType] eq "CLOCK"} { set on_clock 1 }
        if {[$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { set loaded 1 }
    }
    if {!$on_clock} continue
    if {$loaded} { error "antenna loads: [$inst getName] ($master) drives a load from a clock net, and is on no clock-tree list" }
    replace_cell [get_cells [$inst getName]] $smallest_clkbuf
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    puts "antenna loads: [$inst getName] on a clock net, $master to $smallest_clkbuf"
}
journal_step eco.antenna_loads

# The trunk's pads weighed again on the extracted wires (flow/clock_rebalance.tcl)
source [file join [file dirname [info script]] clock_rebalance.tcl]

# Slew, then hold last, then legalize the new and resized cells alone
set_dont_use [setup_cells dont_use]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
journal_step eco.slew
functional_test_pins 0
# Hold is repaired to the flow's margin plus 0.01 ns, the traced residual rounded up. On OpenRCX
# parasitics this stage read r36's final layout at most 0.0003 ns above sign-off at any end under 0.3 ns,
# but on sulafat_trk4 it read scan_in[0]'s functional path into the FFT, an input timed from a reference
# register, at +0.153 ns or more where sign-off found +0.1495 ns (trial S10-D5). That reading came from
# the reference register, which is resolved when the constraints are read, before the clock rebalance
# below takes pads out and moves the mean arrival (run r38); the constraints are not read again yet,
# and the 0.01 ns does not cover it. Where the two differ
# more, this stage reads lower: at outputs timed from a reference register, whose hold the timer takes
# from the late arrival at the reference less the pessimism credit (0.018 ns at obs_data, 0.076 ns at
# res_ready in shift), and at o22ai_1 rising outputs (up to 0.032 ns).
repair_hold_eco [expr {$::env(ECO_HOLD_MARGIN) + 0.01}]
journal_step eco.hold
source [file join [file dirname [info script]] padding.tcl]
detailed_placement
foreach name $locked_here {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}

# Nets whose pins changed, or whose cells were resized or moved, lose their wires
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] &&
        [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set changed [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    # Clock nets too, since a pad taken out of the trunk changes the pins of the clock net ahead of it
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set changed $name $net
    }
}
puts "ECO nets routed again: [dict size $changed]"
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

source [file join [file dirname [info script]] global_route.tcl]
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DIR)/eco_route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
    -verbose 1
check_antennas

# Antennas as sign-off judges them
# The router's checker credits a net's driver also where only a higher metal joins it to the wire at
# the gate, and so passed a clock net into an SRAM's met3 pin at a side-area ratio of 408 against 400
# (r21). OpenROAD's checker is run on a DEF of the layout, and each net over its rule is routed again
# on met4, which reaches the pin through a via of its own and leaves no met3 beside it. A clock net
# still over its rule after that gets a buffer of the clock-tree list beside each pin that is over, so
# that the long wire ends at a cell's input and the pin's own net is a few microns long. In run r42's
# first build the router kept an SRAM clock pin's last 80 um on met3 along the SRAM's top edge
# (side-area ratio 2,222 against 400) on met4 as well, and two diodes beside the pin left the ratio
# and its bound as they were.
set flow_dir [file dirname [info script]]
proc antenna_nets {name} {
    set def $::env(ECO_DIR)/$name.def
    set report $::env(ECO_DIR)/$name.antenna.rpt
    set log $::env(ECO_DIR)/$name.antenna.log
    write_def $def
    file delete $report
    exec env ANTENNA_DEF=$def ANTENNA_REPORT=$report ANTENNA_LEFS=$::env(ECO_LEFS) \
        openroad -exit -no_splash -threads 4 [file join $::flow_dir antenna_check.tcl] > $log 2>@1
    set summary [open $log]
    set found [regexp {Found (\d+) net violations} [read $summary] -> net_count]
    close $summary
    if {!$found || ![file exists $report]} { error "antenna check on $def gave no result, see $log" }
    set nets [dict create]
    set net ""
    set pin ""
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} { set pin ""; continue }
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
        if {[string match *VIOLATED* $line]} {
            if {$pin eq ""} { error "antenna report $report has a violation of net $net under no pin" }
            if {![dict exists $nets $net] || $pin ni [dict get $nets $net]} { dict lappend nets $net $pin }
        }
    }
    close $file
    if {[dict size $nets] != $net_count} { error "antenna report $report lists [dict size $nets] nets, its log $net_count" }
    puts "ECO antennas ($name): $net_count nets [join [dict keys $nets]]"
    return $nets
}

# A buffer of the clock-tree list beside a clock pin, the smallest clkbuf of the list
proc add_antenna_buffer {block net pin_name} {
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} { error "antenna report names pin $pin_name, whose cell the layout lacks" }
    set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} { error "antenna report names pin $pin_name, which its cell lacks" }
    set cells [lsort -dictionary [lsearch -all -inline [setup_cells clock_tree] *clkbuf_*]]
    if {![llength $cells]} { error "antenna repair: the clock-tree list has no clkbuf" }
    set units [$block getDbUnitsPerMicron]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    set number 0
    while {[$block findInst eco_antenna_$number] ne "NULL"} { incr number }
    set buffer [insert_buffer -buffer_cell [lindex $cells 0] -load_pins [get_pins $pin_name] -location [list $x $y] \
        -buffer_name eco_antenna_$number -net_name eco_antenna_net_$number]
    puts "ECO antennas: [get_full_name $buffer] ([lindex $cells 0]) on [$net getName] beside $pin_name"
    return [$block findInst [get_full_name $buffer]]
}

set rerouted {}
for {set round 1} {1} {incr round} {
    set nets [antenna_nets round_$round]
    if {![dict size $nets]} break
    if {$round > 3} { error "antenna violations remain after three rounds" }
    set buffers {}
    dict for {name pins} $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "antenna report names net $name, which the layout lacks" }
        if {$name in $rerouted} {
            if {[$net getSigType] ne "CLOCK"} { error "antenna repair: signal net $name is over its rule on met4 too" }
            foreach pin $pins { lappend buffers [add_antenna_buffer $block $net $pin] }
        } else {
            route_net_on_layers $name met4
            lappend rerouted $name
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    if {[llength $buffers]} {
        global_connect
        set locked_here {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $buffers} {
                $inst setPlacementStatus LOCKED
                lappend locked_here $inst
            }
        }
        detailed_placement
        foreach inst $locked_here { $inst setPlacementStatus PLACED }
        check_placement
    }
    global_route -start_incremental
    global_route -end_incremental
    detailed_route -output_drc $::env(ECO_DIR)/antenna_route_drc.rpt -bottom_routing_layer met1 \
        -top_routing_layer met4 -verbose 1
}

# Slew and hold after the ECO, on a new extraction of the final wires
extract after
read_extracted after
functional_test_pins free
puts "ECO slew after"
report_check_types -max_slew -max_capacitance -max_fanout -violators
functional_test_pins 0
check_hold eco
check_clock_cells eco
report_hold_steps 5
foreach {mode scene} {func slow func fast shift shift_slow shift shift_fast} {
    puts [format "ECO %s %s setup %+.3f hold %+.3f" $mode $scene \
        [get_property [lindex [find_timing_paths -scenes $scene -path_delay max -sort_by_slack] 0] slack] \
        [get_property [lindex [find_timing_paths -scenes $scene -path_delay min -sort_by_slack] 0] slack]]
}

write_db $::env(ECO_ODB)
