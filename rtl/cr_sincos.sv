// Sine and cosine of an 8-bit phase index from a quarter-wave table.
module cr_sincos
  import cr_pkg::*;
(
  input  logic                      clk,
  input  logic [7:0]                phase_index,
  output logic signed [TABLE_W-1:0] cosine,
  output logic signed [TABLE_W-1:0] sine
);

  // QUARTER-WAVE TABLE
  function automatic logic [TABLE_W-2:0] quarter_sine(input logic [6:0] index);
    logic [TABLE_W-2:0] quarter_value;
    case (index)
      7'd0:  quarter_value = 10'd0;
      7'd1:  quarter_value = 10'd25;
      7'd2:  quarter_value = 10'd50;
      7'd3:  quarter_value = 10'd75;
      7'd4:  quarter_value = 10'd100;
      7'd5:  quarter_value = 10'd125;
      7'd6:  quarter_value = 10'd150;
      7'd7:  quarter_value = 10'd175;
      7'd8:  quarter_value = 10'd200;
      7'd9:  quarter_value = 10'd224;
      7'd10: quarter_value = 10'd249;
      7'd11: quarter_value = 10'd273;
      7'd12: quarter_value = 10'd297;
      7'd13: quarter_value = 10'd321;
      7'd14: quarter_value = 10'd345;
      7'd15: quarter_value = 10'd368;
      7'd16: quarter_value = 10'd391;
      7'd17: quarter_value = 10'd415;
      7'd18: quarter_value = 10'd437;
      7'd19: quarter_value = 10'd460;
      7'd20: quarter_value = 10'd482;
      7'd21: quarter_value = 10'd504;
      7'd22: quarter_value = 10'd526;
      7'd23: quarter_value = 10'd547;
      7'd24: quarter_value = 10'd568;
      7'd25: quarter_value = 10'd589;
      7'd26: quarter_value = 10'd609;
      7'd27: quarter_value = 10'd629;
      7'd28: quarter_value = 10'd649;
      7'd29: quarter_value = 10'd668;
      7'd30: quarter_value = 10'd687;
      7'd31: quarter_value = 10'd705;
      7'd32: quarter_value = 10'd723;
      7'd33: quarter_value = 10'd741;
      7'd34: quarter_value = 10'd758;
      7'd35: quarter_value = 10'd775;
      7'd36: quarter_value = 10'd791;
      7'd37: quarter_value = 10'd806;
      7'd38: quarter_value = 10'd822;
      7'd39: quarter_value = 10'd836;
      7'd40: quarter_value = 10'd851;
      7'd41: quarter_value = 10'd864;
      7'd42: quarter_value = 10'd877;
      7'd43: quarter_value = 10'd890;
      7'd44: quarter_value = 10'd902;
      7'd45: quarter_value = 10'd914;
      7'd46: quarter_value = 10'd925;
      7'd47: quarter_value = 10'd935;
      7'd48: quarter_value = 10'd945;
      7'd49: quarter_value = 10'd954;
      7'd50: quarter_value = 10'd963;
      7'd51: quarter_value = 10'd971;
      7'd52: quarter_value = 10'd979;
      7'd53: quarter_value = 10'd986;
      7'd54: quarter_value = 10'd992;
      7'd55: quarter_value = 10'd998;
      7'd56: quarter_value = 10'd1003;
      7'd57: quarter_value = 10'd1008;
      7'd58: quarter_value = 10'd1012;
      7'd59: quarter_value = 10'd1015;
      7'd60: quarter_value = 10'd1018;
      7'd61: quarter_value = 10'd1020;
      7'd62: quarter_value = 10'd1022;
      7'd63: quarter_value = 10'd1023;
      7'd64: quarter_value = 10'd1023;
      default: quarter_value = 10'd0;
    endcase
    return quarter_value;
  endfunction

  // FOLDING
  logic [1:0]                quadrant;
  logic [5:0]                offset;
  logic [6:0]                sine_index;
  logic [6:0]                cosine_index;
  logic [TABLE_W-2:0]        sine_magnitude;
  logic [TABLE_W-2:0]        cosine_magnitude;
  logic                      sine_negative;
  logic                      cosine_negative;
  logic signed [TABLE_W-1:0] sine_next;
  logic signed [TABLE_W-1:0] cosine_next;

  assign quadrant = phase_index[7:6];
  assign offset = phase_index[5:0];

  // Odd quadrants read the table backwards, and the cosine is a quadrant ahead
  assign sine_index = quadrant[0] ? 7'd64 - {1'b0, offset} : {1'b0, offset};
  assign cosine_index = quadrant[0] ? {1'b0, offset} : 7'd64 - {1'b0, offset};
  assign sine_negative = quadrant[1];
  assign cosine_negative = quadrant[1] ^ quadrant[0];

  // LOOKUP AND SIGN
  assign sine_magnitude = quarter_sine(sine_index);
  assign cosine_magnitude = quarter_sine(cosine_index);
  assign sine_next = sine_negative ? -{1'b0, sine_magnitude} : {1'b0, sine_magnitude};
  assign cosine_next = cosine_negative ? -{1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};

  // R2 TABLE OUTPUTS
  always_ff @(posedge clk) begin
    cosine <= cosine_next;
    sine <= sine_next;
  end

endmodule
