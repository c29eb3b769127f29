// ============================================================================
// ingress_parser.sv
// Sample-domain DDR capture, word parser and credit
// ============================================================================

module ingress_parser (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [11:0] smp_data,
  output logic        smp_credit,

  input  logic        grant_toggle,

  output logic        push_valid,
  output logic [25:0] push_entry,
  input  logic        push_full,
  output logic        drop_toggle
);

  // FIFO entry kinds
  localparam logic [1:0] KIND_SAMPLE   = 2'd0;
  localparam logic [1:0] KIND_HEADER   = 2'd1;
  localparam logic [1:0] KIND_HEADER_N = 2'd2;
  localparam logic [1:0] KIND_CONTROL  = 2'd3;

  // control entry subtypes
  localparam logic [1:0] CTRL_START    = 2'd0;
  localparam logic [1:0] CTRL_DISCARD  = 2'd1;
  localparam logic [1:0] CTRL_CFG_HEAD = 2'd2;
  localparam logic [1:0] CTRL_CFG_DATA = 2'd3;

  // parser states
  localparam logic [2:0] ST_OUTSIDE = 3'd0;
  localparam logic [2:0] ST_HEADER  = 3'd1;
  localparam logic [2:0] ST_CONFIG  = 3'd2;
  localparam logic [2:0] ST_SYMBOL  = 3'd3;
  localparam logic [2:0] ST_SKIP    = 3'd4;

  // --------------------------------------------------------------------------
  // DDR capture
  // --------------------------------------------------------------------------

  // I is launched on the rising edge and taken on the following falling
  // edge, Q is launched on the falling edge and taken on the next rising
  // edge, so both are sampled in the middle of their valid windows.
  logic [11:0] i_fall;
  logic [23:0] word_q;

  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i_fall <= '0;
    end else begin
      i_fall <= smp_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_q <= '0;
    end else begin
      word_q <= {i_fall, smp_data};
    end
  end

  // --------------------------------------------------------------------------
  // Grant toggle
  // --------------------------------------------------------------------------

  logic grant_sync;
  logic grant_seen;
  logic grant_edge;

  sync_2ff u_grant_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (grant_toggle),
    .sync_out (grant_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_seen <= 1'b0;
    end else begin
      grant_seen <= grant_sync;
    end
  end

  assign grant_edge = grant_sync ^ grant_seen;

  // --------------------------------------------------------------------------
  // Word classification
  // --------------------------------------------------------------------------

  logic [2:0]  state;
  logic [11:0] count;
  logic [3:0]  sf;
  logic        have_header;
  logic        header_kept;
  logic        credit;

  logic [7:0]  top;
  logic [3:0]  word_sf;
  logic        sf_ok;
  logic        is_header;
  logic        is_symbol;
  logic        is_config;
  logic        symbol_ok;
  logic [11:0] last_index;
  logic        count_end;

  assign top        = word_q[23:16];
  assign word_sf    = word_q[11:8];
  assign sf_ok      = (word_sf >= 4'd7) && (word_sf <= 4'd12);
  assign is_header  = (state == ST_OUTSIDE) && (top == 8'hC5);
  assign is_symbol  = (state == ST_OUTSIDE) && (top == 8'h5A);
  assign is_config  = (state == ST_OUTSIDE) && (top == 8'h3C);
  assign symbol_ok  = credit && have_header;
  assign last_index = (12'd1 << sf) - 12'd1;
  assign count_end  = (count == last_index);

  // --------------------------------------------------------------------------
  // FIFO entry
  // --------------------------------------------------------------------------

  always_comb begin
    push_valid = 1'b0;
    push_entry = {KIND_SAMPLE, word_q};

    if (is_header && sf_ok) begin
      push_valid = 1'b1;
      push_entry = {KIND_HEADER, word_q};
    end

    if (is_symbol) begin
      push_valid = 1'b1;
      push_entry = {KIND_CONTROL, CTRL_DISCARD, 10'd0, sf, 5'd0, word_q[2:0]};
      if (symbol_ok) begin
        push_entry = {KIND_CONTROL, CTRL_START, 10'd0, sf, 5'd0, word_q[2:0]};
      end
    end

    if (is_config) begin
      push_valid = 1'b1;
      push_entry = {KIND_CONTROL, CTRL_CFG_HEAD, 14'd0, word_q[15:8]};
    end

    if (state == ST_CONFIG) begin
      push_valid = 1'b1;
      push_entry = {KIND_CONTROL, CTRL_CFG_DATA, 6'd0, word_q[15:0]};
    end

    // header words 1 and 2 carry the coarse time, 3 to 15 are padding
    if ((state == ST_HEADER) && header_kept && (count <= 12'd2)) begin
      push_valid = 1'b1;
      push_entry = {KIND_HEADER_N, word_q};
    end

    if (state == ST_SYMBOL) begin
      push_valid = 1'b1;
      push_entry = {KIND_SAMPLE, word_q};
    end
  end

  // --------------------------------------------------------------------------
  // Parser state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= ST_OUTSIDE;
      count       <= '0;
      sf          <= 4'd7;
      have_header <= 1'b0;
      header_kept <= 1'b0;
    end else begin
      case (state)
        ST_OUTSIDE: begin
          count <= 12'd1;
          if (is_header) begin
            state       <= ST_HEADER;
            header_kept <= sf_ok;
            if (sf_ok) begin
              sf          <= word_sf;
              have_header <= 1'b1;
            end
          end else if (is_symbol) begin
            count <= '0;
            state <= ST_SKIP;
            if (symbol_ok) begin
              state <= ST_SYMBOL;
            end
          end else if (is_config) begin
            state <= ST_CONFIG;
          end
        end
        ST_HEADER: begin
          count <= count + 12'd1;
          if (count == 12'd15) begin
            state <= ST_OUTSIDE;
          end
        end
        ST_CONFIG: begin
          count <= 12'd1;
          state <= ST_OUTSIDE;
        end
        default: begin
          count <= count + 12'd1;
          if (count_end) begin
            state <= ST_OUTSIDE;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Credit
  // --------------------------------------------------------------------------

  // A header with a bad SF and a symbol discarded for lack of credit take
  // no grant, so they leave the credit as it is.
  logic consume;
  logic credit_next;

  assign consume = (is_header && sf_ok) || (is_symbol && symbol_ok);

  always_comb begin
    credit_next = credit;
    if (consume) begin
      credit_next = 1'b0;
    end else if (grant_edge) begin
      credit_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= credit_next;
    end
  end

  // --------------------------------------------------------------------------
  // Credit pin
  // --------------------------------------------------------------------------

  // A grant issued before a CTRL write is carried out can reach the pin
  // before the reset does. The pin is therefore held low from the edge after
  // the write's data word until the reset clears the hold. A write that lost
  // a word to a full FIFO is never carried out, so it sets no hold.
  logic ctrl_head;
  logic soft_write;
  logic reset_hold;
  logic credit_pin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_head <= 1'b0;
    end else if (is_config) begin
      ctrl_head <= word_q[15] && (word_q[14:8] == 7'h01) && !push_full;
    end
  end

  assign soft_write = (state == ST_CONFIG) && ctrl_head && (word_q[1:0] != 2'b00) && !push_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_hold <= 1'b0;
      credit_pin <= 1'b0;
    end else begin
      if (soft_write) begin
        reset_hold <= 1'b1;
      end
      credit_pin <= credit_next && !soft_write && !reset_hold;
    end
  end

  assign smp_credit = credit_pin;

  // --------------------------------------------------------------------------
  // Dropped words
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_toggle <= 1'b0;
    end else if (push_valid && push_full) begin
      drop_toggle <= ~drop_toggle;
    end
  end

endmodule
