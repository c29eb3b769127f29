// ============================================================================
// chip_host.sv
// Sample bus host with credit synchronizer
// ============================================================================

`timescale 1ns/1ps

module chip_host #(
  parameter real PHASE_NS = 3.14159
) (
  output logic        smp_clk,
  output logic [11:0] smp_data,
  input  logic        smp_credit,
  output logic        header_strobe,
  output int          header_tag
);

  localparam logic [23:0] SYNC_WORD   = 24'h800800;
  localparam int          SAMPLE_SIZE = 1 << 17;

  // Stream entry flags above the 24-bit word
  localparam int NEEDS_CREDIT = 24;
  localparam int STALE        = 25;
  localparam int HEADER_START = 26;
  localparam int SYMBOL_START = 27;
  localparam int AWAIT_RESET  = 28;
  localparam int AWAIT_TIME   = 29;
  localparam int CONFIG_DATA  = 30;
  localparam int CONFIG_HEAD  = 31;

  localparam logic [6:0] REG_CTRL   = 7'h01;
  localparam logic [6:0] REG_IRQ_EN = 7'h04;

  logic [23:0] samples [0:SAMPLE_SIZE-1];
  logic [31:0] stream [$];
  int          tags [$];
  int          waits [$];
  logic [22:0] writes [$];

  // Credit synchronizer, each sample tagged with the number of the rising
  // edge that took it
  int   edges       = 0;
  logic credit_meta = 1'b0;
  logic credit_sync = 1'b0;
  int   meta_edge   = 0;
  int   sync_edge   = 0;

  always_ff @(posedge smp_clk) begin
    edges       <= edges + 1;
    credit_meta <= smp_credit;
    meta_edge   <= edges + 1;
    credit_sync <= credit_meta;
    sync_edge   <= meta_edge;
  end

  // Counters read by the testbench
  longint throttle_cycles       = 0;
  longint store_throttle_cycles = 0;
  int     headers_sent          = 0;
  int     headers_queued        = 0;
  int     packets_sent          = 0;
  realtime packet_time          = 0.0;
  int     symbols_sent          = 0;
  int     stale_sent            = 0;
  int     stale_on_high         = 0;
  bit     idle                  = 1'b1;

  bit     after_header   = 1'b0;
  bit     reset_seen_low = 1'b0;

  // Configuration writes as they leave the host
  logic [2:0] irq_enable_sent  = 3'b000;
  realtime    irq_enable_time  = 0.0;
  int         soft_resets_sent = 0;
  realtime    soft_reset_time  = -1.0e9;

  // A grant issued before a soft-reset write can reach the pin until the
  // chip's hold starts, so the wait for the reset's end counts only samples
  // from the third rising edge after the one that launches the write's word 1
  int         count_from_edge  = 0;
  bit         hold_reported    = 1'b0;

  // Credit checks are held off until this time around resets
  realtime    credit_quiet_until   = 1.0e12;
  int         credit_errors        = 0;
  int         start_edges          = 1000;
  bit         start_stale          = 1'b0;
  bit         start_credit_checked = 1'b1;
  bit         credit_before        = 1'b0;

  initial begin
    smp_clk       = 1'b0;
    smp_data      = SYNC_WORD[23:12];
    header_strobe = 1'b0;
    header_tag    = 0;
    #(PHASE_NS);
    forever #12.5 smp_clk = ~smp_clk;
  end

  // ---------------------------------------------------------------------------
  // Loading and queueing
  // ---------------------------------------------------------------------------

  task automatic load_samples(input string path, input int base);
    $readmemh(path, samples, base);
  endtask

  function automatic logic [23:0] noise24();
    return 24'($urandom);
  endfunction

  // Quiet padding reads as idle words, for headers the parser may drop
  task automatic send_header(input int tag, input logic [3:0] channel, input logic [3:0] sf,
                             input logic [39:0] coarse, input bit quiet = 1'b0);
    logic [23:0] noise;
    noise = quiet ? SYNC_WORD : noise24();
    stream.push_back({4'b0, 1'b0, 1'b1, 1'b0, 1'b1, 8'hC5, channel, sf, coarse[39:32]});
    stream.push_back({8'h00, coarse[31:8]});
    stream.push_back({8'h00, coarse[7:0], noise[15:0]});
    for (int i = 3; i < 16; i++) begin
      stream.push_back({8'h00, quiet ? SYNC_WORD : noise24()});
    end
    tags.push_back(tag);
    headers_queued++;
    idle = 1'b0;
  endtask

  task automatic send_symbol(input int index, input int address, input int count, input bit stale);
    logic [23:0] noise;
    noise = noise24();
    stream.push_back({4'b0, 1'b1, 1'b0, stale, 1'b1, 8'h5A, noise[12:0], 3'(index)});
    for (int i = 0; i < count; i++) begin
      stream.push_back({8'h00, samples[address + i]});
    end
    idle = 1'b0;
  endtask

  // Samples that read as idle words if the parser has left the symbol
  task automatic send_symbol_cut(input int index, input int count);
    logic [23:0] noise;
    noise = noise24();
    stream.push_back({4'b0, 1'b1, 1'b0, 1'b0, 1'b1, 8'h5A, noise[12:0], 3'(index)});
    for (int i = 0; i < count; i++) begin
      stream.push_back({8'h00, SYNC_WORD});
    end
    idle = 1'b0;
  endtask

  task automatic send_config(input bit write, input logic [6:0] address, input logic [15:0] data);
    logic [23:0] noise;
    noise = noise24();
    stream.push_back({1'b1, 7'h00, 8'h3C, write, address, noise[7:0]});
    stream.push_back({1'b0, write, 6'b0, noise[23:16], data});
    if (write) begin
      writes.push_back({address, data});
    end
    idle = 1'b0;
  endtask

  task automatic send_idle(input int count);
    for (int i = 0; i < count; i++) begin
      stream.push_back({8'h00, SYNC_WORD});
    end
    idle = 1'b0;
  endtask

  // Idle until the synchronized credit has been low and is high again, in
  // samples that count after the last soft-reset write
  task automatic await_reset();
    stream.push_back(32'(1) << AWAIT_RESET);
    idle = 1'b0;
  endtask

  // Idle for a number of cycles, then until the credit is high
  task automatic await_cycles(input int count);
    stream.push_back(32'(1) << AWAIT_TIME);
    waits.push_back(count);
    idle = 1'b0;
  endtask

  task automatic flush();
    headers_queued -= tags.size();
    stream.delete();
    tags.delete();
    waits.delete();
    writes.delete();
    reset_seen_low  = 1'b0;
    irq_enable_sent = 3'b000;
  endtask

  task automatic wait_idle();
    while (!idle) @(posedge smp_clk);
  endtask

  task automatic wait_credit();
    while (!credit_sync) @(posedge smp_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Word selection, once per sample cycle
  // ---------------------------------------------------------------------------

  function automatic logic [23:0] next_word();
    logic [31:0] entry;
    forever begin
      if (stream.size() == 0) begin
        idle = 1'b1;
        return SYNC_WORD;
      end
      idle  = 1'b0;
      entry = stream[0];

      if (entry[AWAIT_RESET]) begin
        if (sync_edge < count_from_edge) begin
          return SYNC_WORD;
        end
        if (!credit_sync) begin
          reset_seen_low = 1'b1;
          return SYNC_WORD;
        end
        if (!reset_seen_low) begin
          return SYNC_WORD;
        end
        reset_seen_low = 1'b0;
        void'(stream.pop_front());
        continue;
      end

      if (entry[AWAIT_TIME]) begin
        if (waits[0] > 0) begin
          waits[0] = waits[0] - 1;
          return SYNC_WORD;
        end
        if (!credit_sync) begin
          return SYNC_WORD;
        end
        void'(waits.pop_front());
        void'(stream.pop_front());
        continue;
      end

      // A wait for a symbol other than the first of a capture is a wait for
      // a free store region
      if (entry[NEEDS_CREDIT] && !entry[STALE] && !credit_sync) begin
        throttle_cycles++;
        if (entry[SYMBOL_START] && !after_header) begin
          store_throttle_cycles++;
        end
        return SYNC_WORD;
      end

      void'(stream.pop_front());
      if (entry[HEADER_START]) begin
        headers_sent++;
        header_tag    = tags.pop_front();
        header_strobe = ~header_strobe;
        after_header  = 1'b1;
      end
      if (entry[SYMBOL_START]) begin
        symbols_sent++;
        after_header = 1'b0;
      end
      if (entry[CONFIG_HEAD]) begin
        packets_sent++;
        packet_time = $realtime;
      end
      if (entry[CONFIG_DATA]) begin
        take_write(writes.pop_front());
      end
      // A header of an SF outside 7 to 12 is ignored and takes no credit
      if (entry[SYMBOL_START] || (entry[HEADER_START] && entry[11:8] >= 4'd7 && entry[11:8] <= 4'd12)) begin
        start_edges = -1;
        start_stale = entry[STALE];
        start_credit_checked = ($realtime < credit_quiet_until);
      end
      if (entry[STALE]) begin
        stale_sent++;
        if (credit_sync || smp_credit) begin
          stale_on_high++;
        end
      end
      return entry[23:0];
    end
  endfunction

  function automatic void take_write(input logic [22:0] write);
    if (write[22:16] == REG_IRQ_EN) begin
      irq_enable_sent = write[2:0];
      irq_enable_time = $realtime;
    end
    if (write[22:16] == REG_CTRL && write[1:0] != 2'b00) begin
      soft_resets_sent++;
      soft_reset_time    = $realtime;
      credit_quiet_until = $realtime + 3000.0;
      count_from_edge    = edges + 4;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Credit timing
  // ---------------------------------------------------------------------------

  // The pin falls in the second sample cycle after a header word 0 or a
  // symbol start is launched, and at no other time outside a reset. It is
  // read on each falling edge, half a cycle after it may change.
  task automatic credit_fail(input string message);
    credit_errors++;
    $display("ERROR %0t host: %s", $realtime, message);
  endtask

  always @(negedge smp_clk) begin
    bit credit_now;
    bit quiet;
    start_edges++;
    credit_now = smp_credit;
    quiet      = ($realtime < credit_quiet_until);
    if (!quiet && !start_credit_checked) begin
      if (start_edges == 1 && !start_stale && credit_now !== 1'b1) begin
        credit_fail("smp_credit fell in the first sample cycle after a start word");
      end
      if (start_edges == 2 && credit_now !== 1'b0) begin
        credit_fail("smp_credit still high in the second sample cycle after a start word");
      end
      if (start_edges >= 2) begin
        start_credit_checked = 1'b1;
      end
    end
    if (!quiet && credit_before && !credit_now && start_edges != 2) begin
      credit_fail($sformatf("smp_credit fell %0d sample cycles after the last start word", start_edges));
    end
    credit_before = credit_now;
  end

  // The chip holds the pin low from the second rising edge after the one
  // that launches a soft-reset write's word 1, so the first sample the host
  // counts is low. Only the first miss is reported.
  always @(posedge smp_clk) begin
    if (edges + 1 == count_from_edge && smp_credit !== 1'b0 && !hold_reported) begin
      hold_reported = 1'b1;
      credit_fail("smp_credit high at the third rising edge after a soft-reset write's word 1");
    end
  end

  // ---------------------------------------------------------------------------
  // DDR launch
  // ---------------------------------------------------------------------------

  // Each half changes 1 to 6 ns after its edge. Between the hold point and
  // the change the bus carries X, which a two-state simulator turns into noise.
  task automatic launch(input logic [11:0] value);
    real skew;
    skew = 1.001 + 4.999 * real'($urandom_range(0, 4096)) / 4096.0;
    #1.0;
    smp_data = 12'bx ^ 12'($urandom);
    #(skew - 1.0);
    smp_data = value;
  endtask

  initial begin
    logic [23:0] word;
    forever begin
      @(posedge smp_clk);
      word = next_word();
      launch(word[23:12]);
      @(negedge smp_clk);
      launch(word[11:0]);
    end
  end

endmodule
