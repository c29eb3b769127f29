// ============================================================================
// xprop_unreset.sv
// Chip stand-in whose irq comes from an unreset register
// ============================================================================

module swell_demod (
  input  logic        core_clk,
  input  logic        smp_clk,
  input  logic [11:0] smp_data,
  output logic        smp_credit,
  output logic        res_clk,
  output logic [7:0]  res_data,
  input  logic        res_ready,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        pps,
  output logic        irq,
  output logic        ovf,
  output logic        busy
);

  logic [1:0] divide;
  logic       credit;
  logic       pending;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      divide <= '0;
    end else begin
      divide <= divide + 2'd1;
    end
  end

  always_ff @(posedge smp_clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= (smp_data == 12'h800);
    end
  end

  // The fault under test: no reset, and the register only ever holds itself
  // while pps stays low
  always_ff @(posedge core_clk) begin
    pending <= pending | pps;
  end

  assign smp_credit = credit;
  assign res_clk    = divide[1];
  assign res_data   = '0;
  assign scan_out   = scan_in & {4{scan_en}};
  assign irq        = pending;
  assign ovf        = 1'b0;
  assign busy       = ~res_ready;

endmodule
