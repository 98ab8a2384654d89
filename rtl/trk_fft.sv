// 64-point radix-2^2 single-path delay feedback FFT, decimation in frequency
//
// Six butterfly stages with delay lines of 32 down to 1 point, and a twiddle
// multiplier after the second and the fourth. Every stage drains its own delay
// line at full rate once a group is complete, so a frame leaves 71 cycles after
// its last point whatever the next frame does. Bins leave in bit-reversed order.
module trk_fft (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic               out_valid,
  output logic signed [23:0] out_re,
  output logic signed [23:0] out_im
);

  logic               gclk;
  logic               enable;
  logic [7:0]         busy;
  logic               valid1;
  logic signed [16:0] re1;
  logic signed [16:0] im1;
  logic               valid2;
  logic signed [17:0] re2;
  logic signed [17:0] im2;
  logic               valid3;
  logic signed [18:0] re3;
  logic signed [18:0] im3;
  logic               valid4;
  logic signed [19:0] re4;
  logic signed [19:0] im4;
  logic               valid5;
  logic signed [20:0] re5;
  logic signed [20:0] im5;
  logic               valid6;
  logic signed [21:0] re6;
  logic signed [21:0] im6;
  logic               valid7;
  logic signed [22:0] re7;
  logic signed [22:0] im7;

  // Clock gate
  // The gate stays open during reset, because a simulation that starts with the
  // reset already low sees no reset edge and must reset at a clock edge instead.
  assign enable = !rst_n | in_valid | (|busy);

  trk_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Butterflies over n1 and n2, then W^(n3*(k1+2*k2))
  trk_fft_stage #(
    .LOG_DEPTH (5),
    .WIDTH_IN  (16),
    .WIDTH_OUT (17),
    .ROTATE    (1'b0)
  ) u_stage1 (
    .clk       (gclk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_re     (in_re),
    .in_im     (in_im),
    .out_valid (valid1),
    .out_re    (re1),
    .out_im    (im1),
    .busy      (busy[0])
  );

  trk_fft_stage #(
    .LOG_DEPTH (4),
    .WIDTH_IN  (17),
    .WIDTH_OUT (18),
    .ROTATE    (1'b1)
  ) u_stage2 (
    .clk       (gclk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (valid1),
    .in_re     (re1),
    .in_im     (im1),
    .out_valid (valid2),
    .out_re    (re2),
    .out_im    (im2),
    .busy      (busy[1])
  );

  trk_fft_cmul #(
    .MULTIPLIER (1),
    .WIDTH_IN   (18),
    .WIDTH_OUT  (19)
  ) u_multiply1 (
    .clk       (gclk),
    .rst_n     (rst_n),
    .in_valid  (valid2),
    .in_re     (re2),
    .in_im     (im2),
    .out_valid (valid3),
    .out_re    (re3),
    .out_im    (im3),
    .busy      (busy[2])
  );

  // Butterflies over m1 and m2, then W^(4*m3*(q1+2*q2))
  // Stages 3 and 5 have no output register and share one with the next stage.
  // Their delay lines are short, and each saved cycle counts in the block latency.
  trk_fft_stage #(
    .LOG_DEPTH  (3),
    .WIDTH_IN   (19),
    .WIDTH_OUT  (20),
    .ROTATE     (1'b0),
    .REGISTERED (1'b0)
  ) u_stage3 (
    .clk       (gclk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (valid3),
    .in_re     (re3),
    .in_im     (im3),
    .out_valid (valid4),
    .out_re    (re4),
    .out_im    (im4),
    .busy      (busy[3])
  );

  trk_fft_stage #(
    .LOG_DEPTH (2),
    .WIDTH_IN  (20),
    .WIDTH_OUT (21),
    .ROTATE    (1'b1)
  ) u_stage4 (
    .clk       (gclk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (valid4),
    .in_re     (re4),
    .in_im     (im4),
    .out_valid (valid5),
    .out_re    (re5),
    .out_im    (im5),
    .busy      (busy[4])
  );

  trk_fft_cmul #(
    .MULTIPLIER (2),
    .WIDTH_IN   (21),
    .WIDTH_OUT  (22)
  ) u_multiply2 (
    .clk       (gclk),
    .rst_n     (rst_n),
    .in_valid  (valid5),
    .in_re     (re5),
    .in_im     (im5),
    .out_valid (valid6),
    .out_re    (re6),
    .out_im    (im6),
    .busy      (busy[5])
  );

  // Butterflies over m3
  trk_fft_stage #(
    .LOG_DEPTH  (1),
    .WIDTH_IN   (22),
    .WIDTH_OUT  (23),
    .ROTATE     (1'b0),
    .REGISTERED (1'b0)
  ) u_stage5 (
    .clk       (gclk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (valid6),
    .in_re     (re6),
    .in_im     (im6),
    .out_valid (valid7),
    .out_re    (re7),
    .out_im    (im7),
    .busy      (busy[6])
  );

  trk_fft_stage #(
    .LOG_DEPTH (0),
    .WIDTH_IN  (23),
    .WIDTH_OUT (24),
    .ROTATE    (1'b1)
  ) u_stage6 (
    .clk       (gclk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (valid7),
    .in_re     (re7),
    .in_im     (im7),
    .out_valid (out_valid),
    .out_re    (out_re),
    .out_im    (out_im),
    .busy      (busy[7])
  );

endmodule
