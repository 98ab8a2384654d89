# Scan chains stitched by location after the first global placement, and a buffer tree for scan_en
set db [ord::get_db]
set block [ord::get_db_block]
set leaf_master [$db findMaster sky130_fd_sc_hd__buf_4]
set trunk_master [$db findMaster sky130_fd_sc_hd__buf_16]
set output_master [$db findMaster sky130_fd_sc_hd__buf_2]
set core_chains 7
set column_width 50000
set leaf_fanout 16
set trunk_fanout 6

# The clock port behind a clock pin, through clock gates and buffers
proc clock_port {net} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} { return [clock_port [$input getNet]] }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_of {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# Serpentine order: columns of about column_width, up the even ones and down the odd ones, so that a
# chain starts and ends at the south edge where its ports are.
proc serpentine {flops column_width} {
    set placed [lsort -integer -index 1 [lmap flop $flops { list $flop {*}[centre $flop] }]]
    set x_low [lindex $placed 0 1]
    set x_high [lindex $placed end 1]
    set columns [expr {max(1, 2 * int(round(($x_high - $x_low) / (2.0 * $column_width))))}]
    set step [expr {max(1.0, ($x_high - $x_low + 1.0) / $columns)}]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set members [lsearch -all -inline -index 0 [lmap item $placed {
            list [expr {min($columns - 1, int(([lindex $item 1] - $x_low) / $step))}] {*}$item
        }] $column]
        set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
        foreach item [lsort -integer $direction -index 3 $members] { lappend order [lindex $item 1] }
    }
    return $order
}

# Scan flip-flops by clock
set by_clock [dict create core_clk {} obs_clk {}]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || ![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $by_clock $clock]} { error "scan: [$inst getName] is clocked by '$clock'" }
    dict lappend by_clock $clock $inst
}

# Synchronizers
# A synchronizer's first stage is stitched right ahead of its own next stage, so that with scan_en
# free its Q still feeds that one flip-flop alone, and a chain never ends on it. Each first stage
# rides along with its next stage through the ordering below.
proc next_stage {flop} {
    foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D"} { return [$iterm getInst] }
    }
    error "scan: [$flop getName] drives no flip-flop"
}

set ahead [dict create]
set leading {}
foreach flop [concat [dict get $by_clock core_clk] [dict get $by_clock obs_clk]] {
    if {![string match *.stage1* [$flop getName]]} continue
    dict lappend ahead [next_stage $flop] $flop
    lappend leading $flop
}
foreach clock {core_clk obs_clk} {
    dict set by_clock $clock [lmap flop [dict get $by_clock $clock] {
        if {$flop in $leading} continue
        set flop
    }]
}

proc with_leading {order ahead} {
    set chain {}
    foreach flop $order {
        if {[dict exists $ahead $flop]} { lappend chain {*}[dict get $ahead $flop] }
        lappend chain $flop
    }
    return $chain
}

# Chains 0 to 6 share the core_clk flip-flops in strips from west to east; chain 7 takes obs_clk.
set chains {}
set core_flops [lsort -integer -index 1 [lmap flop [dict get $by_clock core_clk] { list $flop {*}[centre $flop] }]]
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    set order [serpentine [lmap item [lrange $core_flops $first $last] { lindex $item 0 }] $column_width]
    lappend chains core_clk [with_leading $order $ahead]
}
lappend chains obs_clk [with_leading [serpentine [dict get $by_clock obs_clk] $column_width] $ahead]

