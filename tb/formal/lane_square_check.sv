// ============================================================================
// lane_square_check.sv
// Proof that the square registers need no pass-0 enable
// ============================================================================

// A mutant loads data_square and data_group in every pass instead of pass 0
// alone. This check keeps that mutant's two registers beside the lane's and
// proves them equal to the lane's whenever data_pass is 0, the only pass in
// which angle_source reads data_square. data_group feeds data_square alone,
// so the mutant's lane gives the same outputs as the lane. SQUARE_FAULT
// drops the odd term from the mutant's step, which the proof must reject.
module lane_square_check (
  input logic        core_clk,
  input logic        rst_n,
  input logic        tick,
  input logic        data_valid,
  input logic        data_last_count,
  input logic [3:0]  data_pass,
  input logic [11:0] data_count,
  input logic [12:0] data_square,
  input logic [12:0] data_group,
  input logic        scan_en,
  input logic        cmd_valid,
  input logic [3:0]  cmd_sf
);

  logic        load;
  logic        group_load;
  logic [12:0] square;
  logic [12:0] group;
  logic [12:0] step;

  assign load       = tick & data_valid;
  assign group_load = load & (data_count[3:0] == 4'hf);
`ifdef SQUARE_FAULT
  assign step       = square + {1'b0, data_count[11:4], data_count[2:0], 1'b0};
`else
  assign step       = square + {1'b0, data_count[11:4], data_count[2:0], 1'b1};
`endif

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      square <= 13'd0;
    end else if (load) begin
      if (data_last_count) begin
        square <= 13'd0;
      end else if (data_count[3:0] == 4'h7) begin
        square <= group;
      end else begin
        square <= step;
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      group <= 13'd0;
    end else if (group_load) begin
      group <= data_last_count ? 13'd0 : step;
    end
  end

  // From there both sets of registers are zero.
  logic armed;

  proof_arm u_arm (
    .core_clk (core_clk),
    .rst_n    (rst_n),
    .armed    (armed)
  );

  always_comb begin
    if (armed && rst_n && data_pass == 4'd0) begin
      assert (square == data_square);
      assert (group == data_group);
    end

    // The lane's registers stay zero outside pass 0, and the mutant's at the
    // start of every pass, which makes the comparison inductive
    if (armed && rst_n && data_pass != 4'd0) begin
      assert (data_square == 13'd0);
      assert (data_group == 13'd0);
    end
    if (armed && rst_n && data_count == 12'd0) begin
      assert (square == 13'd0);
      assert (group == 13'd0);
    end
    assume (!scan_en);
    assume (!cmd_valid || (cmd_sf >= 4'd7 && cmd_sf <= 4'd12));
  end

endmodule

bind swell_lane lane_square_check u_square_check (
  .core_clk        (core_clk),
  .rst_n           (rst_n),
  .tick            (tick),
  .data_valid      (data_valid),
  .data_last_count (data_last_count),
  .data_pass       (data_pass),
  .data_count      (data_count),
  .data_square     (data_square),
  .data_group      (data_group),
  .scan_en         (scan_en),
  .cmd_valid       (cmd_valid),
  .cmd_sf          (cmd_sf)
);
