// Sulafat-TRK multipath-resolving occultation channel tracker
module sulafat_trk #(
  parameter int LANES = 3
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // residual port
  input  logic        res_valid,
  output logic        res_ready,
  input  logic [7:0]  res_i,
  input  logic [7:0]  res_q,
  input  logic [3:0]  res_signal,
  input  logic        res_first,
  input  logic        res_last,
  input  logic        res_packet,

  // observable port
  input  logic        obs_clk,
  input  logic        obs_rst_n,
  output logic        obs_valid,
  output logic [31:0] obs_data,
  output logic        obs_last,
  input  logic        obs_ready,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import trk_pkg::*;

  // Scan chains are stitched after placement.
  assign scan_out = 8'b0;

  // resets
  logic core_rst_sync_n;
  logic obs_rst_sync_n;

  trk_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  trk_reset_sync u_obs_reset_sync (
    .clk       (obs_clk),
    .rst_in_n  (obs_rst_n),
    .test_mode (test_mode),
    .rst_out_n (obs_rst_sync_n)
  );

  // RAM clearing sweep after core reset
  logic       sweep_active;
  logic [8:0] sweep_addr;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      sweep_active <= 1'b1;
      sweep_addr   <= '0;
    end else if (sweep_active) begin
      sweep_addr <= sweep_addr + 9'd1;
      if (sweep_addr == 9'd511) begin
        sweep_active <= 1'b0;
      end
    end
  end

  // input
  block_ctx_t  cfg_ctx;
  logic        win_idle;
  logic        room_ok;
  logic        resp_taken;
  logic        wr_settled;
  logic        ev_block;
  logic        ev_packet;
  logic        ev_malformed;
  logic        ev_stray;
  logic        pkt_valid;
  logic [7:0]  pkt_opcode;
  logic [7:0]  pkt_index;
  logic [3:0]  pkt_signal;
  logic [15:0] pkt_value;
  logic        pkt_bad;
  logic        smp_valid;
  logic [7:0]  smp_i;
  logic [7:0]  smp_q;
  logic [3:0]  smp_signal;
  logic        smp_first;
  logic        smp_last;
  block_ctx_t  smp_ctx;

  trk_input u_input (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .res_valid    (res_valid),
    .res_i        (res_i),
    .res_q        (res_q),
    .res_signal   (res_signal),
    .res_first    (res_first),
    .res_last     (res_last),
    .res_packet   (res_packet),
    .res_ready    (res_ready),
    .sweep_active (sweep_active),
    .wr_settled   (wr_settled),
    .win_idle     (win_idle),
    .room_ok      (room_ok),
    .resp_taken   (resp_taken),
    .cfg_ctx      (cfg_ctx),
    .ev_block     (ev_block),
    .ev_packet    (ev_packet),
    .ev_malformed (ev_malformed),
    .ev_stray     (ev_stray),
    .pkt_valid    (pkt_valid),
    .pkt_opcode   (pkt_opcode),
    .pkt_index    (pkt_index),
    .pkt_signal   (pkt_signal),
    .pkt_value    (pkt_value),
    .pkt_bad      (pkt_bad),
    .smp_valid    (smp_valid),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .smp_signal   (smp_signal),
    .smp_first    (smp_first),
    .smp_last     (smp_last),
    .smp_ctx      (smp_ctx)
  );

  // config
  logic [15:0] dropped_count;
  logic        clear_dropped;
  logic        carrier_rd_request;
  logic [7:0]  carrier_rd_addr;
  logic        carrier_rd_grant;
  logic [31:0] carrier_rd_data;
  logic        status_rd_en;
  logic [7:0]  status_rd_addr;
  logic        status_rd_grant;
  logic [31:0] status_rd_data;
  logic        resp_valid;
  logic [31:0] resp_header;
  logic [31:0] resp_data;

  trk_config #(
    .LANES (LANES)
  ) u_config (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .pkt_valid          (pkt_valid),
    .pkt_opcode         (pkt_opcode),
    .pkt_index          (pkt_index),
    .pkt_signal         (pkt_signal),
    .pkt_value          (pkt_value),
    .pkt_bad            (pkt_bad),
    .ev_block           (ev_block),
    .ev_malformed       (ev_malformed),
    .ev_stray           (ev_stray),
    .dropped_count      (dropped_count),
    .clear_dropped      (clear_dropped),
    .cfg_ctx            (cfg_ctx),
    .carrier_rd_request (carrier_rd_request),
    .carrier_rd_addr    (carrier_rd_addr),
    .carrier_rd_grant   (carrier_rd_grant),
    .carrier_rd_data    (carrier_rd_data),
    .status_rd_en       (status_rd_en),
    .status_rd_addr     (status_rd_addr),
    .status_rd_grant    (status_rd_grant),
    .status_rd_data     (status_rd_data),
    .resp_valid         (resp_valid),
    .resp_header        (resp_header),
    .resp_data          (resp_data),
    .resp_taken         (resp_taken)
  );

  // window, FFT and spectral unit
  logic               fft_in_valid;
  logic signed [15:0] fft_in_re;
  logic signed [15:0] fft_in_im;
  logic               fft_out_valid;
  logic signed [23:0] fft_out_re;
  logic signed [23:0] fft_out_im;
  block_ctx_t         frame_ctx;

  trk_window u_window (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .sweep_active  (sweep_active),
    .sweep_addr    (sweep_addr),
    .smp_valid     (smp_valid),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .smp_signal    (smp_signal),
    .smp_first     (smp_first),
    .smp_last      (smp_last),
    .smp_ctx       (smp_ctx),
    .win_idle      (win_idle),
    .point_valid   (fft_in_valid),
    .point_re      (fft_in_re),
    .point_im      (fft_in_im),
    .frame_ctx     (frame_ctx)
  );

  trk_fft u_fft (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .scan_en   (scan_en),
    .in_valid  (fft_in_valid),
    .in_re     (fft_in_re),
    .in_im     (fft_in_im),
    .out_valid (fft_out_valid),
    .out_re    (fft_out_re),
    .out_im    (fft_out_im)
  );

  logic                   pk_valid;
  block_ctx_t             pk_ctx;
  logic [2:0]             pk_count;
  logic [LANES-1:0][5:0]  pk_bin;
  logic [LANES-1:0][31:0] pk_power;

  trk_spectral #(
    .LANES (LANES)
  ) u_spectral (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .sweep_active (sweep_active),
    .sweep_addr   (sweep_addr),
    .bin_valid    (fft_out_valid),
    .bin_re       (fft_out_re),
    .bin_im       (fft_out_im),
    .frame_ctx    (frame_ctx),
    .pk_valid     (pk_valid),
    .pk_ctx       (pk_ctx),
    .pk_count     (pk_count),
    .pk_bin       (pk_bin),
    .pk_power     (pk_power)
  );

  // lanes
  logic [16*LANES*3-1:0]    gen_table;
  logic [16*LANES*6-1:0]    birth_table;
  logic [LANES-1:0]         slot_change;
  logic [3:0]               slot_change_signal;
  logic                     lane_valid;
  logic [3:0]               lane_signal;
  logic [LANES-1:0][5:0]    lane_bin;
  logic [LANES-1:0][2:0]    lane_gen;
  logic [2*LANES-1:0][31:0] lane_words;

  trk_lanes #(
    .LANES (LANES)
  ) u_lanes (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .sweep_active       (sweep_active),
    .sweep_addr         (sweep_addr),
    .smp_valid          (smp_valid),
    .smp_i              (smp_i),
    .smp_q              (smp_q),
    .smp_signal         (smp_signal),
    .smp_first          (smp_first),
    .smp_last           (smp_last),
    .smp_ctx            (smp_ctx),
    .gen_table          (gen_table),
    .birth_table        (birth_table),
    .slot_change        (slot_change),
    .slot_change_signal (slot_change_signal),
    .carrier_rd_request (carrier_rd_request),
    .carrier_rd_addr    (carrier_rd_addr),
    .carrier_rd_grant   (carrier_rd_grant),
    .carrier_rd_data    (carrier_rd_data),
    .lane_valid         (lane_valid),
    .lane_signal        (lane_signal),
    .lane_bin           (lane_bin),
    .lane_gen           (lane_gen),
    .lane_words         (lane_words)
  );

  // association
  logic                   rec_start;
  block_ctx_t             rec_ctx;
  logic [LANES-1:0][31:0] rec_status;

  trk_assoc #(
    .LANES (LANES)
  ) u_assoc (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .sweep_active       (sweep_active),
    .sweep_addr         (sweep_addr),
    .lane_valid         (lane_valid),
    .lane_signal        (lane_signal),
    .lane_bin           (lane_bin),
    .lane_gen           (lane_gen),
    .pk_valid           (pk_valid),
    .pk_ctx             (pk_ctx),
    .pk_count           (pk_count),
    .pk_bin             (pk_bin),
    .pk_power           (pk_power),
    .gen_table          (gen_table),
    .birth_table        (birth_table),
    .slot_change        (slot_change),
    .slot_change_signal (slot_change_signal),
    .status_rd_en       (status_rd_en),
    .status_rd_addr     (status_rd_addr),
    .status_rd_grant    (status_rd_grant),
    .status_rd_data     (status_rd_data),
    .rec_start          (rec_start),
    .rec_ctx            (rec_ctx),
    .rec_status         (rec_status)
  );

  // output
  logic        wr_valid;
  logic [31:0] wr_data;
  logic        wr_first;
  logic        wr_last;
  logic [8:0]  wr_free;
  logic        wr_dropped;

  trk_output #(
    .LANES (LANES)
  ) u_output (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .lane_valid    (lane_valid),
    .lane_words    (lane_words),
    .rec_start     (rec_start),
    .rec_ctx       (rec_ctx),
    .rec_status    (rec_status),
    .resp_valid    (resp_valid),
    .resp_header   (resp_header),
    .resp_data     (resp_data),
    .resp_taken    (resp_taken),
    .ev_block      (ev_block),
    .ev_packet     (ev_packet),
    .room_ok       (room_ok),
    .wr_valid      (wr_valid),
    .wr_data       (wr_data),
    .wr_first      (wr_first),
    .wr_last       (wr_last),
    .wr_free       (wr_free),
    .wr_dropped    (wr_dropped),
    .dropped_count (dropped_count),
    .clear_dropped (clear_dropped)
  );

  // FIFO and observable port
  trk_fifo u_fifo (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_rst_sync_n (core_rst_sync_n),
    .obs_clk         (obs_clk),
    .obs_rst_n       (obs_rst_n),
    .obs_rst_sync_n  (obs_rst_sync_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .wr_valid        (wr_valid),
    .wr_data         (wr_data),
    .wr_first        (wr_first),
    .wr_last         (wr_last),
    .wr_free         (wr_free),
    .wr_dropped      (wr_dropped),
    .wr_settled      (wr_settled),
    .obs_valid       (obs_valid),
    .obs_data        (obs_data),
    .obs_last        (obs_last),
    .obs_ready       (obs_ready)
  );

endmodule
