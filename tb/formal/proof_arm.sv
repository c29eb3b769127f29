// ============================================================================
// proof_arm.sv
// Start of the lane proofs' checks
// ============================================================================

// The proof's clock gates hold their enable from the last falling clock edge,
// and start from any value, so checks start after a rising edge inside a
// reset that a falling edge preceded
module proof_arm (
  input  logic core_clk,
  input  logic rst_n,
  output logic armed
);

  logic clock_fell = 1'b0;
  logic arm_flop   = 1'b0;

  always_ff @(negedge core_clk) begin
    clock_fell <= 1'b1;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n && clock_fell) begin
      arm_flop <= 1'b1;
    end
  end

  assign armed = arm_flop;

endmodule
