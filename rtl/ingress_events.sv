// ============================================================================
// ingress_events.sv
// Core-side FIFO reader, events, samples and packets
// ============================================================================

module ingress_events (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,

  input  logic        head_empty,
  input  logic [25:0] head_entry,
  output logic        head_pop,

  input  logic        grant,
  output logic        grant_toggle,
  input  logic        drop_toggle,

  output logic        ev_valid,
  input  logic        ev_ready,
  output logic [1:0]  ev_kind,
  output logic [3:0]  ev_channel,
  output logic [3:0]  ev_sf,
  output logic [39:0] ev_time,
  output logic [2:0]  ev_index,
  input  logic [12:0] ev_base,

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

  localparam logic [1:0] KIND_SAMPLE   = 2'd0;
  localparam logic [1:0] KIND_HEADER   = 2'd1;
  localparam logic [1:0] KIND_HEADER_N = 2'd2;
  localparam logic [1:0] KIND_CONTROL  = 2'd3;

  localparam logic [1:0] CTRL_START    = 2'd0;
  localparam logic [1:0] CTRL_DISCARD  = 2'd1;
  localparam logic [1:0] CTRL_CFG_HEAD = 2'd2;
  localparam logic [1:0] CTRL_CFG_DATA = 2'd3;

  localparam logic [1:0] EV_HEADER  = 2'd0;
  localparam logic [1:0] EV_SYMBOL  = 2'd1;
  localparam logic [1:0] EV_DISCARD = 2'd2;

  // --------------------------------------------------------------------------
  // Head decode
  // --------------------------------------------------------------------------

  logic [1:0]  kind;
  logic [23:0] data;
  logic [1:0]  subtype;
  logic        is_sample;
  logic        is_header;
  logic        is_header_next;
  logic        is_symbol;
  logic        is_discard;
  logic        is_cfg_head;
  logic        is_cfg_data;

  assign kind           = head_entry[25:24];
  assign data           = head_entry[23:0];
  assign subtype        = data[23:22];
  assign is_sample      = (kind == KIND_SAMPLE);
  assign is_header      = (kind == KIND_HEADER);
  assign is_header_next = (kind == KIND_HEADER_N);
  assign is_symbol      = (kind == KIND_CONTROL) && (subtype == CTRL_START);
  assign is_discard     = (kind == KIND_CONTROL) && (subtype == CTRL_DISCARD);
  assign is_cfg_head    = (kind == KIND_CONTROL) && (subtype == CTRL_CFG_HEAD);
  assign is_cfg_data    = (kind == KIND_CONTROL) && (subtype == CTRL_CFG_DATA);

  // --------------------------------------------------------------------------
  // Pop decision
  // --------------------------------------------------------------------------

  // Samples and events leave in FIFO order, so neither passes a pending
  // event. Configuration packets only wait for their own register.
  logic ing_free;
  logic cfg_free;
  logic ev_take;
  logic pop_sample;
  logic pop_header;
  logic pop_header_next;
  logic pop_event;
  logic pop_cfg_head;
  logic pop_cfg_data;

  assign ing_free = ~ing_valid | ing_ready;
  assign cfg_free = ~cfg_valid | cfg_ready;
  assign ev_take  = ev_valid & ev_ready;

  assign pop_sample      = ~head_empty & ~flush & is_sample & ~ev_valid & ing_free;
  assign pop_header      = ~head_empty & ~flush & is_header & ~ev_valid;
  assign pop_header_next = ~head_empty & ~flush & is_header_next & ~ev_valid;
  assign pop_event       = ~head_empty & ~flush & (is_symbol | is_discard) & ~ev_valid;
  assign pop_cfg_head    = ~head_empty & ~flush & is_cfg_head & cfg_free;
  assign pop_cfg_data    = ~head_empty & ~flush & is_cfg_data & cfg_free;

  assign head_pop = pop_sample | pop_header | pop_header_next | pop_event | pop_cfg_head | pop_cfg_data;

  // --------------------------------------------------------------------------
  // Header assembly
  // --------------------------------------------------------------------------

  logic [1:0] header_pos;
  logic       header_done;

  assign header_done = pop_header_next && (header_pos == 2'd2);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_pos <= 2'd0;
    end else if (flush) begin
      header_pos <= 2'd0;
    end else if (pop_header) begin
      header_pos <= 2'd1;
    end else if (pop_header_next) begin
      header_pos <= 2'd0;
      if (header_pos == 2'd1) begin
        header_pos <= 2'd2;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Event register
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
      ev_kind  <= EV_HEADER;
      ev_index <= '0;
    end else if (flush) begin
      ev_valid <= 1'b0;
    end else if (ev_take) begin
      ev_valid <= 1'b0;
    end else if (header_done) begin
      ev_valid <= 1'b1;
      ev_kind  <= EV_HEADER;
    end else if (pop_event) begin
      ev_valid <= 1'b1;
      ev_kind  <= is_discard ? EV_DISCARD : EV_SYMBOL;
      ev_index <= data[2:0];
    end
  end

  logic [7:0]  ev_time_high;
  logic [23:0] ev_time_mid;
  logic [7:0]  ev_time_low;
  logic        ev_id_clk;
  logic        ev_time_high_clk;
  logic        ev_time_mid_clk;
  logic        ev_time_low_clk;

  clk_gate u_ev_id_gate (
    .clk         (core_clk),
    .enable      (pop_header | pop_event),
    .test_enable (scan_en),
    .gated_clk   (ev_id_clk)
  );

  always_ff @(posedge ev_id_clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_channel <= '0;
      ev_sf      <= '0;
    end else begin
      ev_sf <= data[11:8];
      if (pop_header) begin
        ev_channel <= data[15:12];
      end
    end
  end

  clk_gate u_ev_time_high_gate (
    .clk         (core_clk),
    .enable      (pop_header),
    .test_enable (scan_en),
    .gated_clk   (ev_time_high_clk)
  );

  always_ff @(posedge ev_time_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_time_high <= '0;
    end else begin
      ev_time_high <= data[7:0];
    end
  end

  clk_gate u_ev_time_mid_gate (
    .clk         (core_clk),
    .enable      (pop_header_next && (header_pos == 2'd1)),
    .test_enable (scan_en),
    .gated_clk   (ev_time_mid_clk)
  );

  always_ff @(posedge ev_time_mid_clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_time_mid <= '0;
    end else begin
      ev_time_mid <= data;
    end
  end

  clk_gate u_ev_time_low_gate (
    .clk         (core_clk),
    .enable      (header_done),
    .test_enable (scan_en),
    .gated_clk   (ev_time_low_clk)
  );

  always_ff @(posedge ev_time_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_time_low <= '0;
    end else begin
      ev_time_low <= data[23:16];
    end
  end

  assign ev_time = {ev_time_high, ev_time_mid, ev_time_low};

  // --------------------------------------------------------------------------
  // Symbol state
  // --------------------------------------------------------------------------

  logic        symbol_active;
  logic [12:0] sample_addr;
  logic [11:0] remaining;
  logic        symbol_start;
  logic        sample_out;
  logic        symbol_clk;

  assign symbol_start = ev_take && (ev_kind == EV_SYMBOL);
  assign sample_out   = pop_sample & symbol_active;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_active <= 1'b0;
    end else if (flush) begin
      symbol_active <= 1'b0;
    end else if (symbol_start) begin
      symbol_active <= 1'b1;
    end else if (pop_event) begin
      symbol_active <= 1'b0;
    end else if (sample_out && (remaining == 12'd0)) begin
      symbol_active <= 1'b0;
    end
  end

  clk_gate u_symbol_gate (
    .clk         (core_clk),
    .enable      (symbol_start | sample_out),
    .test_enable (scan_en),
    .gated_clk   (symbol_clk)
  );

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_addr <= '0;
      remaining   <= '0;
    end else if (symbol_start) begin
      sample_addr <= ev_base;
      remaining   <= (12'd1 << ev_sf) - 12'd1;
    end else begin
      sample_addr <= sample_addr + 13'd1;
      remaining   <= remaining - 12'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Sample register
  // --------------------------------------------------------------------------

  logic ing_clk;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      ing_valid <= 1'b0;
    end else if (flush) begin
      ing_valid <= 1'b0;
    end else if (ing_free) begin
      ing_valid <= sample_out;
    end
  end

  clk_gate u_ing_gate (
    .clk         (core_clk),
    .enable      (sample_out),
    .test_enable (scan_en),
    .gated_clk   (ing_clk)
  );

  always_ff @(posedge ing_clk or negedge rst_n) begin
    if (!rst_n) begin
      ing_addr <= '0;
      ing_data <= '0;
      ing_last <= 1'b0;
    end else begin
      ing_addr <= sample_addr;
      ing_data <= {{4{data[23]}}, data[23:12], {4{data[11]}}, data[11:0]};
      ing_last <= (remaining == 12'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Configuration packet
  // --------------------------------------------------------------------------

  logic cfg_head_seen;
  logic cfg_head_clk;
  logic cfg_data_clk;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid     <= 1'b0;
      cfg_head_seen <= 1'b0;
    end else if (flush) begin
      cfg_valid     <= 1'b0;
      cfg_head_seen <= 1'b0;
    end else begin
      if (cfg_valid && cfg_ready) begin
        cfg_valid <= 1'b0;
      end
      if (pop_cfg_head) begin
        cfg_head_seen <= 1'b1;
      end
      if (pop_cfg_data) begin
        cfg_head_seen <= 1'b0;
        cfg_valid     <= cfg_head_seen;
      end
    end
  end

  clk_gate u_cfg_head_gate (
    .clk         (core_clk),
    .enable      (pop_cfg_head),
    .test_enable (scan_en),
    .gated_clk   (cfg_head_clk)
  );

  always_ff @(posedge cfg_head_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_write <= 1'b0;
      cfg_addr  <= '0;
    end else begin
      cfg_write <= data[7];
      cfg_addr  <= data[6:0];
    end
  end

  clk_gate u_cfg_data_gate (
    .clk         (core_clk),
    .enable      (pop_cfg_data),
    .test_enable (scan_en),
    .gated_clk   (cfg_data_clk)
  );

  always_ff @(posedge cfg_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_wdata <= '0;
    end else begin
      cfg_wdata <= data[15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Grant toggle
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_toggle <= 1'b0;
    end else if (flush) begin
      grant_toggle <= 1'b0;
    end else if (grant) begin
      grant_toggle <= ~grant_toggle;
    end
  end

  // --------------------------------------------------------------------------
  // Overflow events
  // --------------------------------------------------------------------------

  // A discard and a dropped word can arrive in the same cycle; the second
  // is owed and sent in a later cycle so that OVF_COUNT sees both.
  logic       drop_sync;
  logic       drop_seen;
  logic       drop_edge;
  logic       discard_out;
  logic [2:0] ovf_total;
  logic [1:0] ovf_owed;

  sync_2ff u_drop_sync (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .async_in (drop_toggle),
    .sync_out (drop_sync)
  );

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_seen <= 1'b0;
    end else begin
      drop_seen <= drop_sync;
    end
  end

  assign drop_edge   = (drop_sync ^ drop_seen) & ~flush;
  assign discard_out = pop_event & is_discard;
  assign ovf_total   = {1'b0, ovf_owed} + {2'b0, drop_edge} + {2'b0, discard_out};

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      ovf_event <= 1'b0;
      ovf_owed  <= '0;
    end else begin
      ovf_event <= (ovf_total != 3'd0);
      ovf_owed  <= '0;
      if (ovf_total != 3'd0) begin
        ovf_owed <= 2'(ovf_total - 3'd1);
      end
    end
  end

endmodule
