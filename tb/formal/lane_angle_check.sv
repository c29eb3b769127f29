// ============================================================================
// lane_angle_check.sv
// Proof that angle_word needs no reset
// ============================================================================

// A mutant leaves angle_word without its reset, so after a reset it holds
// whatever word it held before (the lane clears it at the first tick edge
// inside a longer reset). This check marks that word and follows it, and
// everything computed from it, through the data path stage by stage: the
// coefficient, multiplier and product stages, the twiddled word, the delay
// line, a butterfly that pairs with it, and the block flags. It proves that
// no marked value is ever written, reaches the peak registers or the block
// exponent, so the mutant's lane gives the same outputs as the lane.
// ANGLE_FAULT keeps the mark on angle_word after it has been loaded, as if
// the stale word stayed, which the proof must reject.
module lane_angle_check (
  input logic       core_clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic       tick,
  input logic       late_tap,
  input logic       write_issue,
  input logic       is_b,
  input logic [1:0] pair_log,
  input logic       pass_first,
  input logic       pass_zero,
  input logic       symbol_last,
  input logic       slot_service,
  input logic       cmd_valid,
  input logic [3:0] cmd_sf
);

  logic        marked_angle;
  logic        marked_coef;
  logic        marked_mul;
  logic        marked_prod;
  logic        marked_twid;
  logic [17:6] marked_delay;
  logic        marked_flag;
  logic        marked_large;
  logic        marked_scale;
  logic        marked_exponent;
  logic        marked_done;
  logic        marked_pair;
  logic        marked_result;
  logic        marked_out;

  always_comb begin
    case (pair_log)
      2'd0: marked_pair = marked_delay[6];
      2'd1: marked_pair = marked_delay[7];
      2'd2: marked_pair = marked_delay[9];
      default: marked_pair = marked_delay[13];
    endcase
  end

  assign marked_result = marked_pair | marked_twid | marked_scale;
  assign marked_out    = late_tap ? marked_delay[17] : marked_delay[16];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      marked_angle <= 1'b1;
    end else if (tick) begin
`ifdef ANGLE_FAULT
      marked_angle <= marked_angle;
`else
      marked_angle <= 1'b0;
`endif
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      marked_coef     <= 1'b0;
      marked_mul      <= 1'b0;
      marked_prod     <= 1'b0;
      marked_twid     <= 1'b0;
      marked_delay    <= '0;
      marked_flag     <= 1'b0;
      marked_large    <= 1'b0;
      marked_scale    <= 1'b0;
      marked_exponent <= 1'b0;
      marked_done     <= 1'b0;
    end else if (tick) begin
      marked_coef <= marked_angle;
      marked_mul  <= marked_coef;
      marked_prod <= marked_mul;
      marked_twid <= marked_prod;

      marked_delay[6] <= is_b ? marked_result : marked_twid;
      for (int k = 7; k < 18; k++) begin
        marked_delay[k] <= marked_delay[k - 1];
      end
      if (is_b) begin
        case (pair_log)
          2'd0: marked_delay[7] <= marked_result;
          2'd1: marked_delay[8] <= marked_result;
          2'd2: marked_delay[10] <= marked_result;
          default: marked_delay[14] <= marked_result;
        endcase
      end

      marked_flag <= is_b & marked_result;
      if (pass_first) begin
        marked_scale    <= ~pass_zero & (marked_large | marked_flag);
        marked_exponent <= ~pass_zero & (marked_exponent | marked_large | marked_flag);
        marked_large    <= 1'b0;
      end else begin
        marked_large <= marked_large | marked_flag;
      end
      if (symbol_last) begin
        marked_done <= marked_exponent;
      end
    end
  end

  // A service slot in every twelfth cycle, as the crossbar gives it
  logic [3:0] phase;

  always_ff @(posedge core_clk) begin
    phase <= (phase == 4'd11) ? 4'd0 : phase + 4'd1;
  end

  logic armed;

  proof_arm u_arm (
    .core_clk (core_clk),
    .rst_n    (rst_n),
    .armed    (armed)
  );

  // Marks are made only by a reset and leave the delay line 17 ticks later.
  // Saying so lets the induction reach back to the reset that made them.
  logic [4:0] since_reset;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      since_reset <= 5'd0;
    end else if (since_reset != 5'd31) begin
      since_reset <= since_reset + 5'd1;
    end
  end

  always_comb begin
    if (armed && since_reset >= 5'd24) begin
      assert (!marked_angle && !marked_coef && !marked_mul && !marked_prod && !marked_twid);
      assert (marked_delay == '0);
      assert (!marked_large && !marked_flag && !marked_scale && !marked_exponent && !marked_done);
    end
    if (armed && rst_n) begin
      assert (!(write_issue && marked_out));
      assert (!marked_done);
    end
    assume (!scan_en);
    assume (phase <= 4'd11);
    assume (slot_service == (phase == 4'd11));
    assume (!cmd_valid || (cmd_sf >= 4'd7 && cmd_sf <= 4'd12));
  end

endmodule

bind swell_lane lane_angle_check u_angle_check (
  .core_clk     (core_clk),
  .rst_n        (rst_n),
  .scan_en      (scan_en),
  .tick         (tick),
  .late_tap     (late_tap),
  .write_issue  (write_issue),
  .is_b         (twid_ctrl.is_b),
  .pair_log     (twid_ctrl.pair_log),
  .pass_first   (twid_ctrl.pass_first),
  .pass_zero    (twid_ctrl.pass_zero),
  .symbol_last  (twid_ctrl.symbol_last),
  .slot_service (slot_service),
  .cmd_valid    (cmd_valid),
  .cmd_sf       (cmd_sf)
);
