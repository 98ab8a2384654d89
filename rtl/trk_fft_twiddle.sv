// Twiddle factor table of the FFT multipliers, W^m = exp(-j*2*pi*m/64) in Q14
module trk_fft_twiddle #(
  parameter int MULTIPLIER = 1
) (
  input  logic [5:0]         index,
  output logic signed [15:0] cos_value,
  output logic signed [15:0] sin_value
);

  logic [5:0] exponent;

  // Exponent from the position in the frame
  if (MULTIPLIER == 1) begin : g_first
    logic [5:0] low;
    logic [5:0] high;

    assign low = index[5] ? {2'b00, index[3:0]} : 6'd0;
    assign high = index[4] ? {1'b0, index[3:0], 1'b0} : 6'd0;
    assign exponent = low + high;
  end else begin : g_second
    logic [3:0] low;
    logic [3:0] high;

    assign low = index[3] ? {2'b00, index[1:0]} : 4'd0;
    assign high = index[2] ? {1'b0, index[1:0], 1'b0} : 4'd0;
    assign exponent = {low + high, 2'b00};
  end

  // Only the exponents that the two multipliers reach are listed.
  always_comb begin
    cos_value = '0;
    sin_value = '0;
    case (exponent)
      6'd0: begin
        cos_value = 16'sd16384;
        sin_value = 16'sd0;
      end
      6'd1: begin
        cos_value = 16'sd16305;
        sin_value = -16'sd1606;
      end
      6'd2: begin
        cos_value = 16'sd16069;
        sin_value = -16'sd3196;
      end
      6'd3: begin
        cos_value = 16'sd15679;
        sin_value = -16'sd4756;
      end
      6'd4: begin
        cos_value = 16'sd15137;
        sin_value = -16'sd6270;
      end
      6'd5: begin
        cos_value = 16'sd14449;
        sin_value = -16'sd7723;
      end
      6'd6: begin
        cos_value = 16'sd13623;
        sin_value = -16'sd9102;
      end
      6'd7: begin
        cos_value = 16'sd12665;
        sin_value = -16'sd10394;
      end
      6'd8: begin
        cos_value = 16'sd11585;
        sin_value = -16'sd11585;
      end
      6'd9: begin
        cos_value = 16'sd10394;
        sin_value = -16'sd12665;
      end
      6'd10: begin
        cos_value = 16'sd9102;
        sin_value = -16'sd13623;
      end
      6'd11: begin
        cos_value = 16'sd7723;
        sin_value = -16'sd14449;
      end
      6'd12: begin
        cos_value = 16'sd6270;
        sin_value = -16'sd15137;
      end
      6'd13: begin
        cos_value = 16'sd4756;
        sin_value = -16'sd15679;
      end
      6'd14: begin
        cos_value = 16'sd3196;
        sin_value = -16'sd16069;
      end
      6'd15: begin
        cos_value = 16'sd1606;
        sin_value = -16'sd16305;
      end
      6'd16: begin
        cos_value = 16'sd0;
        sin_value = -16'sd16384;
      end
      6'd18: begin
        cos_value = -16'sd3196;
        sin_value = -16'sd16069;
      end
      6'd20: begin
        cos_value = -16'sd6270;
        sin_value = -16'sd15137;
      end
      6'd21: begin
        cos_value = -16'sd7723;
        sin_value = -16'sd14449;
      end
      6'd22: begin
        cos_value = -16'sd9102;
        sin_value = -16'sd13623;
      end
      6'd24: begin
        cos_value = -16'sd11585;
        sin_value = -16'sd11585;
      end
      6'd26: begin
        cos_value = -16'sd13623;
        sin_value = -16'sd9102;
      end
      6'd27: begin
        cos_value = -16'sd14449;
        sin_value = -16'sd7723;
      end
      6'd28: begin
        cos_value = -16'sd15137;
        sin_value = -16'sd6270;
      end
      6'd30: begin
        cos_value = -16'sd16069;
        sin_value = -16'sd3196;
      end
      6'd33: begin
        cos_value = -16'sd16305;
        sin_value = 16'sd1606;
      end
      6'd36: begin
        cos_value = -16'sd15137;
        sin_value = 16'sd6270;
      end
      6'd39: begin
        cos_value = -16'sd12665;
        sin_value = 16'sd10394;
      end
      6'd42: begin
        cos_value = -16'sd9102;
        sin_value = 16'sd13623;
      end
      6'd45: begin
        cos_value = -16'sd4756;
        sin_value = 16'sd15679;
      end
    endcase
  end

endmodule
