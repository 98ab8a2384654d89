# Sign-off of the settings-changed flag, a metal-only change on release 1.1's routed layout
include = "signoff/sulafat_trk.limits.toml"
design = "build/eco/settings_changed/design.json"

# The synthesized netlist is release 1.1's with the configuration unit's changed cones taken from
# a synthesis of the changed RTL; the equivalence step of the change proves it equal to that RTL.
[files]
synth = "build/eco/settings_changed/transplant/synth.v"
def = "build/eco/settings_changed/final/sulafat_trk.def"
gds = "build/eco/settings_changed/final/sulafat_trk.gds"

# Release 1.1's layout as make rebuilds it. The change draws new li1-to-met1 contacts, whose li1
# pads count on li1, and wires on met1 and met2. One net that it routes again, net24790, ran on met3,
# so via2 and met3 change as well. Every layer from via3 up must match exactly.
[frozen]
start = "build/flow/final/sulafat_trk.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["via3", "met4", "via4", "met5"]
except = ["spare_c17_sdfrtp_0"]
reason = "spare_c17_sdfrtp_0 is the flag register, a spare flip-flop that joins the leaf net clknet_leaf_62_core_clk as a new clock sink"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/setup/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/setup/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement and the scan outputs are tied low in the RTL"

# Scan ports in functional mode, where scan_en holds them idle, timed at 40% of the chain's clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Clock, reset and test inputs in functional mode
[[timing.port]]
name = ["core_clk", "obs_clk", "core_rst_n", "obs_rst_n", "scan_en", "test_mode"]
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM view limits these pins to 0.04 ns, which no cell meets at the slow corner; the SDC's limit holds them and their setup time does not depend on slew"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.u_write.write_gray", "u_fifo.u_read.read_gray"]
reason = "FIFO Gray pointers, one two-stage synchronizer a bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.u_write.write_up", "u_fifo.u_read.read_up", "u_fifo.u_read.read_held"]
reason = "FIFO reset handshakes, each a level held until the other side answers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "obs_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, released through a synchronizer in their own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "obs_rst_n"]
modes = ["shift"]
reason = "in test mode the reset ports drive the registers directly, so that scan controls the resets"

# Outline, fixed at RTL freeze from the frozen netlist (45% utilization, 3:2, wider than tall)
[[goal]]
figure = "die_width_um"
min = 2499.97
max = 2499.99

[[goal]]
figure = "die_height_um"
min = 1673.75
max = 1673.77

[[goal]]
figure = "core_width_um"
min = 2479.85
max = 2479.87

[[goal]]
figure = "core_height_um"
min = 1651.03
max = 1651.05

# The change's own targets: no cell added, removed, resized or moved, and no net routed again
# beyond the change's list (eco/settings_changed, 24 nets)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 24
