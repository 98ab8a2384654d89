# Sulafat-TRK4 sign-off limits, from the specification: the four-lane derivative (LANES = 4)
kind = "block"
kit = "sky130hd"
cells = 100000                       # twice the planned 50,000 instances (three lanes plus one)

[limits]
ir_drop_pct = 2                      # static drop per rail

[routing]
top_layer = "met4"                   # signals on met1 to met4
top_supply_layer = "met5"            # met5 carries power only

[power]
corner = "ss_100C_1v60"
macro_mw."sky130_sram_1kbyte_1rw1r_32x256_8" = 3.0
macro_mw."sky130_sram_2kbyte_1rw1r_32x512_8" = 4.0

[timing]
max_delay_ns = 13.333                # longest bound on a crossing or an asynchronous input

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "obs_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.4]

# scan shift, both clocks at 20 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

# residual port, west edge, timed from the clock root
[[timing.port]]
name = ["res_valid", "res_i*", "res_q*", "res_signal*", "res_first", "res_last", "res_packet", "res_ready"]
modes = ["func"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]
against = "pin"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# observable port, east edge
[[timing.port]]
name = ["obs_valid", "obs_data*", "obs_last", "obs_ready"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# scan shift: test pins and every other port at 40% of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# sustained rate and latency, printed by the workload run
[[goal]]
figure = "bench_block_interval_cycles"
max = 64

[[goal]]
figure = "bench_block_latency_cycles"
max = 180

# outline: 3:2, wider than tall (its area at 45% utilization is fixed from the four-lane netlist)
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.49
max = 1.51
