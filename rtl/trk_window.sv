// Window unit: forms each 64-point window from the window RAM and tapers it
//
// Word w of a signal's stored half is read on port 1 when the new sample 2w
// arrives and is overwritten on port 0 with the new samples 2w and 2w+1, so the
// old half reaches the FFT in step with the arriving samples. After the block's
// last sample the new half is read back at one point per cycle. A per-signal bit
// marks the stored half as valid; while it is clear the old half is fed as zero.
module trk_window
  import trk_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               sweep_active,
  input  logic [8:0]         sweep_addr,
  input  logic               smp_valid,
  input  logic [7:0]         smp_i,
  input  logic [7:0]         smp_q,
  input  logic [3:0]         smp_signal,
  input  logic               smp_first,
  input  logic               smp_last,
  input  block_ctx_t         smp_ctx,
  output logic               win_idle,
  output logic               point_valid,
  output logic signed [15:0] point_re,
  output logic signed [15:0] point_im,
  output block_ctx_t         frame_ctx
);

  logic              gclk;
  logic              enable;
  logic [4:0]        sample_count;
  logic [4:0]        sample_index;
  logic [7:0]        held_i;
  logic [7:0]        held_q;
  logic [15:0]       stored_valid;
  logic              readback_active;
  logic [4:0]        readback_count;
  logic [3:0]        readback_signal;
  logic              request_valid;
  logic [5:0]        request_index;
  logic              request_zero;
  logic              read_enable;
  logic [7:0]        read_addr;
  logic              write_enable;
  logic [7:0]        write_addr;
  logic [31:0]       write_data;
  logic [31:0]       read_data;
  logic              request1_valid;
  logic [5:0]        request1_index;
  logic              request1_zero;
  logic [4:0]        taper_index;
  logic [8:0]        taper;
  logic              request2_valid;
  logic              request2_odd;
  logic              request2_zero;
  logic [8:0]        request2_taper;
  logic [15:0]       sample_word;
  logic signed [7:0] sample_i;
  logic signed [7:0] sample_q;
  logic signed [5:0] taper_high;
  logic signed [4:0] taper_low;
  logic              product_valid;
  logic signed [13:0] i_high;
  logic signed [12:0] i_low;
  logic signed [13:0] q_high;
  logic signed [12:0] q_low;
  logic signed [16:0] tapered_re;
  logic signed [16:0] tapered_im;

  // Clock gate
  // The gate stays open during reset, because a simulation that starts with the
  // reset already low sees no reset edge and must reset at a clock edge instead.
  assign enable = !rst_n | smp_valid | sweep_active | readback_active | request1_valid | request2_valid | product_valid | point_valid;

  trk_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Sample position in the block
  assign sample_index = smp_first ? 5'd0 : sample_count;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
    end else if (smp_valid) begin
      sample_count <= sample_index + 5'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (smp_valid && !sample_index[0]) begin
      held_i <= smp_i;
      held_q <= smp_q;
    end
  end

  // Stored half and block context
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stored_valid <= '0;
    end else if (smp_valid && smp_last) begin
      stored_valid[smp_signal] <= !smp_ctx.flagged;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      frame_ctx <= '0;
    end else if (smp_valid && smp_last) begin
      frame_ctx <= smp_ctx;
    end
  end

  // New half read-back
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      readback_active <= 1'b0;
      readback_count <= '0;
      readback_signal <= '0;
    end else if (smp_valid && smp_last) begin
      readback_active <= 1'b1;
      readback_count <= '0;
      readback_signal <= smp_signal;
    end else if (readback_active) begin
      readback_active <= readback_count != 5'd31;
      readback_count <= readback_count + 5'd1;
    end
  end

  // The input unit needs three cycles from win_idle to the next sample here
  // (ready flop, port register, sample register), so idle is raised three
  // cycles before the last read-back request and the next block still lands
  // after it.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      win_idle <= 1'b1;
    end else if (smp_valid) begin
      win_idle <= 1'b0;
    end else if (readback_active && readback_count == 5'd28) begin
      win_idle <= 1'b1;
    end
  end

  // Point requests
  assign request_valid = smp_valid | readback_active;
  assign request_index = readback_active ? {1'b1, readback_count} : {1'b0, sample_index};
  assign request_zero = !readback_active && !stored_valid[smp_signal];
  assign read_enable = request_valid & !request_index[0];
  assign read_addr = readback_active ? {readback_signal, readback_count[4:1]} : {smp_signal, sample_index[4:1]};

  // New samples and the sweep
  assign write_enable = sweep_active | (smp_valid & sample_index[0]);
  assign write_addr = sweep_active ? sweep_addr[7:0] : {smp_signal, sample_index[4:1]};
  assign write_data = sweep_active ? 32'd0 : {smp_i, smp_q, held_i, held_q};

  trk_sram256 u_ram (
    .clk_a   (gclk),
    .en_a    (write_enable),
    .we_a    (1'b1),
    .mask_a  (4'hF),
    .addr_a  (write_addr),
    .wdata_a (write_data),
    .rdata_a (),
    .clk_b   (gclk),
    .en_b    (read_enable),
    .addr_b  (read_addr),
    .rdata_b (read_data),
    .scan_en (scan_en)
  );

  // Wait for the read data
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      request1_valid <= 1'b0;
      request2_valid <= 1'b0;
    end else begin
      request1_valid <= request_valid;
      request2_valid <= request1_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (request_valid) begin
      request1_index <= request_index;
      request1_zero <= request_zero;
    end
  end

  // Taper, symmetric about the window centre
  assign taper_index = request1_index[5] ? ~request1_index[4:0] : request1_index[4:0];

  always_comb begin
    taper = '0;
    case (taper_index)
      5'd0: taper = 9'd0;
      5'd1: taper = 9'd1;
      5'd2: taper = 9'd4;
      5'd3: taper = 9'd7;
      5'd4: taper = 9'd12;
      5'd5: taper = 9'd18;
      5'd6: taper = 9'd25;
      5'd7: taper = 9'd33;
      5'd8: taper = 9'd42;
      5'd9: taper = 9'd52;
      5'd10: taper = 9'd62;
      5'd11: taper = 9'd73;
      5'd12: taper = 9'd85;
      5'd13: taper = 9'd97;
      5'd14: taper = 9'd109;
      5'd15: taper = 9'd122;
      5'd16: taper = 9'd134;
      5'd17: taper = 9'd147;
      5'd18: taper = 9'd159;
      5'd19: taper = 9'd171;
      5'd20: taper = 9'd183;
      5'd21: taper = 9'd194;
      5'd22: taper = 9'd204;
      5'd23: taper = 9'd214;
      5'd24: taper = 9'd223;
      5'd25: taper = 9'd231;
      5'd26: taper = 9'd238;
      5'd27: taper = 9'd244;
      5'd28: taper = 9'd249;
      5'd29: taper = 9'd252;
      5'd30: taper = 9'd255;
      5'd31: taper = 9'd256;
    endcase
  end

  always_ff @(posedge gclk) begin
    if (request1_valid) begin
      request2_odd <= request1_index[0];
      request2_zero <= request1_zero;
      request2_taper <= taper;
    end
  end

  // Taper multiply, first stage
  assign sample_word = request2_odd ? read_data[31:16] : read_data[15:0];
  assign sample_i = request2_zero ? 8'sd0 : sample_word[15:8];
  assign sample_q = request2_zero ? 8'sd0 : sample_word[7:0];
  assign taper_high = {1'b0, request2_taper[8:4]};
  assign taper_low = {1'b0, request2_taper[3:0]};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= request2_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (request2_valid) begin
      i_high <= sample_i * taper_high;
      i_low <= sample_i * taper_low;
      q_high <= sample_q * taper_high;
      q_low <= sample_q * taper_low;
    end
  end

  // Taper multiply, second stage
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      point_valid <= 1'b0;
    end else begin
      point_valid <= product_valid;
    end
  end

  assign tapered_re = (i_high <<< 4) + i_low;
  assign tapered_im = (q_high <<< 4) + q_low;

  // The tapered point fits 16 bits because the taper peaks at 256 and a sample at -128.
  always_ff @(posedge gclk) begin
    if (product_valid) begin
      point_re <= tapered_re[15:0];
      point_im <= tapered_im[15:0];
    end
  end

  // Each RAM port serves one request a cycle.
  assert property (@(posedge gclk) disable iff (!rst_n) !(smp_valid && readback_active))
    else $error("window RAM port 1: sample arrived during the read-back");

  assert property (@(posedge gclk) disable iff (!rst_n) !(smp_valid && sweep_active))
    else $error("window RAM port 0: sample arrived during the sweep");

endmodule
