// Scan shift through every chain of the netlist, both clocks at the shift period
`timescale 1ns/1ps

// TRK_TOP names the netlist's top module.
module sulafat_trk_scan_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 50.0;
  localparam int EXTRA = 64;

  logic        core_clk = 1'b0;
  logic        obs_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        obs_rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  logic        res_valid = 1'b0;
  logic        res_ready;
  logic [7:0]  res_i = '0;
  logic [7:0]  res_q = '0;
  logic [3:0]  res_signal = '0;
  logic        res_first = 1'b0;
  logic        res_last = 1'b0;
  logic        res_packet = 1'b0;
  logic        obs_valid;
  logic [31:0] obs_data;
  logic        obs_last;
  logic        obs_ready = 1'b0;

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

  // Both clocks rise together
  always #(PERIOD / 2) core_clk = ~core_clk;
  always #(PERIOD / 2) obs_clk = ~obs_clk;

  int unsigned length [CHAINS];
  int unsigned compared [CHAINS];
  int unsigned mismatches [CHAINS];
  int unsigned unknown [CHAINS];
  bit          sent [CHAINS][$];
  int unsigned cycles;
  int unsigned longest;
  logic [31:0] lfsr = 32'hace1_2d5b;

  // Each chain's length comes from a plusarg (+length0=1111)
  initial begin
    string name;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] == 0) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = 2 * longest + EXTRA;
  end

  // Bits go in after each falling edge and are read just before it.
  // After rising edge m, scan_out shows the bit that went in before edge m - length + 1.
  initial begin
    int unsigned edge_count;
    logic        bit_out;
    #1;
    for (int chain = 0; chain < CHAINS; chain++)
      sent[chain].push_back(1'b0);
    edge_count = 0;
    @(negedge core_clk);
    while (edge_count < cycles) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        scan_in[chain] = lfsr[0];
        sent[chain].push_back(lfsr[0]);
      end
      @(posedge core_clk);
      edge_count++;
      #(PERIOD / 2 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= length[chain]) begin
          bit_out = scan_out[chain];
          compared[chain]++;
          if (bit_out === 1'bx || bit_out === 1'bz)
            unknown[chain]++;
          else if (bit_out !== sent[chain][edge_count - length[chain] + 1])
            mismatches[chain]++;
        end
      end
      @(negedge core_clk);
    end
    report();
    $finish;
  end

  task automatic report();
    bit failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d compared %0d mismatches %0d unknown %0d", chain, length[chain],
               compared[chain], mismatches[chain], unknown[chain]);
      if (compared[chain] < length[chain] || mismatches[chain] != 0 || unknown[chain] != 0)
        failed = 1'b1;
    end
    if (failed)
      $display("SCAN FAIL");
    else
      $display("SCAN PASS");
  endtask

endmodule
