// One tracker lane: NCO, counter-rotation, integration and carrier loop update.
// The lane takes its slot's carrier words before the block's first sample
// reaches it, rotates each sample by exp(-j theta) from a 64-entry table,
// sums the block and then updates phase and frequency from the integrated Q.
module trk_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // slot state, loaded once per block
  input  logic               load_word0,
  input  logic               load_word1,
  input  logic [31:0]        carrier_word,
  input  logic [2:0]         snapshot_gen,
  input  logic [5:0]         snapshot_birth_bin,
  input  logic               snapshot_current,

  // samples from the delay line
  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_last,
  input  logic signed [7:0]  in_i,
  input  logic signed [7:0]  in_q,
  input  logic [3:0]         phase_shift,
  input  logic [3:0]         freq_shift,

  // result, pulsed by out_valid and held until the next block
  output logic               out_valid,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q,
  output logic [15:0]        out_phase,
  output logic [15:0]        out_freq,
  output logic [15:0]        out_error,
  output logic [2:0]         out_gen,
  output logic [5:0]         out_bin
);

  // The gate stays open while the unit is held in reset, so the gated flops
  // also see a clock edge during reset in simulation without a reset edge.
  logic wake;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wake <= 1'b1;
    end else begin
      wake <= 1'b0;
    end
  end

  // clock gate
  logic lane_clk;
  logic lane_enable;
  logic valid_a;
  logic valid_b;
  logic valid_c;
  logic last_a;
  logic last_b;
  logic last_c;
  logic last_d;

  assign lane_enable = wake | load_word0 | load_word1 | in_valid | valid_a | valid_b | valid_c | last_d | out_valid;

  trk_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (lane_enable),
    .scan_en (scan_en),
    .gclk    (lane_clk)
  );

  // starting point
  logic [15:0] start_phase;
  logic [15:0] freq;
  logic [31:0] word0;
  logic [2:0]  gen;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      word0       <= '0;
      start_phase <= '0;
      freq        <= '0;
      gen         <= '0;
    end else begin
      if (load_word0) begin
        word0 <= carrier_word;
      end
      // A slot changed since the lanes last wrote it has been reborn, so the
      // loop restarts at the birth bin.
      if (load_word1) begin
        gen <= snapshot_gen;
        if (snapshot_current && (carrier_word[18:16] == snapshot_gen)) begin
          start_phase <= word0[31:16];
          freq        <= word0[15:0];
        end else begin
          start_phase <= '0;
          freq        <= {snapshot_birth_bin, 10'b0};
        end
      end
    end
  end

  // NCO and rotation table
  logic [15:0] theta;
  logic [15:0] theta_now;
  logic [5:0]  table_index;
  logic signed [7:0] cos_value;
  logic signed [7:0] sin_value;

  assign theta_now   = in_first ? start_phase : theta;
  assign table_index = theta_now[15:10] + {5'b0, theta_now[9]};

  trk_lane_table u_table (
    .index     (table_index),
    .cos_value (cos_value),
    .sin_value (sin_value)
  );

  // stage a: sample and table values
  logic signed [7:0] x_i_a;
  logic signed [7:0] x_q_a;
  logic signed [7:0] cos_a;
  logic signed [7:0] sin_a;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      theta   <= '0;
      valid_a <= 1'b0;
      last_a  <= 1'b0;
      x_i_a   <= '0;
      x_q_a   <= '0;
      cos_a   <= '0;
      sin_a   <= '0;
    end else begin
      valid_a <= in_valid;
      last_a  <= in_valid & in_last;
      if (in_valid) begin
        theta <= theta_now + freq;
        x_i_a <= in_i;
        x_q_a <= in_q;
        cos_a <= cos_value;
        sin_a <= sin_value;
      end
    end
  end

  // stage b: partial products, split on the table value's nibbles
  logic signed [4:0] cos_low;
  logic signed [4:0] sin_low;
  logic signed [3:0] cos_high;
  logic signed [3:0] sin_high;

  assign cos_low  = {1'b0, cos_a[3:0]};
  assign sin_low  = {1'b0, sin_a[3:0]};
  assign cos_high = cos_a[7:4];
  assign sin_high = sin_a[7:4];

  logic signed [12:0] i_cos_low;
  logic signed [11:0] i_cos_high;
  logic signed [12:0] q_sin_low;
  logic signed [11:0] q_sin_high;
  logic signed [12:0] q_cos_low;
  logic signed [11:0] q_cos_high;
  logic signed [12:0] i_sin_low;
  logic signed [11:0] i_sin_high;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_b    <= 1'b0;
      last_b     <= 1'b0;
      i_cos_low  <= '0;
      i_cos_high <= '0;
      q_sin_low  <= '0;
      q_sin_high <= '0;
      q_cos_low  <= '0;
      q_cos_high <= '0;
      i_sin_low  <= '0;
      i_sin_high <= '0;
    end else begin
      valid_b <= valid_a;
      last_b  <= last_a;
      if (valid_a) begin
        i_cos_low  <= x_i_a * cos_low;
        i_cos_high <= x_i_a * cos_high;
        q_sin_low  <= x_q_a * sin_low;
        q_sin_high <= x_q_a * sin_high;
        q_cos_low  <= x_q_a * cos_low;
        q_cos_high <= x_q_a * cos_high;
        i_sin_low  <= x_i_a * sin_low;
        i_sin_high <= x_i_a * sin_high;
      end
    end
  end

  // stage c: rotated sample
  logic signed [16:0] y_i;
  logic signed [16:0] y_q;
  logic signed [16:0] y_i_next;
  logic signed [16:0] y_q_next;

  assign y_i_next = (17'(i_cos_high) <<< 4) + 17'(i_cos_low) + (17'(q_sin_high) <<< 4) + 17'(q_sin_low);
  assign y_q_next = (17'(q_cos_high) <<< 4) + 17'(q_cos_low) - (17'(i_sin_high) <<< 4) - 17'(i_sin_low);

  logic first_b;
  logic first_c;
  logic first_a;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_c <= 1'b0;
      last_c  <= 1'b0;
      first_c <= 1'b0;
      y_i     <= '0;
      y_q     <= '0;
    end else begin
      valid_c <= valid_b;
      last_c  <= last_b;
      first_c <= first_b;
      if (valid_b) begin
        y_i <= y_i_next;
        y_q <= y_q_next;
      end
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_a <= 1'b0;
      first_b <= 1'b0;
    end else begin
      first_a <= in_valid & in_first;
      first_b <= first_a;
    end
  end

  // stage d: integration
  logic signed [20:0] sum_i;
  logic signed [20:0] sum_q;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i  <= '0;
      sum_q  <= '0;
      last_d <= 1'b0;
    end else begin
      last_d <= last_c;
      if (valid_c) begin
        sum_i <= (first_c ? 21'sd0 : sum_i) + 21'(y_i);
        sum_q <= (first_c ? 21'sd0 : sum_q) + 21'(y_q);
      end
    end
  end

  // stage e: loop update; theta holds phi + 32 f after the last sample
  logic signed [15:0] error;
  logic signed [15:0] phase_step;
  logic signed [15:0] freq_step;

  assign error      = sum_q[20:5];
  assign phase_step = error >>> phase_shift;
  assign freq_step  = error >>> freq_shift;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_i     <= '0;
      out_q     <= '0;
      out_phase <= '0;
      out_freq  <= '0;
      out_error <= '0;
      out_gen   <= '0;
    end else begin
      out_valid <= last_d;
      if (last_d) begin
        out_i     <= sum_i[20:5];
        out_q     <= error;
        out_phase <= theta + phase_step;
        out_freq  <= freq + freq_step;
        out_error <= error;
        out_gen   <= gen;
      end
    end
  end

  assign out_bin = out_freq[15:10] + {5'b0, out_freq[9]};

endmodule
