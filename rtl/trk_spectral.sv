// Spectral unit: bin power, leaky sum per signal and bin, peaks and their ranking
//
// Bins arrive in bit-reversed order, all even bins first. The even RAM does its
// read-modify-write in the first half of the frame and the odd RAM in the second,
// while the even RAM returns both neighbours of each odd bin (the lower on port 1
// with the odd bin's own read, the upper on port 0 two cycles later). Odd bins are
// decided at once and even bins at their second odd neighbour, and every peak goes
// straight into a sorted list of LANES entries.
module trk_spectral
  import trk_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        sweep_active,
  input  logic [8:0]                  sweep_addr,
  input  logic                        bin_valid,
  input  logic signed [23:0]          bin_re,
  input  logic signed [23:0]          bin_im,
  input  block_ctx_t                  frame_ctx,
  output logic                        pk_valid,
  output block_ctx_t                  pk_ctx,
  output logic [2:0]                  pk_count,
  output logic [LANES-1:0][5:0]       pk_bin,
  output logic [LANES-1:0][31:0]      pk_power
);

  // Ranking key: {found, sum, 63 - bin}, so a larger sum wins and a lower bin breaks a tie
  typedef logic [38:0] key_t;
  typedef key_t [LANES-1:0] list_t;

  logic               gclk;
  logic               enable;
  logic [5:0]         bin_count;
  logic               frame_tag;
  block_ctx_t         context_bank [2];
  block_ctx_t         context0;
  logic [5:0]         bin0;
  logic               access0;
  logic signed [16:0] scaled_re;
  logic signed [16:0] scaled_im;
  logic signed [8:0]  scaled_re_low;
  logic signed [8:0]  scaled_re_high;
  logic signed [8:0]  scaled_im_low;
  logic signed [8:0]  scaled_im_high;
  logic               valid1;
  logic [5:0]         count1;
  logic               tag1;
  logic               access1;
  logic signed [25:0] re_low1;
  logic signed [25:0] re_high1;
  logic signed [25:0] im_low1;
  logic signed [25:0] im_high1;
  logic signed [33:0] power_sum1;
  logic               valid2;
  logic [5:0]         count2;
  logic               tag2;
  logic               access2;
  logic [31:0]        power2;
  block_ctx_t         context2;
  logic [5:0]         bin2;
  logic               odd2;
  logic [31:0]        stored2;
  logic [31:0]        sum2;
  logic [8:0]         own_addr;
  logic [8:0]         upper_addr;
  logic               even_read;
  logic               odd_read;
  logic               even_write;
  logic               odd_write;
  logic               upper_read;
  logic [31:0]        even_port0_data;
  logic [31:0]        even_port1_data;
  logic [31:0]        odd_port1_data;
  logic               valid3;
  logic [5:0]         count3;
  logic               tag3;
  logic               access3;
  logic [31:0]        sum3;
  logic [31:0]        lower3;
  logic               valid4;
  logic [5:0]         count4;
  logic               tag4;
  logic               access4;
  logic [31:0]        sum4;
  logic [31:0]        lower4;
  logic [31:0]        upper4;
  logic [31:0]        threshold4;
  logic [5:0]         bin4;
  logic [4:0]         lower_flag;
  logic [4:0]         upper_flag;
  logic               decide4;
  logic               late4;
  logic [31:0]        beats_first;
  logic               odd_peak;
  logic               lower_peak;
  logic               upper_peak;
  key_t               candidate_a;
  key_t               candidate_b;
  logic               valid5;
  logic               first5;
  logic               last5;
  logic               tag5;
  key_t               candidate_a5;
  key_t               candidate_b5;
  list_t              ranked;
  list_t              base_list;
  list_t              after_a;
  list_t              after_b;

  function automatic logic [5:0] bit_reverse(input logic [5:0] value);
    for (int i = 0; i < 6; i++) begin
      bit_reverse[i] = value[5-i];
    end
  endfunction

  function automatic list_t insert(input list_t list, input key_t candidate);
    logic [LANES-1:0] wins;
    logic [LANES-1:0] wins_before;
    list_t            shifted;
    for (int i = 0; i < LANES; i++) begin
      wins[i] = candidate > list[i];
    end
    wins_before = {wins[LANES-2:0], 1'b0};
    shifted = {list[LANES-2:0], candidate};
    for (int i = 0; i < LANES; i++) begin
      insert[i] = wins[i] ? (wins_before[i] ? shifted[i] : candidate) : list[i];
    end
  endfunction

  // Clock gate
  // The gate stays open during reset, because a simulation that starts with the
  // reset already low sees no reset edge and must reset at a clock edge instead.
  assign enable = !rst_n | bin_valid | sweep_active | valid1 | valid2 | valid3 | valid4 | valid5 | pk_valid;

  trk_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Frame position and context
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bin_count <= '0;
      frame_tag <= 1'b0;
    end else if (bin_valid) begin
      bin_count <= bin_count + 6'd1;
      frame_tag <= frame_tag ^ (bin_count == 6'd63);
    end
  end

  // Two frames overlap in the pipeline, so their contexts are kept in turn.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      context_bank[0] <= '0;
      context_bank[1] <= '0;
    end else if (bin_valid && bin_count == 6'd0) begin
      context_bank[frame_tag] <= frame_ctx;
    end
  end

  assign context0 = (bin_count == 6'd0) ? frame_ctx : context_bank[frame_tag];
  assign bin0 = bit_reverse(bin_count);
  assign access0 = bin_valid & !context0.flagged;

  // Own sum and lower neighbour reads
  assign own_addr = {context0.signal, bin0[5:1]};
  assign even_read = access0;
  assign odd_read = access0 & bin_count[5];

  // Power, first stage
  assign scaled_re = bin_re[23:7];
  assign scaled_im = bin_im[23:7];
  assign scaled_re_low = {1'b0, scaled_re[7:0]};
  assign scaled_re_high = scaled_re[16:8];
  assign scaled_im_low = {1'b0, scaled_im[7:0]};
  assign scaled_im_high = scaled_im[16:8];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= bin_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (bin_valid) begin
      count1 <= bin_count;
      tag1 <= frame_tag;
      access1 <= access0;
      re_low1 <= scaled_re * scaled_re_low;
      re_high1 <= scaled_re * scaled_re_high;
      im_low1 <= scaled_im * scaled_im_low;
      im_high1 <= scaled_im * scaled_im_high;
    end
  end

  // Power, second stage
  assign power_sum1 = ((re_high1 + im_high1) <<< 8) + re_low1 + im_low1;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge gclk) begin
    if (valid1) begin
      count2 <= count1;
      tag2 <= tag1;
      access2 <= access1;
      power2 <= power_sum1[31:0];
    end
  end

  // Leaky sum, written back in the cycle its read data arrives
  assign context2 = context_bank[tag2];
  assign bin2 = bit_reverse(count2);
  assign odd2 = count2[5];
  assign stored2 = odd2 ? odd_port1_data : even_port1_data;
  assign sum2 = stored2 - (stored2 >> context2.leak_shift) + (power2 >> context2.leak_shift);

  assign even_write = valid2 & access2 & !odd2;
  assign odd_write = valid2 & access2 & odd2;
  assign upper_read = valid2 & access2 & odd2;
  assign upper_addr = {context2.signal, bin2[5:1] + 4'd1};

  trk_sram512 u_ram_even (
    .clk_a   (gclk),
    .en_a    (sweep_active | even_write | upper_read),
    .we_a    (sweep_active | even_write),
    .mask_a  (4'hF),
    .addr_a  (sweep_active ? sweep_addr : (odd2 ? upper_addr : {context2.signal, bin2[5:1]})),
    .wdata_a (sweep_active ? 32'd0 : sum2),
    .rdata_a (even_port0_data),
    .clk_b   (gclk),
    .en_b    (even_read),
    .addr_b  (own_addr),
    .rdata_b (even_port1_data),
    .scan_en (scan_en)
  );

  trk_sram512 u_ram_odd (
    .clk_a   (gclk),
    .en_a    (sweep_active | odd_write),
    .we_a    (1'b1),
    .mask_a  (4'hF),
    .addr_a  (sweep_active ? sweep_addr : {context2.signal, bin2[5:1]}),
    .wdata_a (sweep_active ? 32'd0 : sum2),
    .rdata_a (),
    .clk_b   (gclk),
    .en_b    (odd_read),
    .addr_b  (own_addr),
    .rdata_b (odd_port1_data),
    .scan_en (scan_en)
  );

  // Wait for the upper neighbour
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
      valid4 <= 1'b0;
    end else begin
      valid3 <= valid2;
      valid4 <= valid3;
    end
  end

  always_ff @(posedge gclk) begin
    if (valid2) begin
      count3 <= count2;
      tag3 <= tag2;
      access3 <= access2;
      sum3 <= sum2;
      lower3 <= even_port1_data;
    end
  end

  always_ff @(posedge gclk) begin
    if (valid3) begin
      count4 <= count3;
      tag4 <= tag3;
      access4 <= access3;
      sum4 <= sum3;
      lower4 <= lower3;
    end
  end

  // Peak decisions at each odd bin
  assign upper4 = even_port0_data;
  assign threshold4 = {6'd0, context_bank[tag4].peak_threshold, 10'd0};
  assign bin4 = bit_reverse(count4);
  assign lower_flag = bin4[5:1];
  assign upper_flag = bin4[5:1] + 5'd1;
  assign decide4 = valid4 & access4 & count4[5];

  // Odd bins 1 mod 4 come first, and each one notes for both even neighbours
  // whether that neighbour beat it. Odd bins 3 mod 4 then complete the even decisions.
  assign late4 = count4[4];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      beats_first <= '0;
    end else if (decide4 && !late4) begin
      beats_first[lower_flag] <= lower4 > sum4;
      beats_first[upper_flag] <= upper4 > sum4;
    end
  end

  assign odd_peak = decide4 & (sum4 > lower4) & (sum4 > upper4) & (sum4 >= threshold4);
  assign lower_peak = decide4 & late4 & (lower4 > sum4) & beats_first[lower_flag] & (lower4 >= threshold4);
  assign upper_peak = decide4 & late4 & (upper4 > sum4) & beats_first[upper_flag] & (upper4 >= threshold4);

  // A peaking odd bin rules out both neighbours, so at most two peaks a cycle.
  always_comb begin
    candidate_a = '0;
    candidate_b = '0;
    if (odd_peak) begin
      candidate_a = {1'b1, sum4, ~bin4};
    end else if (lower_peak) begin
      candidate_a = {1'b1, lower4, ~{lower_flag, 1'b0}};
    end
    if (upper_peak) begin
      candidate_b = {1'b1, upper4, ~{upper_flag, 1'b0}};
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid5 <= 1'b0;
    end else begin
      valid5 <= valid4 & count4[5];
    end
  end

  always_ff @(posedge gclk) begin
    if (valid4) begin
      first5 <= count4 == 6'd32;
      last5 <= count4 == 6'd63;
      tag5 <= tag4;
      candidate_a5 <= candidate_a;
      candidate_b5 <= candidate_b;
    end
  end

  // Ranking, restarted at the first odd bin of each frame
  assign base_list = first5 ? '0 : ranked;
  assign after_a = insert(base_list, candidate_a5);
  assign after_b = insert(after_a, candidate_b5);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ranked <= '0;
    end else if (valid5) begin
      ranked <= after_b;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pk_valid <= 1'b0;
      pk_ctx <= '0;
    end else begin
      pk_valid <= valid5 & last5;
      if (valid5 && last5) begin
        pk_ctx <= context_bank[tag5];
      end
    end
  end

  // Result, held until the next frame's ranking starts
  always_comb begin
    pk_count = '0;
    for (int i = 0; i < LANES; i++) begin
      pk_count = pk_count + 3'(ranked[i][38]);
      pk_bin[i] = ranked[i][38] ? ~ranked[i][5:0] : 6'd0;
      pk_power[i] = ranked[i][37:6];
    end
  end

  // Each RAM port serves one access a cycle.
  assert property (@(posedge gclk) disable iff (!rst_n) $onehot0({sweep_active, even_write, upper_read}))
    else $error("even spectral RAM port 0 used twice in one cycle");

  assert property (@(posedge gclk) disable iff (!rst_n) $onehot0({sweep_active, odd_write}))
    else $error("odd spectral RAM port 0 used twice in one cycle");

  assert property (@(posedge gclk) disable iff (!rst_n) $onehot0({sweep_active, even_read}))
    else $error("spectral RAM port 1 used during the sweep");

endmodule
