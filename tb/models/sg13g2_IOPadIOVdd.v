// ============================================================================
// sg13g2_IOPadIOVdd.v
// Behavioral I/O supply pad for simulation
// ============================================================================

module sg13g2_IOPadIOVdd ();

endmodule
