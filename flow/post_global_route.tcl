# Test pins
# scan_en and test_mode are held constant in both modes, and repair leaves the slew of constant
# nets alone. Their nets are repaired here once with the case analysis lifted, on global-route
# parasitics. The scan_en tree, kept dont_touch until now, is freed for it, since placement has
# moved the flip-flops away from the groups that it was built for.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match scan_en_buffer_* [$inst getName]]} { $inst setDoNotTouch 0 }
}
foreach net [$block getNets] {
    if {[string match scan_en_* [$net getName]]} { $net setDoNotTouch 0 }
}
set test_pins [get_ports {scan_en test_mode}]
global_route -start_incremental
unset_case_analysis $test_pins
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 $test_pins
detailed_placement
global_route -end_incremental

# Antennas
# Repaired with a 30% margin on the ratio. Nets into the SRAMs count through the gate area that
# the set-up's copy of their LEF gives each input pin.
repair_antennas -iterations 5 -ratio_margin 30
check_antennas
