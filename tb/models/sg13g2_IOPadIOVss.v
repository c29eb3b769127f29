// ============================================================================
// sg13g2_IOPadIOVss.v
// Behavioral I/O ground pad for simulation
// ============================================================================

module sg13g2_IOPadIOVss ();

endmodule
