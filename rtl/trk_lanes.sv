// Tracker lanes with the track carrier RAM.
// At a block's first sample we read both carrier words of every slot on port 1
// while the samples wait in a delay line, so each lane has its starting phase
// and frequency when sample 0 reaches it. After the last sample the lanes'
// results go to the association and the output unit, and port 0 writes them
// back, slot by slot, unless the block is flagged or the association has
// moved the slot to a new generation since the first sample.
module trk_lanes
  import trk_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // RAM clearing sweep
  input  logic                        sweep_active,
  input  logic [8:0]                  sweep_addr,

  // sample stream
  input  logic                        smp_valid,
  input  logic [7:0]                  smp_i,
  input  logic [7:0]                  smp_q,
  input  logic [3:0]                  smp_signal,
  input  logic                        smp_first,
  input  logic                        smp_last,
  input  block_ctx_t                  smp_ctx,

  // generations and birth bins kept by the association
  input  logic [16*LANES*3-1:0]       gen_table,
  input  logic [16*LANES*6-1:0]       birth_table,
  input  logic [LANES-1:0]            slot_change,
  input  logic [3:0]                  slot_change_signal,

  // track reads on port 1
  input  logic                        carrier_rd_request,
  input  logic [7:0]                  carrier_rd_addr,
  output logic                        carrier_rd_grant,
  output logic [31:0]                 carrier_rd_data,

  // lane results, one pulse per block
  output logic                        lane_valid,
  output logic [3:0]                  lane_signal,
  output logic [LANES-1:0][5:0]       lane_bin,
  output logic [LANES-1:0][2:0]       lane_gen,
  output logic [2*LANES-1:0][31:0]    lane_words
);

  localparam int DELAY    = 2 * LANES + 3;
  localparam int READS    = 2 * LANES;
  localparam int INDEX_W  = (READS > 8) ? 4 : 3;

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
  logic                  unit_clk;
  logic                  unit_enable;
  logic [DELAY-1:0]      delay_valid;
  logic                  read_active;
  logic                  tag_valid_1;
  logic                  tag_valid_2;
  logic                  write_active;
  logic [LANES-1:0]      result_valid;

  assign unit_enable = wake | smp_valid | (|delay_valid) | read_active | tag_valid_1 | tag_valid_2 | write_active | (|result_valid);

  trk_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (unit_enable),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  // generation lookup
  logic [LANES-1:0][2:0] first_gen;
  logic [LANES-1:0][5:0] first_birth_bin;
  logic [LANES-1:0][2:0] current_gen;

  block_ctx_t            block_ctx;

  always_comb begin
    for (int r = 0; r < LANES; r++) begin
      first_gen[r]       = gen_table[(smp_signal * LANES + r) * 3 +: 3];
      first_birth_bin[r] = birth_table[(smp_signal * LANES + r) * 6 +: 6];
      current_gen[r]     = gen_table[(block_ctx.signal * LANES + r) * 3 +: 3];
    end
  end

  // snapshot at the first sample
  logic [3:0]            read_signal;
  logic [LANES-1:0][2:0] snapshot_gen;
  logic [LANES-1:0][5:0] snapshot_birth_bin;
  logic [LANES-1:0]      snapshot_current;
  logic [15:0][LANES-1:0] carrier_current;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_signal        <= '0;
      snapshot_gen       <= '0;
      snapshot_birth_bin <= '0;
      snapshot_current   <= '0;
      block_ctx          <= '0;
    end else begin
      if (smp_valid && smp_first) begin
        read_signal        <= smp_signal;
        snapshot_gen       <= first_gen;
        snapshot_birth_bin <= first_birth_bin;
        snapshot_current   <= carrier_current[smp_signal];
      end
      if (smp_valid && smp_last) begin
        block_ctx <= smp_ctx;
      end
    end
  end

  // carrier reads, two words per slot
  logic [INDEX_W-1:0] read_index;
  logic [INDEX_W-1:0] tag_index_1;
  logic [INDEX_W-1:0] tag_index_2;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_index  <= '0;
      tag_valid_1 <= 1'b0;
      tag_valid_2 <= 1'b0;
      tag_index_1 <= '0;
      tag_index_2 <= '0;
    end else begin
      if (smp_valid && smp_first) begin
        read_active <= 1'b1;
        read_index  <= '0;
      end else if (read_active) begin
        read_index <= read_index + INDEX_W'(1);
        if (read_index == INDEX_W'(READS - 1)) begin
          read_active <= 1'b0;
        end
      end
      tag_valid_1 <= read_active;
      tag_index_1 <= read_index;
      tag_valid_2 <= tag_valid_1;
      tag_index_2 <= tag_index_1;
    end
  end

  // port 1: the lanes first, track reads otherwise
  logic        port1_en;
  logic [7:0]  port1_addr;
  logic [31:0] port1_data;

  assign carrier_rd_grant = carrier_rd_request & ~read_active;
  assign port1_en         = read_active | carrier_rd_request;
  assign port1_addr       = read_active ? {read_signal, 3'(read_index >> 1), read_index[0]} : carrier_rd_addr;
  assign carrier_rd_data  = port1_data;

  // delay line
  logic [DELAY-1:0]       delay_first;
  logic [DELAY-1:0]       delay_last;
  logic [DELAY-1:0][7:0]  delay_i;
  logic [DELAY-1:0][7:0]  delay_q;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
      delay_first <= '0;
      delay_last  <= '0;
      delay_i     <= '0;
      delay_q     <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY-2:0], smp_valid};
      delay_first <= {delay_first[DELAY-2:0], smp_first};
      delay_last  <= {delay_last[DELAY-2:0], smp_last};
      delay_i     <= {delay_i[DELAY-2:0], smp_i};
      delay_q     <= {delay_q[DELAY-2:0], smp_q};
    end
  end

  // lanes
  logic [LANES-1:0][15:0] result_i;
  logic [LANES-1:0][15:0] result_q;
  logic [LANES-1:0][15:0] result_phase;
  logic [LANES-1:0][15:0] result_freq;
  logic [LANES-1:0][15:0] result_error;
  logic [LANES-1:0][2:0]  result_gen;
  logic [LANES-1:0][5:0]  result_bin;

  for (genvar r = 0; r < LANES; r++) begin : g_lane
    trk_lane u_lane (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .load_word0         (tag_valid_2 && (tag_index_2 == INDEX_W'(2 * r))),
      .load_word1         (tag_valid_2 && (tag_index_2 == INDEX_W'(2 * r + 1))),
      .carrier_word       (port1_data),
      .snapshot_gen       (snapshot_gen[r]),
      .snapshot_birth_bin (snapshot_birth_bin[r]),
      .snapshot_current   (snapshot_current[r]),
      .in_valid           (delay_valid[DELAY-1]),
      .in_first           (delay_first[DELAY-1]),
      .in_last            (delay_last[DELAY-1]),
      .in_i               (delay_i[DELAY-1]),
      .in_q               (delay_q[DELAY-1]),
      .phase_shift        (block_ctx.phase_shift),
      .freq_shift         (block_ctx.freq_shift),
      .out_valid          (result_valid[r]),
      .out_i              (result_i[r]),
      .out_q              (result_q[r]),
      .out_phase          (result_phase[r]),
      .out_freq           (result_freq[r]),
      .out_error          (result_error[r]),
      .out_gen            (result_gen[r]),
      .out_bin            (result_bin[r])
    );
  end

  // results
  assign lane_valid  = result_valid[0];
  assign lane_signal = block_ctx.signal;

  always_comb begin
    for (int r = 0; r < LANES; r++) begin
      lane_bin[r]           = result_bin[r];
      lane_gen[r]           = result_gen[r];
      lane_words[2 * r]     = {result_i[r], result_q[r]};
      lane_words[2 * r + 1] = {result_phase[r], result_freq[r]};
    end
  end

  // write-back, word 0 and word 1 of each slot in turn
  logic [INDEX_W-1:0] write_index;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      write_index  <= '0;
    end else if (lane_valid) begin
      write_active <= 1'b1;
      write_index  <= '0;
    end else if (write_active) begin
      write_index <= write_index + INDEX_W'(1);
      if (write_index == INDEX_W'(READS - 1)) begin
        write_active <= 1'b0;
      end
    end
  end

  logic [2:0]  write_slot;
  logic        write_allowed;
  logic [31:0] write_word;

  assign write_slot    = 3'(write_index >> 1);
  assign write_allowed = write_active & ~block_ctx.flagged & (current_gen[write_slot] == result_gen[write_slot]);
  assign write_word    = write_index[0] ? {13'b0, result_gen[write_slot], result_error[write_slot]}
                                        : {result_phase[write_slot], result_freq[write_slot]};

  // Carrier words kept current: a slot's bit is set when its word 1 is written
  // back and cleared when the association ends the slot's track or gives it a
  // new one. The 3-bit generation alone can come round to the carrier word's
  // again after eight changes with every write-back dropped.
  logic                   current_clk;
  logic                   current_set;

  assign current_set = write_allowed & write_index[0];

  trk_clock_gate u_current_gate (
    .clk     (clk),
    .enable  (wake | current_set | (|slot_change)),
    .scan_en (scan_en),
    .gclk    (current_clk)
  );

  always_ff @(posedge current_clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_current <= '1;
    end else begin
      if (current_set) begin
        carrier_current[block_ctx.signal][write_slot] <= 1'b1;
      end
      for (int r = 0; r < LANES; r++) begin
        if (slot_change[r]) begin
          carrier_current[slot_change_signal][r] <= 1'b0;
        end
      end
    end
  end

  // port 0: sweep or write-back
  logic        port0_en;
  logic [7:0]  port0_addr;
  logic [31:0] port0_data;

  assign port0_en   = sweep_active | write_allowed;
  assign port0_addr = sweep_active ? sweep_addr[7:0] : {block_ctx.signal, write_slot, write_index[0]};
  assign port0_data = sweep_active ? 32'b0 : write_word;

  trk_sram256 u_ram (
    .clk_a   (clk),
    .en_a    (port0_en),
    .we_a    (port0_en),
    .mask_a  (4'hF),
    .addr_a  (port0_addr),
    .wdata_a (port0_data),
    .rdata_a (),
    .clk_b   (clk),
    .en_b    (port1_en),
    .addr_b  (port1_addr),
    .rdata_b (port1_data),
    .scan_en (scan_en)
  );

  // The macro gives no defined read of a word written in the same cycle.
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(port0_en && port1_en && (port0_addr == port1_addr)))
    else $error("carrier RAM word read and written in one cycle");

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(write_active && sweep_active))
    else $error("lane write-back during the RAM sweep");

  // The carrier bits taken at a first sample count every earlier write-back.
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(smp_valid && smp_first && (write_active || lane_valid)))
    else $error("first sample of a block while a write-back is still due");

endmodule
