# scan_en's own branch to the clock gates' test enables, built once the clock tree stands
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The port behind a pin through buffers and inverters, and whether the way inverts
proc enable_source {iterm} {
    set inversions 0
    set net [$iterm getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {![regexp {__(buf|clkbuf|bufinv|inv|clkinv|dlygate4sd\d|clkdlybuf4s\d+)_\d+$} [[$inst getMaster] getName] -> kind]} {
            return ""
        }
        if {$kind in {inv clkinv bufinv}} { incr inversions }
        set net [[$inst findITerm A] getNet]
    }
    if {$net eq "NULL"} { return "" }
    list [[lindex [$net getBTerms] 0] getName] [expr {$inversions % 2}]
}

# Groups of at most size loads within a box of half-perimeter reach, split at the median of the wider side
proc split_groups {loads size reach} {
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] == 1 || ([llength $loads] <= $size && $width + $height <= $reach)} {
        return [list $loads]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size $reach] \
        [split_groups [lrange $sorted $half end] $size $reach]
}

# Buffers and inverters left without a load, back towards the port
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]]} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 0 }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {[$inst isDoNotTouch] || ![regexp {__(buf|clkbuf|bufinv|inv|clkinv)_\d+$} [[$inst getMaster] getName]]} {
        return 0
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    expr {1 + ($input eq "NULL" ? 0 : [remove_unloaded $input])}
}

# Test enables of the clock gates
# Synthesis drives them from scan_en through two inverters, which hang as one load on a leaf of the
# stitched tree. Nothing times that net in the functional mode and the shift mode leaves it some 20 ns
# of slack, so placement's setup repair buffered it for its load (0.97 pF on one inv_4 in trial S9-1),
# and the tree step's setup repair sized and rebuilt those cells for area, into a chain of 19 buffers
# and inverters ahead of the FFT's gate (run r31).
set enables {}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SCE]
    if {[enable_source $enable] ne {scan_en 0}} {
        error "scan_en: [$inst getName]/SCE is not driven by scan_en through buffers"
    }
    lappend enables $enable
}
if {![llength $enables]} { error "scan_en: no clock gate found" }

set old_nets {}
set loads {}
foreach enable $enables {
    set net_name [[$enable getNet] getName]
    if {$net_name ni $old_nets} { lappend old_nets $net_name }
    $enable disconnect
    lappend loads [list $enable {*}[centre [$enable getInst]]]
}

# Branch
# Leaves of at most 8 gates within 300 um, then buffers of at most 3 below each, placed at the middle
# of their loads. With 12 gates a leaf, or 4 below a buffer, some nets ran 500 to 1,200 um and their
# slew came to 0.42 to 0.45 ns at ss on the placement estimates of trial S9-1's tree.
set leaf_master [$db findMaster sky130_fd_sc_hd__buf_8]
set trunk_master [$db findMaster sky130_fd_sc_hd__buf_16]
set branch_cells {}
set branch_nets {}
set level 0
while {[llength $loads] > 1 || $level == 0} {
    set next {}
    set index 0
    set fanout [expr {$level == 0 ? 8 : 3}]
    set reach [expr {$level == 0 ? 300 * $units : Inf}]
    set master [expr {$level == 0 ? $leaf_master : $trunk_master}]
    foreach group [split_groups $loads $fanout $reach] {
        set buffer [odb::dbInst_create $block $master test_enable_buffer_${level}_$index]
        set net [odb::dbNet_create $block test_enable_${level}_$index]
        [$buffer findITerm X] connect $net
        foreach load $group {
            [lindex $load 0] connect $net
        }
        set x [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double([llength $group]))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend branch_cells $buffer
        lappend branch_nets $net
        lappend next [list [$buffer findITerm A] $x $y]
        incr index
    }
    set loads $next
    incr level
}

# Repeaters on long nets above the leaves
# A net above the leaves whose loads spread over more than 1,000 um gets a repeater half way to its far
# half, which then hangs from the repeater. On sulafat_trk4's wider die a net of three buffers over
# 1,191 um took 0.505 ns at ss in sign-off against its 0.5 (trial S10-D3), where every net within
# 1,000 um stayed under 0.37 ns in both levels. Grouping every level within that reach instead made the
# tree a level deeper, and its top net then reached 0.481 ns on the placement estimates (S10-D4).
set top_buffer $buffer
set split_index 0
foreach net [lrange $branch_nets 0 end] {
    set driver [$net getFirstOutput]
    if {![string match test_enable_buffer_* [[$driver getInst] getName]] ||
        [string match test_enable_buffer_0_* [[$driver getInst] getName]]} continue
    set net_loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend net_loads [list $iterm {*}[centre [$iterm getInst]]] }
    }
    set xs [lmap load $net_loads { lindex $load 1 }]
    set ys [lmap load $net_loads { lindex $load 2 }]
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $net_loads] < 2 || $spread <= 1000 * $units} continue
    lassign [centre [$driver getInst]] driver_x driver_y
    set halves [split_groups $net_loads [expr {[llength $net_loads] - 1}] Inf]
    set far {}
    set far_distance -1
    foreach half $halves {
        set half_x [expr {[tcl::mathop::+ {*}[lmap load $half { lindex $load 1 }]] / double([llength $half])}]
        set half_y [expr {[tcl::mathop::+ {*}[lmap load $half { lindex $load 2 }]] / double([llength $half])}]
        set distance [expr {abs($half_x - $driver_x) + abs($half_y - $driver_y)}]
        if {$distance > $far_distance} {
            lassign [list $half $distance $half_x $half_y] far far_distance far_x far_y
        }
    }
    set repeater [odb::dbInst_create $block $trunk_master test_enable_split_$split_index]
    set split_net [odb::dbNet_create $block test_enable_split_net_$split_index]
    [$repeater findITerm X] connect $split_net
    foreach load $far {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $split_net
    }
    [$repeater findITerm A] connect $net
    # Half way from the driver to the far half, so that neither net carries the whole spread
    $repeater setLocation [expr {round(($driver_x + $far_x) / 2)}] [expr {round(($driver_y + $far_y) / 2)}]
    $repeater setPlacementStatus PLACED
    lappend branch_cells $repeater
    lappend branch_nets $split_net
    puts "scan_en: [$net getName] spreads over [expr {$spread / $units}] um; [llength $far] of its loads behind [$repeater getName]"
    incr split_index
}
set buffer $top_buffer

