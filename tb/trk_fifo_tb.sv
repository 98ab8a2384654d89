// Self-checking testbench of the observable FIFO and its clock crossings
`timescale 1ns/1ps

module trk_fifo_tb;

  import trk_settle_pkg::*;

  localparam realtime OBS_PERIOD = 20.0;
  localparam realtime MIN_RESET_NS = 80.0;
  localparam int RECORD_LIMIT = 1 << 19;
  localparam int ERROR_LIMIT = 20;
  localparam int IDLE_CYCLES = 40;

  // A record completed this soon after the observable reset falls can be lost
  // without a drop pulse (notice window of 2 to 3 core cycles plus the state edge,
  // taken as 4.5 core cycles).
  localparam real NOTICE_CYCLES = 4.5;

  localparam byte STATE_NONE = 0;
  localparam byte STATE_STARTED = 1;
  localparam byte STATE_COMPLETE = 2;
  localparam byte STATE_DROPPED = 3;

  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_STALL = 3;

  // Ports
  logic        core_clk = 1'b0;
  logic        obs_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        obs_rst_n = 1'b1;
  wire         core_rst_sync_n;
  wire         obs_rst_sync_n;
  logic        wr_valid = 1'b0;
  logic [31:0] wr_data = '0;
  logic        wr_first = 1'b0;
  logic        wr_last = 1'b0;
  wire  [8:0]  wr_free;
  wire         wr_dropped;
  wire         wr_settled;
  wire         obs_valid;
  wire  [31:0] obs_data;
  wire         obs_last;
  logic        obs_ready = 1'b0;

  trk_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_sync_n)
  );

  trk_reset_sync u_obs_reset_sync (
    .clk       (obs_clk),
    .rst_in_n  (obs_rst_n),
    .test_mode (1'b0),
    .rst_out_n (obs_rst_sync_n)
  );

  trk_fifo u_fifo (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_rst_sync_n (core_rst_sync_n),
    .obs_clk         (obs_clk),
    .obs_rst_n       (obs_rst_n),
    .obs_rst_sync_n  (obs_rst_sync_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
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

  // Clocks. core_clk's period comes from the design file (+period_ns), and the
  // clock stays still until the sequence has read it.
  realtime core_period = 0.0;
  realtime notice_ns = 0.0;
  realtime obs_phase = 3.1;
  realtime obs_shift = 0.0;

  initial begin
    wait (core_period > 0.0);
    forever begin
      #(core_period / 2) core_clk = 1'b1;
      #(core_period / 2) core_clk = 1'b0;
    end
  end

  // A phase step stretches one low phase of obs_clk.
  initial begin
    #(obs_phase);
    forever begin
      obs_clk = 1'b1;
      #(OBS_PERIOD / 2);
      obs_clk = 1'b0;
      #(OBS_PERIOD / 2 + obs_shift);
      obs_shift = 0.0;
    end
  end

  // Errors and verdict
  bit    checks_on = 1'b0;
  int    error_count = 0;
  string first_error = "";

  int mixed_samples = 0;
  int stall_iterations = 0;
  int stall_mixed = 0;
  int idle_late_iterations = 0;
  int idle_late_hits = 0;
  int idle_late_events = 0;
  int idle_random_iterations = 0;
  int idle_random_settles = 0;
  int core_resets = 0;
  int obs_resets = 0;
  int joint_resets = 0;
  int core_mid_record = 0;
  int obs_mid_record = 0;
  int throughput_words = 0;
  int delivered = 0;
  int drops = 0;

  bit finished = 1'b0;

  function automatic void finish_bench();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("records %0d delivered %0d dropped %0d, backlog words at full rate %0d",
             next_record, delivered, drops, throughput_words);
    $display("resets: core %0d (%0d mid-record), observable %0d (%0d mid-record at the port), both %0d",
             core_resets, core_mid_record, obs_resets, obs_mid_record, joint_resets);
    $display("settle events %0d, late-flag events %0d, early pointer bits %0d, mixed write_gray samples %0d",
             settle_events, late_flag_events, early_pointer_events, mixed_samples);
    $display("stalled 13-word records: %0d iterations, %0d mixed samples", stall_iterations, stall_mixed);
    $display("idle core reset, late flags: %0d iterations, %0d with the flag late and the pointer early at O1, %0d late-flag events",
             idle_late_iterations, idle_late_hits, idle_late_events);
    $display("idle core reset, random settling: %0d iterations, %0d settle events", idle_random_iterations,
             idle_random_settles);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    end
    $finish;
  endfunction

  function automatic void fail(string check, string message);
    $display("%t ERROR [%s] %s", $realtime, check, message);
    if (error_count == 0) begin
      first_error = check;
    end
    error_count++;
    if (error_count >= ERROR_LIMIT) begin
      finish_bench();
    end
  endfunction

  // Record contents
  function automatic logic [31:0] record_word(int id, int index, int length);
    if (index == 0) begin
      return {8'(id * 13 + 5), 5'(length), 19'(id)};
    end
    return {5'(index), 19'(id), 8'(id * 7 + index)};
  endfunction

  function automatic logic [8:0] gray_to_binary(logic [8:0] gray);
    logic [8:0] value;
    for (int i = 0; i < 9; i++) begin
      value[i] = ^(gray >> i);
    end
    return value;
  endfunction

  byte     record_state [RECORD_LIMIT];
  int      record_length [RECORD_LIMIT];
  realtime record_done_at [RECORD_LIMIT];
  int      next_record = 0;

  realtime core_reset_fall_at = -1.0e9;
  realtime obs_reset_fall_at = -1.0e9;

  function automatic bit may_skip(int id);
    if (record_state[id] != STATE_COMPLETE) begin
      return 1'b1;
    end
    return core_reset_fall_at > record_done_at[id] || obs_reset_fall_at > record_done_at[id] - notice_ns;
  endfunction

  // Record driver
  int send_queue [$];
  int drive_id = -1;
  int drive_index = 0;
  int drive_length = 0;
  bit idle_quiet = 1'b0;

  // The bus is driven 1 ns after each edge, so wr_free already counts the word
  // written at that edge.
  initial begin
    forever begin
      @(posedge core_clk);
      #1.0;
      if (!core_rst_sync_n) begin
        drive_id = -1;
        wr_valid = 1'b0;
        wr_first = 1'b0;
        wr_last = 1'b0;
      end else begin
        if (drive_id < 0 && send_queue.size() > 0 && int'(wr_free) >= send_queue[0]) begin
          drive_length = send_queue.pop_front();
          drive_id = next_record;
          next_record++;
          drive_index = 0;
          record_length[drive_id] = drive_length;
          idle_quiet = 1'b0;
        end
        if (drive_id >= 0) begin
          wr_valid = 1'b1;
          wr_first = drive_index == 0;
          wr_last = drive_index == drive_length - 1;
          wr_data = record_word(drive_id, drive_index, drive_length);
          drive_index++;
          if (drive_index == drive_length) begin
            drive_id = -1;
          end
        end else begin
          wr_valid = 1'b0;
          wr_first = 1'b0;
          wr_last = 1'b0;
          wr_data = next_random();
        end
      end
    end
  end

  // Write side monitor
  int         write_id = -1;
  int         last_done_id = -1;
  bit         end_sampled = 1'b0;
  bit         run_at_first = 1'b0;
  bit         drop_expected = 1'b0;
  logic [8:0] gray_seen = '0;
  int         shadow_id [256];

  initial begin
    for (int i = 0; i < 256; i++) begin
      shadow_id[i] = -1;
    end
  end

  always @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      write_id = -1;
      end_sampled = 1'b0;
      gray_seen = '0;
    end else begin
      // A record is dropped exactly when the write side was not running at its first
      // or at its last word.
      if (wr_dropped != (end_sampled && drop_expected)) begin
        fail("wr_dropped", $sformatf("wr_dropped %b after the end of record %0d, expected %b", wr_dropped,
             last_done_id, end_sampled && drop_expected));
      end
      if (wr_dropped && last_done_id >= 0) begin
        record_state[last_done_id] = STATE_DROPPED;
        drops++;
      end

      if (u_fifo.u_write.write_gray != gray_seen) begin
        if (!end_sampled && u_fifo.u_write.write_gray != '0) begin
          fail("publication", $sformatf("write_gray moved from %0d to %0d without a record end",
               gray_to_binary(gray_seen), gray_to_binary(u_fifo.u_write.write_gray)));
        end
        gray_seen = u_fifo.u_write.write_gray;
      end

      end_sampled = 1'b0;
      if (wr_valid) begin
        if (wr_first) begin
          write_id = int'(wr_data[18:0]);
          record_state[write_id] = STATE_STARTED;
          run_at_first = u_fifo.u_write.run;
        end
        if (u_fifo.u_write.ram_write) begin
          shadow_id[u_fifo.u_write.ram_addr] = write_id;
        end
        if (wr_last && write_id >= 0) begin
          record_state[write_id] = STATE_COMPLETE;
          record_done_at[write_id] = $realtime;
          last_done_id = write_id;
          write_id = -1;
          end_sampled = 1'b1;
          drop_expected = !(run_at_first && u_fifo.u_write.run);
        end
      end
    end
  end

  always @(posedge core_clk) begin
    if (checks_on && !core_rst_sync_n && wr_settled) begin
      fail("wr_settled", "wr_settled high during the core reset");
    end
  end

  // Published region
  // The region stays at its old end while the read side drains after a core
  // reset, because the records it finishes were published before the reset.
  logic [8:0] publish_limit = '0;
  bit         publish_held = 1'b0;
  logic [8:0] gray_before = '0;
  logic [8:0] gray_now = '0;
  realtime    gray_changed_at = -1.0e9;

  always @(u_fifo.u_write.write_gray) begin
    gray_before = gray_now;
    gray_now = u_fifo.u_write.write_gray;
    gray_changed_at = $realtime;
    if (gray_now == '0 && (!core_rst_sync_n || !u_fifo.u_write.write_up)) begin
      publish_held = 1'b1;
    end else begin
      publish_limit = gray_to_binary(gray_now);
      publish_held = 1'b0;
    end
  end

  always @(posedge obs_clk) begin
    logic [8:0] fetch;
    logic [8:0] distance;
    int         owner;
    if (checks_on && obs_rst_sync_n) begin
      if (publish_held && !u_fifo.u_read.run && u_fifo.u_read.fetch_pointer == '0
          && u_fifo.u_read.return_pointer == '0) begin
        publish_held = 1'b0;
        publish_limit = gray_to_binary(u_fifo.u_write.write_gray);
      end
      if (u_fifo.u_read.ram_read) begin
        fetch = u_fifo.u_read.fetch_pointer;
        distance = publish_limit - fetch;
        if (distance == '0 || distance > 9'd256) begin
          fail("ram_read_unpublished", $sformatf("fetch at word %0d, published up to %0d (held %b), write_gray_obs %b, write_up_obs %b",
               fetch, publish_limit, publish_held, u_fifo.write_gray_obs, u_fifo.write_up_obs));
        end
        owner = shadow_id[fetch[7:0]];
        if (owner < 0 || record_state[owner] != STATE_COMPLETE) begin
          fail("ram_read_incomplete", $sformatf("fetch at word %0d, which holds record %0d in state %0d",
               fetch, owner, owner < 0 ? STATE_NONE : record_state[owner]));
        end
      end
    end
  end

  // Mixed samples of write_gray in the first synchronizer stage
  function automatic logic [8:0] write_gray_stage1();
    return {u_fifo.u_write_gray_sync.g_bit[8].u_sync.stage1, u_fifo.u_write_gray_sync.g_bit[7].u_sync.stage1,
            u_fifo.u_write_gray_sync.g_bit[6].u_sync.stage1, u_fifo.u_write_gray_sync.g_bit[5].u_sync.stage1,
            u_fifo.u_write_gray_sync.g_bit[4].u_sync.stage1, u_fifo.u_write_gray_sync.g_bit[3].u_sync.stage1,
            u_fifo.u_write_gray_sync.g_bit[2].u_sync.stage1, u_fifo.u_write_gray_sync.g_bit[1].u_sync.stage1,
            u_fifo.u_write_gray_sync.g_bit[0].u_sync.stage1};
  endfunction

  initial begin
    realtime    edge_at;
    logic [8:0] old_code;
    logic [8:0] new_code;
    logic [8:0] sample;
    forever begin
      @(posedge obs_clk);
      edge_at = $realtime;
      old_code = gray_before;
      new_code = gray_now;
      #0.001;
      sample = write_gray_stage1();
      if (obs_rst_sync_n && edge_at - gray_changed_at < window_ns && old_code != new_code
          && sample != old_code && sample != new_code) begin
        mixed_samples++;
      end
    end
  end

  // Port monitor and obs_ready control
  int          ready_mode = READY_LOW;
  int          ready_percent = 70;
  int          port_id = -1;
  int          port_index = 0;
  int          port_length = 0;
  int          next_id = 0;
  bit          stall_seen = 1'b0;
  logic [31:0] stall_data;
  logic        stall_last;
  int          burst_left = 0;
  int          iteration_words = 0;
  int          stall_at = 0;
  int          stall_left = 0;
  bit          stall_pending = 1'b0;
  int          idle_count = 0;

  function automatic void take_word();
    int id;
    iteration_words++;
    if (burst_left > 0) begin
      burst_left--;
    end

    if (port_index == 0) begin
      id = int'(obs_data[18:0]);
      port_length = obs_data[23:19] == '0 ? 32 : int'(obs_data[23:19]);
      port_id = -1;
      if (record_state[id] != STATE_COMPLETE) begin
        fail("port_record", $sformatf("header %h names record %0d, which was %s", obs_data, id,
             record_state[id] == STATE_DROPPED ? "dropped" : "never completed"));
      end else if (obs_data != record_word(id, 0, record_length[id])) begin
        fail("port_record", $sformatf("header %h, expected %h", obs_data, record_word(id, 0, record_length[id])));
      end else if (id < next_id) begin
        fail("port_order", $sformatf("record %0d again or out of order, next allowed is %0d", id, next_id));
      end else begin
        for (int j = next_id; j < id; j++) begin
          if (!may_skip(j)) begin
            fail("port_order", $sformatf("record %0d skipped before record %0d", j, id));
          end
        end
        next_id = id + 1;
        port_id = id;
      end
    end else if (port_id >= 0 && obs_data != record_word(port_id, port_index, port_length)) begin
      fail("port_record", $sformatf("word %0d of record %0d is %h, expected %h", port_index, port_id, obs_data,
           record_word(port_id, port_index, port_length)));
    end

    if (obs_last != (port_index == port_length - 1)) begin
      fail("port_framing", $sformatf("obs_last %b on word %0d of a %0d-word record", obs_last, port_index,
           port_length));
    end
    port_index++;
    if (obs_last || port_index >= port_length) begin
      if (port_id >= 0) begin
        delivered++;
      end
      port_index = 0;
      port_id = -1;
    end
  endfunction

  always @(posedge obs_clk or negedge obs_rst_sync_n) begin
    if (!obs_rst_sync_n) begin
      port_index = 0;
      port_id = -1;
      stall_seen = 1'b0;
    end else begin
      if (stall_seen && !(obs_valid && obs_data == stall_data && obs_last == stall_last)) begin
        fail("valid_ready", $sformatf("word %h (last %b) withdrawn or changed before obs_ready: valid %b data %h last %b",
             stall_data, stall_last, obs_valid, obs_data, obs_last));
      end
      if (burst_left > 0 && obs_ready && !obs_valid) begin
        fail("throughput", $sformatf("no word at the port with obs_ready high and %0d words waiting", burst_left));
      end
      if (idle_quiet && obs_valid) begin
        fail("idle_reset_quiet", $sformatf("word %h at the port after the core reset with the read side idle", obs_data));
      end

      if (obs_valid && obs_ready) begin
        take_word();
      end
      idle_count = (obs_valid || !obs_ready) ? 0 : idle_count + 1;
      stall_seen = obs_valid && !obs_ready;
      stall_data = obs_data;
      stall_last = obs_last;
    end

    // next obs_ready
    case (ready_mode)
      READY_LOW: obs_ready <= 1'b0;
      READY_HIGH: obs_ready <= 1'b1;
      READY_RANDOM: obs_ready <= (next_random() % 100) < ready_percent;
      default: begin
        if (stall_pending && iteration_words == stall_at) begin
          obs_ready <= 1'b0;
          if (obs_valid) begin
            stall_left--;
            if (stall_left <= 0) begin
              stall_pending = 1'b0;
              obs_ready <= 1'b1;
            end
          end
        end else begin
          obs_ready <= 1'b1;
        end
      end
    endcase
  end

  always @(posedge obs_clk) begin
    if (checks_on && !obs_rst_sync_n && obs_valid) begin
      fail("obs_reset", "obs_valid high during the observable reset");
    end
  end

  // Reset events
  always @(negedge core_rst_n) begin
    core_reset_fall_at = $realtime;
    core_resets++;
    if (u_fifo.u_write.record_open) begin
      core_mid_record++;
    end
  end

  always @(negedge obs_rst_n) begin
    obs_reset_fall_at = $realtime;
    obs_resets++;
    if (port_index > 0) begin
      obs_mid_record++;
    end
  end

  // Helpers
  task automatic wait_obs(int cycles);
    repeat (cycles) @(posedge obs_clk);
  endtask

  task automatic shift_phase();
    obs_shift = (next_random() % 20000) * 0.001;
    wait_obs(2);
  endtask

  function automatic int random_length();
    int pick;
    pick = next_random() % 20;
    if (pick < 3) begin
      return 13;
    end
    if (pick < 5) begin
      return 10;
    end
    return 1 + (next_random() % 16);
  endfunction

  task automatic wait_driver();
    int cycles = 0;
    while (send_queue.size() > 0 || drive_id >= 0) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > 200000) begin
        fail("timeout", "records not written, wr_free stayed low");
        return;
      end
    end
    @(posedge core_clk);
  endtask

  // Drained means IDLE_CYCLES obs cycles with obs_ready high and nothing at the
  // port, which is well past the longest publication latency.
  task automatic drain();
    int cycles = 0;
    wait_driver();
    if (ready_mode == READY_LOW || ready_mode == READY_RANDOM) begin
      ready_mode = READY_HIGH;
    end
    wait_obs(2);
    idle_count = 0;
    while (idle_count < IDLE_CYCLES) begin
      @(posedge obs_clk);
      cycles++;
      if (cycles > 100000) begin
        fail("timeout", "the FIFO did not drain");
        return;
      end
    end
  endtask

  // Every record completed so far has left or may be missing.
  task automatic check_losses();
    for (int j = next_id; j < next_record; j++) begin
      if (!may_skip(j)) begin
        fail("record_lost", $sformatf("record %0d completed at %t never left", j, record_done_at[j]));
      end
    end
    next_id = next_record;
  endtask

  task automatic wait_settled();
    int cycles = 0;
    while (!(u_fifo.u_write.run && u_fifo.u_read.run)) begin
      @(posedge obs_clk);
      cycles++;
      if (cycles > 10000) begin
        fail("timeout", "the two sides did not restart");
        return;
      end
    end
    wait_obs(2);
    if (!wr_settled) begin
      fail("wr_settled", "wr_settled low with both sides running");
    end
  endtask

  task automatic apply_resets(bit core, realtime core_start, realtime core_length, bit obs, realtime obs_start,
                              realtime obs_length);
    if (core && obs) begin
      joint_resets++;
    end
    fork
      begin
        if (core) begin
          #(core_start);
          core_rst_n = 1'b0;
          #(core_length);
          core_rst_n = 1'b1;
        end
      end
      begin
        if (obs) begin
          #(obs_start);
          obs_rst_n = 1'b0;
          #(obs_length);
          obs_rst_n = 1'b1;
        end
      end
    join
  endtask

  // Random traffic
  task automatic random_traffic(int records);
    ready_mode = READY_RANDOM;
    for (int n = 0; n < records; n++) begin
      send_queue.push_back(random_length());
      if (next_random() % 8 == 0) begin
        wait_driver();
        repeat (next_random() % 6) @(posedge core_clk);
      end
      if (next_random() % 50 == 0) begin
        ready_percent = 20 + next_random() % 81;
        shift_phase();
      end
    end
    ready_percent = 70;
    drain();
    check_losses();
  endtask

  // Backlog at full rate
  task automatic backlog(int rounds);
    int total;
    int length;
    for (int r = 0; r < rounds; r++) begin
      shift_phase();
      ready_mode = READY_LOW;
      total = 0;
      forever begin
        length = random_length();
        if (total + length > 250) begin
          break;
        end
        send_queue.push_back(length);
        total += length;
      end
      wait_driver();
      wait_obs(30);
      @(posedge obs_clk);
      burst_left = total;
      ready_mode = READY_HIGH;
      for (int cycles = 0; burst_left > 0 && cycles < 1000; cycles++) begin
        @(posedge obs_clk);
      end
      if (burst_left > 0) begin
        fail("throughput", $sformatf("%0d backlog words still waiting", burst_left));
        burst_left = 0;
      end
      throughput_words += total;
      drain();
      check_losses();
    end
  endtask

  // 13-word records back to back, the port stalled at each word of the first
  task automatic stalled_records(int phases);
    int mixed_start;
    policy = POLICY_RANDOM;
    mixed_start = mixed_samples;
    for (int position = 0; position < 13; position++) begin
      for (int k = 0; k < phases; k++) begin
        shift_phase();
        iteration_words = 0;
        stall_at = position;
        stall_left = 1 + next_random() % 24;
        stall_pending = 1'b1;
        ready_mode = READY_STALL;
        repeat (6) send_queue.push_back(13);
        drain();
        if (stall_pending) begin
          fail("stall", $sformatf("the stall at word %0d never happened", position));
          stall_pending = 1'b0;
        end
        check_losses();
        stall_iterations++;
      end
    end
    ready_mode = READY_HIGH;
    stall_mixed = mixed_samples - mixed_start;
  endtask

  // Core reset with both pointers at 48 and the read side idle
  task automatic idle_reset(int part_policy, int steps, realtime span);
    int      late_start;
    int      settle_start;
    int      restart_id;
    bit      late_hit;
    realtime offset;
    realtime length;
    policy = part_policy;
    ready_mode = READY_HIGH;
    apply_resets(1'b1, 0.0, 200.0, 1'b0, 0.0, 0.0);
    wait_settled();

    for (int k = 0; k < steps; k++) begin
      offset = span * k / steps;
      length = (k % 4 == 3) ? MIN_RESET_NS + 7.3 * (k % 11) : MIN_RESET_NS;

      send_queue.push_back(13);
      send_queue.push_back(13);
      send_queue.push_back(10);
      send_queue.push_back(12);
      drain();
      check_losses();
      if (u_fifo.u_read.fetch_pointer != 9'd48 || u_fifo.u_write.write_pointer != 9'd48) begin
        fail("idle_reset_setup", $sformatf("pointers at %0d and %0d instead of 48", u_fifo.u_write.write_pointer,
             u_fifo.u_read.fetch_pointer));
      end

      late_start = late_flag_events;
      settle_start = settle_events;
      late_hit = 1'b0;
      @(posedge obs_clk);
      #(offset);
      idle_quiet = 1'b1;

      // At O1 the flag still reads high while the pointer already reads zero.
      fork
        apply_resets(1'b1, 0.0, length, 1'b0, 0.0, 0.0);
        begin
          @(posedge obs_clk);
          #0.001;
          late_hit = u_fifo.u_write_up_sync.stage1 && write_gray_stage1() == '0;
        end
      join
      wait_settled();
      wait_obs(12);

      if (part_policy == POLICY_LATE_FLAG) begin
        idle_late_iterations++;
        idle_late_events += late_flag_events - late_start;
        if (late_hit) begin
          idle_late_hits++;
        end
      end else begin
        idle_random_iterations++;
        idle_random_settles += settle_events - settle_start;
      end

      restart_id = next_record;
      send_queue.push_back(1 + k % 16);
      drain();
      if (next_id != restart_id + 1) begin
        fail("idle_reset_restart", $sformatf("record %0d written after the restart did not leave", restart_id));
      end
      check_losses();

      // Back to zero for the next step.
      apply_resets(1'b1, 0.0, MIN_RESET_NS, 1'b0, 0.0, 0.0);
      wait_settled();
    end
  endtask

  // FIFO RAM port 0 with its chip select and write enable arriving late. The
  // bench keeps its own copy of the wrapper's two pins, checks it against the
  // macro while it is not forced, and then forces the macro's pins to the copy
  // delayed by SELECT_LAG_NS. The force is made again at every change, because
  // not every simulator lets a force follow a variable on its right-hand side.
  localparam realtime SELECT_LAG_NS = 0.5;
  localparam realtime RESET_LEAD_NS = 0.2;

  logic select_copy;
  logic write_copy;
  logic select_late = 1'b1;
  logic write_late = 1'b1;
  bit   pins_forced = 1'b0;

  assign select_copy = ~u_fifo.u_ram.en_a | u_fifo.u_ram.scan_en;
  assign write_copy = ~u_fifo.u_ram.we_a;

  always @(select_copy) begin
    select_late <= #(SELECT_LAG_NS) select_copy;
  end

  always @(write_copy) begin
    write_late <= #(SELECT_LAG_NS) write_copy;
  end

  always @(select_late or write_late or pins_forced) begin
    if (pins_forced) begin
      force u_fifo.u_ram.u_macro.csb0 = select_late;
      force u_fifo.u_ram.u_macro.web0 = write_late;
    end
  end

  always @(posedge core_clk) begin
    if (checks_on && !pins_forced && (u_fifo.u_ram.u_macro.csb0 !== select_copy
                                      || u_fifo.u_ram.u_macro.web0 !== write_copy)) begin
      fail("pin_copy", $sformatf("the bench's copy of csb0 and web0 (%b %b) differs from the macro's pins (%b %b)",
           select_copy, write_copy, u_fifo.u_ram.u_macro.csb0, u_fifo.u_ram.u_macro.web0));
    end
  end

  // A core reset falls 0.2 ns before the edge that writes word 3 of a record, while
  // the record before it, which wraps the RAM's end (words 250 to 255 and 0 to 3),
  // is held at the port with its header and three words in the read queue. The
  // macro may take that write only at the free word under the write pointer, and
  // the held record must then leave whole.
  task automatic reset_write();
    int         length = 10;
    int         start = 250;
    int         moving_word = 3;
    int         held_id;
    int         moving_id;
    int         cycles;
    logic [7:0] free_word;

    ready_mode = READY_HIGH;
    repeat (start / length) send_queue.push_back(length);
    drain();
    check_losses();
    if (u_fifo.u_write.write_pointer != 9'(start) || u_fifo.u_read.fetch_pointer != 9'(start)) begin
      fail("reset_write_setup", $sformatf("pointers at %0d and %0d instead of %0d", u_fifo.u_write.write_pointer,
           u_fifo.u_read.fetch_pointer, start));
    end

    pins_forced = 1'b1;

    // held record at the port, its header and three words fetched
    ready_mode = READY_LOW;
    wait_obs(2);
    held_id = next_record;
    send_queue.push_back(length);
    wait_driver();
    cycles = 0;
    while (!(obs_valid && obs_data == record_word(held_id, 0, length) && u_fifo.u_read.fetch_pointer == 9'(start + 4))
           && cycles < 100) begin
      @(posedge obs_clk);
      cycles++;
    end
    wait_obs(4);
    if (!(obs_valid && obs_data == record_word(held_id, 0, length)) || u_fifo.u_read.fetch_pointer != 9'(start + 4)) begin
      fail("reset_write_setup", $sformatf("record %0d not held at the port with fetch pointer %0d (valid %b, data %h, fetch pointer %0d)",
           held_id, start + 4, obs_valid, obs_data, u_fifo.u_read.fetch_pointer));
    end

    // next record on the bus, the reset just before the edge that writes its word 3
    moving_id = next_record;
    free_word = 8'(start + length + moving_word);
    send_queue.push_back(length);
    cycles = 0;
    do begin
      @(posedge core_clk);
      #(1.5);
      cycles++;
    end while (!(wr_valid && wr_data == record_word(moving_id, moving_word, length)) && cycles < 100);
    if (cycles >= 100) begin
      fail("reset_write_setup", $sformatf("word %0d of record %0d never reached the write port", moving_word, moving_id));
    end
    #(core_period - 1.5 - RESET_LEAD_NS);
    core_rst_n = 1'b0;
    @(posedge core_clk);
    #(0.1);

    // The macro registered its port at that edge.
    $display("reset %.1f ns before the edge: macro took csb0 %b, web0 %b, address %0d; the free word under the write pointer is %0d",
             RESET_LEAD_NS, u_fifo.u_ram.u_macro.csb0_reg, u_fifo.u_ram.u_macro.web0_reg,
             u_fifo.u_ram.u_macro.addr0_reg, free_word);
    if (u_fifo.u_ram.u_macro.csb0_reg !== 1'b0 || u_fifo.u_ram.u_macro.web0_reg !== 1'b0) begin
      fail("coverage", "the macro took no write at the edge after the core reset fell, so the late chip select had no effect");
    end else if (u_fifo.u_ram.u_macro.addr0_reg !== free_word) begin
      fail("reset_write_address", $sformatf("the write in progress at the core reset went to RAM word %0d, not to the free word %0d under the write pointer",
           u_fifo.u_ram.u_macro.addr0_reg, free_word));
    end

    #(200.0);
    core_rst_n = 1'b1;
    #(300.0);
    ready_mode = READY_HIGH;
    wait_settled();
    drain();
    if (next_id <= held_id) begin
      fail("reset_write_held", $sformatf("record %0d, held at the port through the core reset, did not leave", held_id));
    end
    check_losses();

    pins_forced = 1'b0;
    release u_fifo.u_ram.u_macro.csb0;
    release u_fifo.u_ram.u_macro.web0;
  endtask

  // Resets alone and together in mid-record
  task automatic reset_part();
    realtime lengths [4] = '{MIN_RESET_NS, MIN_RESET_NS, 160.0, 1000.0};
    realtime length;
    realtime lag;
    int      hold_mode;
    for (int kind = 0; kind < 5; kind++) begin
      for (int l = 0; l < 4; l++) begin
        for (int mode = 0; mode < 3; mode++) begin
          length = lengths[l];
          lag = (next_random() % 40000) * 0.001;
          hold_mode = mode == 0 ? READY_LOW : mode == 1 ? READY_HIGH : READY_RANDOM;
          ready_mode = READY_RANDOM;
          repeat (24) send_queue.push_back(random_length());
          #((next_random() % 800000) * 0.001 + 100.0);
          ready_mode = hold_mode;
          case (kind)
            0: apply_resets(1'b1, 0.0, length, 1'b0, 0.0, 0.0);
            1: apply_resets(1'b0, 0.0, 0.0, 1'b1, 0.0, length);
            2: apply_resets(1'b1, 0.0, length, 1'b1, 0.0, length);
            3: apply_resets(1'b1, 0.0, length + lag, 1'b1, lag, length);
            default: apply_resets(1'b1, lag, length, 1'b1, 0.0, length + 2 * lag);
          endcase
          if (hold_mode == READY_LOW) begin
            #(300.0);
            ready_mode = READY_HIGH;
          end
          wait_settled();
          drain();
          check_losses();
        end
      end
    end
  endtask

  // Sequence
  realtime window_arg;
  string   policy_arg;
  int      seed;
  int      records = 1500;
  int      stall_phases = 12;
  int      idle_reset_steps = 240;
  int      default_policy;
  string   part = "all";

  // Every part in turn
  task automatic whole_sequence();
    random_traffic(records);
    backlog(4);
    stalled_records(stall_phases);
    idle_reset(POLICY_LATE_FLAG, idle_reset_steps, 3 * OBS_PERIOD);
    idle_reset(POLICY_RANDOM, idle_reset_steps, 3 * OBS_PERIOD);
    policy = default_policy;
    reset_part();
    random_traffic(records / 4);

    // A directed part that saw none of its events proves nothing.
    if (stall_iterations == 0 || stall_mixed == 0) begin
      fail("coverage", "the stalled records saw no mixed write_gray sample");
    end
    if (idle_late_iterations == 0 || idle_late_hits == 0) begin
      fail("coverage", "the idle core reset saw no late flag");
    end
    if (idle_random_iterations == 0 || idle_random_settles == 0) begin
      fail("coverage", "the idle core reset with random settling saw no settle event");
    end
    if (core_mid_record == 0 || obs_mid_record == 0 || joint_resets == 0) begin
      fail("coverage", "no reset in mid-record on both sides, or no joint reset");
    end
    if (throughput_words == 0 || drops == 0 || delivered == 0) begin
      fail("coverage", "no backlog, drop or delivery");
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101 + 1);
    void'($value$plusargs("period_ns=%f", core_period));
    notice_ns = NOTICE_CYCLES * core_period;

    // A first stage settles late within one core_clk period of its input's change, unless +settle_ns says otherwise.
    window_ns = core_period;
    if ($value$plusargs("settle_ns=%f", window_arg)) begin
      window_ns = window_arg;
    end
    policy_arg = "random";
    void'($value$plusargs("settle=%s", policy_arg));
    if (policy_arg == "late_flag") begin
      default_policy = POLICY_LATE_FLAG;
    end else if (policy_arg == "random") begin
      default_policy = POLICY_RANDOM;
    end else begin
      fail("plusarg", $sformatf("unknown settle policy %s", policy_arg));
      finish_bench();
    end
    void'($value$plusargs("obs_phase_ns=%f", obs_phase));
    void'($value$plusargs("records=%d", records));
    void'($value$plusargs("stall_phases=%d", stall_phases));
    void'($value$plusargs("idle_reset_steps=%d", idle_reset_steps));
    void'($value$plusargs("part=%s", part));
    policy = default_policy;
    $display("seed %0d, settle policy %s, core_clk %.3f ns, window %.3f ns, obs_clk phase %.3f ns", seed, policy_arg,
             core_period, window_ns, obs_phase);
    if (core_period <= 0.0) begin
      fail("plusarg", "no core_clk period given (+period_ns)");
      finish_bench();
    end

    // Both resets fall before the first clock edge. A flip-flop whose random start
    // value already matched its reset sees no reset edge, so the checks start once
    // both clocks have ticked.
    #(0.1);
    core_rst_n = 1'b0;
    obs_rst_n = 1'b0;
    #(50.0);
    checks_on = 1'b1;
    #(150.0);
    core_rst_n = 1'b1;
    obs_rst_n = 1'b1;
    ready_mode = READY_HIGH;
    wait_settled();

    case (part)
      "all": whole_sequence();
      "reset_write": begin
        reset_write();
        if (delivered == 0) begin
          fail("coverage", "no record delivered");
        end
      end
      default: fail("plusarg", $sformatf("unknown part %s", part));
    endcase
    finish_bench();
  end

  initial begin
    #(100.0e6);
    fail("timeout", "bench did not finish");
    finish_bench();
  end

endmodule
