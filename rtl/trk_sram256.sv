// 256x32 two-port SRAM wrapper: port a writes (and reads), port b reads
module trk_sram256 (
  input  logic        clk_a,
  input  logic        en_a,
  input  logic        we_a,
  input  logic [3:0]  mask_a,
  input  logic [7:0]  addr_a,
  input  logic [31:0] wdata_a,
  output logic [31:0] rdata_a,
  input  logic        clk_b,
  input  logic        en_b,
  input  logic [7:0]  addr_b,
  output logic [31:0] rdata_b,
  input  logic        scan_en
);

  logic [31:0] dout_a;
  logic [31:0] dout_b;
  logic        read_a_q;
  logic        read_b_q;

  // The macro is deselected during scan shift so that shifting never writes it.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk_a),
    .csb0   (~en_a | scan_en),
    .web0   (~we_a),
    .wmask0 (mask_a),
    .addr0  (addr_a),
    .din0   (wdata_a),
    .dout0  (dout_a),
    .clk1   (clk_b),
    .csb1   (~en_b | scan_en),
    .addr1  (addr_b),
    .dout1  (dout_b)
  );

  // Read data arrives after the falling edge and is taken at the next rising edge,
  // only after a read so that the idle outputs never reach the logic.
  always_ff @(posedge clk_a) begin
    read_a_q <= en_a & ~we_a;
  end

  always_ff @(posedge clk_a) begin
    if (read_a_q) begin
      rdata_a <= dout_a;
    end
  end

  always_ff @(posedge clk_b) begin
    read_b_q <= en_b;
  end

  always_ff @(posedge clk_b) begin
    if (read_b_q) begin
      rdata_b <= dout_b;
    end
  end

endmodule
