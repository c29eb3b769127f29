// ============================================================================
// refine.sv
// Peak refinement, capture bookkeeping and combination
// ============================================================================

// Estimate store words (u_est_ram, address {capture, entry}), bits 63:48 zero
//
//   entry   bits 47:28   bits 27:12   bits 11:4   bits 3:0
//   0..7    P            m0           phase       exponent
//
//   entry   bits 47:44   bits 43:40   bits 39:32   bits 31:0
//   8       channel      SF           time 39:32   time 31:0
//   9       zero         zero         PPS seq      cycles since PPS
//
//   entry   bits 5:0
//   14      symbols counted (3:0) and the incomplete flag (4)
//   15      queue slot: capture (4:0) and its incomplete flag (5)
//
// Entry 15 of row i is slot i of the completion queue, not an entry of
// capture i.

module refine #(
  parameter int LANES = 4
) (
  input  logic                core_clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [LANES-1:0]    pk_valid,
  input  logic [12*LANES-1:0] pk_bin,
  input  logic [16*LANES-1:0] pk_mag,
  input  logic [LANES-1:0]    done_valid,
  input  logic [18*LANES-1:0] done_tag,
  input  logic [4*LANES-1:0]  done_exp,

  output logic                ref_req_valid,
  input  logic                ref_req_ready,
  output logic [12:0]         ref_req_addr,
  input  logic                ref_rsp_valid,
  input  logic [31:0]         ref_rsp_data,

  output logic                free_valid,
  output logic [12:0]         free_base,
  output logic [3:0]          free_sf,

  input  logic                cap_valid,
  output logic                cap_ready,
  input  logic [4:0]          cap_tag,
  input  logic [3:0]          cap_channel,
  input  logic [3:0]          cap_sf,
  input  logic [39:0]         cap_time,
  input  logic [31:0]         cap_since_pps,
  input  logic [7:0]          cap_pps_seq,

  input  logic                miss_valid,
  output logic                miss_ready,
  input  logic [4:0]          miss_tag,
  input  logic [3:0]          miss_count,

  output logic                tag_free_valid,
  output logic [4:0]          tag_free,

  input  logic                rec_space,
  output logic                rec_valid,
  input  logic                rec_ready,
  output logic [31:0]         rec_data,
  output logic                rec_last,

  output logic                est_en,
  output logic                est_we,
  output logic [8:0]          est_addr,
  output logic [63:0]         est_wdata,
  input  logic [63:0]         est_rdata,

  output logic                busy
);

  // --------------------------------------------------------------------------
  // Peak trackers
  // --------------------------------------------------------------------------

  logic [LANES-1:0]    pend_valid;
  logic [12*LANES-1:0] pend_bin;
  logic [18*LANES-1:0] pend_tag;
  logic [4*LANES-1:0]  pend_exp;
  logic [LANES-1:0]    taken;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    refine_tracker u_tracker (
      .clk        (core_clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .pk_valid   (pk_valid[lane]),
      .pk_bin     (pk_bin[12*lane +: 12]),
      .pk_mag     (pk_mag[16*lane +: 16]),
      .done_valid (done_valid[lane]),
      .done_tag   (done_tag[18*lane +: 18]),
      .done_exp   (done_exp[4*lane +: 4]),
      .taken      (taken[lane]),
      .pend_valid (pend_valid[lane]),
      .pend_bin   (pend_bin[12*lane +: 12]),
      .pend_tag   (pend_tag[18*lane +: 18]),
      .pend_exp   (pend_exp[4*lane +: 4])
    );
  end

  // --------------------------------------------------------------------------
  // Job engine
  // --------------------------------------------------------------------------

  logic        job_req;
  logic        job_grant;
  logic [8:0]  job_addr;
  logic [47:0] job_data;
  logic        job_active;

  refine_job #(
    .LANES (LANES)
  ) u_job (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .pend_valid    (pend_valid),
    .pend_bin      (pend_bin),
    .pend_tag      (pend_tag),
    .pend_exp      (pend_exp),
    .taken         (taken),
    .ref_req_valid (ref_req_valid),
    .ref_req_ready (ref_req_ready),
    .ref_req_addr  (ref_req_addr),
    .ref_rsp_valid (ref_rsp_valid),
    .ref_rsp_data  (ref_rsp_data),
    .free_valid    (free_valid),
    .free_base     (free_base),
    .free_sf       (free_sf),
    .est_req       (job_req),
    .est_grant     (job_grant),
    .est_addr      (job_addr),
    .est_data      (job_data),
    .active        (job_active)
  );

  // --------------------------------------------------------------------------
  // Estimate store port
  // --------------------------------------------------------------------------

  // Estimate writes win, then the count and queue accesses, then the header
  // writes, then the combination's reads. A header writes entries 8, 9 and
  // 14 (count cleared) and is accepted with the third write.
  logic        book_req;
  logic        book_write;
  logic [8:0]  book_addr;
  logic [5:0]  book_data;
  logic        book_grant;
  logic        book_job_ready;
  logic        comb_req;
  logic [8:0]  comb_addr;
  logic        comb_grant;
  logic [1:0]  header_step;
  logic        header_grant;

  assign job_grant    = job_req && book_job_ready;
  assign book_grant   = book_req && !job_grant;
  assign header_grant = cap_valid && !job_grant && !book_req;
  assign comb_grant   = comb_req && !job_grant && !book_req && !cap_valid;
  assign cap_ready    = header_grant && (header_step == 2'd2);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_step <= '0;
    end else if (header_grant) begin
      header_step <= (header_step == 2'd2) ? 2'd0 : header_step + 2'd1;
    end
  end

  logic [8:0]  port_addr;
  logic [47:0] port_data;
  logic        port_write;
  logic        port_en;

  always_comb begin
    port_write = 1'b1;
    if (job_grant) begin
      port_addr = job_addr;
      port_data = job_data;
    end else if (book_req) begin
      port_addr  = book_addr;
      port_data  = {42'd0, book_data};
      port_write = book_write;
    end else if (cap_valid) begin
      case (header_step)
        2'd0: begin
          port_addr = {cap_tag, 4'd8};
          port_data = {cap_channel, cap_sf, cap_time};
        end
        2'd1: begin
          port_addr = {cap_tag, 4'd9};
          port_data = {8'd0, cap_pps_seq, cap_since_pps};
        end
        default: begin
          port_addr = {cap_tag, 4'd14};
          port_data = '0;
        end
      endcase
    end else begin
      port_addr  = comb_addr;
      port_data  = '0;
      port_write = 1'b0;
    end
  end

  assign port_en = job_grant || book_req || cap_valid || comb_req;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      est_en <= 1'b0;
      est_we <= 1'b0;
    end else begin
      est_en <= port_en;
      est_we <= port_en && port_write;
    end
  end

  logic addr_clk;
  logic write_en;
  logic write_clk;
  logic [47:0] write_data;

  clk_gate u_addr_gate (
    .clk         (core_clk),
    .enable      (port_en),
    .test_enable (scan_en),
    .gated_clk   (addr_clk)
  );

  always_ff @(posedge addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      est_addr <= '0;
    end else begin
      est_addr <= port_addr;
    end
  end

  assign write_en = port_en && port_write;

  clk_gate u_write_gate (
    .clk         (core_clk),
    .enable      (write_en),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
    end else begin
      write_data <= port_data;
    end
  end

  assign est_wdata = {16'd0, write_data};

  // --------------------------------------------------------------------------
  // Capture bookkeeping
  // --------------------------------------------------------------------------

  logic       head_valid;
  logic [4:0] head_slot;
  logic       book_active;

  refine_book u_book (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .open_valid (cap_valid && cap_ready),
    .job_valid  (job_grant),
    .job_ready  (book_job_ready),
    .job_tag    (job_addr[8:4]),
    .miss_valid (miss_valid),
    .miss_ready (miss_ready),
    .miss_tag   (miss_tag),
    .miss_count (miss_count),
    .port_req   (book_req),
    .port_write (book_write),
    .port_addr  (book_addr),
    .port_data  (book_data),
    .port_grant (book_grant),
    .est_rdata  (est_rdata[4:0]),
    .close_valid(tag_free_valid),
    .head_valid (head_valid),
    .head_slot  (head_slot),
    .active     (book_active)
  );

  // --------------------------------------------------------------------------
  // Combination
  // --------------------------------------------------------------------------

  refine_comb u_comb (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .head_valid  (head_valid),
    .head_slot   (head_slot),
    .rd_req      (comb_req),
    .rd_addr     (comb_addr),
    .rd_grant    (comb_grant),
    .est_rdata   (est_rdata[47:0]),
    .rec_space   (rec_space),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_data    (rec_data),
    .rec_last    (rec_last),
    .close_valid (tag_free_valid),
    .close_tag   (tag_free)
  );

  // --------------------------------------------------------------------------
  // Busy
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= (|pend_valid) || job_active || book_active;
    end
  end

endmodule
