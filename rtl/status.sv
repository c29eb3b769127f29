// ============================================================================
// status.sv
// Interrupt, overflow and busy pins
// ============================================================================

module status (
  input  logic       core_clk,
  input  logic       rst_n,

  input  logic [2:0] irq_en,
  input  logic [2:0] irq_status,
  input  logic       ovf_flag,

  input  logic       alloc_busy,
  input  logic       refine_busy,
  input  logic       lane_busy,
  input  logic [6:0] queue_count,

  output logic       irq,
  output logic       ovf,
  output logic       busy
);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq  <= 1'b0;
      ovf  <= 1'b0;
      busy <= 1'b0;
    end else begin
      irq  <= |(irq_en & irq_status);
      ovf  <= ovf_flag;
      busy <= alloc_busy | refine_busy | lane_busy | (queue_count != 7'd0);
    end
  end

endmodule
