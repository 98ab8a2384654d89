rtl/trk_pkg.sv
rtl/trk_clock_gate.sv
rtl/trk_reset_sync.sv
rtl/trk_sync.sv
rtl/trk_gray_sync.sv
rtl/trk_sram256.sv
rtl/trk_sram512.sv
rtl/trk_input.sv
rtl/trk_config.sv
rtl/trk_window.sv
rtl/trk_fft_twiddle.sv
rtl/trk_fft_cmul.sv
rtl/trk_fft_stage.sv
rtl/trk_fft.sv
rtl/trk_spectral.sv
rtl/trk_lane_table.sv
rtl/trk_lane.sv
rtl/trk_lanes.sv
rtl/trk_assoc.sv
rtl/trk_output.sv
rtl/trk_fifo_write.sv
rtl/trk_fifo_read.sv
rtl/trk_fifo.sv
rtl/sulafat_trk.sv
${PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
${PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
tb/sulafat_trk_tb.sv
