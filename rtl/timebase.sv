// ============================================================================
// timebase.sv
// Free-running cycle count and PPS latch
// ============================================================================

module timebase (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pps,
  output logic [31:0] tb_since_pps,
  output logic [7:0]  tb_pps_seq,
  output logic        tb_pps_event
);

  // --------------------------------------------------------------------------
  // PPS edge
  // --------------------------------------------------------------------------

  logic       pps_sync;
  logic       pps_seen;
  logic       pps_rise;
  logic [1:0] sync_filled;
  logic       pps_armed;

  sync_2ff u_pps_sync (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .async_in (pps),
    .sync_out (pps_sync)
  );

  // The synchronizer shows the pin from the second edge after the release.
  // A pulse already high then is no edge, so edges count only once the
  // synchronized pin has been seen low.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_filled <= 2'b00;
      pps_armed   <= 1'b0;
    end else begin
      sync_filled <= {sync_filled[0], 1'b1};
      if (sync_filled[1] && !pps_sync) begin
        pps_armed <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_seen     <= 1'b0;
      tb_pps_event <= 1'b0;
    end else begin
      pps_seen     <= pps_sync;
      tb_pps_event <= pps_rise;
    end
  end

  assign pps_rise = pps_sync & ~pps_seen & pps_armed;

  // --------------------------------------------------------------------------
  // Cycles since PPS
  // --------------------------------------------------------------------------

  // The count minus its latched value is kept directly: it restarts at one
  // in the cycle after an edge and otherwise advances with the count, which
  // needs neither the count, the latch nor a subtractor. In the edge cycle
  // it still shows the previous difference, as the stamp rule requires.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      tb_since_pps <= '0;
    end else if (pps_rise) begin
      tb_since_pps <= 32'd1;
    end else begin
      tb_since_pps <= tb_since_pps + 32'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence number
  // --------------------------------------------------------------------------

  logic seq_clk;

  clk_gate u_seq_gate (
    .clk         (core_clk),
    .enable      (pps_rise),
    .test_enable (scan_en),
    .gated_clk   (seq_clk)
  );

  always_ff @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      tb_pps_seq <= '0;
    end else begin
      tb_pps_seq <= tb_pps_seq + 8'd1;
    end
  end

endmodule
