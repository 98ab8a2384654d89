// Radix-2 butterfly stage of the FFT with its delay line
//
// The first half of every group of 2*DEPTH points is written into the delay
// line. Each point of the second half meets its partner from the line: the sum
// leaves at once and the difference takes the partner's place. After the last
// point of a group the stage drains the differences on DEPTH consecutive cycles,
// whether or not new points arrive, while the first half of the next group is
// written behind the drain pointer. With ROTATE set, the second partner is taken
// times -j in every other group (the BF2II stage of radix 2^2).
//
// Each word of the delay line has a clock gate of its own, open on the cycles that
// write it: a word takes one edge in DEPTH points, where an enable on a free clock
// clocked every word on every cycle of the FFT's gate (release 1.3's power report,
// registers and clock tree of the FFT).
module trk_fft_stage #(
  parameter int LOG_DEPTH  = 5,
  parameter int WIDTH_IN   = 16,
  parameter int WIDTH_OUT  = 17,
  parameter bit ROTATE     = 1'b0,
  parameter bit REGISTERED = 1'b1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        in_valid,
  input  logic signed [WIDTH_IN-1:0]  in_re,
  input  logic signed [WIDTH_IN-1:0]  in_im,
  output logic                        out_valid,
  output logic signed [WIDTH_OUT-1:0] out_re,
  output logic signed [WIDTH_OUT-1:0] out_im,
  output logic                        busy
);

  localparam int DEPTH = 1 << LOG_DEPTH;
  localparam logic [5:0] LAST = 6'(DEPTH - 1);

  logic [5:0]                  in_count;
  logic [5:0]                  write_pointer;
  logic                        second_half;
  logic                        rotate_now;
  logic                        group_done;
  logic                        draining;
  logic [5:0]                  drain_pointer;
  logic [5:0]                  read_pointer;
  // Packed, since each word is written on a clock of its own
  logic [DEPTH-1:0][WIDTH_OUT-1:0] line_re;
  logic [DEPTH-1:0][WIDTH_OUT-1:0] line_im;
  logic signed [WIDTH_OUT-1:0] point_re;
  logic signed [WIDTH_OUT-1:0] point_im;
  logic signed [WIDTH_OUT-1:0] partner_re;
  logic signed [WIDTH_OUT-1:0] partner_im;
  logic signed [WIDTH_OUT-1:0] operand_re;
  logic signed [WIDTH_OUT-1:0] operand_im;
  logic signed [WIDTH_OUT-1:0] sum_re;
  logic signed [WIDTH_OUT-1:0] sum_im;
  logic signed [WIDTH_OUT-1:0] diff_re;
  logic signed [WIDTH_OUT-1:0] diff_im;
  logic                        next_valid;
  logic signed [WIDTH_OUT-1:0] next_re;
  logic signed [WIDTH_OUT-1:0] next_im;
  logic signed [WIDTH_OUT-1:0] line_in_re;
  logic signed [WIDTH_OUT-1:0] line_in_im;

  // Position in the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_count <= '0;
    end else if (in_valid) begin
      in_count <= in_count + 6'd1;
    end
  end

  assign write_pointer = in_count & LAST;
  assign second_half = in_count[LOG_DEPTH];

  if (ROTATE) begin : g_rotate
    assign rotate_now = in_count[LOG_DEPTH+1];
  end else begin : g_plain
    assign rotate_now = 1'b0;
  end

  // Butterfly
  assign point_re = WIDTH_OUT'(in_re);
  assign point_im = WIDTH_OUT'(in_im);
  assign partner_re = line_re[write_pointer];
  assign partner_im = line_im[write_pointer];

  // Times -j takes the imaginary input as the real part and the negated real input as the imaginary part.
  assign operand_re = rotate_now ? point_im : point_re;
  assign operand_im = rotate_now ? point_re : point_im;
  assign sum_re = partner_re + operand_re;
  assign diff_re = partner_re - operand_re;
  assign sum_im = rotate_now ? partner_im - operand_im : partner_im + operand_im;
  assign diff_im = rotate_now ? partner_im + operand_im : partner_im - operand_im;

  // Delay line, one clock gate a word
  assign line_in_re = second_half ? diff_re : point_re;
  assign line_in_im = second_half ? diff_im : point_im;

  for (genvar w = 0; w < DEPTH; w++) begin : g_word
    logic word_clk;

    trk_clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (in_valid && write_pointer == 6'(w)),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      line_re[w] <= line_in_re;
      line_im[w] <= line_in_im;
    end
  end

  // Drain
  assign group_done = in_valid & second_half & (write_pointer == LAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining <= 1'b0;
      drain_pointer <= '0;
    end else if (group_done) begin
      draining <= 1'b1;
      drain_pointer <= '0;
    end else if (draining) begin
      draining <= drain_pointer != LAST;
      drain_pointer <= drain_pointer + 6'd1;
    end
  end

  // Output
  assign read_pointer = drain_pointer & LAST;
  assign next_valid = (in_valid & second_half) | draining;
  assign next_re = draining ? line_re[read_pointer] : sum_re;
  assign next_im = draining ? line_im[read_pointer] : sum_im;

  if (REGISTERED) begin : g_register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
      end else begin
        out_valid <= next_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (next_valid) begin
        out_re <= next_re;
        out_im <= next_im;
      end
    end

    assign busy = draining | out_valid;
  end else begin : g_direct
    assign out_valid = next_valid;
    assign out_re = next_re;
    assign out_im = next_im;
    assign busy = draining;
  end

  // A drain never meets a point of a second half.
  assert property (@(posedge clk) disable iff (!rst_n) !(draining && in_valid && second_half))
    else $error("FFT stage: drain collides with a second-half point");

endmodule
