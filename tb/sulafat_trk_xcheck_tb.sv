// Four-state check that no control output of the tracker is unknown after reset
`timescale 1ns/1ps

// TRK_TOP names the level's top, as in the top-level testbench.
`define TRK_STRING(text) `"text`"

module sulafat_trk_xcheck_tb;

  localparam string TOP_NAME = `TRK_STRING(`TRK_TOP);

  localparam real OBS_PERIOD = 20.0;
  localparam int RESET_CYCLES = 10;
  localparam int STIM_DEPTH = 4096;
  localparam int WORD_DEPTH = 4096;
  localparam int ERROR_LIMIT = 10;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'bx;
  logic        res_valid = 1'b0;
  wire         res_ready;
  logic [7:0]  res_i = 8'hxx;
  logic [7:0]  res_q = 8'hxx;
  logic [3:0]  res_signal = 4'hx;
  logic        res_first = 1'bx;
  logic        res_last = 1'bx;
  logic        res_packet = 1'bx;
  logic        obs_clk = 1'b0;
  logic        obs_rst_n = 1'bx;
  wire         obs_valid;
  wire  [31:0] obs_data;
  wire         obs_last;
  logic        obs_ready = 1'b0;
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
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  string case_name = "core_reset_post";
  string case_dir = TOP_NAME == "sulafat_trk" ? "tests/cases/" : {"tests/cases/", TOP_NAME, "/"};
  real   core_period = 13.333;
  int    error_count = 0;

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // clocks, running from power-up
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    #3.1;
    forever begin
      #(OBS_PERIOD / 2.0) obs_clk = ~obs_clk;
    end
  end

  // Outputs are sampled at the falling edge, where they have settled.
  bit core_judged = 1'b0;
  bit obs_judged = 1'b0;
  int words_seen = 0;

  always @(negedge core_clk) begin
    if (core_judged && $isunknown(res_ready)) begin
      report_error("res_ready is unknown");
    end
  end

  always @(negedge obs_clk) begin
    if (obs_judged) begin
      if ($isunknown(obs_valid)) begin
        report_error("obs_valid is unknown");
      end
      if ($isunknown(obs_last)) begin
        report_error("obs_last is unknown");
      end
      if (obs_valid === 1'b1 && $isunknown(obs_data)) begin
        report_error($sformatf("obs_data is %08h while obs_valid is high", obs_data));
      end
    end
  end

  // A word moves at the rising edge; obs_ready is low one cycle in four.
  int obs_count = 0;

  always @(posedge obs_clk) begin
    if (obs_judged && obs_valid === 1'b1 && obs_ready) begin
      words_seen++;
    end
    obs_count++;
    obs_ready <= obs_judged && (obs_count % 4 != 0);
  end

  // case file
  logic [39:0] stim_memory [STIM_DEPTH];
  logic [31:0] word_memory [WORD_DEPTH];
  int          stim_count;
  int          words_expected;

  function automatic int word_total(string path);
    word_memory[0] = 32'hffff_ffff;
    $readmemh(path, word_memory);
    if ($isunknown(word_memory[0]) || word_memory[0] >= WORD_DEPTH) begin
      report_error($sformatf("cannot read %s", path));
      return 0;
    end
    return int'(word_memory[0]);
  endfunction

  task automatic load_case();
    string path;
    path = {case_dir, case_name, ".stim"};
    stim_memory[0] = 40'hff_ffff_ffff;
    $readmemh(path, stim_memory);
    stim_count = int'(stim_memory[0][31:0]);
    if ($isunknown(stim_memory[0]) || stim_count >= STIM_DEPTH) begin
      report_error($sformatf("cannot read %s", path));
      stim_count = 0;
    end
    words_expected = word_total({case_dir, case_name, ".rec"}) + word_total({case_dir, case_name, ".rsp"});
  endtask

  // Beat fields are unknown while no beat is offered.
  task automatic drive_idle();
    res_valid = 1'b0;
    {res_i, res_q, res_signal} = 'x;
    {res_first, res_last, res_packet} = 'x;
  endtask

  task automatic drive_traffic();
    logic [39:0] beat;
    for (int b = 0; b < stim_count; b++) begin
      beat = stim_memory[b + 1];
      if (b > 0 && beat[39:24] != 0) begin
        drive_idle();
        repeat (int'(beat[39:24])) @(posedge core_clk);
        #1;
      end
      res_valid = 1'b1;
      res_packet = beat[23];
      res_last = beat[22];
      res_first = beat[21];
      res_signal = beat[19:16];
      res_i = beat[15:8];
      res_q = beat[7:0];
      do begin
        @(posedge core_clk);
      end while (res_ready !== 1'b1);
      #1;
    end
    drive_idle();
  endtask

  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_dir));
    load_case();
    $display("four-state check of %s with case %s%s: %0d beats, %0d words expected", TOP_NAME, case_dir, case_name,
             stim_count, words_expected);

    // Both resets are asserted before the first clock edge and released together.
    #1;
    core_rst_n = 1'b0;
    obs_rst_n = 1'b0;
    @(posedge core_clk);
    @(posedge obs_clk);
    core_judged = 1'b1;
    obs_judged = 1'b1;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    obs_rst_n = 1'b1;

    drive_traffic();
    fork
      wait (words_seen >= words_expected);
      repeat (20000) @(posedge core_clk);
    join_any
    repeat (100) @(posedge obs_clk);

    if (words_seen != words_expected) begin
      report_error($sformatf("%0d words delivered, %0d expected", words_seen, words_expected));
    end
    if (error_count == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d errors", error_count);
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("XCHECK FAIL watchdog: the run did not end within 10 ms");
    $finish;
  end

endmodule
