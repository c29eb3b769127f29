// ============================================================================
// egress.sv
// Result queue control, byte serializer and divided clock
// ============================================================================

module egress (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        dp_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  output logic        res_clk,
  output logic [7:0]  res_data,
  input  logic        res_ready,

  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic [31:0] rec_data,
  input  logic        rec_last,
  output logic        rec_space,

  input  logic        rb_valid,
  output logic        rb_ready,
  input  logic [6:0]  rb_addr,
  input  logic [15:0] rb_data,

  output logic        ram_en,
  output logic        ram_we,
  output logic [7:0]  ram_addr,
  output logic [31:0] ram_wdata,
  input  logic [31:0] ram_rdata,

  output logic [6:0]  queue_count,
  output logic        rec_queued,
  output logic        rec_sent
);

  localparam logic [7:0] BYTE_IDLE     = 8'h00;
  localparam logic [7:0] BYTE_RECORD   = 8'hA5;
  localparam logic [7:0] BYTE_READBACK = 8'h5A;

  localparam logic [6:0] QUEUE_RECORDS = 7'd64;

  logic [8:0]  fetch_ptr;
  logic        fetch_clk;
  logic        read_issued;
  logic        read_return;
  logic [31:0] word_buf;
  logic        word_full;
  logic        word_clk;
  logic        consume;

  logic        frame_active;
  logic        frame_record;
  logic [4:0]  byte_left;
  logic [7:0]  check;
  logic [31:0] shift;
  logic        start_readback;
  logic        start_record;
  logic        send_byte;
  logic        send_check;
  logic        reload;
  logic        rec_done;

  // --------------------------------------------------------------------------
  // Divided clock
  // --------------------------------------------------------------------------

  logic [1:0] div_count;
  logic       res_clk_div;
  logic       res_bus_clk;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      div_count <= '0;
    end else begin
      div_count <= div_count + 2'd1;
    end
  end

  // The gate only buffers the divider output; it gives the generated clock
  // a fixed cell to be defined on.
  clk_gate u_res_clk_gate (
    .clk         (div_count[1]),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (res_clk_div)
  );

  assign res_clk = res_clk_div;

  clk_mux u_res_clk_mux (
    .clk_func    (res_clk_div),
    .clk_test    (core_clk),
    .select_test (test_mode),
    .clk_out     (res_bus_clk)
  );

  // --------------------------------------------------------------------------
  // Result bus registers
  // --------------------------------------------------------------------------

  // The divided clock rises when div_count becomes 2 and falls when it
  // becomes 0. Serializer state moves on the core edge in between (tick),
  // one core cycle after res_ready is sampled and one before the byte is
  // launched.
  logic [7:0] byte_next;
  logic [7:0] byte_launch;
  logic       ready_sample;
  logic       tick;

  // The byte is handed over on the falling core edge, so that the registers
  // on the divided clock never read a register of their own source edge and
  // their hold does not rest on the divider's clock-to-output delay.
  always_ff @(negedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_launch <= BYTE_IDLE;
    end else begin
      byte_launch <= byte_next;
    end
  end

  always_ff @(negedge res_bus_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_data <= BYTE_IDLE;
    end else begin
      res_data <= byte_launch;
    end
  end

  always_ff @(posedge res_bus_clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_sample <= 1'b0;
    end else begin
      ready_sample <= res_ready;
    end
  end

  assign tick = (div_count == 2'd2);

  // --------------------------------------------------------------------------
  // Queue write side
  // --------------------------------------------------------------------------

  logic       running;
  logic [6:0] commit_rec;
  logic [6:0] sent_rec;
  logic [1:0] write_word;
  logic       rec_write;
  logic       rec_commit;
  logic       fetch_issue;
  logic       queue_full;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  assign queue_full = (queue_count == QUEUE_RECORDS);
  assign rec_space  = running & ~queue_full;
  assign rec_ready  = running & dp_rst_n & ~queue_full & ~fetch_issue;
  assign rec_write  = rec_valid & rec_ready;
  assign rec_commit = rec_write && (write_word == 2'd3);

  // A datapath reset drops the words of a record not yet committed.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word <= '0;
      commit_rec <= '0;
    end else if (!dp_rst_n) begin
      write_word <= '0;
    end else if (rec_write) begin
      write_word <= write_word + 2'd1;
      if (rec_commit) begin
        commit_rec <= commit_rec + 7'd1;
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      sent_rec    <= '0;
      rec_queued  <= 1'b0;
      rec_sent    <= 1'b0;
    end else begin
      queue_count <= queue_count + {6'd0, rec_commit} - {6'd0, rec_done};
      rec_queued  <= rec_commit;
      rec_sent    <= rec_done;
      if (rec_done) begin
        sent_rec <= sent_rec + 7'd1;
      end
    end
  end

  a_record_length : assert property (@(posedge core_clk)
    rec_write |-> (rec_last == (write_word == 2'd3)));

  // --------------------------------------------------------------------------
  // Queue read side
  // --------------------------------------------------------------------------

  // One word is fetched ahead into word_buf. Fetches take the SRAM before
  // record writes, which at most delays a write by a cycle.
  assign fetch_issue = running & ~word_full & ~read_issued & ~read_return & (fetch_ptr[8:2] != commit_rec);

  clk_gate u_fetch_gate (
    .clk         (core_clk),
    .enable      (fetch_issue),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_ptr <= '0;
    end else begin
      fetch_ptr <= fetch_ptr + 9'd1;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_return <= 1'b0;
      word_full   <= 1'b0;
    end else begin
      read_issued <= fetch_issue;
      read_return <= read_issued;
      if (read_return) begin
        word_full <= 1'b1;
      end
      if (consume) begin
        word_full <= 1'b0;
      end
    end
  end

  clk_gate u_word_gate (
    .clk         (core_clk),
    .enable      (read_return),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_buf <= '0;
    end else begin
      word_buf <= ram_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // SRAM port registers
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_en    <= 1'b0;
      ram_we    <= 1'b0;
      ram_addr  <= '0;
      ram_wdata <= '0;
    end else begin
      ram_en    <= rec_write | fetch_issue;
      ram_we    <= rec_write;
      ram_addr  <= rec_write ? {commit_rec[5:0], write_word} : fetch_ptr[7:0];
      ram_wdata <= rec_data;
    end
  end

  // --------------------------------------------------------------------------
  // Serializer
  // --------------------------------------------------------------------------

  assign start_readback = tick & ~frame_active & ready_sample & rb_valid;
  assign start_record   = tick & ~frame_active & ready_sample & ~rb_valid & word_full;
  assign send_byte      = tick & frame_active & (byte_left != 5'd0);
  assign send_check     = tick & frame_active & (byte_left == 5'd0);
  assign reload         = send_byte & frame_record & (byte_left[1:0] == 2'd1) & (byte_left != 5'd1);
  assign consume        = start_record | reload;
  assign rec_done       = send_check & frame_record;
  assign rb_ready       = start_readback;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      frame_record <= 1'b0;
      byte_left    <= '0;
    end else begin
      if (start_readback) begin
        frame_active <= 1'b1;
        frame_record <= 1'b0;
        byte_left    <= 5'd3;
      end
      if (start_record) begin
        frame_active <= 1'b1;
        frame_record <= 1'b1;
        byte_left    <= 5'd16;
      end
      if (send_byte) begin
        byte_left <= byte_left - 5'd1;
      end
      if (send_check) begin
        frame_active <= 1'b0;
      end
    end
  end

  a_word_ready : assert property (@(posedge core_clk)
    consume |-> word_full);

  logic byte_clk;
  logic shift_clk;

  clk_gate u_byte_gate (
    .clk         (core_clk),
    .enable      (tick),
    .test_enable (scan_en),
    .gated_clk   (byte_clk)
  );

  always_ff @(posedge byte_clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_next <= BYTE_IDLE;
    end else if (start_readback) begin
      byte_next <= BYTE_READBACK;
    end else if (start_record) begin
      byte_next <= BYTE_RECORD;
    end else if (send_byte) begin
      byte_next <= shift[31:24];
    end else if (send_check) begin
      byte_next <= check;
    end else begin
      byte_next <= BYTE_IDLE;
    end
  end

  clk_gate u_shift_gate (
    .clk         (core_clk),
    .enable      (start_readback | start_record | send_byte),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
      check <= '0;
    end else if (start_readback) begin
      shift <= {1'b0, rb_addr, rb_data, 8'h00};
      check <= '0;
    end else if (start_record) begin
      shift <= word_buf;
      check <= '0;
    end else begin
      shift <= reload ? word_buf : {shift[23:0], 8'h00};
      check <= check ^ shift[31:24];
    end
  end

endmodule
