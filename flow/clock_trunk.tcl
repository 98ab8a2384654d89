# core_clk trunk: every clock gate and tap on one net, with the tree builder below them
source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] stage_repair.tcl]

# The flow sources this inside a procedure, and the procedures below share these
global block units

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_net [$block findNet core_clk]

proc place_cell {master_name name location} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

# The stock tree step sets the set-up's don't-use list only after this hook, whose repair comes first
set_dont_use $::env(DONT_USE_CELLS)

# Cells of the trunk and the builder, all from the set-up's clock-tree list
set tree_cells [setup_cells clock_tree]
set root_master sky130_fd_sc_hd__inv_16
set inverter_master sky130_fd_sc_hd__clkinv_8
set tap_master sky130_fd_sc_hd__clkbuf_16
set buf_list_at [lsearch -exact $::env(CTS_ARGS) -buf_list]
if {$buf_list_at < 0} { error "clock trunk: CTS_ARGS gives the tree builder no -buf_list" }
set builder_cells [lindex $::env(CTS_ARGS) $buf_list_at+1]
if {![llength $builder_cells]} { error "clock trunk: the tree builder's -buf_list is empty" }
foreach master [lsort -unique [list $root_master $inverter_master $tap_master {*}$builder_cells]] {
    if {$master ni $tree_cells} { error "clock trunk: $master is not on the set-up's clock-tree list" }
}

# Nets take names of their own, since a net named like a cell breaks the netlist that sign-off reads.
proc new_clock_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

# Residual-port registers
# The input registers get a tap of their own, so that their tree keeps them within a few tens of ps of
# each other, and res_ready's register gets another. The two ends of the port want the clock at opposite
# times: an input's hold at ff, with its 0 ns minimum delay, takes delay cells that cost about three
# times their ff delay at ss, so its register is clocked early; res_ready's hold in the shift mode counts
# from the mean arrival, so its register is clocked near the mean (flow/clock_balance.tcl).
# STA names escape no brackets, and the database's do, so both are compared without backslashes.
set residual_inputs [get_ports {res_valid res_i[*] res_q[*] res_signal[*] res_first res_last res_packet}]
set ready_cells {}
foreach path [find_timing_paths -path_delay max -to [get_ports res_ready] -group_path_count 100000 \
                  -endpoint_path_count 100000] {
    dict set ready_cells [string map {\\ ""} [get_full_name [get_cells -of_objects [get_property $path startpoint]]]] 1
}
set residual_cells {}
foreach path [find_timing_paths -path_delay max -from $residual_inputs -group_path_count 100000 \
                  -endpoint_path_count 1] {
    set cell [string map {\\ ""} [get_full_name [get_cells -of_objects [get_property $path endpoint]]]]
    if {![dict exists $ready_cells $cell]} { dict set residual_cells $cell 1 }
}

# Gates, ungated sinks and residual-port registers
set gates {}
set ungated {}
set residual {}
set ready {}
set sum_x 0.0
set sum_y 0.0
set sink_count 0
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
        lappend gates $inst
        set sinks [lmap load [[[$inst findITerm GCLK] getNet] getITerms] {
            expr {[$load isInputSignal] ? $load : [continue]}
        }]
    } elseif {[dict exists $residual_cells [string map {\\ ""} [$inst getName]]]} {
        lappend residual $iterm
        set sinks [list $iterm]
    } elseif {[dict exists $ready_cells [string map {\\ ""} [$inst getName]]]} {
        lappend ready $iterm
        set sinks [list $iterm]
    } else {
        lappend ungated $iterm
        set sinks [list $iterm]
    }
    foreach sink $sinks {
        lassign [$sink getAvgXY] found x y
        if {!$found} { lassign [[$sink getInst] getLocation] x y }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr sink_count
    }
}
set middle_place [list [expr {round($sum_x / $sink_count)}] [expr {round($sum_y / $sink_count)}]]

# Trunk
# Two inverters keep the clock's sense at the gates: the root at the port, and one at the middle of
# all core_clk sinks (gated ones included), which drives every gate and tap. These are placed around
# it, so that its net stays short and the gates see the clock at the same time whatever the
# placement. A longer trunk of four inverters out to eight columns, with the gates copied into
# compact groups beside their registers, was 0.3 ns later at the latest register.
set port_box [[$clock_net get1stBTerm] getBBox]
set root [place_cell $root_master clock_trunk_root \
    [list [expr {[$core xMin] + 2 * $units}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]]
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} { $iterm disconnect }
}
[$root findITerm A] connect $clock_net
set root_net [new_clock_net clknet_trunk_root]
[$root findITerm Y] connect $root_net

