# Power grid: met1 rails, met4 and met5 straps, met5 block pins, SRAM rings joined from met5

# Supplies
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VDD -inst_pattern {.*u_macro.*} -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro.*} -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core_grid -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAM grids
# The SRAMs' rings are on met3 and met4 inside the macro. The met5 straps cross them and are
# joined to the ring's met4 sides.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sky130_sram_* $master] && $master ni $sram_masters} { lappend sram_masters $master }
}
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $sram_masters -halo {4 4 4 4} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}
