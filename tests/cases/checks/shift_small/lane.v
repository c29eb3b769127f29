// ============================================================================
// lane.v
// Lane stand-in of the shift clock check's bad case
// ============================================================================

module lane_case (clk, d, q);
  input  clk;
  input  d;
  output q;

  wire high;
  wire low;
  wire middle;

  sg13g2_tiehi    tie_high (.L_HI(high));
  sg13g2_tielo    tie_low  (.L_LO(low));
  sg13g2_sdfrbp_1 first    (.CLK(clk), .D(d), .SCD(d), .SCE(low), .RESET_B(high), .Q(middle));
  sg13g2_sdfrbp_1 last     (.CLK(clk), .D(middle), .SCD(middle), .SCE(low), .RESET_B(high), .Q(q));
endmodule
