// ============================================================================
// cfg_regs.sv
// Configuration registers and readback FIFO
// ============================================================================

module cfg_regs (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic        cfg_write,
  input  logic [6:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,

  output logic        rb_valid,
  input  logic        rb_ready,
  output logic [6:0]  rb_addr,
  output logic [15:0] rb_data,

  output logic        smp_soft,
  output logic        dp_soft,

  input  logic        ovf_event,
  input  logic        rec_queued,
  input  logic        rec_sent,
  input  logic        tb_pps_event,
  input  logic [7:0]  tb_pps_seq,
  input  logic [6:0]  queue_count,
  input  logic        busy,

  output logic        ovf_flag,
  output logic [2:0]  irq_en,
  output logic [2:0]  irq_status
);

  localparam logic [6:0] ADDR_ID         = 7'h00;
  localparam logic [6:0] ADDR_CTRL       = 7'h01;
  localparam logic [6:0] ADDR_STATUS     = 7'h02;
  localparam logic [6:0] ADDR_STATUS_CLR = 7'h03;
  localparam logic [6:0] ADDR_IRQ_EN     = 7'h04;
  localparam logic [6:0] ADDR_IRQ_STATUS = 7'h05;
  localparam logic [6:0] ADDR_OVF_COUNT  = 7'h06;
  localparam logic [6:0] ADDR_SCRATCH    = 7'h07;
  localparam logic [6:0] ADDR_PPS_SEQ    = 7'h08;
  localparam logic [6:0] ADDR_REC_COUNT  = 7'h09;

  localparam logic [15:0] CHIP_ID = 16'h5D10;

  // --------------------------------------------------------------------------
  // Packet decode
  // --------------------------------------------------------------------------

  // The port stays closed while the block is in reset.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ready <= 1'b0;
    end else begin
      cfg_ready <= 1'b1;
    end
  end

  logic write;
  logic read;

  assign write = cfg_valid & cfg_ready & cfg_write;
  assign read  = cfg_valid & cfg_ready & ~cfg_write;

  logic write_ctrl;
  logic write_clear;
  logic write_irq_en;
  logic write_irq_status;
  logic write_scratch;

  assign write_ctrl       = write && (cfg_addr == ADDR_CTRL);
  assign write_clear      = write && (cfg_addr == ADDR_STATUS_CLR);
  assign write_irq_en     = write && (cfg_addr == ADDR_IRQ_EN);
  assign write_irq_status = write && (cfg_addr == ADDR_IRQ_STATUS);
  assign write_scratch    = write && (cfg_addr == ADDR_SCRATCH);

  // --------------------------------------------------------------------------
  // CTRL pulses
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_soft <= 1'b0;
      dp_soft  <= 1'b0;
    end else begin
      smp_soft <= write_ctrl & cfg_wdata[0];
      dp_soft  <= write_ctrl & cfg_wdata[1];
    end
  end

  // --------------------------------------------------------------------------
  // Sticky status and interrupts
  // --------------------------------------------------------------------------

  // A set and a clear in the same cycle leave the bit set.
  logic rb_drop;
  logic rb_full;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      ovf_flag   <= 1'b0;
      rb_drop    <= 1'b0;
      irq_en     <= '0;
      irq_status <= '0;
    end else begin
      if (write_clear && cfg_wdata[0]) begin
        ovf_flag <= 1'b0;
      end
      if (ovf_event) begin
        ovf_flag <= 1'b1;
      end

      if (write_clear && cfg_wdata[2]) begin
        rb_drop <= 1'b0;
      end
      if (read && rb_full) begin
        rb_drop <= 1'b1;
      end

      if (write_irq_en) begin
        irq_en <= cfg_wdata[2:0];
      end

      irq_status <= irq_status & ~({3{write_irq_status}} & cfg_wdata[2:0]);
      if (rec_queued) begin
        irq_status[0] <= 1'b1;
      end
      if (ovf_event) begin
        irq_status[1] <= 1'b1;
      end
      if (tb_pps_event) begin
        irq_status[2] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counters and scratch
  // --------------------------------------------------------------------------

  logic [15:0] ovf_count;
  logic [15:0] rec_count;
  logic [15:0] scratch;
  logic        ovf_count_clk;
  logic        rec_count_clk;
  logic        scratch_clk;

  clk_gate u_ovf_count_gate (
    .clk         (core_clk),
    .enable      (ovf_event && (ovf_count != 16'hFFFF)),
    .test_enable (scan_en),
    .gated_clk   (ovf_count_clk)
  );

  always_ff @(posedge ovf_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      ovf_count <= '0;
    end else begin
      ovf_count <= ovf_count + 16'd1;
    end
  end

  clk_gate u_rec_count_gate (
    .clk         (core_clk),
    .enable      (rec_sent),
    .test_enable (scan_en),
    .gated_clk   (rec_count_clk)
  );

  always_ff @(posedge rec_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_count <= '0;
    end else begin
      rec_count <= rec_count + 16'd1;
    end
  end

  clk_gate u_scratch_gate (
    .clk         (core_clk),
    .enable      (write_scratch),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch <= '0;
    end else begin
      scratch <= cfg_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Read mux
  // --------------------------------------------------------------------------

  logic [15:0] read_value;

  always_comb begin
    case (cfg_addr)
      ADDR_ID:         read_value = CHIP_ID;
      ADDR_STATUS:     read_value = {1'b0, queue_count, 5'd0, rb_drop, busy, ovf_flag};
      ADDR_IRQ_EN:     read_value = {13'd0, irq_en};
      ADDR_IRQ_STATUS: read_value = {13'd0, irq_status};
      ADDR_OVF_COUNT:  read_value = ovf_count;
      ADDR_SCRATCH:    read_value = scratch;
      ADDR_PPS_SEQ:    read_value = {8'd0, tb_pps_seq};
      ADDR_REC_COUNT:  read_value = rec_count;
      default:         read_value = 16'd0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Readback FIFO
  // --------------------------------------------------------------------------

  logic [2:0]       rb_head;
  logic [2:0]       rb_tail;
  logic             rb_push;
  logic             rb_pop;
  logic [3:0][22:0] rb_entries;

  assign rb_full  = (rb_tail == {~rb_head[2], rb_head[1:0]});
  assign rb_valid = (rb_tail != rb_head);
  assign rb_push  = read & ~rb_full;
  assign rb_pop   = rb_valid & rb_ready;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_head <= '0;
      rb_tail <= '0;
    end else begin
      if (rb_push) begin
        rb_tail <= rb_tail + 3'd1;
      end
      if (rb_pop) begin
        rb_head <= rb_head + 3'd1;
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_rb_entry
    logic        entry_clk;
    logic [22:0] entry_q;

    clk_gate u_gate (
      .clk         (core_clk),
      .enable      (rb_push && (rb_tail[1:0] == i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= {cfg_addr, read_value};
      end
    end

    assign rb_entries[i] = entry_q;
  end

  assign rb_addr = rb_entries[rb_head[1:0]][22:16];
  assign rb_data = rb_entries[rb_head[1:0]][15:0];

endmodule