# Way from the pin to the top buffer
# The scan pins are on the south edge, where an SRAM may stand between the pin and the band. The way
# then runs along the SRAM's lower side to its nearer end and up past it.
set port [$block findBTerm scan_en]
set core [$block getCoreArea]
set clearance [expr {15 * $units}]
lassign [centre $port] start_x start_y
set start_x [expr {max([$core xMin], min([$core xMax] - $clearance, $start_x))}]
if {$start_y > [$core yMin]} { error "scan_en: the pin is not on the south edge" }
set start_y [$core yMin]
lassign [$buffer getLocation] end_x end_y
set way [list [list $start_x $start_y]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$start_x < [$box xMin] - $clearance || $start_x > [$box xMax] + $clearance || [$box yMin] > $end_y} continue
    set west [expr {[$box xMin] - $clearance}]
    set east [expr {[$box xMax] + $clearance}]
    set side [expr {abs($start_x - $west) + abs($west - $end_x) <= abs($start_x - $east) + abs($east - $end_x) ? $west : $east}]
    lappend way [list $side $start_y] [list $side [expr {[$box yMax] + $clearance}]]
    break
}
lappend way [list $end_x $end_y]

# Repeaters spread evenly along the way, at most 700 um apart, the first at the pin
set length 0
foreach from [lrange $way 0 end-1] to [lrange $way 1 end] {
    incr length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}
set repeaters [expr {max(1, int(ceil($length / (700.0 * $units))))}]
set places {}
for {set index 0} {$index < $repeaters} {incr index} {
    set remaining [expr {$length * $index / $repeaters}]
    foreach from [lrange $way 0 end-1] to [lrange $way 1 end] {
        lassign $from x0 y0
        lassign $to x1 y1
        set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$remaining <= $span} {
            set share [expr {$span ? double($remaining) / $span : 0.0}]
            lappend places [list [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}]]
            break
        }
        set remaining [expr {$remaining - $span}]
    }
}

# Delay at the pin
# A tester may change scan_en at the clock edge at the block's pin, and the gates' clock pins come
# up to 0.75 ns after that edge at ff (trial S9-1). The feed and the branch alone reach the latest
# gate only some 0.1 ns after its clock there on global-route parasitics, so a clkdlybuf4s50_2
# (about 0.40 ns at ff and 1.0 ns at ss) stands ahead of them. It gives more hold per ns of setup at
# ss than the stitch's dlygate4sd3_1.
set delay [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkdlybuf4s50_2] test_enable_delay]
$delay setLocation {*}[lindex $places 0]
set chain [list $delay]
set index 0
foreach place $places {
    set repeater [odb::dbInst_create $block $trunk_master test_enable_feed_$index]
    $repeater setLocation {*}$place
    lappend chain $repeater
    incr index
}
[$delay findITerm A] connect [$port getNet]
foreach cell $chain next [concat [lrange $chain 1 end] [list $buffer]] {
    $cell setPlacementStatus PLACED
    set net [odb::dbNet_create $block [string map {test_enable_ test_enable_net_} [$cell getName]]]
    [$cell findITerm X] connect $net
    [$next findITerm A] connect $net
    lappend branch_cells $cell
    lappend branch_nets $net
}

# Kept from every later repair
# The names stay clear of scan_en_*, which the global-route hook frees for its test-pin repair.
foreach cell $branch_cells { $cell setDoNotTouch 1 }
foreach net $branch_nets { $net setDoNotTouch 1 }

# Cells that repair put on the gates' old net
# They drive nothing now. Synthesis's inverters keep their other loads, the SRAMs' chip selects.
set removed 0
foreach net_name $old_nets {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} { incr removed [remove_unloaded $net] }
}
detailed_placement

# Slew at ss, within the repair's margin of the limit
# Nothing repairs these nets later, so a miss stops the stage.
set scan_en_port [get_ports scan_en]
unset_case_analysis $scan_en_port
estimate_parasitics -placement
set slew_bound [expr {[sta::max_slew_check_limit] * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]
set worst_slew 0.0
set worst_pin ""
foreach net $branch_nets {
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
    }
}

# The estimate is made again with the case analysis back, since the repairs that follow would
# otherwise see the lifted case's slews on scan_en's nets and buffer them.
set_case_analysis 0 $scan_en_port
estimate_parasitics -placement
puts [format "scan_en: %d clock-gate test enables on a branch of %d cells, %d buffer levels and %d repeaters;\
    %d cells taken off the old net; worst slew %.3f ns at %s (bound %.3f ns)" [llength $enables] \
    [llength $branch_cells] $level $repeaters $removed $worst_slew $worst_pin $slew_bound]
if {$worst_slew > $slew_bound} {
    error "scan_en: slew [format %.3f $worst_slew] ns at $worst_pin on the clock gates' branch, over [format %.3f $slew_bound] ns"
}
