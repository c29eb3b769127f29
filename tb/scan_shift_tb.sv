// ============================================================================
// scan_shift_tb.sv
// Scan shift bench around a netlist wrapper
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int WIDTH = 32;

  logic             core_clk  = 1'b0;
  logic             rst_n     = 1'b0;
  logic             scan_en   = 1'b1;
  logic             test_mode = 1'b1;
  logic [WIDTH-1:0] scan_in   = '0;
  wire  [WIDTH-1:0] scan_out;

  string            pattern_file;
  int               cycles;
  int               chains;
  real              period_ns = 40.0;
  logic [WIDTH-1:0] pattern [];
  logic [WIDTH-1:0] observed [];

  scan_dut dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file)) begin
      $fatal(1, "SCAN no +pattern file");
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "SCAN no +cycles");
    end
    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > WIDTH) begin
      $fatal(1, "SCAN +chains missing or out of range");
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    pattern  = new[cycles];
    observed = new[cycles];
    $readmemb(pattern_file, pattern);
  end

  // --------------------------------------------------------------------------
  // Shift clock
  // --------------------------------------------------------------------------

  initial begin
    #1;
    forever begin
      #(period_ns / 2.0) core_clk = ~core_clk;
    end
  end

  // --------------------------------------------------------------------------
  // Reset, then shift
  // --------------------------------------------------------------------------

  // Inputs change a quarter period after the falling edge and outputs are
  // read a nanosecond before the rising edge, away from either clock edge.
  initial begin
    repeat (4) @(negedge core_clk);
    rst_n = 1'b1;
    for (int t = 0; t < cycles; t++) begin
      @(negedge core_clk);
      #(period_ns / 4.0);
      scan_in = pattern[t];
      #(period_ns / 4.0 - 1.0);
      observed[t] = scan_out;
    end

    for (int k = 0; k < chains; k++) begin
      string bits;
      bits = "";
      for (int t = 0; t < cycles; t++) begin
        bits = {bits, $sformatf("%b", observed[t][k])};
      end
      $display("SCAN OUT %0d %s", k, bits);
    end
    $display("SCAN DONE %0d", cycles);
    $finish;
  end

endmodule
