// ============================================================================
// ingress.sv
// Sample bus capture, parser and dual-clock FIFO
// ============================================================================

module ingress (
  input  logic        core_clk,
  input  logic        smp_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        smp_rst_n,
  input  logic        dp_rst_n,
  input  logic        smp_flush,
  output logic        smp_domain_clk,

  input  logic [11:0] smp_data,
  output logic        smp_credit,

  output logic        ev_valid,
  input  logic        ev_ready,
  output logic [1:0]  ev_kind,
  output logic [3:0]  ev_channel,
  output logic [3:0]  ev_sf,
  output logic [39:0] ev_time,
  output logic [2:0]  ev_index,
  input  logic [12:0] ev_base,
  input  logic        grant,

  output logic        ing_valid,
  input  logic        ing_ready,
  output logic [12:0] ing_addr,
  output logic [31:0] ing_data,
  output logic        ing_last,

  output logic        cfg_valid,
  input  logic        cfg_ready,
  output logic        cfg_write,
  output logic [6:0]  cfg_addr,
  output logic [15:0] cfg_wdata,

  output logic        ovf_event
);

  // --------------------------------------------------------------------------
  // Sample-domain clock
  // --------------------------------------------------------------------------

  clk_mux u_smp_clk_mux (
    .clk_func    (smp_clk),
    .clk_test    (core_clk),
    .select_test (test_mode),
    .clk_out     (smp_domain_clk)
  );

  // --------------------------------------------------------------------------
  // Parser
  // --------------------------------------------------------------------------

  logic        grant_toggle;
  logic        drop_toggle;
  logic        push_valid;
  logic [25:0] push_entry;
  logic        push_full;

  ingress_parser u_parser (
    .clk          (smp_domain_clk),
    .rst_n        (smp_rst_n),
    .smp_data     (smp_data),
    .smp_credit   (smp_credit),
    .grant_toggle (grant_toggle),
    .push_valid   (push_valid),
    .push_entry   (push_entry),
    .push_full    (push_full),
    .drop_toggle  (drop_toggle)
  );

  // --------------------------------------------------------------------------
  // Dual-clock FIFO
  // --------------------------------------------------------------------------

  logic        head_empty;
  logic [25:0] head_entry;
  logic        head_pop;

  async_fifo #(
    .WIDTH      (26),
    .DEPTH_LOG2 (4)
  ) u_fifo (
    .scan_en  (scan_en),
    .wr_clk   (smp_domain_clk),
    .wr_rst_n (smp_rst_n),
    .wr_en    (push_valid),
    .wr_data  (push_entry),
    .wr_full  (push_full),
    .rd_clk   (core_clk),
    .rd_rst_n (dp_rst_n),
    .rd_clear (smp_flush),
    .rd_en    (head_pop),
    .rd_data  (head_entry),
    .rd_empty (head_empty)
  );

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  ingress_events u_events (
    .core_clk     (core_clk),
    .rst_n        (dp_rst_n),
    .scan_en      (scan_en),
    .flush        (smp_flush),
    .head_empty   (head_empty),
    .head_entry   (head_entry),
    .head_pop     (head_pop),
    .grant        (grant),
    .grant_toggle (grant_toggle),
    .drop_toggle  (drop_toggle),
    .ev_valid     (ev_valid),
    .ev_ready     (ev_ready),
    .ev_kind      (ev_kind),
    .ev_channel   (ev_channel),
    .ev_sf        (ev_sf),
    .ev_time      (ev_time),
    .ev_index     (ev_index),
    .ev_base      (ev_base),
    .ing_valid    (ing_valid),
    .ing_ready    (ing_ready),
    .ing_addr     (ing_addr),
    .ing_data     (ing_data),
    .ing_last     (ing_last),
    .cfg_valid    (cfg_valid),
    .cfg_ready    (cfg_ready),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .ovf_event    (ovf_event)
  );

endmodule
