// ============================================================================
// sg13g2_IOPadIn.v
// Behavioral input pad for simulation
// ============================================================================

module sg13g2_IOPadIn (
  input  wire pad,
  output wire p2c
);

  assign p2c = pad;

endmodule
