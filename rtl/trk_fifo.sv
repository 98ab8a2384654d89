// Dual-clock record FIFO: write side on core_clk, read side on obs_clk
module trk_fifo (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_rst_sync_n,
  input  logic        obs_clk,
  input  logic        obs_rst_n,
  input  logic        obs_rst_sync_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        wr_valid,
  input  logic [31:0] wr_data,
  input  logic        wr_first,
  input  logic        wr_last,
  output logic [8:0]  wr_free,
  output logic        wr_dropped,
  output logic        wr_settled,

  output logic        obs_valid,
  output logic [31:0] obs_data,
  output logic        obs_last,
  input  logic        obs_ready
);

  logic       ram_write;
  logic [7:0] ram_write_addr;
  logic       ram_read;
  logic [7:0] ram_read_addr;
  logic [31:0] ram_read_data;
  logic [31:0] ram_port_a_data;

  logic [8:0] write_gray;
  logic [8:0] write_gray_obs;
  logic       write_up;
  logic       write_up_obs;
  logic [8:0] read_gray;
  logic [8:0] read_gray_core;
  logic       read_up;
  logic       read_up_core;
  logic       read_held;
  logic       read_held_core;

  // The raw resets and test_mode are not used here. Each side is cleared by its
  // own synchronized reset and learns of the other side's reset from its up flag.

  trk_fifo_write u_write (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .wr_valid   (wr_valid),
    .wr_first   (wr_first),
    .wr_last    (wr_last),
    .wr_free    (wr_free),
    .wr_dropped (wr_dropped),
    .wr_settled (wr_settled),
    .ram_write  (ram_write),
    .ram_addr   (ram_write_addr),
    .write_gray (write_gray),
    .write_up   (write_up),
    .read_up    (read_up_core),
    .read_held  (read_held_core),
    .read_gray  (read_gray_core)
  );

  trk_fifo_read u_read (
    .clk        (obs_clk),
    .rst_n      (obs_rst_sync_n),
    .obs_valid  (obs_valid),
    .obs_data   (obs_data),
    .obs_last   (obs_last),
    .obs_ready  (obs_ready),
    .ram_read   (ram_read),
    .ram_addr   (ram_read_addr),
    .ram_data   (ram_read_data),
    .read_gray  (read_gray),
    .read_up    (read_up),
    .read_held  (read_held),
    .write_up   (write_up_obs),
    .write_gray (write_gray_obs)
  );

  // Crossings into obs_clk
  trk_gray_sync u_write_gray_sync (
    .clk      (obs_clk),
    .rst_n    (obs_rst_sync_n),
    .gray_in  (write_gray),
    .gray_out (write_gray_obs)
  );

  trk_sync u_write_up_sync (
    .clk   (obs_clk),
    .rst_n (obs_rst_sync_n),
    .d     (write_up),
    .q     (write_up_obs)
  );

  // Crossings into core_clk
  trk_gray_sync u_read_gray_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_sync_n),
    .gray_in  (read_gray),
    .gray_out (read_gray_core)
  );

  trk_sync u_read_up_sync (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (read_up),
    .q     (read_up_core)
  );

  trk_sync u_read_held_sync (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (read_held),
    .q     (read_held_core)
  );

  // FIFO RAM
  trk_sram256 u_ram (
    .clk_a   (core_clk),
    .en_a    (ram_write),
    .we_a    (ram_write),
    .mask_a  (4'b1111),
    .addr_a  (ram_write_addr),
    .wdata_a (wr_data),
    .rdata_a (ram_port_a_data),
    .clk_b   (obs_clk),
    .en_b    (ram_read),
    .addr_b  (ram_read_addr),
    .rdata_b (ram_read_data),
    .scan_en (scan_en)
  );

endmodule