# The middle and branch inverters are clkinv_8: each drives only gates beside it, and the root's net
# runs some 1.2 mm to them, so their input capacitance counts. With clkinv_16 (0.038 pF an input at ss,
# 0.115 pF of the root net's 0.35) the slew at the middle inverter's input was 0.502 to 0.543 ns at ss
# against sign-off's 0.5 (trials S8-1 and S8-2).
set middle [place_cell $inverter_master clock_trunk_middle $middle_place]
[$middle findITerm A] connect $root_net
set middle_net [new_clock_net clknet_trunk_middle]
[$middle findITerm Y] connect $middle_net

# Branches for far gates
# A gate whose registers lie far from the middle is placed at the middle of its registers, and gets an
# inverter of its own on the root's net. The root's net runs along the band from the port to
# the middle, so the branch costs it little wire, and the gate's clock pin comes about when the others'
# do. From the middle, the FFT's tree had to cross some 800 um back west to its registers before its
# word gates, and its registers came latest of all (2.84 ns extracted, trial S7-10).
set branch_distance [expr {600 * $units}]
set branches {}
foreach gate $gates {
    set gate_x 0.0
    set gate_y 0.0
    set count 0
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$load isInputSignal]} { continue }
        lassign [[$load getInst] getLocation] x y
        set gate_x [expr {$gate_x + $x}]
        set gate_y [expr {$gate_y + $y}]
        incr count
    }
    set gate_x [expr {round($gate_x / $count)}]
    set gate_y [expr {round($gate_y / $count)}]
    set distance [expr {abs($gate_x - [lindex $middle_place 0]) + abs($gate_y - [lindex $middle_place 1])}]
    if {$distance > $branch_distance} {
        dict set branches [$gate getName] [list $gate_x $gate_y]
    }
}

# Gates and taps on the middle net, and far gates on their branches
# Far gates beyond the middle, on the side away from the port, share one branch inverter at the end of
# the root's way, so that the root's net stops at the middle. With an inverter for each of sulafat_trk4's
# four lane gates at its gate, the root's net reached 1.9 mm with seven inverters on it, 0.50 pF, and
# its slew at ss was 0.746 ns against sign-off's 0.5 (trial S10-D1).
set tree_nets [list obs_clk]
set branch_index 0
set way_y [expr {([lindex [$root getLocation] 1] + [lindex $middle_place 1]) / 2}]
set beyond_net ""
foreach gate $gates {
    $gate swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
    if {[dict exists $branches [$gate getName]]} {
        set place [dict get $branches [$gate getName]]
        set beyond [expr {[lindex $place 0] > [lindex $middle_place 0]}]
        if {!$beyond || $beyond_net eq ""} {
            # The branch inverter stands on the root's way to the middle, level with its gate, so that the
            # root's net gains only a short stub: with the inverters at their gates the stubs took the
            # root's net to 1,630 um and the slew at the middle inverter's input to 0.576 ns at ss (run r27).
            set branch_x [expr {$beyond ? [lindex $middle_place 0] : [lindex $place 0]}]
            set branch [place_cell $inverter_master clock_trunk_branch_$branch_index [list $branch_x $way_y]]
            [$branch findITerm A] connect $root_net
            set branch_net [new_clock_net clknet_trunk_branch_$branch_index]
            [$branch findITerm Y] connect $branch_net
            if {$beyond} { set beyond_net $branch_net }
            incr branch_index
        } else {
            set branch_net $beyond_net
        }
        $gate setLocation {*}$place
        [$gate findITerm CLK] connect $branch_net
        puts "clock trunk: branch [$branch_net getName] for [$gate getName] at ([expr {[lindex $place 0] / $units}],\
            [expr {[lindex $place 1] / $units}]) um"
    } else {
        $gate setLocation {*}$middle_place
        [$gate findITerm CLK] connect $middle_net
    }
    lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}

# Far gates beyond the middle
# Sharing the branch inverter, sulafat_trk4's output and four lane gates stand 500 to 650 um east of it,
# spread over 140 x 380 um. Driven from the inverter, their net had a slew of 0.533 ns at ss at the pads'
# inputs against sign-off's 0.5 (trial S11-6). With more than one gate there, a clock buffer at their
# middle drives them, and the inverter drives it alone. The buffer takes the place of about one pad, since
# those gates are early and padded.
if {$beyond_net ne ""} {
    set far_pins {}
    set far_x 0.0
    set far_y 0.0
    foreach load [$beyond_net getITerms] {
        if {![$load isInputSignal]} { continue }
        lassign [[$load getInst] getLocation] x y
        set far_x [expr {$far_x + $x}]
        set far_y [expr {$far_y + $y}]
        lappend far_pins "[string map {\\ ""} [[$load getInst] getName]]/[[$load getMTerm] getName]"
    }
    if {[llength $far_pins] > 1} {
        set far_x [expr {$far_x / [llength $far_pins] / $units}]
        set far_y [expr {$far_y / [llength $far_pins] / $units}]
        insert_buffer -buffer_cell $tap_master -load_pins [get_pins $far_pins] -location [list $far_x $far_y] \
            -buffer_name clock_trunk_far -net_name clknet_trunk_far
        puts "clock trunk: [llength $far_pins] far gates behind a buffer at ([format %.0f $far_x], [format %.0f $far_y]) um"
    }
}

