// Synchronizer model with a settling first stage, for the FIFO crossing testbench
`timescale 1ns/1ps

package trk_settle_pkg;

  localparam int POLICY_RANDOM = 0;
  localparam int POLICY_LATE_FLAG = 1;

  int          policy = POLICY_RANDOM;
  realtime     window_ns = 0.0;
  int unsigned random_state = 32'h1234_5678;

  // event counts, read by the testbench
  int settle_events = 0;
  int late_flag_events = 0;
  int early_pointer_events = 0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage

module trk_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  import trk_settle_pkg::*;

  logic    stage1;
  logic    d_before;
  logic    d_now;
  realtime changed_at = -1.0e9;
  bit      is_flag;

  initial begin
    is_flag = contains($sformatf("%m"), "up_sync") || contains($sformatf("%m"), "held_sync");
  end

  // input history
  always @(d) begin
    d_before = d_now;
    d_now = d;
    changed_at = $realtime;
  end

  // A first stage whose input moved inside the window before the edge settles to
  // either value. Each instance decides on its own, so the bits of a Gray pointer
  // can come out as a mix of the old and the new code.
  function automatic logic settle();
    logic        late;
    int unsigned draw;
    if ($realtime - changed_at >= window_ns || d_before === d) begin
      return d;
    end
    settle_events++;
    if (policy == POLICY_LATE_FLAG) begin
      late = is_flag;
    end else begin
      draw = next_random();
      late = draw[16];
    end
    if (late && is_flag) begin
      late_flag_events++;
    end
    if (!late && !is_flag) begin
      early_pointer_events++;
    end
    return late ? d_before : d;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      q      <= 1'b0;
    end else begin
      stage1 <= settle();
      q      <= stage1;
    end
  end

endmodule
