# Placed netlist for the equivalence check, without taps and fill
read_db $::env(PLACED_ODB)
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*} $::env(PLACED_NETLIST)
