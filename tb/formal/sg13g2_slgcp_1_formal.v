// ============================================================================
// sg13g2_slgcp_1_formal.v
// Clock gate model for the proofs, on the global clock
// ============================================================================

// The kit cell's latch is open while CLK is low. Here the enable follows
// GATE | SCE one proof step late while CLK is low and holds while it is
// high, so GCLK rises exactly when the latch would let it, and the proof's
// clock handling finds no loop through the latch.
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  reg enable_held;

  always @($global_clock) begin
    if (!CLK) begin
      enable_held <= GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_held;

endmodule
