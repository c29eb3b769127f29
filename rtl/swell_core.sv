// ============================================================================
// swell_core.sv
// Core: units, sample banks and memories
// ============================================================================

module swell_core #(
  parameter int LANES = 4
) (
  input  logic        core_clk,
  input  logic        smp_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic [11:0] smp_data,
  output logic        smp_credit,
  output logic [7:0]  res_data,
  output logic        res_clk,
  input  logic        res_ready,
  input  logic        pps,
  output logic        irq,
  output logic        ovf,
  output logic        busy
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic smp_domain_clk;
  logic smp_soft;
  logic dp_soft;
  logic core_rst_n;
  logic dp_rst_n;
  logic smp_rst_n;
  logic smp_flush;

  reset_ctrl u_reset_ctrl (
    .core_clk   (core_clk),
    .smp_clk    (smp_domain_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .smp_soft   (smp_soft),
    .dp_soft    (dp_soft),
    .core_rst_n (core_rst_n),
    .dp_rst_n   (dp_rst_n),
    .smp_rst_n  (smp_rst_n),
    .smp_flush  (smp_flush)
  );

  // --------------------------------------------------------------------------
  // Ingress
  // --------------------------------------------------------------------------

  logic        ev_valid;
  logic        ev_ready;
  logic [1:0]  ev_kind;
  logic [3:0]  ev_channel;
  logic [3:0]  ev_sf;
  logic [39:0] ev_time;
  logic [2:0]  ev_index;
  logic [12:0] ev_base;
  logic        grant;
  logic        ing_valid;
  logic        ing_ready;
  logic [12:0] ing_addr;
  logic [31:0] ing_data;
  logic        ing_last;
  logic        ing_last_done;
  logic        cfg_valid;
  logic        cfg_ready;
  logic        cfg_write;
  logic [6:0]  cfg_addr;
  logic [15:0] cfg_wdata;
  logic        ovf_event;

  ingress u_ingress (
    .core_clk       (core_clk),
    .smp_clk        (smp_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .smp_rst_n      (smp_rst_n),
    .dp_rst_n       (dp_rst_n),
    .smp_flush      (smp_flush),
    .smp_domain_clk (smp_domain_clk),
    .smp_data       (smp_data),
    .smp_credit     (smp_credit),
    .ev_valid       (ev_valid),
    .ev_ready       (ev_ready),
    .ev_kind        (ev_kind),
    .ev_channel     (ev_channel),
    .ev_sf          (ev_sf),
    .ev_time        (ev_time),
    .ev_index       (ev_index),
    .ev_base        (ev_base),
    .grant          (grant),
    .ing_valid      (ing_valid),
    .ing_ready      (ing_ready),
    .ing_addr       (ing_addr),
    .ing_data       (ing_data),
    .ing_last       (ing_last),
    .cfg_valid      (cfg_valid),
    .cfg_ready      (cfg_ready),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .ovf_event      (ovf_event)
  );

  // --------------------------------------------------------------------------
  // Timebase
  // --------------------------------------------------------------------------

  logic [31:0] tb_since_pps;
  logic [7:0]  tb_pps_seq;
  logic        tb_pps_event;

  timebase u_timebase (
    .core_clk     (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .pps          (pps),
    .tb_since_pps (tb_since_pps),
    .tb_pps_seq   (tb_pps_seq),
    .tb_pps_event (tb_pps_event)
  );

  // --------------------------------------------------------------------------
  // Allocator
  // --------------------------------------------------------------------------

  logic [LANES-1:0] cmd_valid;
  logic [LANES-1:0] cmd_ready;
  logic [12:0]      cmd_base;
  logic [3:0]       cmd_sf;
  logic             cmd_down;
  logic [17:0]      cmd_tag;
  logic             cap_valid;
  logic             cap_ready;
  logic [4:0]       cap_tag;
  logic [3:0]       cap_channel;
  logic [3:0]       cap_sf;
  logic [39:0]      cap_time;
  logic [31:0]      cap_since_pps;
  logic [7:0]       cap_pps_seq;
  logic             miss_valid;
  logic             miss_ready;
  logic [4:0]       miss_tag;
  logic [3:0]       miss_count;
  logic             free_valid;
  logic [12:0]      free_base;
  logic [3:0]       free_sf;
  logic             tag_free_valid;
  logic [4:0]       tag_free;
  logic             alloc_busy;

  capture_alloc #(
    .LANES (LANES)
  ) u_alloc (
    .core_clk       (core_clk),
    .rst_n          (dp_rst_n),
    .scan_en        (scan_en),
    .smp_flush      (smp_flush),
    .ev_valid       (ev_valid),
    .ev_ready       (ev_ready),
    .ev_kind        (ev_kind),
    .ev_channel     (ev_channel),
    .ev_sf          (ev_sf),
    .ev_time        (ev_time),
    .ev_index       (ev_index),
    .ev_base        (ev_base),
    .grant          (grant),
    .ing_last_done  (ing_last_done),
    .tb_since_pps   (tb_since_pps),
    .tb_pps_seq     (tb_pps_seq),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_base       (cmd_base),
    .cmd_sf         (cmd_sf),
    .cmd_down       (cmd_down),
    .cmd_tag        (cmd_tag),
    .cap_valid      (cap_valid),
    .cap_ready      (cap_ready),
    .cap_tag        (cap_tag),
    .cap_channel    (cap_channel),
    .cap_sf         (cap_sf),
    .cap_time       (cap_time),
    .cap_since_pps  (cap_since_pps),
    .cap_pps_seq    (cap_pps_seq),
    .miss_valid     (miss_valid),
    .miss_ready     (miss_ready),
    .miss_tag       (miss_tag),
    .miss_count     (miss_count),
    .free_valid     (free_valid),
    .free_base      (free_base),
    .free_sf        (free_sf),
    .tag_free_valid (tag_free_valid),
    .tag_free       (tag_free),
    .busy           (alloc_busy)
  );

  // --------------------------------------------------------------------------
  // Crossbar and sample banks
  // --------------------------------------------------------------------------

  logic                slot_service;
  logic [LANES*3-1:0]  slot_rd_bank;
  logic [LANES*3-1:0]  slot_wr_bank;
  logic [LANES*32-1:0] rd_data;
  logic                ref_req_valid;
  logic                ref_req_ready;
  logic [12:0]         ref_req_addr;
  logic                ref_rsp_valid;
  logic [31:0]         ref_rsp_data;
  logic [7:0]          bank_enable;
  logic [7:0]          bank_write;
  logic [79:0]         bank_addr;
  logic [255:0]        bank_wdata;
  logic [255:0]        bank_rdata;

  // Lane-side buses are four lanes wide whatever LANES is
  logic [3:0]   lane_cmd_valid;
  logic [3:0]   lane_cmd_ready;
  logic [11:0]  lane_slot_rd_bank;
  logic [11:0]  lane_slot_wr_bank;
  logic [3:0]   lane_rd_en;
  logic [51:0]  lane_rd_addr;
  logic [127:0] lane_rd_data;
  logic [3:0]   lane_wr_en;
  logic [51:0]  lane_wr_addr;
  logic [127:0] lane_wr_data;
  logic [3:0]   lane_pk_valid;
  logic [47:0]  lane_pk_bin;
  logic [63:0]  lane_pk_mag;
  logic [3:0]   lane_done_valid;
  logic [71:0]  lane_done_tag;
  logic [15:0]  lane_done_exp;
  logic [3:0]   lane_scan_out;

  bank_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .core_clk      (core_clk),
    .rst_n         (dp_rst_n),
    .scan_en       (scan_en),
    .smp_flush     (smp_flush),
    .slot_service  (slot_service),
    .slot_rd_bank  (slot_rd_bank),
    .slot_wr_bank  (slot_wr_bank),
    .rd_en         (lane_rd_en[LANES-1:0]),
    .rd_addr       (lane_rd_addr[LANES*13-1:0]),
    .rd_data       (rd_data),
    .wr_en         (lane_wr_en[LANES-1:0]),
    .wr_addr       (lane_wr_addr[LANES*13-1:0]),
    .wr_data       (lane_wr_data[LANES*32-1:0]),
    .ing_valid     (ing_valid),
    .ing_ready     (ing_ready),
    .ing_addr      (ing_addr),
    .ing_data      (ing_data),
    .ing_last      (ing_last),
    .ing_last_done (ing_last_done),
    .ref_req_valid (ref_req_valid),
    .ref_req_ready (ref_req_ready),
    .ref_req_addr  (ref_req_addr),
    .ref_rsp_valid (ref_rsp_valid),
    .ref_rsp_data  (ref_rsp_data),
    .bank_enable   (bank_enable),
    .bank_write    (bank_write),
    .bank_addr     (bank_addr),
    .bank_wdata    (bank_wdata),
    .bank_rdata    (bank_rdata)
  );

  sram_1024x32 u_bank0 (
    .clk    (core_clk),
    .enable (bank_enable[0]),
    .write  (bank_write[0]),
    .addr   (bank_addr[0*10 +: 10]),
    .wdata  (bank_wdata[0*32 +: 32]),
    .rdata  (bank_rdata[0*32 +: 32])
  );

  sram_1024x32 u_bank1 (
    .clk    (core_clk),
    .enable (bank_enable[1]),
    .write  (bank_write[1]),
    .addr   (bank_addr[1*10 +: 10]),
    .wdata  (bank_wdata[1*32 +: 32]),
    .rdata  (bank_rdata[1*32 +: 32])
  );

  sram_1024x32 u_bank2 (
    .clk    (core_clk),
    .enable (bank_enable[2]),
    .write  (bank_write[2]),
    .addr   (bank_addr[2*10 +: 10]),
    .wdata  (bank_wdata[2*32 +: 32]),
    .rdata  (bank_rdata[2*32 +: 32])
  );

  sram_1024x32 u_bank3 (
    .clk    (core_clk),
    .enable (bank_enable[3]),
    .write  (bank_write[3]),
    .addr   (bank_addr[3*10 +: 10]),
    .wdata  (bank_wdata[3*32 +: 32]),
    .rdata  (bank_rdata[3*32 +: 32])
  );

  sram_1024x32 u_bank4 (
    .clk    (core_clk),
    .enable (bank_enable[4]),
    .write  (bank_write[4]),
    .addr   (bank_addr[4*10 +: 10]),
    .wdata  (bank_wdata[4*32 +: 32]),
    .rdata  (bank_rdata[4*32 +: 32])
  );

  sram_1024x32 u_bank5 (
    .clk    (core_clk),
    .enable (bank_enable[5]),
    .write  (bank_write[5]),
    .addr   (bank_addr[5*10 +: 10]),
    .wdata  (bank_wdata[5*32 +: 32]),
    .rdata  (bank_rdata[5*32 +: 32])
  );

  sram_1024x32 u_bank6 (
    .clk    (core_clk),
    .enable (bank_enable[6]),
    .write  (bank_write[6]),
    .addr   (bank_addr[6*10 +: 10]),
    .wdata  (bank_wdata[6*32 +: 32]),
    .rdata  (bank_rdata[6*32 +: 32])
  );

  sram_1024x32 u_bank7 (
    .clk    (core_clk),
    .enable (bank_enable[7]),
    .write  (bank_write[7]),
    .addr   (bank_addr[7*10 +: 10]),
    .wdata  (bank_wdata[7*32 +: 32]),
    .rdata  (bank_rdata[7*32 +: 32])
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  // Lanes are placed by name, so all four stand at this level. With three
  // lanes the fourth sees no command and its chain is bypassed.
  assign lane_cmd_valid    = 4'(cmd_valid);
  assign cmd_ready         = lane_cmd_ready[LANES-1:0];
  assign lane_slot_rd_bank = 12'(slot_rd_bank);
  assign lane_slot_wr_bank = 12'(slot_wr_bank);
  assign lane_rd_data      = 128'(rd_data);

  assign scan_out[2:0] = lane_scan_out[2:0];
  assign scan_out[3]   = (LANES > 3) ? lane_scan_out[3] : scan_in[3];

  swell_lane u_lane0 (
    .core_clk     (core_clk),
    .rst_n        (dp_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[0]),
    .scan_out     (lane_scan_out[0]),
    .cmd_valid    (lane_cmd_valid[0]),
    .cmd_ready    (lane_cmd_ready[0]),
    .cmd_base     (cmd_base),
    .cmd_sf       (cmd_sf),
    .cmd_down     (cmd_down),
    .cmd_tag      (cmd_tag),
    .slot_service (slot_service),
    .slot_rd_bank (lane_slot_rd_bank[0*3 +: 3]),
    .slot_wr_bank (lane_slot_wr_bank[0*3 +: 3]),
    .rd_en        (lane_rd_en[0]),
    .rd_addr      (lane_rd_addr[0*13 +: 13]),
    .rd_data      (lane_rd_data[0*32 +: 32]),
    .wr_en        (lane_wr_en[0]),
    .wr_addr      (lane_wr_addr[0*13 +: 13]),
    .wr_data      (lane_wr_data[0*32 +: 32]),
    .pk_valid     (lane_pk_valid[0]),
    .pk_bin       (lane_pk_bin[0*12 +: 12]),
    .pk_mag       (lane_pk_mag[0*16 +: 16]),
    .done_valid   (lane_done_valid[0]),
    .done_tag     (lane_done_tag[0*18 +: 18]),
    .done_exp     (lane_done_exp[0*4 +: 4])
  );

  swell_lane u_lane1 (
    .core_clk     (core_clk),
    .rst_n        (dp_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1]),
    .scan_out     (lane_scan_out[1]),
    .cmd_valid    (lane_cmd_valid[1]),
    .cmd_ready    (lane_cmd_ready[1]),
    .cmd_base     (cmd_base),
    .cmd_sf       (cmd_sf),
    .cmd_down     (cmd_down),
    .cmd_tag      (cmd_tag),
    .slot_service (slot_service),
    .slot_rd_bank (lane_slot_rd_bank[1*3 +: 3]),
    .slot_wr_bank (lane_slot_wr_bank[1*3 +: 3]),
    .rd_en        (lane_rd_en[1]),
    .rd_addr      (lane_rd_addr[1*13 +: 13]),
    .rd_data      (lane_rd_data[1*32 +: 32]),
    .wr_en        (lane_wr_en[1]),
    .wr_addr      (lane_wr_addr[1*13 +: 13]),
    .wr_data      (lane_wr_data[1*32 +: 32]),
    .pk_valid     (lane_pk_valid[1]),
    .pk_bin       (lane_pk_bin[1*12 +: 12]),
    .pk_mag       (lane_pk_mag[1*16 +: 16]),
    .done_valid   (lane_done_valid[1]),
    .done_tag     (lane_done_tag[1*18 +: 18]),
    .done_exp     (lane_done_exp[1*4 +: 4])
  );

  swell_lane u_lane2 (
    .core_clk     (core_clk),
    .rst_n        (dp_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[2]),
    .scan_out     (lane_scan_out[2]),
    .cmd_valid    (lane_cmd_valid[2]),
    .cmd_ready    (lane_cmd_ready[2]),
    .cmd_base     (cmd_base),
    .cmd_sf       (cmd_sf),
    .cmd_down     (cmd_down),
    .cmd_tag      (cmd_tag),
    .slot_service (slot_service),
    .slot_rd_bank (lane_slot_rd_bank[2*3 +: 3]),
    .slot_wr_bank (lane_slot_wr_bank[2*3 +: 3]),
    .rd_en        (lane_rd_en[2]),
    .rd_addr      (lane_rd_addr[2*13 +: 13]),
    .rd_data      (lane_rd_data[2*32 +: 32]),
    .wr_en        (lane_wr_en[2]),
    .wr_addr      (lane_wr_addr[2*13 +: 13]),
    .wr_data      (lane_wr_data[2*32 +: 32]),
    .pk_valid     (lane_pk_valid[2]),
    .pk_bin       (lane_pk_bin[2*12 +: 12]),
    .pk_mag       (lane_pk_mag[2*16 +: 16]),
    .done_valid   (lane_done_valid[2]),
    .done_tag     (lane_done_tag[2*18 +: 18]),
    .done_exp     (lane_done_exp[2*4 +: 4])
  );

  swell_lane u_lane3 (
    .core_clk     (core_clk),
    .rst_n        (dp_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3]),
    .scan_out     (lane_scan_out[3]),
    .cmd_valid    (lane_cmd_valid[3]),
    .cmd_ready    (lane_cmd_ready[3]),
    .cmd_base     (cmd_base),
    .cmd_sf       (cmd_sf),
    .cmd_down     (cmd_down),
    .cmd_tag      (cmd_tag),
    .slot_service (slot_service),
    .slot_rd_bank (lane_slot_rd_bank[3*3 +: 3]),
    .slot_wr_bank (lane_slot_wr_bank[3*3 +: 3]),
    .rd_en        (lane_rd_en[3]),
    .rd_addr      (lane_rd_addr[3*13 +: 13]),
    .rd_data      (lane_rd_data[3*32 +: 32]),
    .wr_en        (lane_wr_en[3]),
    .wr_addr      (lane_wr_addr[3*13 +: 13]),
    .wr_data      (lane_wr_data[3*32 +: 32]),
    .pk_valid     (lane_pk_valid[3]),
    .pk_bin       (lane_pk_bin[3*12 +: 12]),
    .pk_mag       (lane_pk_mag[3*16 +: 16]),
    .done_valid   (lane_done_valid[3]),
    .done_tag     (lane_done_tag[3*18 +: 18]),
    .done_exp     (lane_done_exp[3*4 +: 4])
  );

  // --------------------------------------------------------------------------
  // Refinement and estimate store
  // --------------------------------------------------------------------------

  logic        rec_space;
  logic        rec_valid;
  logic        rec_ready;
  logic [31:0] rec_data;
  logic        rec_last;
  logic        est_en;
  logic        est_we;
  logic [8:0]  est_addr;
  logic [63:0] est_wdata;
  logic [63:0] est_rdata;
  logic        refine_busy;

  refine #(
    .LANES (LANES)
  ) u_refine (
    .core_clk       (core_clk),
    .rst_n          (dp_rst_n),
    .scan_en        (scan_en),
    .pk_valid       (lane_pk_valid[LANES-1:0]),
    .pk_bin         (lane_pk_bin[LANES*12-1:0]),
    .pk_mag         (lane_pk_mag[LANES*16-1:0]),
    .done_valid     (lane_done_valid[LANES-1:0]),
    .done_tag       (lane_done_tag[LANES*18-1:0]),
    .done_exp       (lane_done_exp[LANES*4-1:0]),
    .ref_req_valid  (ref_req_valid),
    .ref_req_ready  (ref_req_ready),
    .ref_req_addr   (ref_req_addr),
    .ref_rsp_valid  (ref_rsp_valid),
    .ref_rsp_data   (ref_rsp_data),
    .free_valid     (free_valid),
    .free_base      (free_base),
    .free_sf        (free_sf),
    .cap_valid      (cap_valid),
    .cap_ready      (cap_ready),
    .cap_tag        (cap_tag),
    .cap_channel    (cap_channel),
    .cap_sf         (cap_sf),
    .cap_time       (cap_time),
    .cap_since_pps  (cap_since_pps),
    .cap_pps_seq    (cap_pps_seq),
    .miss_valid     (miss_valid),
    .miss_ready     (miss_ready),
    .miss_tag       (miss_tag),
    .miss_count     (miss_count),
    .tag_free_valid (tag_free_valid),
    .tag_free       (tag_free),
    .rec_space      (rec_space),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .rec_last       (rec_last),
    .est_en         (est_en),
    .est_we         (est_we),
    .est_addr       (est_addr),
    .est_wdata      (est_wdata),
    .est_rdata      (est_rdata),
    .busy           (refine_busy)
  );

  sram_512x64 u_est_ram (
    .clk    (core_clk),
    .enable (est_en),
    .write  (est_we),
    .addr   (est_addr),
    .wdata  (est_wdata),
    .rdata  (est_rdata)
  );

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  logic        rb_valid;
  logic        rb_ready;
  logic [6:0]  rb_addr;
  logic [15:0] rb_data;
  logic        rec_queued;
  logic        rec_sent;
  logic [6:0]  queue_count;
  logic        ovf_flag;
  logic [2:0]  irq_en;
  logic [2:0]  irq_status;

  cfg_regs u_cfg_regs (
    .core_clk     (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cfg_valid    (cfg_valid),
    .cfg_ready    (cfg_ready),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .rb_valid     (rb_valid),
    .rb_ready     (rb_ready),
    .rb_addr      (rb_addr),
    .rb_data      (rb_data),
    .smp_soft     (smp_soft),
    .dp_soft      (dp_soft),
    .ovf_event    (ovf_event),
    .rec_queued   (rec_queued),
    .rec_sent     (rec_sent),
    .tb_pps_event (tb_pps_event),
    .tb_pps_seq   (tb_pps_seq),
    .queue_count  (queue_count),
    .busy         (busy),
    .ovf_flag     (ovf_flag),
    .irq_en       (irq_en),
    .irq_status   (irq_status)
  );

  // --------------------------------------------------------------------------
  // Egress and result queue
  // --------------------------------------------------------------------------

  logic        res_ram_en;
  logic        res_ram_we;
  logic [7:0]  res_ram_addr;
  logic [31:0] res_ram_wdata;
  logic [31:0] res_ram_rdata;

  egress u_egress (
    .core_clk    (core_clk),
    .rst_n       (core_rst_n),
    .dp_rst_n    (dp_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .res_clk     (res_clk),
    .res_data    (res_data),
    .res_ready   (res_ready),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_data    (rec_data),
    .rec_last    (rec_last),
    .rec_space   (rec_space),
    .rb_valid    (rb_valid),
    .rb_ready    (rb_ready),
    .rb_addr     (rb_addr),
    .rb_data     (rb_data),
    .ram_en      (res_ram_en),
    .ram_we      (res_ram_we),
    .ram_addr    (res_ram_addr),
    .ram_wdata   (res_ram_wdata),
    .ram_rdata   (res_ram_rdata),
    .queue_count (queue_count),
    .rec_queued  (rec_queued),
    .rec_sent    (rec_sent)
  );

  sram_256x32 u_res_ram (
    .clk    (core_clk),
    .enable (res_ram_en),
    .write  (res_ram_we),
    .addr   (res_ram_addr),
    .wdata  (res_ram_wdata),
    .rdata  (res_ram_rdata)
  );

  // --------------------------------------------------------------------------
  // Status pins
  // --------------------------------------------------------------------------

  // A lane holds cmd_ready low in reset and for the first cycle after it
  // with nothing to do, so those cycles are not read as work.
  logic lanes_live;
  logic lane_busy;

  always_ff @(posedge core_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      lanes_live <= 1'b0;
    end else begin
      lanes_live <= 1'b1;
    end
  end

  assign lane_busy = lanes_live && !(&cmd_ready);

  status u_status (
    .core_clk    (core_clk),
    .rst_n       (core_rst_n),
    .irq_en      (irq_en),
    .irq_status  (irq_status),
    .ovf_flag    (ovf_flag),
    .alloc_busy  (alloc_busy),
    .refine_busy (refine_busy),
    .lane_busy   (lane_busy),
    .queue_count (queue_count),
    .irq         (irq),
    .ovf         (ovf),
    .busy        (busy)
  );

endmodule
