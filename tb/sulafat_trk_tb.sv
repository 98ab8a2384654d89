// Self-checking top-level testbench of the tracker
`timescale 1ns/1ps

// The level under test comes from its design file's bench defines: TRK_TOP names
// the top module and TRK_LANES its lane count.
`define TRK_STRING(text) `"text`"

module sulafat_trk_tb;

  localparam string TOP_NAME = `TRK_STRING(`TRK_TOP);
  localparam int LANES = `TRK_LANES;
  localparam int RECORD_WORDS = 1 + 3 * LANES;
  localparam int STIM_DEPTH = 32768;
  localparam int WORD_DEPTH = 16384;
  localparam int BLOCK_DEPTH = 4096;
  localparam int FIFO_WORDS = 256;
  localparam int QUEUE_WORDS = 4;
  localparam int PACING_CYCLES = 33;
  localparam int SWEEP_CYCLES = 512;
  localparam int LATENCY_LIMIT = 180;
  localparam int INTERVAL_LIMIT = 64;
  localparam real OBS_PERIOD = 20.0;
  localparam real MIN_RESET_NS = 80.0;
  localparam int ERROR_LIMIT = 20;

  // A record may still start this long after a core reset is asserted, because
  // the observable side learns of the reset through a two-stage synchronizer.
  localparam real START_GRACE_NS = 6 * OBS_PERIOD;

  localparam int OBS_LOW = 0;
  localparam int OBS_HIGH = 1;
  localparam int OBS_RANDOM = 2;

  // ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        res_valid = 1'b0;
  wire         res_ready;
  logic [7:0]  res_i = 8'd0;
  logic [7:0]  res_q = 8'd0;
  logic [3:0]  res_signal = 4'd0;
  logic        res_first = 1'b0;
  logic        res_last = 1'b0;
  logic        res_packet = 1'b0;
  logic        obs_clk = 1'b0;
  logic        obs_rst_n = 1'b1;
  wire         obs_valid;
  wire  [31:0] obs_data;
  wire         obs_last;
  logic        obs_ready = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  wire  [7:0]  scan_out;

  `TRK_TOP dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_i      (res_i),
    .res_q      (res_q),
    .res_signal (res_signal),
    .res_first  (res_first),
    .res_last   (res_last),
    .res_packet (res_packet),
    .obs_clk    (obs_clk),
    .obs_rst_n  (obs_rst_n),
    .obs_valid  (obs_valid),
    .obs_data   (obs_data),
    .obs_last   (obs_last),
    .obs_ready  (obs_ready),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run settings; a derived level keeps its cases in a folder named after its top
  string       test_name = "workload";
  string       case_dir = TOP_NAME == "sulafat_trk" ? "tests/cases/" : {"tests/cases/", TOP_NAME, "/"};
  int unsigned seed = 1;
  real         core_period = 13.333;
  real         obs_offset = 0.0;
  bit          clocks_on = 1'b1;
  bit          configured = 1'b0;

  // errors
  int    error_count = 0;
  string first_error = "";

  function automatic void report_error(string message);
    error_count++;
    if (error_count == 1) begin
      first_error = message;
    end
    if (error_count <= ERROR_LIMIT) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // Stop the clocks before the verdict so that no model prints after it.
  bit finishing = 1'b0;

  task automatic finish_run();
    if (finishing) begin
      wait (1'b0);
    end
    finishing = 1'b1;
    clocks_on = 1'b0;
    #100;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    end
    $finish;
  endtask

  // random numbers
  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  int unsigned stim_random = 32'h1234_5678;
  int unsigned obs_random = 32'h8765_4321;

  // clocks
  initial begin
    wait (configured);
    forever begin
      #(core_period / 2.0);
      if (clocks_on) begin
        core_clk = ~core_clk;
      end
    end
  end

  initial begin
    wait (configured);
    #(obs_offset);
    forever begin
      #(OBS_PERIOD / 2.0);
      if (clocks_on) begin
        obs_clk = ~obs_clk;
      end
    end
  end

  // Expected records, two stores so that a record started before a core reset
  // is still checked against its own traffic while the next traffic is loaded.
  logic [39:0] stim_memory [STIM_DEPTH];
  logic [31:0] word_buffer [WORD_DEPTH];
  logic [31:0] record_memory [2][WORD_DEPTH];
  logic [31:0] response_memory [2][WORD_DEPTH];
  int          record_total [2];
  int          response_total [2];
  int          record_pointer [2];
  int          response_pointer [2];
  int          records_seen [2];
  int          flag_reads_matched [2];
  bit          store_loaded [2];
  bit          store_exact [2];
  bit          store_skip [2];
  real         store_closed_at [2];
  int          current_store = 0;
  string       store_case [2];
  int          stim_count = 0;

  // Words owed at the observable port: every record and response of the
  // blocks and packets taken, less the words transferred
  int          owed_words [2];
  int          owed_record_pointer [2];
  int          owed_response_pointer [2];
  int          words_delivered [2];
  bit          room_reported [2];
  int          room_checks = 0;
  int          room_largest = 0;

  // core side state
  longint core_cycle = 0;
  bit     judge = 1'b0;
  bit     core_reset_previous = 1'b0;
  longint release_cycle = -100000;
  longint last_progress_cycle = 0;
  bit     block_open = 1'b0;
  int     block_beats = 0;
  bit     packet_open = 1'b0;
  longint previous_beat_cycle = 0;
  longint block_end_cycle = -100000;
  int     blocks_taken = 0;
  int     packets_taken = 0;
  int     strays_taken = 0;
  real    block_end_time [BLOCK_DEPTH];
  longint block_first_cycle [BLOCK_DEPTH];
  bit     block_gap_free [BLOCK_DEPTH];
  longint first_beat_after_release = -1;
  bit     show_cycles = 1'b0;
  longint case_start_cycle = -1;
  longint packet_first_cycle = 0;

  // observable side state
  int          obs_mode = OBS_HIGH;
  int          obs_ready_percent = 50;
  bit          obs_reset_previous = 1'b0;
  bit          obs_reset_flag = 1'b0;
  bit          in_record = 1'b0;
  int          record_store = 0;
  logic [3:0]  record_type = 4'd0;
  int          record_length = 0;
  int          record_index = 0;
  bit          record_checked = 1'b0;
  logic [31:0] record_expect [32];
  bit          offer_latched = 1'b0;
  real         offer_time = 0.0;
  int          offer_store = 0;
  bit          word_pending = 1'b0;
  logic [31:0] pending_data = 32'd0;
  logic        pending_last = 1'b0;
  int          records_whole = 0;
  event        word_taken;

  // latency measurement
  bit  measure_latency = 1'b0;
  bit  latency_is_checked = 1'b0;
  int  latency_max = 0;
  int  latency_blocks = 0;
  real first_offer_delay = -1.0;

  // stimulus control
  int stim_generation = 0;
  int stim_index = 0;
  bit stim_running = 1'b0;
  bit random_gaps = 1'b0;

  // The design's outputs are sampled at the falling edge, where they are
  // settled, and judged at the next rising edge. A reset in between clears them.
  logic        ready_sample = 1'b0;
  logic        valid_sample = 1'b0;
  logic [31:0] data_sample = 32'd0;
  logic        last_sample = 1'b0;

  always @(negedge core_clk) begin
    ready_sample = res_ready;
  end

  always @(negedge core_rst_n) begin
    ready_sample = 1'b0;
  end

  always @(negedge obs_clk) begin
    valid_sample = obs_valid;
    data_sample = obs_data;
    last_sample = obs_last;
  end

  always @(negedge obs_rst_n) begin
    obs_reset_flag = 1'b1;
    valid_sample = 1'b0;
  end

  // residual port checks
  always @(posedge core_clk) begin
    core_cycle++;
    if (judge) begin
      if (!core_rst_n) begin
        if (core_reset_previous && ready_sample !== 1'b0) begin
          report_error("res_ready is not low during the core reset");
        end
        if (res_valid && ready_sample === 1'b1) begin
          report_error("beat taken during the core reset");
        end
        block_open = 1'b0;
        packet_open = 1'b0;
        block_end_cycle = -100000;
      end else begin
        if (core_reset_previous) begin
          release_cycle = core_cycle;
          first_beat_after_release = -1;
        end
        if ($isunknown(ready_sample)) begin
          report_error("res_ready is unknown after reset");
        end
        if (ready_sample === 1'b1 && core_cycle - release_cycle < SWEEP_CYCLES) begin
          report_error($sformatf("res_ready high %0d cycles after the core reset release, inside the RAM clearing sweep",
                                 core_cycle - release_cycle));
        end
        if (ready_sample === 1'b1 && core_cycle > block_end_cycle && core_cycle - block_end_cycle < PACING_CYCLES) begin
          report_error($sformatf("res_ready high %0d cycles after the last beat of a block", core_cycle - block_end_cycle));
        end
        if (block_open && res_valid && ready_sample !== 1'b1) begin
          report_error($sformatf("beat %0d of an open block offered and not taken", block_beats));
        end
        if (res_valid && ready_sample === 1'b1) begin
          take_beat();
        end
      end
      core_reset_previous = !core_rst_n;
      if (core_cycle - last_progress_cycle > 40000) begin
        report_error("no beat and no record word transferred for 40000 cycles");
        error_count = ERROR_LIMIT;
      end
    end
  end

  // Framing as the input unit sees it, for pacing and block timing
  function automatic void take_beat();
    last_progress_cycle = core_cycle;
    if (case_start_cycle < 0) begin
      case_start_cycle = core_cycle;
    end
    if (first_beat_after_release < 0) begin
      first_beat_after_release = core_cycle - release_cycle;
    end
    if (!block_open && !packet_open) begin
      check_room();
    end
    if (block_open) begin
      block_beats++;
      if (core_cycle != previous_beat_cycle + 1 && blocks_taken < BLOCK_DEPTH) begin
        block_gap_free[blocks_taken] = 1'b0;
      end
      previous_beat_cycle = core_cycle;
      if (res_last || block_beats == 32) begin
        close_block();
      end
    end else if (packet_open) begin
      packet_open = 1'b0;
      owe_response();
      if (show_cycles) begin
        $display("packet %0d taken from cycle %0d to %0d", packets_taken, packet_first_cycle - case_start_cycle,
                 core_cycle - case_start_cycle);
      end
      packets_taken++;
    end else if (res_first && !res_packet) begin
      block_open = 1'b1;
      block_beats = 1;
      previous_beat_cycle = core_cycle;
      if (blocks_taken < BLOCK_DEPTH) begin
        block_first_cycle[blocks_taken] = core_cycle;
        block_gap_free[blocks_taken] = 1'b1;
      end
      if (res_last) begin
        close_block();
      end
    end else if (res_first) begin
      packet_first_cycle = core_cycle;
      if (res_last) begin
        packets_taken++;
        owe_response();
      end else begin
        packet_open = 1'b1;
      end
    end else begin
      strays_taken++;
    end
  endfunction

  function automatic void close_block();
    block_open = 1'b0;
    block_end_cycle = core_cycle;
    owe_record();
    if (blocks_taken < BLOCK_DEPTH) begin
      block_end_time[blocks_taken] = $realtime;
      if (show_cycles) begin
        $display("block %0d taken from cycle %0d to %0d", blocks_taken,
                 block_first_cycle[blocks_taken] - case_start_cycle, core_cycle - case_start_cycle);
      end
    end
    blocks_taken++;
  endfunction

  // Room check of the interface's pacing rule. A beat outside a block or
  // packet may be taken only while the FIFO can hold every owed word plus one
  // more record of 1 + 3L words. Words in the read side's queue have already
  // left the RAM, so up to FIFO_WORDS + QUEUE_WORDS words may be owed. A word
  // counts as transferred at once, before the core can know of it, so a design
  // that keeps the rule never fails here. A reset ends the check for its case.
  function automatic void check_room();
    int store;
    int owed;
    store = current_store;
    if (!store_exact[store] || store_skip[store]) begin
      return;
    end
    owed = owed_words[store] - words_delivered[store];
    room_checks++;
    if (owed > room_largest) begin
      room_largest = owed;
    end
    if (owed + RECORD_WORDS > FIFO_WORDS + QUEUE_WORDS && !room_reported[store]) begin
      room_reported[store] = 1'b1;
      report_error($sformatf("%s: beat taken outside a block with %0d words owed at the observable port, where the FIFO (%0d words and a %0d-word read queue) has no room for one more %0d-word record",
                             store_case[store], owed, FIFO_WORDS, QUEUE_WORDS, RECORD_WORDS));
    end
  endfunction

  // Records leave in block order and responses in packet order, so the
  // next expected one belongs to the block or packet just taken.
  function automatic void owe_record();
    int store;
    int length;
    store = current_store;
    if (owed_record_pointer[store] < record_total[store]) begin
      length = word_count(record_memory[store][owed_record_pointer[store]]);
      owed_record_pointer[store] += length;
      owed_words[store] += length;
    end
  endfunction

  function automatic void owe_response();
    int store;
    int length;
    store = current_store;
    if (owed_response_pointer[store] < response_total[store]) begin
      length = word_count(response_memory[store][owed_response_pointer[store]]);
      owed_response_pointer[store] += length;
      owed_words[store] += length;
    end
  endfunction

  // observable port checks
  always @(posedge obs_clk) begin
    if (judge) begin
      if (obs_reset_flag || !obs_rst_n) begin
        in_record = 1'b0;
        offer_latched = 1'b0;
        word_pending = 1'b0;
        obs_reset_flag = 1'b0;
      end
      if (!obs_rst_n) begin
        if (obs_reset_previous && valid_sample !== 1'b0) begin
          report_error("obs_valid is not low during the observable reset");
        end
        if (valid_sample === 1'b1 && obs_ready) begin
          report_error("word taken during the observable reset");
        end
      end else begin
        if ($isunknown(valid_sample)) begin
          report_error("obs_valid is unknown after reset");
        end
        if (word_pending && (valid_sample !== 1'b1 || data_sample !== pending_data || last_sample !== pending_last)) begin
          report_error($sformatf("offered word %08h (last %0d) changed to valid %0b, %08h (last %0b) before it was taken",
                                 pending_data, pending_last, valid_sample, data_sample, last_sample));
        end
        if (valid_sample === 1'b1 && !in_record && !offer_latched) begin
          latch_offer();
        end
        if (valid_sample === 1'b1 && obs_ready) begin
          take_word(data_sample, last_sample);
        end
        word_pending = valid_sample === 1'b1 && !obs_ready;
        pending_data = data_sample;
        pending_last = last_sample;
      end
      obs_reset_previous = !obs_rst_n;
    end
  end

  function automatic void latch_offer();
    offer_latched = 1'b1;
    offer_time = $realtime;
    offer_store = current_store;
    if (offer_time > store_closed_at[offer_store] + START_GRACE_NS) begin
      report_error($sformatf("record %08h started %0.1f ns after a core reset, which must discard unstarted records",
                             data_sample, offer_time - store_closed_at[offer_store]));
    end
  endfunction

  function automatic void take_word(logic [31:0] data, logic last);
    last_progress_cycle = core_cycle;
    if ($isunknown(data) || $isunknown(last)) begin
      report_error($sformatf("unknown bits in a transferred word: data %08h, last %0b", data, last));
    end
    if (!in_record) begin
      start_record(data);
    end
    words_delivered[record_store]++;
    if (record_checked && data !== record_expect[record_index]) begin
      report_error($sformatf("%s: word %0d of record %08h is %08h, expected %08h%s",
                             store_case[record_store], record_index, record_expect[0], data,
                             record_expect[record_index], response_name(record_expect[0])));
      record_checked = 1'b0;
    end
    if (last !== (record_index == record_length - 1)) begin
      report_error($sformatf("obs_last is %0b on word %0d of a %0d-word record (header %08h)",
                             last, record_index, record_length, record_expect[0]));
    end
    record_index++;
    if (record_index == record_length) begin
      end_record();
    end
    ->word_taken;
  endfunction

  // What a response answers, for the messages
  function automatic string response_name(logic [31:0] header);
    string verb;
    string name;
    if (header[31:28] != 4'h3 && header[31:28] != 4'h4) begin
      return "";
    end
    case (header[15:8])
      8'h01: verb = "write of";
      8'h02: verb = "read of";
      8'h03: return $sformatf(", track read %02h", header[7:0]);
      8'h04: return ", clear counters";
      default: return $sformatf(", opcode %02h", header[15:8]);
    endcase
    case (header[7:0])
      8'h00: name = "leak shift";
      8'h01: name = "peak threshold";
      8'h02: name = "birth threshold";
      8'h03: name = "gate";
      8'h04: name = "death limit";
      8'h05: name = "phase gain shift";
      8'h06: name = "frequency gain shift";
      8'h07: name = "the settings-changed flag";
      8'h08: name = "the block counter";
      8'h09: name = "the malformed-block counter";
      8'h0a: name = "the stray-beat counter";
      8'h0b: name = "the bad-packet counter";
      8'h0c: name = "the dropped-record counter";
      default: name = "an unlisted index";
    endcase
    return $sformatf(", %s %s (%02h)", verb, name, header[7:0]);
  endfunction

  function automatic bit is_flag_read(logic [31:0] header);
    return header[31:28] == 4'h3 && header[15:0] == 16'h0207;
  endfunction

  function automatic int expected_length(logic [3:0] kind);
    case (kind)
      4'h1: return RECORD_WORDS;
      4'h2: return 1;
      4'h3, 4'h4: return 2;
      default: return 0;
    endcase
  endfunction

  function automatic void start_record(logic [31:0] header);
    int store;
    int pointer;
    int total;
    bit is_response;
    store = offer_latched ? offer_store : current_store;
    offer_latched = 1'b0;
    in_record = 1'b1;
    record_store = store;
    record_type = header[31:28];
    record_length = header[23:19];
    record_index = 0;
    record_checked = 1'b0;
    record_expect[0] = header;
    if (expected_length(record_type) == 0) begin
      report_error($sformatf("header %08h has an unknown type", header));
    end else if (record_length != expected_length(record_type)) begin
      report_error($sformatf("header %08h gives %0d words, type %0h has %0d",
                             header, record_length, record_type, expected_length(record_type)));
    end
    if (record_length == 0) begin
      record_length = 1;
    end
    if (record_length > 31) begin
      record_length = 31;
    end
    if (!store_loaded[store]) begin
      report_error($sformatf("record %08h delivered with no traffic offered", header));
      return;
    end
    is_response = record_type == 4'h3 || record_type == 4'h4;
    pointer = is_response ? response_pointer[store] : record_pointer[store];
    total = is_response ? response_total[store] : record_total[store];

    // After an observable reset whole records may be missing, never parts of one.
    if (store_skip[store]) begin
      while (pointer < total && expected_word(is_response, store, pointer) !== header) begin
        pointer += word_count(expected_word(is_response, store, pointer));
      end
    end
    if (pointer >= total) begin
      report_error($sformatf("%s: record %08h not expected (all %0d %s words already seen)",
                             store_case[store], header, total, stream_name(is_response)));
      return;
    end
    if (expected_word(is_response, store, pointer) !== header) begin
      report_error($sformatf("%s: header %08h, expected %08h (%s word %0d)%s", store_case[store], header,
                             expected_word(is_response, store, pointer), stream_name(is_response),
                             pointer, response_name(expected_word(is_response, store, pointer))));
    end else begin
      record_checked = 1'b1;
      for (int i = 0; i < record_length; i++) begin
        record_expect[i] = expected_word(is_response, store, pointer + i);
      end
    end
    pointer += word_count(expected_word(is_response, store, pointer));
    if (is_response) begin
      response_pointer[store] = pointer;
    end else begin
      record_pointer[store] = pointer;
    end

    // Records leave in block order, so record k belongs to block k.
    if (!is_response) begin
      if (records_seen[store] == 0 && store == current_store && blocks_taken > 0) begin
        first_offer_delay = offer_time - block_end_time[0];
      end
    end
  endfunction

  function automatic string stream_name(bit is_response);
    return is_response ? "response" : "record";
  endfunction

  function automatic int word_count(logic [31:0] header);
    return header[23:19] == 0 ? 1 : int'(header[23:19]);
  endfunction

  function automatic logic [31:0] expected_word(bit is_response, int store, int index);
    if (index >= WORD_DEPTH) begin
      return 32'd0;
    end
    return is_response ? response_memory[store][index] : record_memory[store][index];
  endfunction

  function automatic void end_record();
    int block;
    int latency;
    in_record = 1'b0;
    records_whole++;
    if (record_checked && is_flag_read(record_expect[0])) begin
      flag_reads_matched[record_store]++;
    end
    if (record_type == 4'h1 || record_type == 4'h2) begin
      block = records_seen[record_store];
      records_seen[record_store]++;
      if (measure_latency && record_type == 4'h1 && record_store == current_store && block < blocks_taken
          && block < BLOCK_DEPTH && block_gap_free[block]) begin
        latency = $rtoi(($realtime - block_end_time[block]) / core_period + 0.999);
        latency_blocks++;
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (latency_is_checked && latency > LATENCY_LIMIT) begin
          report_error($sformatf("record of block %0d left %0d cycles after its last beat, over %0d",
                                 block, latency, LATENCY_LIMIT));
        end
      end
    end
  endfunction

  // obs_ready
  always @(posedge obs_clk) begin
    case (obs_mode)
      OBS_LOW: obs_ready <= 1'b0;
      OBS_HIGH: obs_ready <= 1'b1;
      default: obs_ready <= next_random(obs_random) % 100 < obs_ready_percent;
    endcase
  end

  // case files
  task automatic read_words(string path, output int count);
    word_buffer[0] = 32'hffff_ffff;
    $readmemh(path, word_buffer);
    count = word_buffer[0];
    if (word_buffer[0] === 32'hffff_ffff || $isunknown(word_buffer[0]) || count >= WORD_DEPTH) begin
      report_error($sformatf("cannot read %s", path));
      count = 0;
    end
  endtask

  task automatic load_case(string name, bit exact);
    int store;
    int count;
    string path;
    store = store_loaded[current_store] ? 1 - current_store : current_store;
    path = {case_dir, name, ".stim"};
    stim_memory[0] = 40'hff_ffff_ffff;
    $readmemh(path, stim_memory);
    stim_count = stim_memory[0][31:0];
    if (stim_memory[0] === 40'hff_ffff_ffff || $isunknown(stim_memory[0]) || stim_count >= STIM_DEPTH) begin
      report_error($sformatf("cannot read %s", path));
      stim_count = 0;
    end
    read_words({case_dir, name, ".rec"}, count);
    record_total[store] = count;
    for (int i = 0; i < count; i++) begin
      record_memory[store][i] = word_buffer[i + 1];
    end
    read_words({case_dir, name, ".rsp"}, count);
    response_total[store] = count;
    for (int i = 0; i < count; i++) begin
      response_memory[store][i] = word_buffer[i + 1];
    end
    record_pointer[store] = 0;
    response_pointer[store] = 0;
    records_seen[store] = 0;
    flag_reads_matched[store] = 0;
    owed_words[store] = 0;
    owed_record_pointer[store] = 0;
    owed_response_pointer[store] = 0;
    words_delivered[store] = 0;
    room_reported[store] = 1'b0;
    store_exact[store] = exact;
    store_skip[store] = 1'b0;
    store_closed_at[store] = 1.0e30;
    store_case[store] = name;
    store_loaded[store] = 1'b1;
    current_store = store;
    blocks_taken = 0;
    packets_taken = 0;
    strays_taken = 0;
    first_offer_delay = -1.0;
    case_start_cycle = -1;
  endtask

  // residual stimulus
  task automatic drive_beat(logic [39:0] beat);
    res_valid = 1'b1;
    res_packet = beat[23];
    res_last = beat[22];
    res_first = beat[21];
    res_signal = beat[19:16];
    res_i = beat[15:8];
    res_q = beat[7:0];
  endtask

  // Inputs change 1 ns after the clock edge, away from the design's sampling.
  task automatic drive_stimulus(int generation);
    int gap;
    logic [39:0] beat;
    stim_running = 1'b1;
    for (int b = 0; b < stim_count; b++) begin
      stim_index = b;
      beat = stim_memory[b + 1];
      if (b > 0) begin
        gap = int'(beat[39:24]);
        if (random_gaps && next_random(stim_random) % 4 == 0) begin
          gap += 1 + next_random(stim_random) % 6;
        end
        #1;
        if (generation != stim_generation) return;
        if (gap > 0) begin
          res_valid = 1'b0;
          repeat (gap) @(posedge core_clk);
          #1;
          if (generation != stim_generation) return;
        end
      end
      drive_beat(beat);
      do begin
        @(posedge core_clk);
        if (generation != stim_generation) return;
      end while (ready_sample !== 1'b1 || !core_rst_n);
    end
    #1;
    if (generation != stim_generation) return;
    res_valid = 1'b0;
    stim_running = 1'b0;
  endtask

  // Start a case's traffic at once, so that its first beat is offered in the
  // same instant (for a post-reset case, before the reset is released).
  task automatic start_case(string name, bit exact);
    load_case(name, exact);
    stim_generation++;
    stim_running = 1'b1;
    fork
      drive_stimulus(stim_generation);
    join_none
  endtask

  task automatic stop_stimulus();
    stim_generation++;
    stim_running = 1'b0;
    res_valid = 1'b0;
  endtask

  // resets
  task automatic assert_resets(bit core, bit obs);
    if (core) begin
      stop_stimulus();
      core_rst_n = 1'b0;
      store_exact[current_store] = 1'b0;
      store_closed_at[current_store] = $realtime;
    end
    if (obs) begin
      obs_rst_n = 1'b0;
      store_exact[current_store] = 1'b0;
      store_skip[current_store] = 1'b1;
    end
  endtask

  task automatic initial_reset(real length_ns);
    #2;
    core_rst_n = 1'b0;
    obs_rst_n = 1'b0;
    #(2 * OBS_PERIOD);
    judge = 1'b1;
    #(length_ns - 2 * OBS_PERIOD);
  endtask

  task automatic wait_core_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_obs_cycles(int cycles);
    repeat (cycles) @(posedge obs_clk);
  endtask

  // Wait until word index of an observable record has been taken.
  task automatic wait_mid_record(int index, bit need_traffic, int timeout_cycles);
    longint deadline;
    deadline = core_cycle + timeout_cycles;
    forever begin
      @(word_taken or posedge core_clk);
      if (in_record && record_type == 4'h1 && record_index == index && (stim_running || !need_traffic)) begin
        return;
      end
      if (core_cycle > deadline) begin
        report_error("no observable record reached mid-record while traffic was offered: case too short");
        return;
      end
    end
  endtask

  task automatic wait_record_finished(int timeout_cycles);
    longint deadline;
    deadline = core_cycle + timeout_cycles;
    while (in_record || offer_latched) begin
      @(posedge obs_clk);
      if (core_cycle > deadline) begin
        report_error($sformatf("record cut off at word %0d of %0d", record_index, record_length));
        return;
      end
    end
  endtask

  // Wait for the end of the traffic and, for an exact case, every expected word.
  task automatic drain(int timeout_cycles);
    longint deadline;
    int store;
    store = current_store;
    deadline = core_cycle + timeout_cycles;
    while (stim_running && core_cycle < deadline) begin
      @(posedge core_clk);
    end
    if (stim_running) begin
      report_error($sformatf("%s: traffic not taken, beat %0d of %0d still offered", store_case[store],
                             stim_index, stim_count));
    end
    deadline = core_cycle + timeout_cycles;
    while ((record_pointer[store] < record_total[store] || response_pointer[store] < response_total[store]
            || in_record) && store_exact[store] && core_cycle < deadline) begin
      @(posedge core_clk);
    end
    wait_core_cycles(300);
    if (store_exact[store]) begin
      if (record_pointer[store] != record_total[store] || response_pointer[store] != response_total[store]) begin
        report_error($sformatf("%s: %0d of %0d record words and %0d of %0d response words arrived",
                               store_case[store], record_pointer[store], record_total[store],
                               response_pointer[store], response_total[store]));
      end
      check_flag_reads(store);
    end
    $display("%s: %0d blocks, %0d packets, %0d stray beats taken; %0d record and %0d response words checked",
             store_case[store], blocks_taken, packets_taken, strays_taken, record_pointer[store],
             response_pointer[store]);
  endtask

  // Every read of the settings-changed flag in an exact case must be answered as expected.
  function automatic void check_flag_reads(int store);
    int reads;
    int pointer;
    reads = 0;
    pointer = 0;
    while (pointer < response_total[store]) begin
      if (is_flag_read(response_memory[store][pointer])) begin
        reads++;
      end
      pointer += word_count(response_memory[store][pointer]);
    end
    if (reads == 0) begin
      return;
    end
    $display("%s: %0d of %0d reads of the settings-changed flag answered as expected", store_case[store],
             flag_reads_matched[store], reads);
    if (flag_reads_matched[store] != reads) begin
      report_error($sformatf("%s: %0d of %0d reads of the settings-changed flag answered as expected",
                             store_case[store], flag_reads_matched[store], reads));
    end
  endfunction

  // tests
  task automatic run_plain(string name);
    initial_reset(10 * core_period);
    start_case(name, 1'b1);
    core_rst_n = 1'b1;
    obs_rst_n = 1'b1;
    drain(60000);
  endtask

  task automatic run_workload();
    int interval;
    measure_latency = 1'b1;
    latency_is_checked = 1'b1;
    run_plain("workload");
    if (blocks_taken < 2) begin
      report_error("workload took fewer than two blocks");
      return;
    end
    interval = int'((block_first_cycle[blocks_taken - 1] - block_first_cycle[0] + blocks_taken - 2)
                    / (blocks_taken - 1));
    $display("FIGURE block_interval_cycles %0d", interval);
    $display("FIGURE block_latency_cycles %0d", latency_max);
    if (interval > INTERVAL_LIMIT) begin
      report_error($sformatf("one block every %0d cycles, over %0d", interval, INTERVAL_LIMIT));
    end
    if (latency_blocks != blocks_taken) begin
      report_error($sformatf("latency measured on %0d of %0d blocks", latency_blocks, blocks_taken));
    end
  endtask

  task automatic run_latency_case(string name);
    measure_latency = 1'b1;
    latency_is_checked = 1'b1;
    run_plain(name);
    $display("%s: largest latency %0d cycles over %0d gap-free blocks", name, latency_max, latency_blocks);
  endtask

  task automatic run_backpressure();
    obs_mode = OBS_RANDOM;
    obs_ready_percent = 45;
    random_gaps = 1'b1;
    run_plain("backpressure");
  endtask

  // A quiet core reset once the last case has drained, then the next case
  task automatic core_reset_case(string name);
    #3;
    assert_resets(1'b1, 1'b0);
    #(10 * core_period);
    start_case(name, 1'b1);
    core_rst_n = 1'b1;
    drain(60000);
  endtask

  // Responses and records meet at the FIFO while the port drains unevenly.
  // The settings_flag case ends with the flag set, and the reset before its
  // post case must clear it.
  task automatic run_packets();
    obs_mode = OBS_RANDOM;
    obs_ready_percent = 70;
    run_plain("packets");
    core_reset_case("settings_flag");
    core_reset_case("settings_flag_post");
  endtask

  // Stall the observable side until the core refuses more traffic.
  task automatic run_obsfull();
    int stalled;
    int outstanding;
    int pointer;
    int store;
    obs_mode = OBS_LOW;
    initial_reset(10 * core_period);
    start_case("obsfull", 1'b1);
    core_rst_n = 1'b1;
    obs_rst_n = 1'b1;
    store = current_store;
    stalled = 0;
    while (stim_running && stalled < 3000) begin
      @(posedge core_clk);
      stalled = res_valid && ready_sample !== 1'b1 ? stalled + 1 : 0;
    end
    if (!stim_running) begin
      report_error("obsfull: every beat was taken with obs_ready low, so the FIFO never filled");
    end

    // Words owed for every block and packet taken so far.
    outstanding = 0;
    pointer = 0;
    for (int k = 0; k < blocks_taken && pointer < record_total[store]; k++) begin
      outstanding += word_count(record_memory[store][pointer]);
      pointer += word_count(record_memory[store][pointer]);
    end
    pointer = 0;
    for (int k = 0; k < packets_taken && pointer < response_total[store]; k++) begin
      outstanding += word_count(response_memory[store][pointer]);
      pointer += word_count(response_memory[store][pointer]);
    end
    $display("obsfull: stalled after %0d blocks and %0d packets, %0d words owed", blocks_taken, packets_taken,
             outstanding);
    if (outstanding > FIFO_WORDS) begin
      report_error($sformatf("%0d words owed with obs_ready low, more than the FIFO holds", outstanding));
    end
    obs_mode = OBS_HIGH;
    drain(60000);
  endtask

  // obs_ready low from reset until the core holds the bank off, then a drain
  // in which every record must come out whole
  task automatic run_room(string name);
    int stalled;
    obs_mode = OBS_LOW;
    initial_reset(10 * core_period);
    start_case(name, 1'b1);
    core_rst_n = 1'b1;
    obs_rst_n = 1'b1;
    stalled = 0;
    while (stim_running && stalled < 3000) begin
      @(posedge core_clk);
      stalled = res_valid && ready_sample !== 1'b1 ? stalled + 1 : 0;
    end
    if (!stim_running) begin
      report_error($sformatf("%s: every beat was taken with obs_ready low, so the core never held the bank off", name));
    end
    $display("%s: held off after %0d blocks and %0d packets, %0d words owed", name, blocks_taken, packets_taken,
             owed_words[current_store] - words_delivered[current_store]);
    obs_mode = OBS_HIGH;
    drain(60000);
  endtask

  // Each reset alone, mid-record with obs_ready low and then high
  task automatic reset_mid_record(bit core, bit obs, bit ready_low, string next_case);
    wait_mid_record(6, 1'b1, 40000);
    if (ready_low) begin
      obs_mode = OBS_LOW;
      wait_obs_cycles(2);
    end
    #3;
    $display("%s: reset (core %0b, observable %0b) at word %0d of a record, obs_ready %0b",
             store_case[current_store], core, obs, record_index, obs_ready);
    assert_resets(core, obs);
    #(10 * core_period);
    if (core) begin
      start_case(next_case, next_case != store_case[current_store]);
    end
    core_rst_n = 1'b1;
    obs_rst_n = 1'b1;
    if (ready_low) begin
      wait_obs_cycles(8);
      obs_mode = OBS_HIGH;
    end
    if (core && !obs) begin
      wait_record_finished(400);
    end
  endtask

  task automatic run_core_reset();
    initial_reset(10 * core_period);
    start_case("core_reset", 1'b0);
    core_rst_n = 1'b1;
    obs_rst_n = 1'b1;
    reset_mid_record(1'b1, 1'b0, 1'b1, "core_reset");
    reset_mid_record(1'b1, 1'b0, 1'b0, "core_reset_post");
    drain(60000);
    $display("core_reset: first beat taken %0d cycles after the release", first_beat_after_release);
  endtask

  // The core is not reset here, so a quiet core reset gives the post case its fresh state.
  task automatic run_obs_reset();
    int whole_before;
    initial_reset(10 * core_period);
    start_case("obs_reset", 1'b0);
    core_rst_n = 1'b1;
    obs_rst_n = 1'b1;
    reset_mid_record(1'b0, 1'b1, 1'b1, "");
    reset_mid_record(1'b0, 1'b1, 1'b0, "");
    whole_before = records_whole;
    drain(60000);
    if (records_whole == whole_before) begin
      report_error("no whole record delivered after the observable reset");
    end
    core_reset_case("obs_reset_post");
  endtask

  task automatic run_both_resets();
    initial_reset(10 * core_period);
    start_case("both_resets", 1'b0);
    core_rst_n = 1'b1;
    obs_rst_n = 1'b1;
    reset_mid_record(1'b1, 1'b1, 1'b1, "both_resets");

    // asserted together, released core first
    wait_mid_record(6, 1'b1, 40000);
    #3;
    assert_resets(1'b1, 1'b1);
    #(10 * core_period);
    start_case("both_resets_post", 1'b1);
    core_rst_n = 1'b1;
    #(5 * OBS_PERIOD);
    obs_rst_n = 1'b1;
    drain(60000);
  endtask

  // Minimum-length resets from a random start, stepped across the cycles in
  // which a record is published to the observable side and read out.
  task automatic run_xfer_resets();
    int delay;
    int offset;
    bit core;
    bit obs;
    int steps;
    int on_record;
    initial_reset(MIN_RESET_NS);
    start_case("xfer_resets", 1'b1);
    core_rst_n = 1'b1;
    obs_rst_n = 1'b1;
    drain(60000);
    if (first_offer_delay < 0.0) begin
      report_error("xfer_resets: no record to time the steps by");
      return;
    end
    delay = $rtoi(first_offer_delay / core_period);
    $display("xfer_resets: first record offered %0d cycles after its block", delay);

    assert_resets(1'b1, 1'b0);
    #(MIN_RESET_NS);
    start_case("xfer_resets", 1'b0);
    core_rst_n = 1'b1;
    steps = 3 * 32;
    on_record = 0;
    for (int step = 0; step < steps; step++) begin
      core = step % 3 != 1;
      obs = step % 3 != 0;
      offset = delay - 12 + step / 3;
      wait (blocks_taken > 0);
      wait_core_cycles(offset);
      #1;
      if (in_record || offer_latched) begin
        on_record++;
      end
      assert_resets(core, obs);
      #(MIN_RESET_NS);
      if (!core) begin
        obs_rst_n = 1'b1;
        stop_stimulus();
        wait_core_cycles(300);
        assert_resets(1'b1, 1'b0);
        #(MIN_RESET_NS);
      end
      start_case(step == steps - 1 ? "xfer_resets_post" : "xfer_resets", step == steps - 1);
      core_rst_n = 1'b1;
      obs_rst_n = 1'b1;
    end
    $display("xfer_resets: %0d of %0d resets asserted with a record offered at the observable port", on_record,
             steps);
    drain(60000);
  endtask

  // main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    show_cycles = $test$plusargs("show_cycles");
    stim_random = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
    for (int i = 0; i < test_name.len(); i++) begin
      stim_random = stim_random * 31 + test_name[i];
    end
    if (stim_random == 0) begin
      stim_random = 1;
    end
    obs_random = stim_random ^ 32'h5bd1_e995;
    obs_offset = 1.0 + (stim_random % 1800) / 100.0;
    for (int store = 0; store < 2; store++) begin
      store_loaded[store] = 1'b0;
      store_exact[store] = 1'b0;
      store_skip[store] = 1'b0;
      store_closed_at[store] = 1.0e30;
      record_total[store] = 0;
      response_total[store] = 0;
      record_pointer[store] = 0;
      response_pointer[store] = 0;
      records_seen[store] = 0;
      flag_reads_matched[store] = 0;
      owed_words[store] = 0;
      owed_record_pointer[store] = 0;
      owed_response_pointer[store] = 0;
      words_delivered[store] = 0;
      room_reported[store] = 1'b0;
    end
    configured = 1'b1;
    $display("test %s, seed %0d, core_clk %0.3f ns, obs_clk 20 ns offset by %0.2f ns", test_name, seed, core_period,
             obs_offset);
    $display("top %s with %0d lanes, cases in %s", TOP_NAME, LANES, case_dir);

    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "packets": run_packets();
      "malformed": run_latency_case("malformed");
      "onesignal": begin
        run_latency_case("onesignal");
        run_latency_case("rebirths");
      end
      "rebirths": run_latency_case("rebirths");
      "gaps": begin
        run_latency_case("gaps");
        run_latency_case("collide");
      end
      "collide": run_latency_case("collide");
      "obsfull": begin
        run_obsfull();
        run_room("fifo_room");
      end
      "fifo_room": run_room("fifo_room");
      "core_reset": run_core_reset();
      "obs_reset": run_obs_reset();
      "both_resets": run_both_resets();
      "xfer_resets": run_xfer_resets();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    $display("room check: %0d beats taken outside a block, at most %0d words owed", room_checks, room_largest);
    finish_run();
  end

  // watchdog
  initial begin
    #20ms;
    report_error("watchdog: the run did not end within 20 ms");
    finish_run();
  end

  initial begin
    wait (error_count >= ERROR_LIMIT);
    finish_run();
  end

endmodule
