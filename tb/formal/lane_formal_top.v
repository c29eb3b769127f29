// ============================================================================
// lane_formal_top.v
// Proof harness: the lane on a clock that toggles every step
// ============================================================================

// The lane's outputs are left open, so the proofs keep only the logic that
// their checks read.
module lane_formal_top (
  input wire        rst_n,
  input wire        test_mode,
  input wire        scan_en,
  input wire        scan_in,
  input wire        cmd_valid,
  input wire [12:0] cmd_base,
  input wire [3:0]  cmd_sf,
  input wire        cmd_down,
  input wire [17:0] cmd_tag,
  input wire        slot_service,
  input wire [2:0]  slot_rd_bank,
  input wire [2:0]  slot_wr_bank,
  input wire [31:0] rd_data
);

  reg core_clk = 1'b0;

  always @($global_clock) begin
    core_clk <= !core_clk;
  end

  swell_lane u_lane (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (),
    .cmd_base     (cmd_base),
    .cmd_sf       (cmd_sf),
    .cmd_down     (cmd_down),
    .cmd_tag      (cmd_tag),
    .slot_service (slot_service),
    .slot_rd_bank (slot_rd_bank),
    .slot_wr_bank (slot_wr_bank),
    .rd_en        (),
    .rd_addr      (),
    .rd_data      (rd_data),
    .wr_en        (),
    .wr_addr      (),
    .wr_data      (),
    .pk_valid     (),
    .pk_bin       (),
    .pk_mag       (),
    .done_valid   (),
    .done_tag     (),
    .done_exp     ()
  );

endmodule