# The chain's end decides where its scan_out pin is placed next. A port register is drawn to its
# port once the pins are placed, so the last flip-flop that is neither a port register nor in a
# synchronizer is moved to the end instead.
proc port_register {flop} {
    foreach pin {D Q} {
        set net [[$flop findITerm $pin] getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]]} { return 1 }
    }
    return 0
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chain 0
foreach {clock flops} $chains {
    set end [expr {[llength $flops] - 1}]
    while {$end > 0} {
        set flop [lindex $flops $end]
        if {![port_register $flop] && ![dict exists $ahead $flop] && $flop ni $leading} break
        incr end -1
    }
    set flops [concat [lreplace $flops $end $end] [list [lindex $flops $end]]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    foreach flop $flops {
        [$flop findITerm SCD] connect $previous
        set previous [net_of $block [$flop findITerm Q] "[$flop getName]_scan_q"]
    }

    # The RTL ties the scan output low: replace the tie with a buffer from the chain's last Q.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$tie getITerms] {
            if {[$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL"} { set used 1 }
        }
        if {!$used} { odb::dbInst_destroy $tie }
    }
    set buffer [odb::dbInst_create $block $output_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net

    puts $report "chain $chain $clock [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
    incr chain
}
close $report

# scan_en buffer tree: groups of at most leaf_fanout flip-flops under a buf_4, then of trunk_fanout
# buffers under a buf_16, each split at the median of the wider side. The root stands on the south
# edge, where the pin is placed next.
proc groups {loads fanout} {
    if {[llength $loads] <= $fanout} { return [list $loads] }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [groups [lrange $sorted 0 [expr {$half - 1}]] $fanout] [groups [lrange $sorted $half end] $fanout]
}

# The flow's constraints hold scan_en constant, where repair neither sees its slew nor keeps its
# buffers, so the tree is marked dont_touch until the repair after global routing.
set enable_net [[$block findBTerm scan_en] getNet]
set loads [lmap iterm [$enable_net getITerms] { list $iterm {*}[centre [$iterm getInst]] }]
set level 0
set tree_cells {}
set tree_nets {}
while {[llength $loads] > 1 || $level == 0} {
    set next {}
    set index 0
    set fanout [expr {$level == 0 ? $leaf_fanout : $trunk_fanout}]
    set master [expr {$level == 0 ? $leaf_master : $trunk_master}]
    foreach group [groups $loads $fanout] {
        set net [odb::dbNet_create $block "scan_en_${level}_$index"]
        set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_$index"]
        [$buffer findITerm X] connect $net
        set x 0
        set y 0
        foreach load $group {
            lassign $load iterm load_x load_y
            $iterm disconnect
            $iterm connect $net
            incr x $load_x
            incr y $load_y
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $enable_net
        lappend tree_cells $buffer
        lappend tree_nets $net
        lappend next [list [$buffer findITerm A] $x $y]
        incr index
    }
    set loads $next
    incr level
}
set south [[$block getCoreArea] yMin]
$buffer setLocation $x $south

# Delay at the root
# A tester may change scan_en at the clock edge at the block's pin. At ff the tree alone reached a
# scan-enable pin only 0.042 ns after that pin's own clock edge in run r23, and about 0.1 ns before
# it in a later placement. A dlygate4sd3_1 (0.43 ns at ff, 1.2 ns at ss) ahead of the root covers
# that spread with the 0.05 ns hold uncertainty and the flow's 0.15 ns hold margin. It keeps
# dont_touch after the tree is freed, since repair would size it away.
set delay_master [$db findMaster sky130_fd_sc_hd__dlygate4sd3_1]
set delay [odb::dbInst_create $block $delay_master scan_en_delay]
set root_net [odb::dbNet_create $block scan_en_root]
[$buffer findITerm A] disconnect
[$buffer findITerm A] connect $root_net
[$delay findITerm X] connect $root_net
[$delay findITerm A] connect $enable_net
$delay setLocation $x $south
$delay setPlacementStatus PLACED
lappend tree_cells $delay
lappend tree_nets $root_net
foreach cell $tree_cells { $cell setDoNotTouch 1 }
foreach net $tree_nets { $net setDoNotTouch 1 }

# Synchronizer nets
# Nothing may come between a synchronizer's stages, so repair is kept off each first stage's Q net.
foreach flop $leading {
    [[$flop findITerm Q] getNet] setDoNotTouch 1
}
puts "scan: [expr {[llength $chains] / 2}] chains stitched, scan_en tree of $level levels"
