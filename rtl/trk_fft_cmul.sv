// Complex twiddle multiplier of the FFT, over two pipeline stages
//
// Each real product is split on the twiddle into its high and low byte, so the
// first stage holds eight narrow products and the second adds them up with the
// rounding constant and takes bits 14 and up. The twiddle of the next point is
// looked up while the current one is multiplied.
module trk_fft_cmul #(
  parameter int MULTIPLIER = 1,
  parameter int WIDTH_IN   = 18,
  parameter int WIDTH_OUT  = 19
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        in_valid,
  input  logic signed [WIDTH_IN-1:0]  in_re,
  input  logic signed [WIDTH_IN-1:0]  in_im,
  output logic                        out_valid,
  output logic signed [WIDTH_OUT-1:0] out_re,
  output logic signed [WIDTH_OUT-1:0] out_im,
  output logic                        busy
);

  localparam int PRODUCT = WIDTH_IN + 9;
  localparam int SUM = WIDTH_IN + 18;

  logic [5:0]                in_count;
  logic [5:0]                next_count;
  logic signed [15:0]        lookup_cos;
  logic signed [15:0]        lookup_sin;
  logic signed [15:0]        twiddle_cos;
  logic signed [15:0]        twiddle_sin;
  logic signed [8:0]         cos_low;
  logic signed [8:0]         cos_high;
  logic signed [8:0]         sin_low;
  logic signed [8:0]         sin_high;
  logic                      product_valid;
  logic signed [PRODUCT-1:0] re_cos_low;
  logic signed [PRODUCT-1:0] re_cos_high;
  logic signed [PRODUCT-1:0] im_sin_low;
  logic signed [PRODUCT-1:0] im_sin_high;
  logic signed [PRODUCT-1:0] re_sin_low;
  logic signed [PRODUCT-1:0] re_sin_high;
  logic signed [PRODUCT-1:0] im_cos_low;
  logic signed [PRODUCT-1:0] im_cos_high;
  logic signed [SUM-1:0]     real_sum;
  logic signed [SUM-1:0]     imag_sum;

  // Twiddle of the current point
  assign next_count = in_count + 6'd1;

  trk_fft_twiddle #(
    .MULTIPLIER (MULTIPLIER)
  ) u_twiddle (
    .index     (next_count),
    .cos_value (lookup_cos),
    .sin_value (lookup_sin)
  );

  // W^0 is the twiddle of the first point after reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_count <= '0;
      twiddle_cos <= 16'sd16384;
      twiddle_sin <= 16'sd0;
    end else if (in_valid) begin
      in_count <= next_count;
      twiddle_cos <= lookup_cos;
      twiddle_sin <= lookup_sin;
    end
  end

  // Partial products
  assign cos_low = {1'b0, twiddle_cos[7:0]};
  assign cos_high = {twiddle_cos[15], twiddle_cos[15:8]};
  assign sin_low = {1'b0, twiddle_sin[7:0]};
  assign sin_high = {twiddle_sin[15], twiddle_sin[15:8]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      re_cos_low <= in_re * cos_low;
      re_cos_high <= in_re * cos_high;
      im_sin_low <= in_im * sin_low;
      im_sin_high <= in_im * sin_high;
      re_sin_low <= in_re * sin_low;
      re_sin_high <= in_re * sin_high;
      im_cos_low <= in_im * cos_low;
      im_cos_high <= in_im * cos_high;
    end
  end

  // Sums and rounding
  assign real_sum = ((re_cos_high - im_sin_high) <<< 8) + re_cos_low - im_sin_low + 8192;
  assign imag_sum = ((re_sin_high + im_cos_high) <<< 8) + re_sin_low + im_cos_low + 8192;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      out_re <= real_sum[14 +: WIDTH_OUT];
      out_im <= imag_sum[14 +: WIDTH_OUT];
    end
  end

  assign busy = product_valid | out_valid;

endmodule
