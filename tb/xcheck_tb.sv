// ============================================================================
// xcheck_tb.sv
// Unknown control outputs after reset, chip RTL
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD_NS = 9.708;
  localparam real SMP_PERIOD_NS  = 25.0;
  localparam int  RESET_CYCLES   = 8;
  localparam int  SETTLE_CYCLES  = 10;
  localparam int  WATCH_CYCLES   = 400;

  logic        core_clk  = 1'b0;
  logic        smp_clk   = 1'b0;
  logic [11:0] smp_data  = 12'h800;
  logic        res_ready = 1'b1;
  logic        rst_n     = 1'b0;
  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [3:0]  scan_in   = '0;
  logic        pps       = 1'b0;

  wire         smp_credit;
  wire         res_clk;
  wire  [7:0]  res_data;
  wire  [3:0]  scan_out;
  wire         irq;
  wire         ovf;
  wire         busy;

  logic        watching = 1'b0;
  int          counts [string];

  swell_demod dut (
    .core_clk   (core_clk),
    .smp_clk    (smp_clk),
    .smp_data   (smp_data),
    .smp_credit (smp_credit),
    .res_clk    (res_clk),
    .res_data   (res_data),
    .res_ready  (res_ready),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .pps        (pps),
    .irq        (irq),
    .ovf        (ovf),
    .busy       (busy)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // The sample clock starts a third of a core period late, so that the two
  // clocks never share an edge at the start
  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    #(CORE_PERIOD_NS / 3.0);
    forever begin
      #(SMP_PERIOD_NS / 2.0) smp_clk = ~smp_clk;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The first unknown value of each output is shown with its time
  task automatic check(string name, logic unknown, string value);
    if (!counts.exists(name)) begin
      counts[name] = 0;
    end
    if (unknown) begin
      counts[name]++;
      if (counts[name] == 1) begin
        $display("XCHECK UNKNOWN %s = %s at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  task automatic check_all();
    check("smp_credit", $isunknown(smp_credit), $sformatf("%b", smp_credit));
    check("res_clk", $isunknown(res_clk), $sformatf("%b", res_clk));
    check("res_data", $isunknown(res_data), $sformatf("%b", res_data));
    check("irq", $isunknown(irq), $sformatf("%b", irq));
    check("ovf", $isunknown(ovf), $sformatf("%b", ovf));
    check("busy", $isunknown(busy), $sformatf("%b", busy));
    check("scan_out", $isunknown(scan_out), $sformatf("%b", scan_out));
  endtask

  // Every change of an output inside the window is checked, so a glitch to
  // X between clock edges counts too
  always @(smp_credit or res_clk or res_data or irq or ovf or busy or scan_out) begin
    if (watching) begin
      check_all();
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    repeat (RESET_CYCLES) @(posedge smp_clk);
    #(CORE_PERIOD_NS / 5.0);
    rst_n = 1'b1;
    $display("XCHECK RELEASE at %0.3f ns", $realtime);

    repeat (SETTLE_CYCLES) @(posedge core_clk);
    watching = 1'b1;
    check_all();
    $display("XCHECK WATCH from %0.3f ns", $realtime);

    repeat (WATCH_CYCLES) @(posedge core_clk);
    watching = 1'b0;
    foreach (counts[name]) begin
      $display("XCHECK OUTPUT %s %0d", name, counts[name]);
    end
    $display("XCHECK DONE %0d core cycles", WATCH_CYCLES);
    $finish;
  end

endmodule
