// ============================================================================
// refine_book.sv
// Symbol counts and completion queue kept in the estimate store
// ============================================================================

module refine_book (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       open_valid,

  input  logic       job_valid,
  output logic       job_ready,
  input  logic [4:0] job_tag,

  input  logic       miss_valid,
  output logic       miss_ready,
  input  logic [4:0] miss_tag,
  input  logic [3:0] miss_count,

  output logic       port_req,
  output logic       port_write,
  output logic [8:0] port_addr,
  output logic [5:0] port_data,
  input  logic       port_grant,
  input  logic [4:0] est_rdata,

  input  logic       close_valid,
  output logic       head_valid,
  output logic [4:0] head_slot,
  output logic       active
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    WAIT,
    ADD,
    WRITE,
    PUSH
  } state_t;

  state_t     state;
  logic [4:0] tag;
  logic [3:0] amount;
  logic       missing;
  logic [1:0] read_pipe;
  logic [3:0] count;
  logic       incomplete;
  logic [5:0] write_ptr;
  logic [5:0] read_ptr;
  logic [5:0] open_count;

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  // A count event is a read-modify-write of entry 14 of its capture. The
  // store's output goes straight into count, and the sum is formed a cycle
  // later, to leave the whole period for the read.
  assign job_ready  = (state == IDLE);
  assign miss_ready = (state == IDLE) && !job_valid;

  // --------------------------------------------------------------------------
  // Port requests
  // --------------------------------------------------------------------------

  assign port_req   = (state == READ) || (state == WRITE) || (state == PUSH);
  assign port_write = (state != READ);

  always_comb begin
    if (state == PUSH) begin
      port_addr = {write_ptr[4:0], 4'd15};
      port_data = {incomplete, tag};
    end else begin
      port_addr = {tag, 4'd14};
      port_data = {1'b0, incomplete, count};
    end
  end

  // --------------------------------------------------------------------------
  // Event registers
  // --------------------------------------------------------------------------

  logic event_en;
  logic event_clk;

  assign event_en = (state == IDLE) && (job_valid || miss_valid);

  clk_gate u_event_gate (
    .clk         (clk),
    .enable      (event_en),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag     <= '0;
      amount  <= '0;
      missing <= 1'b0;
    end else if (job_valid) begin
      tag     <= job_tag;
      amount  <= 4'd1;
      missing <= 1'b0;
    end else begin
      tag     <= miss_tag;
      amount  <= miss_count;
      missing <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      read_pipe  <= '0;
      count      <= '0;
      incomplete <= 1'b0;
      write_ptr  <= '0;
    end else begin
      read_pipe <= {read_pipe[0], (state == READ) && port_grant};
      case (state)
        IDLE: begin
          if (job_valid || miss_valid) begin
            state <= READ;
          end
        end
        READ: begin
          if (port_grant) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (read_pipe[1]) begin
            count      <= est_rdata[3:0];
            incomplete <= est_rdata[4];
            state      <= ADD;
          end
        end
        ADD: begin
          count      <= count + amount;
          incomplete <= incomplete || missing;
          state      <= WRITE;
        end
        WRITE: begin
          if (port_grant) begin
            state <= (count == 4'd8) ? PUSH : IDLE;
          end
        end
        PUSH: begin
          if (port_grant) begin
            write_ptr <= write_ptr + 6'd1;
            state     <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Queue and open captures
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr   <= '0;
      open_count <= '0;
    end else begin
      if (close_valid) begin
        read_ptr <= read_ptr + 6'd1;
      end
      if (open_valid && !close_valid) begin
        open_count <= open_count + 6'd1;
      end else if (close_valid && !open_valid) begin
        open_count <= open_count - 6'd1;
      end
    end
  end

  assign head_valid = (write_ptr != read_ptr);
  assign head_slot  = read_ptr[4:0];
  assign active     = (open_count != 6'd0) || (state != IDLE);

  a_count_range: assert property (@(posedge clk) disable iff (!rst_n)
    (state == ADD) |-> ({1'b0, count} + {1'b0, amount} <= 5'd8));

  a_queue_space: assert property (@(posedge clk) disable iff (!rst_n)
    ((state == PUSH) && port_grant) |-> ((write_ptr - read_ptr) != 6'd32));

  a_open_range: assert property (@(posedge clk) disable iff (!rst_n)
    open_valid |-> (open_count != 6'd32));

  a_close_head: assert property (@(posedge clk) disable iff (!rst_n)
    close_valid |-> (head_valid && (open_count != 6'd0)));

endmodule
