tb/trk_sync_settle.sv
rtl/trk_reset_sync.sv
rtl/trk_gray_sync.sv
rtl/trk_sram256.sv
rtl/trk_fifo_write.sv
rtl/trk_fifo_read.sv
rtl/trk_fifo.sv
${PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
tb/trk_fifo_tb.sv
