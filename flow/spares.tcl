# Spare cells for metal-only changes
# They go in after the tree and its repair, into free sites with every other cell locked, so that the
# placement and the clock tree stay those of a layout without them. Inputs are tied, outputs open, and
# the flip-flops' clocks are tied until a change connects them.
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Placed cells for the plan
set cells_file $::env(RESULTS_DIR)/spares_cells.txt
set file [open $cells_file w]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    puts $file [format "%s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
        [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}
# and the ports' pins, from which the plan takes the way of each south or north pin's net into the band
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        puts $file [format "%s port %.3f %.3f %.3f %.3f" [$bterm getName] \
            [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
            [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
    }
}
close $file

set spare_ties {}
set spare_cells {}
exec python3 $::env(SPARES_SCRIPT) plan --cells $cells_file --floorplan $::env(SPARES_FLOORPLAN) \
    --out $::env(RESULTS_DIR)/spares_plan.tcl --csv $::env(RESULTS_DIR)/spares_plan.csv >@ stdout
source $::env(RESULTS_DIR)/spares_plan.tcl

# Cells placed until now are locked while the spares are legalized, and only those are unlocked after:
# unlocking every locked cell also freed the tap cells, which the floorplan leaves locked, and a later
# legalization moved taps at the west edge's row ends, which left four cells 18.9 um from a tap (run r27).
set locked_here {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked_here $inst
    }
}

proc place_spare {block master name x y units} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Tie cells, then the spares on their nets
set spares {}
set tie_nets {}
foreach tie $spare_ties {
    lassign $tie name cell x y low high
    set inst [place_spare $block [$db findMaster $cell] $name $x $y $units]
    foreach {pin net_name} [list LO $low HI $high] {
        set net [odb::dbNet_create $block $net_name]
        [$inst findITerm $pin] connect $net
        lappend tie_nets $net
    }
    lappend spares $inst
}
foreach spare $spare_cells {
    lassign $spare name cell x y net_name
    set inst [place_spare $block [$db findMaster $cell] $name $x $y $units]
    set net [$block findNet $net_name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm getIoType] eq "INPUT"} { $iterm connect $net }
    }
    lappend spares $inst
}
global_connect

# Only the spares move
source [file join [file dirname [info script]] padding.tcl]
detailed_placement
foreach inst $locked_here {
    $inst setPlacementStatus PLACED
}
check_placement

# Fixed in place, and kept from every repair. The flip-flops are left free of dont_touch, since a
# dont_touch flip-flop stops the tree builder, which a change may run again; they drive nothing, so no
# repair step has a reason to size them.
set def_orient {R0 N R90 W R180 S R270 E MY FN MYR90 FW MX FS MXR90 FE}
set map [open $::env(RESULTS_DIR)/spares_inserted.csv w]
puts $map "instance,cell,x_um,y_um,orient"
foreach inst $spares {
    $inst setPlacementStatus FIRM
    if {![string match *sdf* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
    set location [$inst getLocation]
    puts $map [format "%s,%s,%.3f,%.3f,%s" [$inst getName] [[$inst getMaster] getName] \
        [expr {[lindex $location 0] / double($units)}] [expr {[lindex $location 1] / double($units)}] \
        [dict get $def_orient [$inst getOrient]]]
}
close $map
foreach net $tie_nets { $net setDoNotTouch 1 }
puts "spares: [llength $spares] cells inserted"
