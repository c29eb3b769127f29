// ============================================================================
// test_mux.sv
// Mux cell wrapper for test-mode signal selection
// ============================================================================

module test_mux (
  input  logic func_in,
  input  logic test_in,
  input  logic select_test,
  output logic mux_out
);

  sg13g2_mux2_2 u_cell (
    .A0 (func_in),
    .A1 (test_in),
    .S  (select_test),
    .X  (mux_out)
  );

endmodule
