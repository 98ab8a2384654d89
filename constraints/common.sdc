# Common to every mode, after the mode's clocks and case analysis
source [file join [file dirname [info script]] period.tcl]

# Clock quality
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Outside drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only. Their derate scales it to the corner by the kit's own
# slow/typical and fast/typical ratio of comparable cells, never by less than 10% beyond the
# 5% OCV. The figures come from the set-up, which fails when they differ from the kit.
set sram_derate {
    slow    {late 2.00 early 0.85}
    typical {late 1.15 early 0.85}
    fast    {late 1.15 early 0.59}
}
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set corner_role $::env(SIGNOFF_ROLE)
} else {
    set corner_role slow
}
set sram_cells [get_lib_cells -quiet */sky130_sram_*]
set_timing_derate -cell_delay -late [dict get $sram_derate $corner_role late] $sram_cells
set_timing_derate -cell_delay -early [dict get $sram_derate $corner_role early] $sram_cells
set_timing_derate -cell_check -late [dict get $sram_derate $corner_role late] $sram_cells

# Slew limit
# The kit's 0.04 ns limit on the SRAM address and mask pins is met by no cell at the slow corner, and
# the flow's copy of their view leaves it out. This design-wide limit holds those pins instead; the
# SRAM setup time does not depend on the slew.
set_max_transition 0.5 [current_design]

# Reset ports
# Both resets assert asynchronously and are released through a synchronizer in their own domain,
# so only their arrival at the synchronizers (or, in test mode, at every register) is bounded.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n obs_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n obs_rst_n}]

# Clock domain crossings
# Every signal that crosses between core_clk and obs_clk enters the first stage (stage1) of a
# synchronizer, among them the FIFO's Gray pointers. That register may go metastable, so the
# crossing is bounded to one core_clk period instead of being timed against either clock, and has
# no hold check.
set sync_first_stages [get_pins -of_objects [get_cells -hierarchical *.stage1*] -filter "name == D"]
set_max_delay $core_period -ignore_clock_latency -to $sync_first_stages
set_false_path -hold -to $sync_first_stages
