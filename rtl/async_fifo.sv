// ============================================================================
// async_fifo.sv
// Dual-clock FIFO with Gray pointers and register storage
// ============================================================================

module async_fifo #(
  parameter int WIDTH      = 26,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             scan_en,

  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_clear,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PTR   = DEPTH_LOG2 + 1;

  logic [PTR-1:0] wr_bin;
  logic [PTR-1:0] wr_bin_next;
  logic [PTR-1:0] wr_gray;
  logic [PTR-1:0] rd_gray_sync;
  logic           wr_push;

  logic [PTR-1:0] rd_bin;
  logic [PTR-1:0] rd_bin_next;
  logic [PTR-1:0] rd_gray;
  logic [PTR-1:0] wr_gray_sync;
  logic           rd_pop;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  assign wr_full     = (wr_gray == {~rd_gray_sync[PTR-1:PTR-2], rd_gray_sync[PTR-3:0]});
  assign wr_push     = wr_en & ~wr_full;
  assign wr_bin_next = wr_bin + {{(PTR-1){1'b0}}, wr_push};

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  sync_2ff #(.WIDTH(PTR)) u_rd_gray_sync (
    .clk      (wr_clk),
    .rst_n    (wr_rst_n),
    .async_in (rd_gray),
    .sync_out (rd_gray_sync)
  );

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  // Entries are written in the write domain and read through the read
  // pointer's mux; an entry is stable whenever the Gray pointers say it is
  // readable.
  logic [DEPTH-1:0][WIDTH-1:0] entries;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    clk_gate u_gate (
      .clk         (wr_clk),
      .enable      (wr_push && (wr_bin[DEPTH_LOG2-1:0] == i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge wr_rst_n) begin
      if (!wr_rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= wr_data;
      end
    end

    assign entries[i] = entry_q;
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  assign rd_empty    = rd_clear | (rd_gray == wr_gray_sync);
  assign rd_pop      = rd_en & ~rd_empty;
  assign rd_bin_next = rd_clear ? '0 : (rd_bin + {{(PTR-1){1'b0}}, rd_pop});
  assign rd_data     = entries[rd_bin[DEPTH_LOG2-1:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  sync_2ff #(.WIDTH(PTR)) u_wr_gray_sync (
    .clk      (rd_clk),
    .rst_n    (rd_rst_n),
    .async_in (wr_gray),
    .sync_out (wr_gray_sync)
  );

endmodule
