module aec_fft_twiddle (
  input  logic [7:0]         index,
  output logic signed [16:0] twiddle_re,
  output logic signed [16:0] twiddle_im
);

  // round(32768 cos(2 pi x / 256)) for the first quadrant
  function automatic logic [15:0] quarter(input logic [6:0] x);
    case (x)
      7'd0: quarter = 16'd32768;
      7'd1: quarter = 16'd32758;
      7'd2: quarter = 16'd32729;
      7'd3: quarter = 16'd32679;
      7'd4: quarter = 16'd32610;
      7'd5: quarter = 16'd32522;
      7'd6: quarter = 16'd32413;
      7'd7: quarter = 16'd32286;
      7'd8: quarter = 16'd32138;
      7'd9: quarter = 16'd31972;
      7'd10: quarter = 16'd31786;
      7'd11: quarter = 16'd31581;
      7'd12: quarter = 16'd31357;
      7'd13: quarter = 16'd31114;
      7'd14: quarter = 16'd30853;
      7'd15: quarter = 16'd30572;
      7'd16: quarter = 16'd30274;
      7'd17: quarter = 16'd29957;
      7'd18: quarter = 16'd29622;
      7'd19: quarter = 16'd29269;
      7'd20: quarter = 16'd28899;
      7'd21: quarter = 16'd28511;
      7'd22: quarter = 16'd28106;
      7'd23: quarter = 16'd27684;
      7'd24: quarter = 16'd27246;
      7'd25: quarter = 16'd26791;
      7'd26: quarter = 16'd26320;
      7'd27: quarter = 16'd25833;
      7'd28: quarter = 16'd25330;
      7'd29: quarter = 16'd24812;
      7'd30: quarter = 16'd24279;
      7'd31: quarter = 16'd23732;
      7'd32: quarter = 16'd23170;
      7'd33: quarter = 16'd22595;
      7'd34: quarter = 16'd22006;
      7'd35: quarter = 16'd21403;
      7'd36: quarter = 16'd20788;
      7'd37: quarter = 16'd20160;
      7'd38: quarter = 16'd19520;
      7'd39: quarter = 16'd18868;
      7'd40: quarter = 16'd18205;
      7'd41: quarter = 16'd17531;
      7'd42: quarter = 16'd16846;
      7'd43: quarter = 16'd16151;
      7'd44: quarter = 16'd15447;
      7'd45: quarter = 16'd14733;
      7'd46: quarter = 16'd14010;
      7'd47: quarter = 16'd13279;
      7'd48: quarter = 16'd12540;
      7'd49: quarter = 16'd11793;
      7'd50: quarter = 16'd11039;
      7'd51: quarter = 16'd10279;
      7'd52: quarter = 16'd9512;
      7'd53: quarter = 16'd8740;
      7'd54: quarter = 16'd7962;
      7'd55: quarter = 16'd7180;
      7'd56: quarter = 16'd6393;
      7'd57: quarter = 16'd5602;
      7'd58: quarter = 16'd4808;
      7'd59: quarter = 16'd4011;
      7'd60: quarter = 16'd3212;
      7'd61: quarter = 16'd2411;
      7'd62: quarter = 16'd1608;
      7'd63: quarter = 16'd804;
      7'd64: quarter = 16'd0;
      default: quarter = 16'd0;
    endcase
  endfunction

  logic [5:0]         offset;
  logic [6:0]         mirror;
  logic signed [16:0] near_value;
  logic signed [16:0] far_value;

  assign offset = index[5:0];
  assign mirror = 7'd64 - {1'b0, offset};
  assign near_value = $signed({1'b0, quarter({1'b0, offset})});
  assign far_value = $signed({1'b0, quarter(mirror)});

  // 2^15 e^(-j 2 pi index / 256) by quadrant
  always_comb begin
    case (index[7:6])
      2'd0: begin
        twiddle_re = near_value;
        twiddle_im = -far_value;
      end
      2'd1: begin
        twiddle_re = -far_value;
        twiddle_im = -near_value;
      end
      2'd2: begin
        twiddle_re = -near_value;
        twiddle_im = far_value;
      end
      default: begin
        twiddle_re = far_value;
        twiddle_im = near_value;
      end
    endcase
  end

endmodule
