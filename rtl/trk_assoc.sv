// Association of ranked peaks with the track slots of a signal.
// While the window is still in the FFT we read the signal's status words and
// fix each slot's bin from the lane results. When the peaks arrive, the
// distances, the gate and the pairwise order of the slots are computed in one
// stage, so the match itself is a mask and a priority select, one peak per
// cycle. Deaths and merges, then births and ranks, take a stage each, and the
// new status words go back to the RAM one word per cycle on port 0.
module trk_assoc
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

  // lane results
  input  logic                        lane_valid,
  input  logic [3:0]                  lane_signal,
  input  logic [LANES-1:0][5:0]       lane_bin,
  input  logic [LANES-1:0][2:0]       lane_gen,

  // ranked peaks
  input  logic                        pk_valid,
  input  block_ctx_t                  pk_ctx,
  input  logic [2:0]                  pk_count,
  input  logic [LANES-1:0][5:0]       pk_bin,
  input  logic [LANES-1:0][31:0]      pk_power,

  // generations and birth bins
  output logic [16*LANES*3-1:0]       gen_table,
  output logic [16*LANES*6-1:0]       birth_table,
  output logic [LANES-1:0]            slot_change,
  output logic [3:0]                  slot_change_signal,

  // track reads on port 1
  input  logic                        status_rd_en,
  input  logic [7:0]                  status_rd_addr,
  output logic                        status_rd_grant,
  output logic [31:0]                 status_rd_data,

  // record
  output logic                        rec_start,
  output block_ctx_t                  rec_ctx,
  output logic [LANES-1:0][31:0]      rec_status
);

  localparam int STEP_W     = 5;
  localparam int STEP_MATCH = 1;
  localparam int STEP_DEATH = LANES + 1;
  localparam int STEP_BIRTH = LANES + 2;
  localparam int STEP_WRITE = LANES + 3;
  localparam int STEP_LAST  = 3 * LANES + 2;
  localparam int SLOT_W     = 3;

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
  logic                 unit_clk;
  logic                 unit_enable;
  logic [1:0]           queue_count;
  logic                 prefetched;
  logic                 fetch_active;
  logic                 fetch_finish;
  logic                 tag_valid_1;
  logic                 tag_valid_2;
  logic [STEP_W-1:0]    step;
  logic                 fetch_start;

  assign unit_enable = wake | lane_valid | pk_valid | rec_start | fetch_start | fetch_active | tag_valid_1 | tag_valid_2 | fetch_finish | (step != '0);

  trk_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (unit_enable),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  // lane result queue, two blocks deep
  logic [1:0][3:0]             queue_signal;
  logic [1:0][LANES-1:0][5:0]  queue_bin;
  logic [1:0][LANES-1:0][2:0]  queue_gen;
  logic                        queue_head;
  logic                        queue_tail;
  logic                        queue_pop;

  assign queue_pop = pk_valid;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_signal <= '0;
      queue_bin    <= '0;
      queue_gen    <= '0;
      queue_head   <= 1'b0;
      queue_tail   <= 1'b0;
      queue_count  <= '0;
    end else begin
      if (lane_valid) begin
        queue_signal[queue_tail] <= lane_signal;
        queue_bin[queue_tail]    <= lane_bin;
        queue_gen[queue_tail]    <= lane_gen;
        queue_tail               <= ~queue_tail;
      end
      if (queue_pop) begin
        queue_head <= ~queue_head;
      end
      queue_count <= queue_count + 2'(lane_valid) - 2'(queue_pop);
    end
  end

  // generations and birth bins per signal and slot
  logic [15:0][LANES-1:0][2:0] gen;
  logic [15:0][LANES-1:0][5:0] birth_bin;

  assign gen_table   = gen;
  assign birth_table = birth_bin;

  // status prefetch for the block at the head of the queue
  logic [3:0]             fetch_signal;
  logic [SLOT_W-1:0]      fetch_slot;
  logic [SLOT_W-1:0]      tag_slot_1;
  logic [SLOT_W-1:0]      tag_slot_2;
  logic [LANES-1:0][31:0] old_status;
  logic [LANES-1:0][5:0]  track_bin;
  logic [LANES-1:0]       replaced;
  logic [31:0]            port0_rdata;

  // The association of the previous block must have written its words back
  // before we read, because it may be the same signal.
  assign fetch_start = (queue_count != '0) & ~prefetched & ~fetch_active & ~tag_valid_1 & ~tag_valid_2 & ~fetch_finish & (step == '0) & ~pk_valid;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_signal <= '0;
      fetch_slot   <= '0;
      tag_valid_1  <= 1'b0;
      tag_valid_2  <= 1'b0;
      tag_slot_1   <= '0;
      tag_slot_2   <= '0;
      fetch_finish <= 1'b0;
      prefetched   <= 1'b0;
      old_status   <= '0;
      track_bin    <= '0;
      replaced     <= '0;
    end else begin
      if (fetch_start) begin
        fetch_active <= 1'b1;
        fetch_signal <= queue_signal[queue_head];
        fetch_slot   <= '0;
      end else if (fetch_active) begin
        fetch_slot <= fetch_slot + SLOT_W'(1);
        if (fetch_slot == SLOT_W'(LANES - 1)) begin
          fetch_active <= 1'b0;
        end
      end
      tag_valid_1  <= fetch_active;
      tag_slot_1   <= fetch_slot;
      tag_valid_2  <= tag_valid_1;
      tag_slot_2   <= tag_slot_1;
      fetch_finish <= tag_valid_2 & (tag_slot_2 == SLOT_W'(LANES - 1));
      if (tag_valid_2) begin
        old_status[tag_slot_2] <= port0_rdata;
      end

      // A lane whose snapshot is out of date tracked a slot that has since
      // been reborn, so the slot's bin is its birth bin.
      if (fetch_finish) begin
        prefetched <= 1'b1;
        for (int r = 0; r < LANES; r++) begin
          if (queue_gen[queue_head][r] == gen[fetch_signal][r]) begin
            track_bin[r] <= queue_bin[queue_head][r];
            replaced[r]  <= 1'b0;
          end else begin
            track_bin[r] <= birth_bin[fetch_signal][r];
            replaced[r]  <= 1'b1;
          end
        end
      end else if (queue_pop) begin
        prefetched <= 1'b0;
      end
    end
  end

  // old status fields
  logic [LANES-1:0]       old_active;
  logic [LANES-1:0][3:0]  old_miss;
  logic [LANES-1:0][7:0]  old_lock;
  logic [LANES-1:0][7:0]  old_age;

  always_comb begin
    for (int r = 0; r < LANES; r++) begin
      old_active[r] = old_status[r][31];
      old_miss[r]   = old_status[r][27:24];
      old_lock[r]   = old_status[r][15:8];
      old_age[r]    = old_status[r][7:0];
    end
  end

  // stage 0: distances, candidates and pairwise order
  logic [LANES-1:0][LANES-1:0][5:0] distance;
  logic [LANES-1:0][LANES-1:0]      candidate_next;
  logic [LANES-1:0][LANES-1:0][LANES-1:0] better_next;
  logic [LANES-1:0][LANES-1:0]      power_greater_next;
  logic [LANES-1:0][LANES-1:0]      power_equal_next;
  logic [LANES-1:0]                 power_nonzero_next;
  logic [LANES-1:0]                 birth_ok_next;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int r = 0; r < LANES; r++) begin
        logic [5:0] difference;
        difference     = pk_bin[i] - track_bin[r];
        distance[i][r] = difference[5] ? 6'(-difference) : difference;
      end
    end
    for (int i = 0; i < LANES; i++) begin
      for (int r = 0; r < LANES; r++) begin
        candidate_next[i][r] = (3'(i) < pk_count) & old_active[r] & (distance[i][r] <= {3'b000, pk_ctx.gate});
        for (int k = 0; k < LANES; k++) begin
          if (r < k) begin
            better_next[i][r][k] = distance[i][r] <= distance[i][k];
          end else begin
            better_next[i][r][k] = distance[i][r] < distance[i][k];
          end
        end
      end
    end
    for (int i = 0; i < LANES; i++) begin
      power_nonzero_next[i] = pk_power[i] != '0;
      birth_ok_next[i]      = (3'(i) < pk_count) & (pk_power[i] >= {6'b0, pk_ctx.birth_threshold, 10'b0});
      for (int j = 0; j < LANES; j++) begin
        power_greater_next[i][j] = pk_power[i] > pk_power[j];
        power_equal_next[i][j]   = pk_power[i] == pk_power[j];
      end
    end
  end

  logic [LANES-1:0][LANES-1:0]            candidate;
  logic [LANES-1:0][LANES-1:0][LANES-1:0] better;
  logic [LANES-1:0][LANES-1:0]            power_greater;
  logic [LANES-1:0][LANES-1:0]            power_equal;
  logic [LANES-1:0]                       power_nonzero;
  logic [LANES-1:0]                       birth_ok;
  logic [LANES-1:0][5:0]                  peak_bin;
  logic [LANES-1:0][31:0]                 peak_power;
  block_ctx_t                             ctx;
  logic                                   start;

  assign start = pk_valid & ~pk_ctx.flagged;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate     <= '0;
      better        <= '0;
      power_greater <= '0;
      power_equal   <= '0;
      power_nonzero <= '0;
      birth_ok      <= '0;
      peak_bin      <= '0;
      peak_power    <= '0;
      ctx           <= '0;
      rec_start     <= 1'b0;
    end else begin
      rec_start <= pk_valid;
      if (pk_valid) begin
        ctx <= pk_ctx;
      end
      if (start) begin
        candidate     <= candidate_next;
        better        <= better_next;
        power_greater <= power_greater_next;
        power_equal   <= power_equal_next;
        power_nonzero <= power_nonzero_next;
        birth_ok      <= birth_ok_next;
        peak_bin      <= pk_bin;
        peak_power    <= pk_power;
      end
    end
  end

  assign rec_ctx = ctx;

  // step counter
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (start) begin
      step <= STEP_W'(STEP_MATCH);
    end else if (step == STEP_W'(STEP_LAST)) begin
      step <= '0;
    end else if (step != '0) begin
      step <= step + STEP_W'(1);
    end
  end

  // match: one peak per cycle
  logic [LANES-1:0]                    claimed;
  logic [LANES-1:0][SLOT_W-1:0]        claim_peak;
  logic [LANES-1:0]                    matched;
  logic [SLOT_W-1:0]                   match_peak;
  logic [LANES-1:0]                    available;
  logic [LANES-1:0][LANES-1:0]         match_better;
  logic [LANES-1:0]                    winner;

  assign match_peak = SLOT_W'(step - STEP_W'(STEP_MATCH));

  always_comb begin
    available    = '0;
    match_better = '0;
    for (int i = 0; i < LANES; i++) begin
      if (match_peak == SLOT_W'(i)) begin
        available    = candidate[i] & ~claimed;
        match_better = better[i];
      end
    end
    for (int r = 0; r < LANES; r++) begin
      winner[r] = available[r];
      for (int k = 0; k < LANES; k++) begin
        if (k != r) begin
          winner[r] = winner[r] & (~available[k] | match_better[r][k]);
        end
      end
    end
  end

  logic matching;

  assign matching = (step >= STEP_W'(STEP_MATCH)) & (step < STEP_W'(STEP_DEATH));

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      claimed    <= '0;
      claim_peak <= '0;
      matched    <= '0;
    end else if (start) begin
      claimed <= '0;
      matched <= '0;
    end else if (matching) begin
      claimed <= claimed | winner;
      for (int r = 0; r < LANES; r++) begin
        if (match_peak == SLOT_W'(r)) begin
          matched[r] <= |winner;
        end
        if (winner[r]) begin
          claim_peak[r] <= match_peak;
        end
      end
    end
  end

  // misses, deaths and merges
  logic [LANES-1:0]        death_active;
  logic [LANES-1:0][3:0]   death_miss;
  logic [LANES-1:0][7:0]   death_lock;
  logic [LANES-1:0]        death;
  logic [LANES-1:0]        merge;
  logic [LANES-1:0]        alive;

  always_comb begin
    for (int r = 0; r < LANES; r++) begin
      death_miss[r] = old_miss[r];
      death_lock[r] = old_lock[r];
      death[r]      = 1'b0;
      if (old_active[r] && claimed[r]) begin
        death_miss[r] = '0;
        death_lock[r] = (old_lock[r] == 8'hFF) ? 8'hFF : old_lock[r] + 8'd1;
      end else if (old_active[r]) begin
        death_miss[r] = (old_miss[r] == 4'hF) ? 4'hF : old_miss[r] + 4'd1;
        death[r]      = death_miss[r] >= ctx.death_limit;
      end
    end
    death_active = old_active & ~death;
    for (int r = 0; r < LANES; r++) begin
      merge[r] = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        if (k != r) begin
          if (death_active[r] && death_active[k] && (track_bin[k] == track_bin[r])) begin
            if ((death_lock[k] > death_lock[r]) || ((death_lock[k] == death_lock[r]) && (k < r))) begin
              merge[r] = 1'b1;
            end
          end
        end
      end
    end
    alive = death_active & ~merge;
  end

  logic [LANES-1:0]        survivor;
  logic [LANES-1:0]        ended;
  logic [LANES-1:0][3:0]   survivor_miss;
  logic [LANES-1:0][7:0]   survivor_lock;
  logic [LANES-1:0][7:0]   survivor_age;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      survivor      <= '0;
      ended         <= '0;
      survivor_miss <= '0;
      survivor_lock <= '0;
      survivor_age  <= '0;
    end else if (step == STEP_W'(STEP_DEATH)) begin
      survivor      <= alive;
      ended         <= old_active & ~alive;
      survivor_miss <= death_miss;
      survivor_lock <= death_lock;
      for (int r = 0; r < LANES; r++) begin
        if (alive[r] && (old_age[r] != 8'hFF)) begin
          survivor_age[r] <= old_age[r] + 8'd1;
        end else begin
          survivor_age[r] <= old_age[r];
        end
      end
    end
  end

  // births: the n-th unmatched strong peak takes the n-th free slot
  logic [LANES-1:0]              birth_peak;
  logic [LANES-1:0][SLOT_W-1:0]  peak_order;
  logic [LANES-1:0][SLOT_W-1:0]  slot_order;
  logic [LANES-1:0]              born;
  logic [LANES-1:0][SLOT_W-1:0]  born_peak;
  logic [LANES-1:0][5:0]         born_bin;
  logic [LANES-1:0][31:0]        born_power;
  logic [LANES-1:0][31:0]        claim_power;
  logic [LANES-1:0]              final_active;

  always_comb begin
    birth_peak = birth_ok & ~matched;
    for (int i = 0; i < LANES; i++) begin
      peak_order[i] = '0;
      for (int k = 0; k < i; k++) begin
        peak_order[i] = peak_order[i] + SLOT_W'(birth_peak[k]);
      end
    end
    for (int r = 0; r < LANES; r++) begin
      slot_order[r] = '0;
      for (int k = 0; k < r; k++) begin
        slot_order[r] = slot_order[r] + SLOT_W'(!survivor[k]);
      end
    end
    for (int r = 0; r < LANES; r++) begin
      born[r]        = 1'b0;
      born_peak[r]   = '0;
      born_bin[r]    = '0;
      born_power[r]  = '0;
      claim_power[r] = '0;
      for (int i = 0; i < LANES; i++) begin
        if (!survivor[r] && birth_peak[i] && (peak_order[i] == slot_order[r])) begin
          born[r]       = 1'b1;
          born_peak[r]  = SLOT_W'(i);
          born_bin[r]   = peak_bin[i];
          born_power[r] = peak_power[i];
        end
        if (claimed[r] && (claim_peak[r] == SLOT_W'(i))) begin
          claim_power[r] = peak_power[i];
        end
      end
    end
    final_active = survivor | born;
  end

  // ranks from the order of the peaks' sums; a slot with no peak has power zero
  logic [LANES-1:0]              has_power;
  logic [LANES-1:0][SLOT_W-1:0]  power_peak;
  logic [LANES-1:0][SLOT_W-1:0]  rank;

  always_comb begin
    for (int r = 0; r < LANES; r++) begin
      has_power[r]  = born[r] | (survivor[r] & claimed[r]);
      power_peak[r] = born[r] ? born_peak[r] : claim_peak[r];
    end
    for (int r = 0; r < LANES; r++) begin
      rank[r] = '0;
      for (int k = 0; k < LANES; k++) begin
        logic greater;
        logic equal;
        logic pair_greater;
        logic pair_equal;
        logic other_nonzero;
        logic own_nonzero;
        pair_greater  = 1'b0;
        pair_equal    = 1'b0;
        other_nonzero = 1'b0;
        own_nonzero   = 1'b0;
        for (int i = 0; i < LANES; i++) begin
          if (power_peak[k] == SLOT_W'(i)) begin
            other_nonzero = power_nonzero[i];
          end
          if (power_peak[r] == SLOT_W'(i)) begin
            own_nonzero = power_nonzero[i];
          end
          for (int j = 0; j < LANES; j++) begin
            if ((power_peak[k] == SLOT_W'(i)) && (power_peak[r] == SLOT_W'(j))) begin
              pair_greater = power_greater[i][j];
              pair_equal   = power_equal[i][j];
            end
          end
        end
        if (has_power[k] && has_power[r]) begin
          greater = pair_greater;
          equal   = pair_equal;
        end else if (has_power[k]) begin
          greater = other_nonzero;
          equal   = ~other_nonzero;
        end else if (has_power[r]) begin
          greater = 1'b0;
          equal   = ~own_nonzero;
        end else begin
          greater = 1'b0;
          equal   = 1'b1;
        end
        if ((k != r) && final_active[k] && final_active[r] && (greater || (equal && (k < r)))) begin
          rank[r] = rank[r] + SLOT_W'(1);
        end
      end
    end
  end

  // new status words and generations
  logic [LANES-1:0][31:0] new_status;
  logic [LANES-1:0][31:0] new_power;
  logic [LANES-1:0]       power_write;
  logic [LANES-1:0]       changed;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      new_status  <= '0;
      new_power   <= '0;
      power_write <= '0;
      changed     <= '0;
      gen         <= '0;
      birth_bin   <= '0;
    end else if (step == STEP_W'(STEP_BIRTH)) begin
      for (int r = 0; r < LANES; r++) begin
        power_write[r] <= old_active[r] | born[r];
        changed[r]     <= ended[r] | born[r];
        if (born[r]) begin
          new_status[r]            <= {1'b1, rank[r], 4'h0, 1'b0, replaced[r], born_bin[r], 8'h00, 8'h00};
          new_power[r]             <= born_power[r];
          birth_bin[ctx.signal][r] <= born_bin[r];
        end else begin
          new_status[r] <= {survivor[r], rank[r], survivor_miss[r], 1'b0, replaced[r], birth_bin[ctx.signal][r], survivor_lock[r], survivor_age[r]};
          new_power[r]  <= claim_power[r];
        end
        gen[ctx.signal][r] <= gen[ctx.signal][r] + 3'(ended[r]) + 3'(born[r]);
      end
    end
  end

  assign rec_status = new_status;

  // Slots that this association ended or gave a new track, one cycle after the
  // generation write, so that the lanes can mark their carrier words out of date
  assign slot_change        = (step == STEP_W'(STEP_WRITE)) ? changed : '0;
  assign slot_change_signal = ctx.signal;

  // port 0: sweep, prefetch reads and status writes
  logic              writing;
  logic [STEP_W-1:0] write_number;
  logic [SLOT_W-1:0] write_slot;
  logic              write_word;
  logic [31:0]       write_status;
  logic [31:0]       write_power;
  logic              write_power_enable;
  logic              port0_en;
  logic              port0_we;
  logic [7:0]        port0_addr;
  logic [31:0]       port0_wdata;

  assign writing      = step >= STEP_W'(STEP_WRITE);
  assign write_number = step - STEP_W'(STEP_WRITE);
  assign write_word   = write_number >= STEP_W'(LANES);
  assign write_slot   = write_word ? SLOT_W'(write_number - STEP_W'(LANES)) : SLOT_W'(write_number);

  always_comb begin
    write_status       = '0;
    write_power        = '0;
    write_power_enable = 1'b0;
    for (int r = 0; r < LANES; r++) begin
      if (write_slot == SLOT_W'(r)) begin
        write_status       = new_status[r];
        write_power        = new_power[r];
        write_power_enable = power_write[r];
      end
    end
  end

  always_comb begin
    port0_en    = 1'b0;
    port0_we    = 1'b0;
    port0_addr  = {fetch_signal, fetch_slot, 1'b0};
    port0_wdata = '0;
    if (sweep_active) begin
      port0_en   = 1'b1;
      port0_we   = 1'b1;
      port0_addr = sweep_addr[7:0];
    end else if (fetch_active) begin
      port0_en = 1'b1;
    end else if (writing) begin
      port0_en    = ~write_word | write_power_enable;
      port0_we    = 1'b1;
      port0_addr  = {ctx.signal, write_slot, write_word};
      port0_wdata = write_word ? write_power : write_status;
    end
  end

  // A track read waits one cycle while port 0 writes the same word, since the
  // macro gives no defined read of a word written in the same cycle.
  assign status_rd_grant = ~(port0_en & port0_we & (port0_addr == status_rd_addr));

  trk_sram256 u_ram (
    .clk_a   (clk),
    .en_a    (port0_en),
    .we_a    (port0_we),
    .mask_a  (4'hF),
    .addr_a  (port0_addr),
    .wdata_a (port0_wdata),
    .rdata_a (port0_rdata),
    .clk_b   (clk),
    .en_b    (status_rd_en),
    .addr_b  (status_rd_addr),
    .rdata_b (status_rd_data),
    .scan_en (scan_en)
  );

  // Port 0 has one user a cycle, and the macro gives no defined read of a word
  // written in the same cycle.
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(fetch_active && writing) && !(sweep_active && (fetch_active || writing)))
    else $error("status RAM port 0 asked for twice in one cycle");

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(port0_en && port0_we && status_rd_en && (port0_addr == status_rd_addr)))
    else $error("status RAM word read and written in one cycle");

  // The spectral unit answers long after the lanes, so the prefetch is done.
  assert property (@(posedge clk) disable iff (!rst_n)
                   pk_valid |-> (queue_count != '0) && prefetched && (queue_signal[queue_head] == pk_ctx.signal))
    else $error("peaks arrived before the lane results and status of their block");

endmodule
