// ============================================================================
// lane.v
// Lane stand-in of the timing checks' bad case
// ============================================================================

module lane_case (clk, d, q);
  input  clk;
  input  d;
  output q;

  wire high;
  wire launch;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;
  wire n8;

  sg13g2_tiehi   tie   (.L_HI(high));
  sg13g2_dfrbp_1 first (.CLK(clk), .D(d), .RESET_B(high), .Q(launch));
  sg13g2_inv_1   inv1  (.A(launch), .Y(n1));
  sg13g2_inv_1   inv2  (.A(n1), .Y(n2));
  sg13g2_inv_1   inv3  (.A(n2), .Y(n3));
  sg13g2_inv_1   inv4  (.A(n3), .Y(n4));
  sg13g2_inv_1   inv5  (.A(n4), .Y(n5));
  sg13g2_inv_1   inv6  (.A(n5), .Y(n6));
  sg13g2_inv_1   inv7  (.A(n6), .Y(n7));
  sg13g2_inv_1   inv8  (.A(n7), .Y(n8));
  sg13g2_dfrbp_1 last  (.CLK(clk), .D(n8), .RESET_B(high), .Q(q));
endmodule
