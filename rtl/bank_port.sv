// ============================================================================
// bank_port.sv
// Bank request and data registers at the pin edge
// ============================================================================

module bank_port (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req_enable,
  input  logic        req_write,
  input  logic [9:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        sram_enable,
  output logic        sram_write,
  output logic [9:0]  sram_addr,
  output logic [31:0] sram_wdata,
  input  logic [31:0] sram_rdata,
  output logic [31:0] data
);

  // --------------------------------------------------------------------------
  // Request register
  // --------------------------------------------------------------------------

  logic addr_clk;
  logic wdata_clk;

  clk_gate u_addr_gate (
    .clk         (core_clk),
    .enable      (req_enable),
    .test_enable (scan_en),
    .gated_clk   (addr_clk)
  );

  clk_gate u_wdata_gate (
    .clk         (core_clk),
    .enable      (req_write),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write  <= 1'b0;
    end else begin
      sram_enable <= req_enable;
      sram_write  <= req_write;
    end
  end

  always_ff @(posedge addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_addr <= '0;
    end else begin
      sram_addr <= req_addr;
    end
  end

  always_ff @(posedge wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_wdata <= '0;
    end else begin
      sram_wdata <= req_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Data register
  // --------------------------------------------------------------------------

  // Loaded every cycle, because the macro output only moves after a read
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      data <= '0;
    end else begin
      data <= sram_rdata;
    end
  end

endmodule
