# Sign-off of sulafat_trk, following the implementation
include = "signoff/sulafat_trk.limits.toml"
design = "design.json"

[files]
synth = "build/sulafat_trk/flow/synth/synth.v"
def = "build/sulafat_trk/flow/final/sulafat_trk.def"
gds = "build/sulafat_trk/flow/final/sulafat_trk.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/sulafat_trk/flow/setup/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/sulafat_trk/flow/setup/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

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

# Residual port's input registers, clocked early from a tap of their own. Each input is timed from the
# clock root with a 0 ns minimum delay, so its hold at ff takes delay cells, which cost about three
# times their ff delay at ss; an early clock needs fewer of them. Their paths into the core meet setup
# and hold in both modes like any other.
[[timing.offset]]
name = ["u_input.port_valid*", "u_input.port_i*", "u_input.port_q*", "u_input.port_signal*", "u_input.port_first*",
        "u_input.port_last*", "u_input.port_packet*"]
reason = "pin-timed input registers of the residual port, clocked about 0.9 ns before the mean so that each input's hold at ff needs less delay, which would cost about three times as much at ss"

# res_ready's register, on a tap of its own placed between two ends: its setup at ss counts from the
# clock root, and its hold in the shift mode from the mean arrival. In trial S9-4 it was clocked 0.476 ns
# before the mean at ss.
[[timing.offset]]
name = ["u_input.ready_q*"]
reason = "res_ready's register, clocked before the mean so that res_ready meets its pin-timed setup at ss, and no earlier than its shift-mode hold at ff allows"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM view limits these pins to 0.04 ns, which no cell meets at the slow corner; the SDC's limit holds them and their setup time does not depend on slew"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.u_write.write_gray", "u_fifo.u_read.read_gray"]
reason = "FIFO Gray pointers, one two-stage synchronizer a bit; on its scan chain each first stage stands right ahead of its own second stage, so that with scan_en free in shift it still feeds that flip-flop alone"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.u_write.write_up", "u_fifo.u_read.read_up", "u_fifo.u_read.read_held"]
reason = "FIFO reset handshakes, each a level held until the other side answers; stitched like the Gray pointers' synchronizers"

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

# Standard cells' power on the workload at the limits' power corner: sign-off's total less its macro
# figure, which holds both the limits' fixed SRAM power and the SRAM views' own. On release 1.3's layout
# (run r25) the formula gave 82.020 - 38.541 = 43.479 mW, the 43.48 mW of clock network, registers, logic
# and leakage that make power-groups counted there. Release 1.4 bounded it at 36.9 mW, 15% under that
# figure, at 75 MHz; at 80 MHz the bound keeps the same energy per cycle, 36.9 x 13.333 / 12.5 = 39.36 mW.
# A goal on power_mw alone could pass with the cells over it, since gating an SRAM's clock lowers the
# macros' share of the total.
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 39.36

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
