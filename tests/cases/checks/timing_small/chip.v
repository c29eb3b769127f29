// ============================================================================
// chip.v
// Chip stand-in of the timing checks' bad case
// ============================================================================

// The second lane and the bank's request register hang behind three delay
// cells, so the tree is skewed and the SRAM clock leads its launching flop.
// The bank's data register feeds one lane return register.
module chip_case (clk, d, q);
  input  clk;
  input  d;
  output q;

  wire        high;
  wire        clk_delay1;
  wire        clk_delay2;
  wire        clk_late;
  wire        lane_q0;
  wire        lane_q1;
  wire        request;
  wire [31:0] dout;
  wire        data;

  sg13g2_tiehi         tie    (.L_HI(high));
  sg13g2_dlygate4sd3_1 delay1 (.A(clk), .X(clk_delay1));
  sg13g2_dlygate4sd3_1 delay2 (.A(clk_delay1), .X(clk_delay2));
  sg13g2_dlygate4sd3_1 delay3 (.A(clk_delay2), .X(clk_late));

  lane_case \u_core.u_lane0  (.clk(clk), .d(d), .q(lane_q0));
  lane_case \u_core.u_lane1  (.clk(clk_late), .d(lane_q0), .q(lane_q1));

  sg13g2_dfrbp_1 \u_core.u_port0.request  (.CLK(clk_late), .D(lane_q1), .RESET_B(high), .Q(request));

  RM_IHPSG13_1P_256x32_c2_bm_bist \u_core.u_bank0.u_mem  (.A_CLK(clk), .A_MEN(request), .A_WEN(request),
      .A_REN(request), .A_DOUT(dout));

  sg13g2_dfrbp_1 \u_core.u_port0.data  (.CLK(clk), .D(dout[0]), .RESET_B(high), .Q(data));
  sg13g2_dfrbp_1 \u_core.u_xbar.word  (.CLK(clk), .D(data), .RESET_B(high), .Q(q));
endmodule
