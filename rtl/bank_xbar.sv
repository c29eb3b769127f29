// ============================================================================
// bank_xbar.sv
// Slot schedule, sample bank crossbar and row holding
// ============================================================================

module bank_xbar #(
  parameter int LANES = 4
) (
  input  logic                core_clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                smp_flush,

  output logic                slot_service,
  output logic [LANES*3-1:0]  slot_rd_bank,
  output logic [LANES*3-1:0]  slot_wr_bank,

  input  logic [LANES-1:0]    rd_en,
  input  logic [LANES*13-1:0] rd_addr,
  output logic [LANES*32-1:0] rd_data,
  input  logic [LANES-1:0]    wr_en,
  input  logic [LANES*13-1:0] wr_addr,
  input  logic [LANES*32-1:0] wr_data,

  input  logic                ing_valid,
  output logic                ing_ready,
  input  logic [12:0]         ing_addr,
  input  logic [31:0]         ing_data,
  input  logic                ing_last,
  output logic                ing_last_done,

  input  logic                ref_req_valid,
  output logic                ref_req_ready,
  input  logic [12:0]         ref_req_addr,
  output logic                ref_rsp_valid,
  output logic [31:0]         ref_rsp_data,

  output logic [7:0]          bank_enable,
  output logic [7:0]          bank_write,
  output logic [79:0]         bank_addr,
  output logic [255:0]        bank_wdata,
  input  logic [255:0]        bank_rdata
);

  // Slot pipeline stage k holds the slot of the SRAM edge at the end of
  // cycle t + 3 - k, so stage 2 steers the bank ports and stage 5 the returns
  localparam int STAGES = 6;

  // Shadow tag: valid, port (3), source (4), store address (13)
  localparam int TAG_W      = 21;
  localparam int SRC_INGEST = 8;
  localparam int SRC_REFINE = 9;

  // --------------------------------------------------------------------------
  // Slot counter, four cycles ahead of the SRAM edge
  // --------------------------------------------------------------------------

  logic [3:0] cycle_count;
  logic [2:0] lane_slot;
  logic [1:0] service_slot;
  logic       counter_service;

  assign counter_service = (cycle_count == 4'd11);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count  <= '0;
      lane_slot    <= '0;
      service_slot <= '0;
    end else if (counter_service) begin
      cycle_count  <= '0;
      service_slot <= service_slot + 2'd1;
    end else begin
      cycle_count <= cycle_count + 4'd1;
      lane_slot   <= lane_slot + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Slot pipeline and lane slot outputs
  // --------------------------------------------------------------------------

  logic       slot_svc [STAGES];
  logic [2:0] slot_idx [STAGES];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      // Start as if after a service slot, so no lane presents in the first cycle
      for (int k = 0; k < STAGES; k++) begin
        slot_svc[k] <= 1'b1;
        slot_idx[k] <= 3'd3;
      end
    end else begin
      slot_svc[0] <= counter_service;
      slot_idx[0] <= counter_service ? {1'b0, service_slot} : lane_slot;
      for (int k = 1; k < STAGES; k++) begin
        slot_svc[k] <= slot_svc[k-1];
        slot_idx[k] <= slot_idx[k-1];
      end
    end
  end

  assign slot_service = slot_svc[0];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_rd_bank <= '0;
      slot_wr_bank <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        slot_rd_bank[lane*3 +: 3] <= lane_slot + 3'(2 * lane);
        slot_wr_bank[lane*3 +: 3] <= lane_slot + 3'(2 * lane + 1);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Crossbar request registers
  // --------------------------------------------------------------------------

  logic [LANES-1:0] rd_req_valid;
  logic [LANES-1:0] wr_req_valid;
  logic [9:0]       rd_req_row  [LANES];
  logic [9:0]       wr_req_row  [LANES];
  logic [31:0]      wr_req_data [LANES];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req_valid <= '0;
      wr_req_valid <= '0;
    end else begin
      rd_req_valid <= rd_en;
      wr_req_valid <= wr_en;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_request
    logic        rd_clk;
    logic        wr_clk;
    logic [9:0]  rd_row;
    logic [9:0]  wr_row;
    logic [31:0] wr_word;

    clk_gate u_rd_gate (
      .clk         (core_clk),
      .enable      (rd_en[lane]),
      .test_enable (scan_en),
      .gated_clk   (rd_clk)
    );

    clk_gate u_wr_gate (
      .clk         (core_clk),
      .enable      (wr_en[lane]),
      .test_enable (scan_en),
      .gated_clk   (wr_clk)
    );

    always_ff @(posedge rd_clk or negedge rst_n) begin
      if (!rst_n) begin
        rd_row <= '0;
      end else begin
        rd_row <= rd_addr[lane*13+3 +: 10];
      end
    end

    always_ff @(posedge wr_clk or negedge rst_n) begin
      if (!rst_n) begin
        wr_row  <= '0;
        wr_word <= '0;
      end else begin
        wr_row  <= wr_addr[lane*13+3 +: 10];
        wr_word <= wr_data[lane*32 +: 32];
      end
    end

    assign rd_req_row[lane]  = rd_row;
    assign wr_req_row[lane]  = wr_row;
    assign wr_req_data[lane] = wr_word;
  end

  // --------------------------------------------------------------------------
  // Ingress row holding registers
  // --------------------------------------------------------------------------

  logic        ingress_slot;
  logic        row_full;
  logic        row_last;
  logic        row_transfer;
  logic        ing_take;
  logic [9:0]  row_addr;
  logic [31:0] row_data [8];

  assign ingress_slot = slot_svc[2] && (slot_idx[2][1:0] != 2'd3);
  assign row_transfer = ingress_slot && row_full;
  assign ing_ready    = !row_full && !smp_flush;
  assign ing_take     = ing_valid && ing_ready;

  for (genvar bank = 0; bank < 8; bank++) begin : g_row
    logic        load_clk;
    logic [31:0] word;

    clk_gate u_load_gate (
      .clk         (core_clk),
      .enable      (ing_take && (ing_addr[2:0] == 3'(bank))),
      .test_enable (scan_en),
      .gated_clk   (load_clk)
    );

    always_ff @(posedge load_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= ing_data;
      end
    end

    assign row_data[bank] = word;

    // Bank 7 closes the row, so its gate also loads the row address
    if (bank == 7) begin : g_close
      always_ff @(posedge load_clk or negedge rst_n) begin
        if (!rst_n) begin
          row_addr <= '0;
          row_last <= 1'b0;
        end else begin
          row_addr <= ing_addr[12:3];
          row_last <= ing_last;
        end
      end
    end
  end

  logic last_written;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_full      <= 1'b0;
      last_written  <= 1'b0;
      ing_last_done <= 1'b0;
    end else begin
      if (smp_flush || row_transfer) begin
        row_full <= 1'b0;
      end else if (ing_take && (ing_addr[2:0] == 3'd7)) begin
        row_full <= 1'b1;
      end
      last_written  <= row_transfer && row_last;
      ing_last_done <= last_written;
    end
  end

  // --------------------------------------------------------------------------
  // Refinement request register
  // --------------------------------------------------------------------------

  logic        refine_slot;
  logic        ref_pending;
  logic        ref_issue;
  logic        ref_take;
  logic        ref_addr_clk;
  logic [12:0] ref_addr;
  logic [2:0]  ref_bank;
  logic        ref_p2;
  logic        ref_p3;
  logic        ref_p4;

  assign refine_slot   = slot_svc[2] && (slot_idx[2][1:0] == 2'd3);
  assign ref_issue     = refine_slot && ref_pending;
  assign ref_req_ready = !ref_pending;
  assign ref_take      = ref_req_valid && ref_req_ready;

  clk_gate u_ref_gate (
    .clk         (core_clk),
    .enable      (ref_take),
    .test_enable (scan_en),
    .gated_clk   (ref_addr_clk)
  );

  always_ff @(posedge ref_addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_addr <= '0;
    end else begin
      ref_addr <= ref_req_addr;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_pending <= 1'b0;
      ref_bank    <= '0;
      ref_p2      <= 1'b0;
      ref_p3      <= 1'b0;
      ref_p4      <= 1'b0;
    end else begin
      if (ref_take) begin
        ref_pending <= 1'b1;
      end else if (ref_issue) begin
        ref_pending <= 1'b0;
      end
      if (ref_issue) begin
        ref_bank <= ref_addr[2:0];
      end
      ref_p2 <= ref_issue;
      ref_p3 <= ref_p2;
      ref_p4 <= ref_p3;
    end
  end

  // --------------------------------------------------------------------------
  // Bank request select
  // --------------------------------------------------------------------------

  logic [7:0]  lane_slot_hot;
  logic [7:0]  port_enable;
  logic [7:0]  port_write;
  logic [9:0]  port_addr  [8];
  logic [31:0] port_wdata [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      lane_slot_hot[k] = !slot_svc[2] && (slot_idx[2] == 3'(k));
    end
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      port_enable[bank] = row_transfer;
      port_write[bank]  = row_transfer;
      port_addr[bank]   = row_transfer ? row_addr : 10'd0;
      port_wdata[bank]  = row_transfer ? row_data[bank] : 32'd0;
      if (ref_issue && (ref_addr[2:0] == 3'(bank))) begin
        port_enable[bank] = 1'b1;
        port_addr[bank]   = port_addr[bank] | ref_addr[12:3];
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_slot_hot[(bank - 2 * lane) & 7]) begin
          port_enable[bank] = port_enable[bank] | rd_req_valid[lane];
          port_addr[bank]   = port_addr[bank] | rd_req_row[lane];
        end
        if (lane_slot_hot[(bank - 2 * lane - 1) & 7]) begin
          port_enable[bank] = port_enable[bank] | wr_req_valid[lane];
          port_write[bank]  = port_write[bank] | wr_req_valid[lane];
          port_addr[bank]   = port_addr[bank] | wr_req_row[lane];
          port_wdata[bank]  = port_wdata[bank] | wr_req_data[lane];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank ports
  // --------------------------------------------------------------------------

  logic [31:0] bank_data [8];

  bank_port u_port0 (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .req_enable  (port_enable[0]),
    .req_write   (port_write[0]),
    .req_addr    (port_addr[0]),
    .req_wdata   (port_wdata[0]),
    .sram_enable (bank_enable[0]),
    .sram_write  (bank_write[0]),
    .sram_addr   (bank_addr[0*10 +: 10]),
    .sram_wdata  (bank_wdata[0*32 +: 32]),
    .sram_rdata  (bank_rdata[0*32 +: 32]),
    .data        (bank_data[0])
  );

  bank_port u_port1 (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .req_enable  (port_enable[1]),
    .req_write   (port_write[1]),
    .req_addr    (port_addr[1]),
    .req_wdata   (port_wdata[1]),
    .sram_enable (bank_enable[1]),
    .sram_write  (bank_write[1]),
    .sram_addr   (bank_addr[1*10 +: 10]),
    .sram_wdata  (bank_wdata[1*32 +: 32]),
    .sram_rdata  (bank_rdata[1*32 +: 32]),
    .data        (bank_data[1])
  );

  bank_port u_port2 (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .req_enable  (port_enable[2]),
    .req_write   (port_write[2]),
    .req_addr    (port_addr[2]),
    .req_wdata   (port_wdata[2]),
    .sram_enable (bank_enable[2]),
    .sram_write  (bank_write[2]),
    .sram_addr   (bank_addr[2*10 +: 10]),
    .sram_wdata  (bank_wdata[2*32 +: 32]),
    .sram_rdata  (bank_rdata[2*32 +: 32]),
    .data        (bank_data[2])
  );

  bank_port u_port3 (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .req_enable  (port_enable[3]),
    .req_write   (port_write[3]),
    .req_addr    (port_addr[3]),
    .req_wdata   (port_wdata[3]),
    .sram_enable (bank_enable[3]),
    .sram_write  (bank_write[3]),
    .sram_addr   (bank_addr[3*10 +: 10]),
    .sram_wdata  (bank_wdata[3*32 +: 32]),
    .sram_rdata  (bank_rdata[3*32 +: 32]),
    .data        (bank_data[3])
  );

  bank_port u_port4 (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .req_enable  (port_enable[4]),
    .req_write   (port_write[4]),
    .req_addr    (port_addr[4]),
    .req_wdata   (port_wdata[4]),
    .sram_enable (bank_enable[4]),
    .sram_write  (bank_write[4]),
    .sram_addr   (bank_addr[4*10 +: 10]),
    .sram_wdata  (bank_wdata[4*32 +: 32]),
    .sram_rdata  (bank_rdata[4*32 +: 32]),
    .data        (bank_data[4])
  );

  bank_port u_port5 (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .req_enable  (port_enable[5]),
    .req_write   (port_write[5]),
    .req_addr    (port_addr[5]),
    .req_wdata   (port_wdata[5]),
    .sram_enable (bank_enable[5]),
    .sram_write  (bank_write[5]),
    .sram_addr   (bank_addr[5*10 +: 10]),
    .sram_wdata  (bank_wdata[5*32 +: 32]),
    .sram_rdata  (bank_rdata[5*32 +: 32]),
    .data        (bank_data[5])
  );

  bank_port u_port6 (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .req_enable  (port_enable[6]),
    .req_write   (port_write[6]),
    .req_addr    (port_addr[6]),
    .req_wdata   (port_wdata[6]),
    .sram_enable (bank_enable[6]),
    .sram_write  (bank_write[6]),
    .sram_addr   (bank_addr[6*10 +: 10]),
    .sram_wdata  (bank_wdata[6*32 +: 32]),
    .sram_rdata  (bank_rdata[6*32 +: 32]),
    .data        (bank_data[6])
  );

  bank_port u_port7 (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .req_enable  (port_enable[7]),
    .req_write   (port_write[7]),
    .req_addr    (port_addr[7]),
    .req_wdata   (port_wdata[7]),
    .sram_enable (bank_enable[7]),
    .sram_write  (bank_write[7]),
    .sram_addr   (bank_addr[7*10 +: 10]),
    .sram_wdata  (bank_wdata[7*32 +: 32]),
    .sram_rdata  (bank_rdata[7*32 +: 32]),
    .data        (bank_data[7])
  );

  // --------------------------------------------------------------------------
  // Return registers
  // --------------------------------------------------------------------------

  logic [LANES-1:0] rd_p2;
  logic [LANES-1:0] rd_p3;
  logic [LANES-1:0] rd_p4;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_p2         <= '0;
      rd_p3         <= '0;
      rd_p4         <= '0;
      ref_rsp_valid <= 1'b0;
    end else begin
      rd_p2         <= rd_req_valid;
      rd_p3         <= rd_p2;
      rd_p4         <= rd_p3;
      ref_rsp_valid <= ref_p4;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_return
    logic        ret_clk;
    logic [2:0]  ret_bank;
    logic [31:0] word;

    assign ret_bank = slot_idx[5] + 3'(2 * lane);

    clk_gate u_ret_gate (
      .clk         (core_clk),
      .enable      (rd_p4[lane]),
      .test_enable (scan_en),
      .gated_clk   (ret_clk)
    );

    always_ff @(posedge ret_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= bank_data[ret_bank];
      end
    end

    assign rd_data[lane*32 +: 32] = word;
  end

  logic ref_ret_clk;

  clk_gate u_ref_ret_gate (
    .clk         (core_clk),
    .enable      (ref_p4),
    .test_enable (scan_en),
    .gated_clk   (ref_ret_clk)
  );

  always_ff @(posedge ref_ret_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_rsp_data <= '0;
    end else begin
      ref_rsp_data <= bank_data[ref_bank];
    end
  end

  // --------------------------------------------------------------------------
  // Shadow tags, read only by the assertions
  // --------------------------------------------------------------------------

  logic [12:0]      shadow_rd_addr [LANES];
  logic [12:0]      shadow_wr_addr [LANES];
  logic [TAG_W-1:0] port_tag       [8];
  logic [TAG_W-1:0] issue_tag      [8];
  logic [TAG_W-1:0] sram_tag       [8];
  logic [TAG_W-1:0] data_tag       [8];
  logic [TAG_W-1:0] ret_tag        [LANES];
  logic [TAG_W-1:0] ref_ret_tag;
  logic [13:0]      expect_rd      [LANES][2:5];
  logic [12:0]      expect_ref     [2:5];
  logic             row_written;
  logic [9:0]       row_written_addr;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      port_tag[bank] = '0;
      if (row_transfer) begin
        port_tag[bank] = {1'b1, 3'(bank), 4'(SRC_INGEST), row_addr, 3'(bank)};
      end
      if (ref_issue && (ref_addr[2:0] == 3'(bank))) begin
        port_tag[bank] = port_tag[bank] | {1'b1, 3'(bank), 4'(SRC_REFINE), ref_addr};
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_slot_hot[(bank - 2 * lane) & 7] && rd_req_valid[lane]) begin
          port_tag[bank] = port_tag[bank] | {1'b1, 3'(bank), 4'(lane), shadow_rd_addr[lane]};
        end
        if (lane_slot_hot[(bank - 2 * lane - 1) & 7] && wr_req_valid[lane]) begin
          port_tag[bank] = port_tag[bank] | {1'b1, 3'(bank), 4'(4 + lane), shadow_wr_addr[lane]};
        end
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        shadow_rd_addr[lane] <= '0;
        shadow_wr_addr[lane] <= '0;
        for (int k = 2; k <= 5; k++) begin
          expect_rd[lane][k] <= '0;
        end
      end
      for (int bank = 0; bank < 8; bank++) begin
        issue_tag[bank] <= '0;
        sram_tag[bank]  <= '0;
        data_tag[bank]  <= '0;
      end
      for (int k = 2; k <= 5; k++) begin
        expect_ref[k] <= '0;
      end
      row_written      <= 1'b0;
      row_written_addr <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        shadow_rd_addr[lane] <= rd_addr[lane*13 +: 13];
        shadow_wr_addr[lane] <= wr_addr[lane*13 +: 13];
        expect_rd[lane][2]   <= {rd_req_valid[lane], shadow_rd_addr[lane]};
        for (int k = 3; k <= 5; k++) begin
          expect_rd[lane][k] <= expect_rd[lane][k-1];
        end
      end
      for (int bank = 0; bank < 8; bank++) begin
        issue_tag[bank] <= port_tag[bank];
        sram_tag[bank]  <= issue_tag[bank];
        data_tag[bank]  <= sram_tag[bank];
      end
      expect_ref[2]    <= ref_addr;
      expect_ref[3]    <= expect_ref[2];
      expect_ref[4]    <= expect_ref[3];
      expect_ref[5]    <= expect_ref[4];
      row_written      <= row_transfer;
      row_written_addr <= row_addr;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_shadow_return
    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        ret_tag[lane] <= '0;
      end else if (rd_p4[lane]) begin
        ret_tag[lane] <= data_tag[g_return[lane].ret_bank];
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_ret_tag <= '0;
    end else if (ref_p4) begin
      ref_ret_tag <= data_tag[ref_bank];
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Lanes present requests only in the banks of their own slot
  for (genvar lane = 0; lane < LANES; lane++) begin : g_check_lane
    assert property (@(posedge core_clk) disable iff (!rst_n)
      rd_en[lane] |-> !slot_svc[1] && (rd_addr[lane*13 +: 3] == slot_idx[1] + 3'(2 * lane)));

    assert property (@(posedge core_clk) disable iff (!rst_n)
      wr_en[lane] |-> !slot_svc[1] && (wr_addr[lane*13 +: 3] == slot_idx[1] + 3'(2 * lane + 1)));

    // Every read returns five cycles after it was presented, from its bank
    assert property (@(posedge core_clk) disable iff (!rst_n)
      expect_rd[lane][5][13] |->
        (ret_tag[lane] == {1'b1, expect_rd[lane][5][2:0], 4'(lane), expect_rd[lane][5][12:0]}));
  end

  // No two paths name one bank in one slot
  for (genvar bank = 0; bank < 8; bank++) begin : g_check_bank
    logic [2*LANES+1:0] claims;

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        claims[lane]         = rd_req_valid[lane] && (shadow_rd_addr[lane][2:0] == 3'(bank));
        claims[LANES + lane] = wr_req_valid[lane] && (shadow_wr_addr[lane][2:0] == 3'(bank));
      end
      claims[2*LANES]     = row_transfer;
      claims[2*LANES + 1] = ref_issue && (ref_addr[2:0] == 3'(bank));
    end

    assert property (@(posedge core_clk) disable iff (!rst_n)
      (claims & (claims - 1'b1)) == '0);

    // The pins carry the request that the select chose, in its own bank
    assert property (@(posedge core_clk) disable iff (!rst_n)
      port_tag[bank][TAG_W-1] |-> (port_tag[bank][2:0] == 3'(bank)));

    assert property (@(posedge core_clk) disable iff (!rst_n)
      bank_enable[bank] == issue_tag[bank][TAG_W-1]);

    assert property (@(posedge core_clk) disable iff (!rst_n)
      bank_write[bank] == (issue_tag[bank][TAG_W-1] && (issue_tag[bank][16:13] >= 4'd4) && (issue_tag[bank][16:13] != 4'(SRC_REFINE))));

    assert property (@(posedge core_clk) disable iff (!rst_n)
      bank_enable[bank] |-> (bank_addr[bank*10 +: 10] == issue_tag[bank][12:3]));
  end

  // The bank ports take a write strobe only with its enable
  assert property (@(posedge core_clk) disable iff (!rst_n)
    (port_write & ~port_enable) == 8'd0);

  // A complete row in an ingress slot goes to all eight banks at one row
  assert property (@(posedge core_clk) disable iff (!rst_n)
    row_written |-> (bank_enable == 8'hff) && (bank_write == 8'hff));

  for (genvar bank = 0; bank < 8; bank++) begin : g_check_row
    assert property (@(posedge core_clk) disable iff (!rst_n)
      row_written |-> (bank_addr[bank*10 +: 10] == row_written_addr));
  end

  assert property (@(posedge core_clk) disable iff (!rst_n)
    (ingress_slot && row_full) |-> row_transfer);

  // The last sample of a symbol always closes a row
  assert property (@(posedge core_clk) disable iff (!rst_n)
    (ing_valid && ing_last) |-> (ing_addr[2:0] == 3'd7));

  // Refinement reads come back from the word they named
  assert property (@(posedge core_clk) disable iff (!rst_n)
    ref_rsp_valid |->
      (ref_ret_tag == {1'b1, expect_ref[5][2:0], 4'(SRC_REFINE), expect_ref[5]}));

endmodule
