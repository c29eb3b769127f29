// ============================================================================
// capture_alloc.sv
// Capture tags, store regions, grants and lane dispatch
// ============================================================================

module capture_alloc #(
  parameter int LANES = 4
) (
  input  logic               core_clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               smp_flush,

  input  logic               ev_valid,
  output logic               ev_ready,
  input  logic [1:0]         ev_kind,
  input  logic [3:0]         ev_channel,
  input  logic [3:0]         ev_sf,
  input  logic [39:0]        ev_time,
  input  logic [2:0]         ev_index,
  output logic [12:0]        ev_base,
  output logic               grant,
  input  logic               ing_last_done,

  input  logic [31:0]        tb_since_pps,
  input  logic [7:0]         tb_pps_seq,

  output logic [LANES-1:0]   cmd_valid,
  input  logic [LANES-1:0]   cmd_ready,
  output logic [12:0]        cmd_base,
  output logic [3:0]         cmd_sf,
  output logic               cmd_down,
  output logic [17:0]        cmd_tag,

  output logic               cap_valid,
  input  logic               cap_ready,
  output logic [4:0]         cap_tag,
  output logic [3:0]         cap_channel,
  output logic [3:0]         cap_sf,
  output logic [39:0]        cap_time,
  output logic [31:0]        cap_since_pps,
  output logic [7:0]         cap_pps_seq,

  output logic               miss_valid,
  input  logic               miss_ready,
  output logic [4:0]         miss_tag,
  output logic [3:0]         miss_count,

  input  logic               free_valid,
  input  logic [12:0]        free_base,
  input  logic [3:0]         free_sf,
  input  logic               tag_free_valid,
  input  logic [4:0]         tag_free,

  output logic               busy
);

  localparam logic [1:0] EV_HEADER  = 2'd0;
  localparam logic [1:0] EV_SYMBOL  = 2'd1;
  localparam logic [1:0] EV_DISCARD = 2'd2;

  localparam logic [2:0] ST_IDLE      = 3'd0;
  localparam logic [2:0] ST_FLUSH_RES = 3'd1;
  localparam logic [2:0] ST_FLUSH_SYM = 3'd2;
  localparam logic [2:0] ST_FLUSH_CAP = 3'd3;
  localparam logic [2:0] ST_FLUSH_END = 3'd4;

  // Symbols from start to dispatch, in fill order
  localparam int DEPTH_LOG2 = 3;
  localparam int DEPTH      = 1 << DEPTH_LOG2;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  // Blocks of the aligned region of 2^(sf-7) blocks that holds block
  function automatic logic [63:0] region_mask(input logic [5:0] block, input logic [3:0] sf);
    logic [5:0] care;
    case (sf)
      4'd8:    care = 6'b111110;
      4'd9:    care = 6'b111100;
      4'd10:   care = 6'b111000;
      4'd11:   care = 6'b110000;
      4'd12:   care = 6'b100000;
      default: care = 6'b111111;
    endcase
    for (int b = 0; b < 64; b++) begin
      region_mask[b] = (((6'(b) ^ block) & care) == 6'd0);
    end
  endfunction

  // Lowest set bit as {found, index}, by a tree of two-way choices
  function automatic logic [6:0] lowest_set(input logic [63:0] bits);
    logic       valid [7][64];
    logic [5:0] index [7][64];
    for (int l = 0; l < 7; l++) begin
      for (int n = 0; n < 64; n++) begin
        valid[l][n] = 1'b0;
        index[l][n] = 6'd0;
      end
    end
    for (int n = 0; n < 64; n++) begin
      valid[0][n] = bits[n];
    end
    for (int l = 1; l < 7; l++) begin
      for (int n = 0; n < (64 >> l); n++) begin
        valid[l][n] = valid[l-1][2*n] | valid[l-1][2*n+1];
        index[l][n] = valid[l-1][2*n] ? index[l-1][2*n] : (index[l-1][2*n+1] | 6'(1 << (l - 1)));
      end
    end
    lowest_set = {valid[6][0], index[6][0]};
  endfunction

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  logic [2:0]  state;
  logic [31:0] tag_used;
  logic [63:0] blocks_busy;
  logic [6:0]  region_count;

  logic        hdr_seen;
  logic        open;
  logic [4:0]  open_tag;
  logic [3:0]  open_count;
  logic [3:0]  cur_sf;

  logic        res_valid;
  logic [5:0]  res_block;
  logic [3:0]  res_sf;

  logic        grant_owed;
  logic        search_armed;
  logic        search_ok;
  logic [5:0]  search_block;

  logic [DEPTH_LOG2:0] head_ptr;
  logic [DEPTH_LOG2:0] done_ptr;
  logic [DEPTH_LOG2:0] tail_ptr;

  // Entry: drop, capture, symbol, block, SF
  logic [18:0] entry [DEPTH];

  // --------------------------------------------------------------------------
  // Queue pointers and head
  // --------------------------------------------------------------------------

  logic [DEPTH_LOG2:0] queue_used;
  logic                queue_full;
  logic                head_stored;
  logic                tail_filling;
  logic [18:0]         head_entry;
  logic [DEPTH_LOG2:0] last_ptr;
  logic                last_drop;
  logic [4:0]          last_capture;
  logic [5:0]          last_block;
  logic [3:0]          last_sf;

  assign queue_used   = tail_ptr - head_ptr;
  assign queue_full   = (queue_used == (DEPTH_LOG2+1)'(DEPTH));
  assign head_stored  = (head_ptr != done_ptr);
  assign tail_filling = (tail_ptr != done_ptr);
  assign last_ptr     = tail_ptr - 1'b1;
  assign head_entry   = entry[head_ptr[DEPTH_LOG2-1:0]];
  assign last_drop    = entry[last_ptr[DEPTH_LOG2-1:0]][18];
  assign last_capture = entry[last_ptr[DEPTH_LOG2-1:0]][17:13];
  assign last_block   = entry[last_ptr[DEPTH_LOG2-1:0]][9:4];
  assign last_sf      = entry[last_ptr[DEPTH_LOG2-1:0]][3:0];

  // --------------------------------------------------------------------------
  // Event decisions
  // --------------------------------------------------------------------------

  logic       idle;
  logic       drop_now;
  logic [6:0] tag_pick;
  logic       tag_avail;
  logic       hdr_take;
  logic       sym_take;
  logic       discard_take;
  logic       reserve_now;
  logic       keep_res;
  logic       grant_now;
  logic       done_now;

  assign idle     = (state == ST_IDLE) && !smp_flush;
  assign tag_pick = lowest_set({32'd0, ~tag_used});
  assign tag_avail = tag_pick[6];

  // A symbol stored without a capture is freed, never dispatched
  assign drop_now = idle && head_stored && head_entry[18];

  always_comb begin
    ev_ready = 1'b0;
    if (idle && !drop_now) begin
      case (ev_kind)
        EV_HEADER:  ev_ready = tag_avail && !cap_valid && !miss_valid;
        EV_SYMBOL:  ev_ready = res_valid && !queue_full;
        EV_DISCARD: ev_ready = !miss_valid;
        default:    ev_ready = 1'b1;
      endcase
    end
  end

  assign hdr_take     = ev_valid && ev_ready && (ev_kind == EV_HEADER);
  assign sym_take     = ev_valid && ev_ready && (ev_kind == EV_SYMBOL);
  assign discard_take = ev_valid && ev_ready && (ev_kind == EV_DISCARD);
  assign ev_base      = {res_block, 7'd0};

  // A header keeps a reserved region of its own SF while no lower one is
  // free, and grants at once; otherwise it releases it and a new search runs
  assign keep_res = res_valid && (res_sf == ev_sf) && search_armed && (!search_ok || (search_block > res_block));

  assign reserve_now = idle && hdr_seen && !res_valid && !queue_full && search_armed && search_ok &&
                       !hdr_take && !drop_now;
  assign grant_now   = idle && ((grant_owed && (!hdr_seen || res_valid) && !hdr_take && !sym_take) ||
                                (hdr_take && keep_res));
  assign done_now    = ing_last_done && (state == ST_IDLE) && !smp_flush;

  // --------------------------------------------------------------------------
  // Flush sequence
  // --------------------------------------------------------------------------

  logic flush_res_now;
  logic flush_sym_now;
  logic flush_cap_now;
  logic report_free;

  assign report_free   = !miss_valid && !cap_valid;
  assign flush_res_now = (state == ST_FLUSH_RES) && res_valid;
  assign flush_sym_now = (state == ST_FLUSH_SYM) && tail_filling && (last_drop || report_free);
  assign flush_cap_now = (state == ST_FLUSH_CAP) && open && report_free;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_IDLE;
    end else begin
      case (state)
        ST_IDLE: begin
          if (smp_flush) begin
            state <= ST_FLUSH_RES;
          end
        end
        ST_FLUSH_RES: begin
          state <= ST_FLUSH_SYM;
        end
        ST_FLUSH_SYM: begin
          if (!tail_filling) begin
            state <= ST_FLUSH_CAP;
          end
        end
        ST_FLUSH_CAP: begin
          if (!open) begin
            state <= ST_FLUSH_END;
          end
        end
        default: begin
          if (!smp_flush) begin
            state <= ST_IDLE;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Region operations
  // --------------------------------------------------------------------------

  // One internal operation per cycle: a reservation sets blocks, a release
  // or a dropped symbol clears them. Refinement frees arrive on their own.
  logic        op_set;
  logic        op_clear;
  logic [5:0]  op_block;
  logic [3:0]  op_sf;
  logic [63:0] op_mask;
  logic [63:0] free_mask;

  always_comb begin
    op_set   = reserve_now;
    op_clear = 1'b0;
    op_block = search_block;
    op_sf    = cur_sf;
    if (flush_res_now || (hdr_take && res_valid && !keep_res)) begin
      op_clear = 1'b1;
      op_block = res_block;
      op_sf    = res_sf;
    end
    if (flush_sym_now) begin
      op_clear = 1'b1;
      op_block = last_block;
      op_sf    = last_sf;
    end
    if (drop_now) begin
      op_clear = 1'b1;
      op_block = head_entry[9:4];
      op_sf    = head_entry[3:0];
    end
  end

  assign op_mask   = region_mask(op_block, op_sf);
  assign free_mask = free_valid ? region_mask(free_base[12:7], free_sf) : 64'd0;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks_busy  <= '0;
      region_count <= '0;
    end else begin
      blocks_busy  <= (blocks_busy & ~free_mask & ~(op_clear ? op_mask : 64'd0)) |
                      (op_set ? op_mask : 64'd0);
      region_count <= region_count + 7'(op_set) - 7'(op_clear) - 7'(free_valid);
    end
  end

  // Lowest free aligned region of the current SF, registered. It is used
  // only when neither the SF nor the busy blocks changed in the cycle it
  // was taken from, so it is always the lowest region of the moment.
  logic [63:0] aligned_free;
  logic [6:0]  region_pick;

  always_comb begin
    logic [63:0] free1;
    logic [31:0] free2;
    logic [15:0] free4;
    logic [7:0]  free8;
    logic [3:0]  free16;
    logic [1:0]  free32;
    free1 = ~blocks_busy;
    for (int n = 0; n < 32; n++) begin
      free2[n] = free1[2*n] & free1[2*n+1];
    end
    for (int n = 0; n < 16; n++) begin
      free4[n] = free2[2*n] & free2[2*n+1];
    end
    for (int n = 0; n < 8; n++) begin
      free8[n] = free4[2*n] & free4[2*n+1];
    end
    for (int n = 0; n < 4; n++) begin
      free16[n] = free8[2*n] & free8[2*n+1];
    end
    for (int n = 0; n < 2; n++) begin
      free32[n] = free16[2*n] & free16[2*n+1];
    end
    aligned_free = '0;
    for (int b = 0; b < 64; b++) begin
      case (cur_sf)
        4'd7:    aligned_free[b] = free1[b];
        4'd8:    aligned_free[b] = ((b % 2) == 0) && free2[b/2];
        4'd9:    aligned_free[b] = ((b % 4) == 0) && free4[b/4];
        4'd10:   aligned_free[b] = ((b % 8) == 0) && free8[b/8];
        4'd11:   aligned_free[b] = ((b % 16) == 0) && free16[b/16];
        4'd12:   aligned_free[b] = ((b % 32) == 0) && free32[b/32];
        default: aligned_free[b] = 1'b0;
      endcase
    end
  end

  assign region_pick = lowest_set(aligned_free);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_ok    <= 1'b0;
      search_block <= '0;
      search_armed <= 1'b0;
    end else begin
      search_ok    <= region_pick[6];
      search_block <= region_pick[5:0];
      search_armed <= !hdr_take && !op_set && !op_clear && !free_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Reserved region and grant
  // --------------------------------------------------------------------------

  logic res_clk;

  clk_gate u_res_gate (
    .clk         (core_clk),
    .enable      (reserve_now),
    .test_enable (scan_en),
    .gated_clk   (res_clk)
  );

  always_ff @(posedge res_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_block <= '0;
      res_sf    <= '0;
    end else begin
      res_block <= search_block;
      res_sf    <= cur_sf;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid  <= 1'b0;
      grant_owed <= 1'b1;
      grant      <= 1'b0;
    end else begin
      if (reserve_now) begin
        res_valid <= 1'b1;
      end else if (sym_take || flush_res_now || (hdr_take && !keep_res)) begin
        res_valid <= 1'b0;
      end
      grant <= grant_now;
      if (state == ST_IDLE && smp_flush) begin
        grant_owed <= 1'b0;
      end else if (state == ST_FLUSH_END && !smp_flush) begin
        grant_owed <= 1'b1;
      end else if ((hdr_take && !keep_res) || sym_take) begin
        grant_owed <= 1'b1;
      end else if (grant_now) begin
        grant_owed <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Capture tags and the open capture
  // --------------------------------------------------------------------------

  logic [31:0] tag_set;
  logic [31:0] tag_clear;

  assign tag_set   = hdr_take ? (32'd1 << tag_pick[4:0]) : 32'd0;
  assign tag_clear = tag_free_valid ? (32'd1 << tag_free) : 32'd0;

  logic open_close;
  logic open_count_up;

  assign open_count_up = open && (sym_take || discard_take);
  assign open_close    = open_count_up && (open_count == 4'd7);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_used   <= '0;
      hdr_seen   <= 1'b0;
      open       <= 1'b0;
      open_count <= '0;
    end else begin
      tag_used <= (tag_used & ~tag_clear) | tag_set;
      if (hdr_take) begin
        hdr_seen   <= 1'b1;
        open       <= 1'b1;
        open_count <= '0;
      end else begin
        if (state == ST_FLUSH_END && !smp_flush) begin
          hdr_seen <= 1'b0;
        end
        if (open_close || flush_cap_now) begin
          open <= 1'b0;
        end
        if (open_count_up) begin
          open_count <= open_count + 4'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Capture report
  // --------------------------------------------------------------------------

  logic cap_clk;

  clk_gate u_cap_gate (
    .clk         (core_clk),
    .enable      (hdr_take),
    .test_enable (scan_en),
    .gated_clk   (cap_clk)
  );

  always_ff @(posedge cap_clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_tag       <= '0;
      cap_channel   <= '0;
      cap_sf        <= '0;
      cap_time      <= '0;
      cap_since_pps <= '0;
      cap_pps_seq   <= '0;
      open_tag      <= '0;
      cur_sf        <= '0;
    end else begin
      cap_tag       <= tag_pick[4:0];
      cap_channel   <= ev_channel;
      cap_sf        <= ev_sf;
      cap_time      <= ev_time;
      cap_since_pps <= tb_since_pps;
      cap_pps_seq   <= tb_pps_seq;
      open_tag      <= tag_pick[4:0];
      cur_sf        <= ev_sf;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_valid <= 1'b0;
    end else if (hdr_take) begin
      cap_valid <= 1'b1;
    end else if (cap_ready) begin
      cap_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Missing symbols
  // --------------------------------------------------------------------------

  logic       miss_load;
  logic [4:0] miss_tag_next;
  logic [3:0] miss_count_next;
  logic       miss_clk;

  always_comb begin
    miss_load       = 1'b0;
    miss_tag_next   = open_tag;
    miss_count_next = 4'd8 - open_count;
    if (hdr_take && open) begin
      miss_load = 1'b1;
    end
    if (discard_take && open) begin
      miss_load       = 1'b1;
      miss_count_next = 4'd1;
    end
    if (flush_cap_now) begin
      miss_load = 1'b1;
    end
    if (flush_sym_now && !last_drop) begin
      miss_load       = 1'b1;
      miss_tag_next   = last_capture;
      miss_count_next = 4'd1;
    end
  end

  clk_gate u_miss_gate (
    .clk         (core_clk),
    .enable      (miss_load),
    .test_enable (scan_en),
    .gated_clk   (miss_clk)
  );

  always_ff @(posedge miss_clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_tag   <= '0;
      miss_count <= '0;
    end else begin
      miss_tag   <= miss_tag_next;
      miss_count <= miss_count_next;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
    end else if (miss_load) begin
      miss_valid <= 1'b1;
    end else if (miss_ready) begin
      miss_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Symbol queue
  // --------------------------------------------------------------------------

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic        entry_clk;
    logic [18:0] value;

    clk_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (sym_take && (tail_ptr[DEPTH_LOG2-1:0] == DEPTH_LOG2'(slot))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= {!open, open_tag, ev_index, res_block, res_sf};
      end
    end

    assign entry[slot] = value;
  end

  logic dispatch;

  assign dispatch = head_stored && !head_entry[18] && (cmd_ready != '0);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_ptr <= '0;
      done_ptr <= '0;
      tail_ptr <= '0;
    end else begin
      if (dispatch || drop_now) begin
        head_ptr <= head_ptr + 1'b1;
      end
      if (done_now) begin
        done_ptr <= done_ptr + 1'b1;
      end
      if (sym_take) begin
        tail_ptr <= tail_ptr + 1'b1;
      end else if (flush_sym_now) begin
        tail_ptr <= last_ptr;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane dispatch
  // --------------------------------------------------------------------------

  assign cmd_valid = head_stored && !head_entry[18] ? (cmd_ready & ~(cmd_ready - 1'b1)) : '0;
  assign cmd_base  = {head_entry[9:4], 7'd0};
  assign cmd_sf    = head_entry[3:0];
  assign cmd_down  = (head_entry[12:10] >= 3'd6);
  assign cmd_tag   = head_entry[17:0];

  assign busy = (tag_used != '0) || (region_count != 7'(res_valid));

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Frees name busy regions, and reservations take free ones
  assert property (@(posedge core_clk) disable iff (!rst_n)
    ((free_mask & ~blocks_busy) == '0));

  assert property (@(posedge core_clk) disable iff (!rst_n)
    op_clear |-> ((op_mask & ~blocks_busy) == '0));

  assert property (@(posedge core_clk) disable iff (!rst_n)
    op_set |-> ((op_mask & blocks_busy) == '0));

  assert property (@(posedge core_clk) disable iff (!rst_n)
    free_valid |-> ((free_mask & op_mask & {64{op_clear | op_set}}) == '0));

  assert property (@(posedge core_clk) disable iff (!rst_n)
    free_valid |-> (free_base[6:0] == 7'd0));

  // Tags are freed only while in use, and a new one is one of 32
  assert property (@(posedge core_clk) disable iff (!rst_n)
    tag_avail |-> !tag_pick[5]);

  assert property (@(posedge core_clk) disable iff (!rst_n)
    tag_free_valid |-> tag_used[tag_free]);

  // A symbol is stored only after it started, and the queue never overruns
  assert property (@(posedge core_clk) disable iff (!rst_n)
    ing_last_done && (state == ST_IDLE) && !smp_flush |-> tail_filling);

  assert property (@(posedge core_clk) disable iff (!rst_n)
    sym_take |-> !queue_full);

  // The reserved region belongs to the current SF when a symbol takes it
  assert property (@(posedge core_clk) disable iff (!rst_n)
    sym_take |-> (ev_sf == res_sf));

  // Only one internal region operation in a cycle
  assert property (@(posedge core_clk) disable iff (!rst_n)
    !(op_set && op_clear));

endmodule