foreach name {clock_tap_ungated clock_tap_residual clock_tap_ready} sinks [list $ungated $residual $ready] {
    if {![llength $sinks]} { error "clock trunk: $name has no sinks" }
    set tap [place_cell $tap_master $name $middle_place]
    [$tap findITerm A] connect $middle_net
    set net [new_clock_net [string map {clock_ clknet_} $name]]
    [$tap findITerm X] connect $net
    foreach sink $sinks { $sink connect $net }
    lappend tree_nets [$net getName]
}

# Gates behind a gate, such as the FFT's word gates behind its unit gate
# Given the nets behind them too, the builder took the second gates' clock pins for sinks at the level of
# the unit gate's registers, and their registers came one gate and one more tree later: 3.42 ns at the
# latest in trial S7-2, and 4.13 ns in S7-3 with the gates moved beside the unit gate. Left unlisted, the
# nets behind them stay as they are and the builder balances each gate's branch, gate and buffers behind
# it included, against the rest of the unit gate's tree, so that the gates' clock pins come earlier
# (trial S7-5: by 1.27 ns). Each second gate stands at the middle of its registers, and its registers
# are cut into two halves across the wider side of their box, each half behind a clkbuf_16 beside the
# gate. Unbuffered, the gate drove its registers with a 1.1 ns slew (S7-5); with one clkbuf_16 for a
# word's 34 to 48 registers the slew at tt was up to 289 ps against sign-off's 150 (S7-20), and with
# two it was 176 ps (S8-5) and, with the words' nets weighted in placement (flow/net_weights.tcl),
# 131 ps (S8-3). The buffers stay beside the gate, so that the gate drives a short net: slices of at
# most 12 registers with their buffers at the slices' middles met the slew, but the gate's spread net
# cost 0.24 ns before the buffers and made the FFT's registers later than 3.0 ns (S7-19).
set second_gates 0
set word_buffers 0
foreach unit_net_name [lrange $tree_nets 1 end] {
    foreach iterm [[$block findNet $unit_net_name] getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {!([string match *dlclkp* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK")} { continue }
        set gated [[$inst findITerm GCLK] getNet]
        set loads {}
        foreach load [$gated getITerms] {
            if {![$load isInputSignal]} { continue }
            lassign [[$load getInst] getLocation] x y
            lappend loads [list $x $y "[string map {\\ ""} [[$load getInst] getName]]/[[$load getMTerm] getName]"]
        }
        if {![llength $loads]} { error "clock trunk: gate [$inst getName] drives no register" }
        set x [expr {round([tcl::mathop::+ {*}[lmap load $loads { lindex $load 0 }]] / double([llength $loads]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / double([llength $loads]))}]
        $inst setLocation $x $y
        # Two halves across the wider side of the registers' box, each behind a buffer of its own
        # beside the gate
        set xs [lmap load $loads { lindex $load 0 }]
        set ys [lmap load $loads { lindex $load 1 }]
        set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                        ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
        set loads [lsort -integer -index $axis $loads]
        set half [expr {([llength $loads] + 1) / 2}]
        foreach part [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
            if {![llength $part]} { continue }
            insert_buffer -buffer_cell $tap_master -load_pins [get_pins [lmap load $part { lindex $load 2 }]] \
                -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
                -buffer_name clock_word_buffer -net_name clknet_word
            incr word_buffers
        }
        incr second_gates
    }
}
puts "clock trunk: $second_gates gates behind gates, with $word_buffers buffers beside them"

# The flow copies clock inverters out to their loads before the tree is built, and later repairs may
# resize the trunk, so it is kept as built
set_dont_touch [get_cells {clock_trunk_*}]

# Legal places for the new cells before the builder places its own, then buffers on the gates'
# enables, which now reach the middle of the band
detailed_placement
estimate_parasitics -placement
repair_design_helper

# The builder works below the listed nets only, and leaves the trunk as it is. The list depends on
# the netlist, so it is added to the flow's tree options here.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tree_nets}"
puts "clock trunk: [llength $gates] gates and 3 taps at ([expr {[lindex $middle_place 0] / $units}],\
    [expr {[lindex $middle_place 1] / $units}]) um, [llength $tree_nets] nets for the tree builder"
