# core_clk trunk: every clock gate and tap on one net, with the tree builder below them
source [file join [file dirname [info script]] padding.tcl]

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

# Nets take names of their own, since a net named like a cell breaks the netlist that sign-off reads.
proc new_clock_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

# Residual-port registers
# They get a tap of their own, so that their tree keeps them within a few tens of ps of each other.
# STA names escape no brackets, and the database's do, so both are compared without backslashes.
set residual_inputs [get_ports {res_valid res_i[*] res_q[*] res_signal[*] res_first res_last res_packet}]
set residual_cells {}
foreach path [find_timing_paths -path_delay max -from $residual_inputs -group_path_count 100000 \
                  -endpoint_path_count 1] {
    dict set residual_cells [string map {\\ ""} [get_full_name [get_cells -of_objects [get_property $path endpoint]]]] 1
}
foreach path [find_timing_paths -path_delay max -to [get_ports res_ready] -group_path_count 100000 \
                  -endpoint_path_count 100000] {
    dict set residual_cells [string map {\\ ""} [get_full_name [get_cells -of_objects [get_property $path startpoint]]]] 1
}

# Gates, ungated sinks and residual-port registers
set gates {}
set ungated {}
set residual {}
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
set root [place_cell sky130_fd_sc_hd__inv_16 clock_trunk_root \
    [list [expr {[$core xMin] + 2 * $units}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]]
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} { $iterm disconnect }
}
[$root findITerm A] connect $clock_net
set root_net [new_clock_net clknet_trunk_root]
[$root findITerm Y] connect $root_net

set middle [place_cell sky130_fd_sc_hd__clkinv_16 clock_trunk_middle $middle_place]
[$middle findITerm A] connect $root_net
set middle_net [new_clock_net clknet_trunk_middle]
[$middle findITerm Y] connect $middle_net

# Gates and taps on the middle net
set tree_nets [list obs_clk]
foreach gate $gates {
    $gate swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
    $gate setLocation {*}$middle_place
    [$gate findITerm CLK] connect $middle_net
    lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}

foreach name {clock_tap_ungated clock_tap_residual} sinks [list $ungated $residual] {
    set tap [place_cell sky130_fd_sc_hd__clkbuf_16 $name $middle_place]
    [$tap findITerm A] connect $middle_net
    set net [new_clock_net [string map {clock_ clknet_} $name]]
    [$tap findITerm X] connect $net
    foreach sink $sinks { $sink connect $net }
    lappend tree_nets [$net getName]
}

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
puts "clock trunk: [llength $gates] gates and 2 taps at ([expr {[lindex $middle_place 0] / $units}],\
    [expr {[lindex $middle_place 1] / $units}]) um, [llength $tree_nets] nets for the tree builder"
