// Rotation table, round(127 cos) and round(127 sin) of 2 pi index / 64
module trk_lane_table (
  input  logic [5:0]        index,
  output logic signed [7:0] cos_value,
  output logic signed [7:0] sin_value
);

  always_comb begin
    case (index)
      6'd0: begin
        cos_value = 8'sd127;
        sin_value = 8'sd0;
      end
      6'd1: begin
        cos_value = 8'sd126;
        sin_value = 8'sd12;
      end
      6'd2: begin
        cos_value = 8'sd125;
        sin_value = 8'sd25;
      end
      6'd3: begin
        cos_value = 8'sd122;
        sin_value = 8'sd37;
      end
      6'd4: begin
        cos_value = 8'sd117;
        sin_value = 8'sd49;
      end
      6'd5: begin
        cos_value = 8'sd112;
        sin_value = 8'sd60;
      end
      6'd6: begin
        cos_value = 8'sd106;
        sin_value = 8'sd71;
      end
      6'd7: begin
        cos_value = 8'sd98;
        sin_value = 8'sd81;
      end
      6'd8: begin
        cos_value = 8'sd90;
        sin_value = 8'sd90;
      end
      6'd9: begin
        cos_value = 8'sd81;
        sin_value = 8'sd98;
      end
      6'd10: begin
        cos_value = 8'sd71;
        sin_value = 8'sd106;
      end
      6'd11: begin
        cos_value = 8'sd60;
        sin_value = 8'sd112;
      end
      6'd12: begin
        cos_value = 8'sd49;
        sin_value = 8'sd117;
      end
      6'd13: begin
        cos_value = 8'sd37;
        sin_value = 8'sd122;
      end
      6'd14: begin
        cos_value = 8'sd25;
        sin_value = 8'sd125;
      end
      6'd15: begin
        cos_value = 8'sd12;
        sin_value = 8'sd126;
      end
      6'd16: begin
        cos_value = 8'sd0;
        sin_value = 8'sd127;
      end
      6'd17: begin
        cos_value = -8'sd12;
        sin_value = 8'sd126;
      end
      6'd18: begin
        cos_value = -8'sd25;
        sin_value = 8'sd125;
      end
      6'd19: begin
        cos_value = -8'sd37;
        sin_value = 8'sd122;
      end
      6'd20: begin
        cos_value = -8'sd49;
        sin_value = 8'sd117;
      end
      6'd21: begin
        cos_value = -8'sd60;
        sin_value = 8'sd112;
      end
      6'd22: begin
        cos_value = -8'sd71;
        sin_value = 8'sd106;
      end
      6'd23: begin
        cos_value = -8'sd81;
        sin_value = 8'sd98;
      end
      6'd24: begin
        cos_value = -8'sd90;
        sin_value = 8'sd90;
      end
      6'd25: begin
        cos_value = -8'sd98;
        sin_value = 8'sd81;
      end
      6'd26: begin
        cos_value = -8'sd106;
        sin_value = 8'sd71;
      end
      6'd27: begin
        cos_value = -8'sd112;
        sin_value = 8'sd60;
      end
      6'd28: begin
        cos_value = -8'sd117;
        sin_value = 8'sd49;
      end
      6'd29: begin
        cos_value = -8'sd122;
        sin_value = 8'sd37;
      end
      6'd30: begin
        cos_value = -8'sd125;
        sin_value = 8'sd25;
      end
      6'd31: begin
        cos_value = -8'sd126;
        sin_value = 8'sd12;
      end
      6'd32: begin
        cos_value = -8'sd127;
        sin_value = 8'sd0;
      end
      6'd33: begin
        cos_value = -8'sd126;
        sin_value = -8'sd12;
      end
      6'd34: begin
        cos_value = -8'sd125;
        sin_value = -8'sd25;
      end
      6'd35: begin
        cos_value = -8'sd122;
        sin_value = -8'sd37;
      end
      6'd36: begin
        cos_value = -8'sd117;
        sin_value = -8'sd49;
      end
      6'd37: begin
        cos_value = -8'sd112;
        sin_value = -8'sd60;
      end
      6'd38: begin
        cos_value = -8'sd106;
        sin_value = -8'sd71;
      end
      6'd39: begin
        cos_value = -8'sd98;
        sin_value = -8'sd81;
      end
      6'd40: begin
        cos_value = -8'sd90;
        sin_value = -8'sd90;
      end
      6'd41: begin
        cos_value = -8'sd81;
        sin_value = -8'sd98;
      end
      6'd42: begin
        cos_value = -8'sd71;
        sin_value = -8'sd106;
      end
      6'd43: begin
        cos_value = -8'sd60;
        sin_value = -8'sd112;
      end
      6'd44: begin
        cos_value = -8'sd49;
        sin_value = -8'sd117;
      end
      6'd45: begin
        cos_value = -8'sd37;
        sin_value = -8'sd122;
      end
      6'd46: begin
        cos_value = -8'sd25;
        sin_value = -8'sd125;
      end
      6'd47: begin
        cos_value = -8'sd12;
        sin_value = -8'sd126;
      end
      6'd48: begin
        cos_value = 8'sd0;
        sin_value = -8'sd127;
      end
      6'd49: begin
        cos_value = 8'sd12;
        sin_value = -8'sd126;
      end
      6'd50: begin
        cos_value = 8'sd25;
        sin_value = -8'sd125;
      end
      6'd51: begin
        cos_value = 8'sd37;
        sin_value = -8'sd122;
      end
      6'd52: begin
        cos_value = 8'sd49;
        sin_value = -8'sd117;
      end
      6'd53: begin
        cos_value = 8'sd60;
        sin_value = -8'sd112;
      end
      6'd54: begin
        cos_value = 8'sd71;
        sin_value = -8'sd106;
      end
      6'd55: begin
        cos_value = 8'sd81;
        sin_value = -8'sd98;
      end
      6'd56: begin
        cos_value = 8'sd90;
        sin_value = -8'sd90;
      end
      6'd57: begin
        cos_value = 8'sd98;
        sin_value = -8'sd81;
      end
      6'd58: begin
        cos_value = 8'sd106;
        sin_value = -8'sd71;
      end
      6'd59: begin
        cos_value = 8'sd112;
        sin_value = -8'sd60;
      end
      6'd60: begin
        cos_value = 8'sd117;
        sin_value = -8'sd49;
      end
      6'd61: begin
        cos_value = 8'sd122;
        sin_value = -8'sd37;
      end
      6'd62: begin
        cos_value = 8'sd125;
        sin_value = -8'sd25;
      end
      6'd63: begin
        cos_value = 8'sd126;
        sin_value = -8'sd12;
      end
    endcase
  end

endmodule
