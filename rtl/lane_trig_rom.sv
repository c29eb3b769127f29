// ============================================================================
// lane_trig_rom.sv
// First-octant cosine and sine table, 65 entries
// ============================================================================

module lane_trig_rom (
  input  logic [6:0]  index,
  output logic [14:0] cos_val,
  output logic [13:0] sin_val
);

  // round(16384 cos(2 pi k / 512)), k = 0 to 64
  always_comb begin
    case (index)
      7'd0:  cos_val = 15'd16384;
      7'd1:  cos_val = 15'd16383;
      7'd2:  cos_val = 15'd16379;
      7'd3:  cos_val = 15'd16373;
      7'd4:  cos_val = 15'd16364;
      7'd5:  cos_val = 15'd16353;
      7'd6:  cos_val = 15'd16340;
      7'd7:  cos_val = 15'd16324;
      7'd8:  cos_val = 15'd16305;
      7'd9:  cos_val = 15'd16284;
      7'd10: cos_val = 15'd16261;
      7'd11: cos_val = 15'd16235;
      7'd12: cos_val = 15'd16207;
      7'd13: cos_val = 15'd16176;
      7'd14: cos_val = 15'd16143;
      7'd15: cos_val = 15'd16107;
      7'd16: cos_val = 15'd16069;
      7'd17: cos_val = 15'd16029;
      7'd18: cos_val = 15'd15986;
      7'd19: cos_val = 15'd15941;
      7'd20: cos_val = 15'd15893;
      7'd21: cos_val = 15'd15843;
      7'd22: cos_val = 15'd15791;
      7'd23: cos_val = 15'd15736;
      7'd24: cos_val = 15'd15679;
      7'd25: cos_val = 15'd15619;
      7'd26: cos_val = 15'd15557;
      7'd27: cos_val = 15'd15493;
      7'd28: cos_val = 15'd15426;
      7'd29: cos_val = 15'd15357;
      7'd30: cos_val = 15'd15286;
      7'd31: cos_val = 15'd15213;
      7'd32: cos_val = 15'd15137;
      7'd33: cos_val = 15'd15059;
      7'd34: cos_val = 15'd14978;
      7'd35: cos_val = 15'd14896;
      7'd36: cos_val = 15'd14811;
      7'd37: cos_val = 15'd14724;
      7'd38: cos_val = 15'd14635;
      7'd39: cos_val = 15'd14543;
      7'd40: cos_val = 15'd14449;
      7'd41: cos_val = 15'd14354;
      7'd42: cos_val = 15'd14256;
      7'd43: cos_val = 15'd14155;
      7'd44: cos_val = 15'd14053;
      7'd45: cos_val = 15'd13949;
      7'd46: cos_val = 15'd13842;
      7'd47: cos_val = 15'd13733;
      7'd48: cos_val = 15'd13623;
      7'd49: cos_val = 15'd13510;
      7'd50: cos_val = 15'd13395;
      7'd51: cos_val = 15'd13279;
      7'd52: cos_val = 15'd13160;
      7'd53: cos_val = 15'd13039;
      7'd54: cos_val = 15'd12916;
      7'd55: cos_val = 15'd12792;
      7'd56: cos_val = 15'd12665;
      7'd57: cos_val = 15'd12537;
      7'd58: cos_val = 15'd12406;
      7'd59: cos_val = 15'd12274;
      7'd60: cos_val = 15'd12140;
      7'd61: cos_val = 15'd12004;
      7'd62: cos_val = 15'd11866;
      7'd63: cos_val = 15'd11727;
      7'd64: cos_val = 15'd11585;
      default: cos_val = 15'd0;
    endcase
  end

  // round(16384 sin(2 pi k / 512)), k = 0 to 64
  always_comb begin
    case (index)
      7'd0:  sin_val = 14'd0;
      7'd1:  sin_val = 14'd201;
      7'd2:  sin_val = 14'd402;
      7'd3:  sin_val = 14'd603;
      7'd4:  sin_val = 14'd804;
      7'd5:  sin_val = 14'd1005;
      7'd6:  sin_val = 14'd1205;
      7'd7:  sin_val = 14'd1406;
      7'd8:  sin_val = 14'd1606;
      7'd9:  sin_val = 14'd1806;
      7'd10: sin_val = 14'd2006;
      7'd11: sin_val = 14'd2205;
      7'd12: sin_val = 14'd2404;
      7'd13: sin_val = 14'd2603;
      7'd14: sin_val = 14'd2801;
      7'd15: sin_val = 14'd2999;
      7'd16: sin_val = 14'd3196;
      7'd17: sin_val = 14'd3393;
      7'd18: sin_val = 14'd3590;
      7'd19: sin_val = 14'd3786;
      7'd20: sin_val = 14'd3981;
      7'd21: sin_val = 14'd4176;
      7'd22: sin_val = 14'd4370;
      7'd23: sin_val = 14'd4563;
      7'd24: sin_val = 14'd4756;
      7'd25: sin_val = 14'd4948;
      7'd26: sin_val = 14'd5139;
      7'd27: sin_val = 14'd5330;
      7'd28: sin_val = 14'd5520;
      7'd29: sin_val = 14'd5708;
      7'd30: sin_val = 14'd5897;
      7'd31: sin_val = 14'd6084;
      7'd32: sin_val = 14'd6270;
      7'd33: sin_val = 14'd6455;
      7'd34: sin_val = 14'd6639;
      7'd35: sin_val = 14'd6823;
      7'd36: sin_val = 14'd7005;
      7'd37: sin_val = 14'd7186;
      7'd38: sin_val = 14'd7366;
      7'd39: sin_val = 14'd7545;
      7'd40: sin_val = 14'd7723;
      7'd41: sin_val = 14'd7900;
      7'd42: sin_val = 14'd8076;
      7'd43: sin_val = 14'd8250;
      7'd44: sin_val = 14'd8423;
      7'd45: sin_val = 14'd8595;
      7'd46: sin_val = 14'd8765;
      7'd47: sin_val = 14'd8935;
      7'd48: sin_val = 14'd9102;
      7'd49: sin_val = 14'd9269;
      7'd50: sin_val = 14'd9434;
      7'd51: sin_val = 14'd9598;
      7'd52: sin_val = 14'd9760;
      7'd53: sin_val = 14'd9921;
      7'd54: sin_val = 14'd10080;
      7'd55: sin_val = 14'd10238;
      7'd56: sin_val = 14'd10394;
      7'd57: sin_val = 14'd10549;
      7'd58: sin_val = 14'd10702;
      7'd59: sin_val = 14'd10853;
      7'd60: sin_val = 14'd11003;
      7'd61: sin_val = 14'd11151;
      7'd62: sin_val = 14'd11297;
      7'd63: sin_val = 14'd11442;
      7'd64: sin_val = 14'd11585;
      default: sin_val = 14'd0;
    endcase
  end

endmodule
