// ============================================================================
// refine_tracker.sv
// Peak tracker and pending completion of one lane
// ============================================================================

module refine_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pk_valid,
  input  logic [11:0] pk_bin,
  input  logic [15:0] pk_mag,
  input  logic        done_valid,
  input  logic [17:0] done_tag,
  input  logic [3:0]  done_exp,

  input  logic        taken,
  output logic        pend_valid,
  output logic [11:0] pend_bin,
  output logic [17:0] pend_tag,
  output logic [3:0]  pend_exp
);

  // --------------------------------------------------------------------------
  // Running maximum
  // --------------------------------------------------------------------------

  logic [15:0] best_mag;
  logic [11:0] best_bin;
  logic        better;
  logic [11:0] next_bin;
  logic        track_en;
  logic        track_clk;

  assign better   = pk_valid && ((pk_mag > best_mag) || ((pk_mag == best_mag) && (pk_bin < best_bin)));
  assign next_bin = better ? pk_bin : best_bin;
  assign track_en = better || done_valid;

  clk_gate u_track_gate (
    .clk         (clk),
    .enable      (track_en),
    .test_enable (scan_en),
    .gated_clk   (track_clk)
  );

  // A restart leaves bin 4095 at magnitude 0, so the first word of a symbol
  // always wins or ties to the same result.
  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_mag <= '0;
      best_bin <= '1;
    end else if (done_valid) begin
      best_mag <= '0;
      best_bin <= '1;
    end else begin
      best_mag <= pk_mag;
      best_bin <= pk_bin;
    end
  end

  // --------------------------------------------------------------------------
  // Pending completion
  // --------------------------------------------------------------------------

  logic pend_clk;

  clk_gate u_pend_gate (
    .clk         (clk),
    .enable      (done_valid),
    .test_enable (scan_en),
    .gated_clk   (pend_clk)
  );

  always_ff @(posedge pend_clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_bin <= '0;
      pend_tag <= '0;
      pend_exp <= '0;
    end else begin
      pend_bin <= next_bin;
      pend_tag <= done_tag;
      pend_exp <= done_exp;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
    end else if (done_valid) begin
      pend_valid <= 1'b1;
    end else if (taken) begin
      pend_valid <= 1'b0;
    end
  end

  // The job engine releases a completion in the cycle its estimate is
  // written, so a new one may land in that cycle but never earlier.
  a_no_overwrite: assert property (@(posedge clk) disable iff (!rst_n)
    done_valid |-> (!pend_valid || taken));

endmodule
