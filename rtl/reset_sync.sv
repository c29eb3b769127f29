// ============================================================================
// reset_sync.sv
// Reset synchronizer with test-mode bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic release_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= release_n;
      stage2 <= stage1;
    end
  end

  // Scan needs the reset pin to reach every register directly. The bypass
  // is a kit mux cell, so that case analysis on test_mode holds its select
  // and rst_n reaches only the synchronizer in function mode.
  test_mux u_bypass (
    .func_in     (stage2),
    .test_in     (rst_n),
    .select_test (test_mode),
    .mux_out     (rst_out_n)
  );

endmodule
