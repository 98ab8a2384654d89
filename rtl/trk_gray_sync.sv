// Gray pointer synchronizer: one two-stage synchronizer per bit, then a register
module trk_gray_sync (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [8:0] gray_in,
  output logic [8:0] gray_out
);

  logic [8:0] synced;

  for (genvar i = 0; i < 9; i++) begin : g_bit
    trk_sync u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (gray_in[i]),
      .q     (synced[i])
    );
  end

  // One register more than the state flags get, so that a pointer cleared by the
  // other side's reset is never used before that side's flag has dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gray_out <= '0;
    end else begin
      gray_out <= synced;
    end
  end

endmodule
