// ============================================================================
// chip.v
// Chip stand-in of the shift clock check's bad case
// ============================================================================

// The sample register takes core_clk through its test clock mux, and the
// lockup latch and the divider run on core_clk. The second lane is clocked
// from smp_clk with no mux, and the result byte register from the divider's
// output, so three flops miss core_clk in shift.
module chip_case (core_clk, smp_clk, test_mode, d, q);
  input  core_clk;
  input  smp_clk;
  input  test_mode;
  input  d;
  output q;

  wire high;
  wire low;
  wire lane_q0;
  wire lane_q1;
  wire smp_mux;
  wire sample;
  wire divided;
  wire divided_n;
  wire byte_q;

  sg13g2_tiehi tie_high (.L_HI(high));
  sg13g2_tielo tie_low  (.L_LO(low));

  lane_case \u_core.u_lane0  (.clk(core_clk), .d(d), .q(lane_q0));
  lane_case \u_core.u_lane1  (.clk(smp_clk), .d(lane_q0), .q(lane_q1));

  sg13g2_mux2_1   \u_core.u_ingress.u_smp_mux  (.A0(smp_clk), .A1(core_clk), .S(test_mode), .X(smp_mux));
  sg13g2_sdfrbp_1 \u_core.u_ingress.sample  (.CLK(smp_mux), .D(lane_q1), .SCD(lane_q1), .SCE(low),
      .RESET_B(high), .Q(sample));

  sg13g2_inv_1    \u_core.u_egress.divider_inv  (.A(divided), .Y(divided_n));
  sg13g2_sdfrbp_1 \u_core.u_egress.divider  (.CLK(core_clk), .D(divided_n), .SCD(sample), .SCE(low),
      .RESET_B(high), .Q(divided));
  sg13g2_sdfrbp_1 \u_core.u_egress.byte  (.CLK(divided), .D(sample), .SCD(divided), .SCE(low),
      .RESET_B(high), .Q(byte_q));

  sg13g2_dllrq_1  \u_core.u_xbar.byte_lockup  (.GATE_N(core_clk), .D(byte_q), .RESET_B(high), .Q(q));
endmodule
