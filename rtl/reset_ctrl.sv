// ============================================================================
// reset_ctrl.sv
// Chip, datapath and sample-domain reset control
// ============================================================================

module reset_ctrl (
  input  logic core_clk,
  input  logic smp_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic smp_soft,
  input  logic dp_soft,
  output logic core_rst_n,
  output logic dp_rst_n,
  output logic smp_rst_n,
  output logic smp_flush
);

  // --------------------------------------------------------------------------
  // Core domain
  // --------------------------------------------------------------------------

  reset_sync u_core_sync (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .release_n (1'b1),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // --------------------------------------------------------------------------
  // Datapath reset
  // --------------------------------------------------------------------------

  logic [3:0] dp_count;
  logic       dp_hold;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dp_count <= '0;
    end else if (dp_soft) begin
      dp_count <= 4'd8;
    end else if (dp_hold) begin
      dp_count <= dp_count - 4'd1;
    end
  end

  assign dp_hold = (dp_count != 4'd0);

  reset_sync u_dp_sync (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .release_n (~dp_hold),
    .test_mode (test_mode),
    .rst_out_n (dp_rst_n)
  );

  // --------------------------------------------------------------------------
  // Sample-domain handshake, core side
  // --------------------------------------------------------------------------

  // A request that arrives while a handshake runs merges into it.
  logic request;
  logic releasing;
  logic acknowledge;
  logic smp_base_rst_n;
  logic smp_request;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request   <= 1'b0;
      releasing <= 1'b0;
      smp_flush <= 1'b0;
    end else begin
      if (!request && !releasing && (smp_soft || dp_soft)) begin
        request   <= 1'b1;
        smp_flush <= 1'b1;
      end
      if (request && acknowledge) begin
        request   <= 1'b0;
        releasing <= 1'b1;
      end
      if (releasing && !acknowledge) begin
        releasing <= 1'b0;
        smp_flush <= 1'b0;
      end
    end
  end

  sync_2ff u_ack_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (smp_request),
    .sync_out (acknowledge)
  );

  // --------------------------------------------------------------------------
  // Sample domain
  // --------------------------------------------------------------------------

  reset_sync u_smp_sync (
    .clk       (smp_clk),
    .rst_n     (rst_n),
    .release_n (1'b1),
    .test_mode (test_mode),
    .rst_out_n (smp_base_rst_n)
  );

  sync_2ff u_request_sync (
    .clk      (smp_clk),
    .rst_n    (smp_base_rst_n),
    .async_in (request),
    .sync_out (smp_request)
  );

  // The synchronized request is the reset and also the acknowledge, so the
  // sample domain leaves reset at the sample edge on which the request is
  // seen to fall. Both inputs of the gate are register outputs.
  assign smp_rst_n = smp_base_rst_n & (test_mode | ~smp_request);

endmodule
