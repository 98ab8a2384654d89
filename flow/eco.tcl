# Slew ECO on the routed layout, timed on extracted parasitics
# Antenna repair after detailed routing hangs gates with an open output on nets that the last
# slew repair left close to the limit, so slew is repaired once more here, on OpenRCX parasitics
# of the slow corner, and only the nets that changed are routed again.
read_db $::env(ROUTED_ODB)
foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
read_sdc $::env(ECO_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

# Sign-off checks slew on every net in both modes, so the test pins' case analysis is lifted.
set test_pins [get_ports {scan_en test_mode}]
unset_case_analysis $test_pins

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(ECO_DIR)/before.spef
read_spef $::env(ECO_DIR)/before.spef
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
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# Repair, then legalize the new and resized cells alone
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
source [file join [file dirname [info script]] padding.tcl]
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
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
    if {[$net getSigType] ne "SIGNAL"} {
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

# Slew after the ECO, on a new extraction
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(ECO_DIR)/after.spef
read_spef $::env(ECO_DIR)/after.spef
puts "ECO slew after"
report_check_types -max_slew -max_capacitance -max_fanout -violators
set_case_analysis 0 $test_pins
report_worst_slack -max
report_worst_slack -min

write_db $::env(ECO_ODB)
