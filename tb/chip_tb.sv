// ============================================================================
// chip_tb.sv
// Self-checking chip testbench
// ============================================================================

`timescale 1ns/1ps

module chip_tb;

  localparam int MAX_CAPTURES = 64;
  localparam string CASE_DIR  = "tests/cases/chip/";

  localparam logic [6:0] REG_ID         = 7'h00;
  localparam logic [6:0] REG_CTRL       = 7'h01;
  localparam logic [6:0] REG_STATUS     = 7'h02;
  localparam logic [6:0] REG_STATUS_CLR = 7'h03;
  localparam logic [6:0] REG_IRQ_EN     = 7'h04;
  localparam logic [6:0] REG_IRQ_STATUS = 7'h05;
  localparam logic [6:0] REG_OVF_COUNT  = 7'h06;
  localparam logic [6:0] REG_SCRATCH    = 7'h07;
  localparam logic [6:0] REG_PPS_SEQ    = 7'h08;
  localparam logic [6:0] REG_REC_COUNT  = 7'h09;

  localparam logic [15:0] CHIP_ID = 16'h5D10;

  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;

  real   period_ns = 9.708;
  string test_name = "workload";
  int    tb_errors = 0;
  int    resets_applied = 0;

  // ---------------------------------------------------------------------------
  // Chip pins
  // ---------------------------------------------------------------------------

  // Powered up in test mode with the pin high for the first reset
  logic        core_clk  = 1'b0;
  logic        rst_n     = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en   = 1'b0;
  logic [3:0]  scan_in   = 4'h0;
  logic [3:0]  scan_out;
  logic        smp_clk;
  logic [11:0] smp_data;
  logic        smp_credit;
  logic        res_clk;
  logic [7:0]  res_data;
  logic        res_ready;
  logic        pps;
  logic        irq;
  logic        ovf;
  logic        busy;

  logic         header_strobe;
  int           header_tag;
  int           record_count;
  logic [127:0] record_data;
  int           readback_count;
  logic [6:0]   readback_address;
  logic [15:0]  readback_data;

  swell_demod dut (
    .core_clk   (core_clk),
    .smp_clk    (smp_clk),
    .smp_data   (smp_data),
    .smp_credit (smp_credit),
    .res_clk    (res_clk),
    .res_data   (res_data),
    .res_ready  (res_ready),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .pps        (pps),
    .irq        (irq),
    .ovf        (ovf),
    .busy       (busy)
  );

  chip_host host (
    .smp_clk       (smp_clk),
    .smp_data      (smp_data),
    .smp_credit    (smp_credit),
    .header_strobe (header_strobe),
    .header_tag    (header_tag)
  );

  chip_result_rx rx (
    .res_clk          (res_clk),
    .res_data         (res_data),
    .res_ready        (res_ready),
    .record_count     (record_count),
    .record_data      (record_data),
    .readback_count   (readback_count),
    .readback_address (readback_address),
    .readback_data    (readback_data)
  );

  chip_pps pps_driver (
    .pps (pps)
  );

  chip_checker verifier (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .pps              (pps),
    .ovf              (ovf),
    .header_strobe    (header_strobe),
    .header_tag       (header_tag),
    .record_count     (record_count),
    .record_data      (record_data),
    .readback_count   (readback_count),
    .readback_address (readback_address),
    .readback_data    (readback_data)
  );

  // ---------------------------------------------------------------------------
  // Core clock and monitors
  // ---------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #(0.5 * period_ns);
    forever #(0.5 * period_ns) core_clk = ~core_clk;
  end

  realtime reset_fall_time   = 0.0;
  realtime credit_rise_time  = 0.0;
  real     header_after_rise = 0.0;

  always @(posedge smp_credit) begin
    credit_rise_time = $realtime;
  end

  always @(header_strobe) begin
    header_after_rise = $realtime - credit_rise_time;
  end

  // The header must go out in the first cycle the host may send it: two
  // synchronizer cycles and the launch edge after the credit rose
  task automatic check_first_header(input int header_number, input string what);
    while (host.headers_sent < header_number) begin
      @(posedge smp_clk);
    end
    $display("header %0.1f ns after the credit returned from the %s", header_after_rise, what);
    if (header_after_rise > 76.0) begin
      fail($sformatf("header after the %s came %0.1f ns after the credit", what, header_after_rise));
    end
  endtask

  // The same for the first configuration packet after a reset
  task automatic check_first_packet(input int packet_number, input string what);
    real after_rise;
    while (host.packets_sent < packet_number) begin
      @(posedge smp_clk);
    end
    after_rise = host.packet_time - credit_rise_time;
    $display("packet %0.1f ns after the credit returned from the %s", after_rise, what);
    if (after_rise > 76.0) begin
      fail($sformatf("packet after the %s came %0.1f ns after the credit", what, after_rise));
    end
  endtask

  // busy is high once a header has been taken, unless a reset closed the
  // capture first
  initial begin
    forever begin
      @(header_strobe);
      fork
        check_busy_after_header(resets_applied, host.soft_resets_sent);
      join_none
    end
  end

  task automatic check_busy_after_header(input int resets, input int soft_resets);
    #(1500.0);
    if (resets == resets_applied && soft_resets == host.soft_resets_sent && busy !== 1'b1) begin
      fail("busy low 1.5 us after a header");
    end
  endtask

  // irq stays low while every interrupt enable is clear, checked as it
  // rises and every 500 ns
  bit irq_reported = 1'b0;

  task automatic check_irq_disabled();
    if (rst_n && verifier.armed && host.irq_enable_sent == 3'b000 &&
        $realtime - host.irq_enable_time > 1000.0 && irq !== 1'b0 && !irq_reported) begin
      irq_reported = 1'b1;
      fail("irq high with every interrupt disabled");
    end
  endtask

  always @(posedge irq) begin
    check_irq_disabled();
  end

  initial begin
    forever begin
      #(500.0);
      check_irq_disabled();
    end
  end

  // The function constraints give irq, ovf and busy two core cycles to
  // settle at the pin, so a value that its register holds for one cycle only
  // may not appear there. Each pin is one status register behind its pad, so
  // the pins are sampled in the middle of every core cycle. irq and ovf must
  // hold every value for two cycles. busy may drop for one cycle, when the
  // last record leaves the queue in the cycle before a header opens a
  // capture, since the host then sees it stay high, but it must never be
  // high for one cycle alone. The check starts at the release of the reset
  // pin, against the levels held in reset. +hold_fault=NAME makes the check
  // see that pin toggle for four cycles, which must fail the run.
  string      hold_fault   = "";
  logic [2:0] hold_mask    = 3'b000;
  int         hold_cycles  = 0;
  logic [2:0] hold_last    = 3'b000;
  logic [2:0] hold_changed = 3'b000;
  bit         busy_rose    = 1'b0;

  initial begin
    void'($value$plusargs("hold_fault=%s", hold_fault));
    case (hold_fault)
      "":      hold_mask = 3'b000;
      "irq":   hold_mask = 3'b100;
      "ovf":   hold_mask = 3'b010;
      "busy":  hold_mask = 3'b001;
      default: abort_run($sformatf("hold_fault=%s names no status pin", hold_fault));
    endcase
  end

  always @(negedge core_clk or negedge rst_n) begin
    logic [2:0] now;
    if (!rst_n) begin
      hold_cycles  = 0;
      hold_last    = 3'b000;
      hold_changed = 3'b000;
      busy_rose    = 1'b0;
    end else if (resets_applied > 0) begin
      now = {irq, ovf, busy};
      if (hold_cycles > 200 && hold_cycles <= 204) begin
        now = now ^ (hold_mask & {3{hold_cycles[0]}});
      end
      if (now[2] !== hold_last[2] && hold_changed[2]) begin
        fail($sformatf("irq changed in two consecutive core cycles, to %b", now[2]));
      end
      if (now[1] !== hold_last[1] && hold_changed[1]) begin
        fail($sformatf("ovf changed in two consecutive core cycles, to %b", now[1]));
      end
      if (!now[0] && hold_last[0] && busy_rose) begin
        fail("busy high for one core cycle alone");
      end
      hold_changed = now ^ hold_last;
      busy_rose    = now[0] && !hold_last[0];
      hold_last    = now;
      hold_cycles++;
    end
  end

  // First credit fall after a reset request
  task automatic watch_credit_fall();
    fork
      begin
        @(negedge smp_credit);
        reset_fall_time = $realtime;
      end
    join_none
  endtask

  task automatic fail(input string message);
    tb_errors++;
    $display("ERROR %0t testbench: %s", $realtime, message);
  endtask

  function automatic int total_errors();
    return tb_errors + rx.errors + verifier.errors + host.credit_errors;
  endfunction

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------

  int          case_count = 0;
  logic [3:0]  case_channel [MAX_CAPTURES];
  logic [3:0]  case_sf      [MAX_CAPTURES];
  logic [39:0] case_coarse  [MAX_CAPTURES];
  logic [31:0] case_record  [MAX_CAPTURES][4];
  int          case_address [MAX_CAPTURES];
  int          sample_top = 0;
  int          next_tag   = 0;

  function automatic int count_lines(input string path);
    int    fd;
    int    lines;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return -1;
    end
    lines = 0;
    while ($fgets(line, fd) != 0) begin
      if (line.len() > 1 && line.substr(0, 1) != "//") begin
        lines++;
      end
    end
    $fclose(fd);
    return lines;
  endfunction

  // Appends a set to the case table and returns the index of its first capture
  task automatic load_set(input string name, output int first, output int count);
    logic [31:0] lines [0:8*MAX_CAPTURES-1];
    string       capture_path;
    string       sample_path;
    int          capture_lines;
    int          sample_lines;
    int          needed;

    capture_path  = {CASE_DIR, name, "_captures.hex"};
    sample_path   = {CASE_DIR, name, "_samples.hex"};
    capture_lines = count_lines(capture_path);
    sample_lines  = count_lines(sample_path);
    if (capture_lines <= 0 || sample_lines <= 0 || capture_lines % 8 != 0) begin
      abort_run($sformatf("case set %s is missing or malformed", name));
    end

    for (int i = 0; i < 8 * MAX_CAPTURES; i++) begin
      lines[i] = 32'h0;
    end
    $readmemh(capture_path, lines);

    first  = case_count;
    count  = capture_lines / 8;
    needed = 0;
    for (int c = 0; c < count; c++) begin
      int index;
      index = case_count + c;
      case_channel[index] = lines[8 * c][31:28];
      case_sf[index]      = lines[8 * c][27:24];
      case_coarse[index]  = {lines[8 * c + 1][7:0], lines[8 * c + 2]};
      for (int w = 0; w < 4; w++) begin
        case_record[index][w] = lines[8 * c + 4 + w];
      end
      case_address[index] = sample_top + needed;
      if (case_sf[index] < 7 || case_sf[index] > 12) begin
        abort_run($sformatf("case set %s capture %0d has SF %0d", name, c, case_sf[index]));
      end
      needed += 8 << case_sf[index];
    end
    if (needed != sample_lines) begin
      abort_run($sformatf("case set %s has %0d sample words for %0d needed", name, sample_lines, needed));
    end

    host.load_samples(sample_path, sample_top);
    sample_top += needed;
    case_count += count;
  endtask

  // ---------------------------------------------------------------------------
  // Traffic helpers
  // ---------------------------------------------------------------------------

  function automatic int new_tag();
    next_tag++;
    return next_tag;
  endfunction

  task automatic send_header_of(input int index, input int tag);
    host.send_header(tag, case_channel[index], case_sf[index], case_coarse[index]);
  endtask

  task automatic send_symbols(input int index, input int from, input int to);
    int size;
    size = 1 << case_sf[index];
    for (int s = from; s <= to; s++) begin
      host.send_symbol(s, case_address[index] + s * size, size, 1'b0);
    end
  endtask

  // Whole capture with its expected record
  task automatic send_capture(input int index, output int tag);
    tag = new_tag();
    send_header_of(index, tag);
    send_symbols(index, 0, 7);
    verifier.expect_record(tag, case_record[index][0], case_record[index][2], case_record[index][3]);
  endtask

  task automatic send_incomplete(input int index, input int last_symbol, output int tag);
    tag = new_tag();
    send_header_of(index, tag);
    if (last_symbol >= 0) begin
      send_symbols(index, 0, last_symbol);
    end
    verifier.expect_incomplete(tag, case_channel[index], case_sf[index]);
  endtask

  task automatic config_write(input logic [6:0] address, input logic [15:0] data);
    host.send_config(1'b1, address, data);
  endtask

  // Reads are spaced by more than a readback frame so the four-entry
  // readback FIFO never fills while the bus is free
  task automatic config_read(input logic [6:0] address, input logic [15:0] data, input logic [15:0] mask,
                             input string note = "");
    host.send_config(1'b0, address, 16'h0);
    host.send_idle(10);
    verifier.expect_readback(address, data, mask, note);
  endtask

  task automatic wait_host();
    @(posedge smp_clk);
    host.wait_idle();
  endtask

  // Waits for every expected record and readback, failing after a quiet spell
  task automatic wait_results(input real quiet_ns);
    realtime last_change;
    int      last_records;
    int      last_readbacks;
    last_change    = $realtime;
    last_records   = verifier.records_checked;
    last_readbacks = verifier.readbacks_checked;
    while (verifier.outstanding() != 0 || verifier.readbacks_outstanding() != 0 || !host.idle) begin
      #(100.0);
      if (verifier.records_checked != last_records || verifier.readbacks_checked != last_readbacks ||
          !host.idle) begin
        last_change    = $realtime;
        last_records   = verifier.records_checked;
        last_readbacks = verifier.readbacks_checked;
      end
      if ($realtime - last_change > quiet_ns) begin
        fail($sformatf("%0d records and %0d readbacks still missing after %0.0f ns without progress",
                       verifier.outstanding(), verifier.readbacks_outstanding(), quiet_ns));
        abort_run("results missing");
      end
    end

    // Nothing is left in flight once every result is in
    #(1000.0);
    if (busy !== 1'b0) begin
      fail("busy high with every result in and the host idle");
    end
  endtask

  task automatic check_outputs_known(input string when);
    if ($isunknown({smp_credit, res_clk, res_data, irq, ovf, busy, scan_out})) begin
      fail($sformatf("control output unknown %s", when));
    end
  endtask

  // With await set, the host idles until the credit returns and then sends
  // whatever is queued next in the first cycle it may
  task automatic chip_reset(input real hold_ns, input bit await = 1'b0);
    rst_n = 1'b0;
    resets_applied++;
    host.flush();
    host.credit_quiet_until = 1.0e12;
    if (await) begin
      host.await_reset();
    end
    rx.abort();
    rx.enabled     = 1'b0;
    verifier.armed = 1'b0;
    verifier.forget_all();

    // The simulator applies an asynchronous reset only at its fall, and the
    // datapath reset comes from a synchronizer flop that may power up low and
    // then never falls. The first fall is therefore made in test mode, where
    // the pin drives every reset directly, and normal mode returns while the
    // pin is still low.
    #(0.2);
    test_mode = 1'b0;

    // The pin acts asynchronously, so the outputs clear before the next
    // clock edge
    check_reset_outputs("as the reset pin fell");
    #(hold_ns - 0.2);
    check_reset_outputs("at the end of the reset");
    rst_n = 1'b1;
    host.credit_quiet_until = $realtime;
    check_release();
    check_outputs_known("after reset");
    if (busy !== 1'b0) begin
      fail("busy high after reset with nothing in flight");
    end
    rx.enabled     = 1'b1;
    verifier.armed = 1'b1;
  endtask

  bit release_busy_reported = 1'b0;

  // The core leaves reset through a two-flop synchronizer, on the second
  // rising edge after the pin rises, and the divider then raises res_clk two
  // edges later. A release exactly on an edge may count that edge. Nothing
  // is in flight yet, so busy stays low in every one of these cycles. It is
  // read at each rising edge, before the edge changes it, and only the first
  // release in a run that shows it high is reported.
  task automatic check_release();
    int edges;
    int busy_cycles;
    edges       = 0;
    busy_cycles = 0;
    while (edges < 12) begin
      @(posedge core_clk);
      edges++;
      if (busy !== 1'b0) busy_cycles++;
      #(0.25 * period_ns);
      if (res_clk === 1'b1) begin
        break;
      end
    end
    if (edges < 3 || edges > 4) begin
      fail($sformatf("res_clk first rose on core edge %0d after the reset pin rose, expected 4", edges));
    end
    repeat (12 - edges) begin
      @(posedge core_clk);
      if (busy !== 1'b0) busy_cycles++;
    end
    if (busy_cycles != 0 && !release_busy_reported) begin
      release_busy_reported = 1'b1;
      fail($sformatf("busy high in %0d of the first 12 core cycles after the release of rst_n, with nothing in flight",
                     busy_cycles));
    end
  endtask

  // Status pins, credit and the result bus while the reset pin is low
  task automatic check_reset_outputs(input string when);
    if (busy !== 1'b0 || irq !== 1'b0 || ovf !== 1'b0) begin
      fail($sformatf("busy %b, irq %b, ovf %b %s", busy, irq, ovf, when));
    end
    if (smp_credit !== 1'b0) begin
      fail($sformatf("smp_credit high %s", when));
    end
    if (res_data !== 8'h00) begin
      fail($sformatf("result bus carries %02h %s", res_data, when));
    end
  endtask

  // Every register read back against the values the test expects
  task automatic read_registers(input logic [15:0] status, input logic [15:0] irq_enable,
                                input logic [15:0] irq_status, input logic [15:0] ovf_count,
                                input logic [15:0] scratch, input logic [15:0] pps_sequence,
                                input logic [15:0] records_sent);
    config_read(REG_ID,         CHIP_ID,      16'hFFFF);
    config_read(REG_CTRL,       16'h0000,     16'hFFFF);
    config_read(REG_STATUS,     status,       16'hFFFF);
    config_read(REG_STATUS_CLR, 16'h0000,     16'hFFFF);
    config_read(REG_IRQ_EN,     irq_enable,   16'hFFFF);
    config_read(REG_IRQ_STATUS, irq_status,   16'hFFFF);
    config_read(REG_OVF_COUNT,  ovf_count,    16'hFFFF);
    config_read(REG_SCRATCH,    scratch,      16'hFFFF);
    config_read(REG_PPS_SEQ,    pps_sequence, 16'hFFFF);
    config_read(REG_REC_COUNT,  records_sent, 16'hFFFF);
    config_read(7'h0A,          16'h0000,     16'hFFFF);
  endtask

  // Registers as the reset pin leaves them
  task automatic read_reset_registers();
    read_registers(16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000);
    wait_results(20000.0);
  endtask

  task automatic abort_run(input string message);
    $display("ERROR %0t testbench: %s", $realtime, message);
    $display("BENCH FAIL %s", test_name);
    $finish;
  endtask

  task automatic finish_run();
    // Let the last frame and any stray output show up
    #(2000.0);
    if (verifier.outstanding() != 0) begin
      fail($sformatf("%0d records never arrived", verifier.outstanding()));
    end
    if (verifier.readbacks_outstanding() != 0) begin
      fail($sformatf("%0d readbacks never arrived", verifier.readbacks_outstanding()));
    end
    if (rx.in_frame) begin
      fail("a frame is still open on the result bus");
    end
    if (busy !== 1'b0) begin
      fail("busy still high after every record was sent");
    end
    check_outputs_known("at the end");
    $display("records %0d, readbacks %0d, stamp latency %0.1f to %0.1f ns",
             verifier.records_checked, verifier.readbacks_checked, verifier.latency_min,
             verifier.latency_max);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, total_errors());
    end
    $finish;
  endtask

  task automatic print_cycles(input realtime start);
    $display("FIGURE cycles %0d", longint'((verifier.last_record_time - start) / period_ns));
  endtask

  // ---------------------------------------------------------------------------
  // Watchdog and error limit
  // ---------------------------------------------------------------------------

  real watchdog_ns = 1.0e6;

  initial begin
    #1;
    #(watchdog_ns);
    $display("ERROR %0t testbench: watchdog after %0.0f ns", $realtime, watchdog_ns);
    $display("BENCH FAIL %s", test_name);
    $finish;
  end

  initial begin
    forever begin
      #(1000.0);
      if (total_errors() >= 30) begin
        abort_run("too many errors");
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Replays
  // ---------------------------------------------------------------------------

  // The pins are sampled on every falling core clock edge of a replay, and
  // each change is kept as the cycle from the reset and the new state. The
  // second replay must repeat the first exactly, because the reset pin
  // clears every register.
  int          replay_pass     = -1;
  longint      replay_cycle    = 0;
  logic [11:0] replay_state    = '0;
  int          replay_index    = 0;
  int          replay_mismatch = 0;
  longint      replay_cycles [$];
  logic [11:0] replay_states [$];

  always @(negedge core_clk) begin
    logic [11:0] state;
    if (replay_pass >= 0) begin
      state = {smp_credit, busy, irq, ovf, res_data};
      if (replay_cycle == 0 || state !== replay_state) begin
        if (replay_pass == 0) begin
          replay_cycles.push_back(replay_cycle);
          replay_states.push_back(state);
        end else if (replay_mismatch == 0) begin
          if (replay_index >= replay_cycles.size() || replay_cycles[replay_index] != replay_cycle ||
              replay_states[replay_index] !== state) begin
            replay_mismatch = 1;
            fail($sformatf("replay differs at cycle %0d: pins %03h, first replay %0s", replay_cycle,
                           state, replay_index < replay_cycles.size() ?
                           $sformatf("%03h at cycle %0d", replay_states[replay_index],
                                     replay_cycles[replay_index]) : "had no more changes"));
          end
        end
        replay_index++;
        replay_state = state;
      end
      replay_cycle++;
    end
  end

  // Both clocks repeat their relative phase after this many core cycles
  longint core_cycles = 0;

  always @(posedge core_clk) begin
    core_cycles++;
  end

  function automatic longint clock_repeat_cycles();
    longint a;
    longint b;
    longint r;
    a = longint'(period_ns * 1000.0);
    b = 25000;
    while (b != 0) begin
      r = a % b;
      a = b;
      b = r;
    end
    return 25000 / a;
  endfunction

  // Four short captures from a reset on a falling core clock edge at a whole
  // number of clock repeats, recorded for most of one repeat
  task automatic replay(input int pass, input int index);
    longint span;
    int     tag;

    wait_results(200000.0);
    span = clock_repeat_cycles();

    // A reset a different number of cycles ahead of each replay, so that a
    // register the pin left uncleared would start the replays apart
    do begin
      @(negedge core_clk);
    end while (core_cycles % span != span - 64 + 7 * pass);
    chip_reset(200.0);
    do begin
      @(negedge core_clk);
    end while (core_cycles % span != 0);

    replay_cycle = 0;
    replay_index = 0;
    replay_pass  = pass;
    chip_reset(200.0, 1'b1);
    for (int c = 0; c < 4; c++) begin
      send_incomplete(index + c, 1, tag);
    end
    config_write(REG_CTRL, 16'h0001);
    host.await_reset();
    wait_results(200000.0);
    config_read(REG_REC_COUNT, 16'h0004, 16'hFFFF);
    wait_results(200000.0);
    if (replay_cycle > span - 400) begin
      abort_run("a replay outlasted the clock repeat");
    end
    while (replay_cycle < span - 400) begin
      @(posedge core_clk);
    end
    replay_pass = -1;
    if (pass > 0 && replay_mismatch == 0 && replay_index != replay_cycles.size()) begin
      fail($sformatf("replay made %0d pin changes, the first one %0d", replay_index, replay_cycles.size()));
    end
    $display("replay %0d: %0d pin changes in %0d cycles", pass, replay_index, replay_cycle);
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  // Every capture of a set at the full bus rate
  task automatic run_full_rate(input string name, output int first, output int count,
                               output realtime start);
    int tag;
    load_set(name, first, count);
    chip_reset(200.0);
    read_reset_registers();
    host.wait_credit();
    start = $realtime;
    for (int c = first; c < first + count; c++) begin
      send_capture(c, tag);
    end
  endtask

  task automatic run_workload();
    int      first;
    int      count;
    realtime start;
    run_full_rate("workload", first, count, start);
    wait_results(200000.0);
    $display("FIGURE sf9_throttle_cycles %0d", host.throttle_cycles);
    print_cycles(start);
  endtask

  // One SF12 symbol is still in a lane while the SF10 captures stream, so
  // half the store and a lane are taken and the credit must hold the host
  // back. The SF10 set alone is too short to fill the store, and the lane
  // is free again during the third SF10 capture, so two are sent.
  task automatic run_sf10();
    int      first;
    int      count;
    int      long_set;
    int      long_count;
    int      tag;
    realtime start;

    load_set("sf12", long_set, long_count);
    load_set("sf10", first, count);
    verifier.strict_order = 1'b0;
    rx.ready_mode         = READY_RANDOM;
    chip_reset(200.0);
    read_reset_registers();
    host.wait_credit();
    start = $realtime;

    send_incomplete(long_set, 0, tag);
    for (int c = first; c < first + 2; c++) begin
      send_capture(c, tag);
    end
    wait_results(400000.0);
    $display("FIGURE sf10_throttle_cycles %0d", host.throttle_cycles);
    $display("FIGURE sf10_store_throttle_cycles %0d", host.store_throttle_cycles);
    if (host.store_throttle_cycles == 0) begin
      fail("the credit never held back a symbol for want of a store region");
    end
    print_cycles(start);
  endtask

  // The index capture, then a capture whose every symbol holds a second path
  // less than 64 below the peak in magnitude. It is sent from idle lanes at
  // the full bus rate, so the SF9 symbols go to the lanes in turn and lane 3
  // takes symbols 3 and 7.
  task automatic run_index();
    int      first;
    int      count;
    int      two_path;
    int      two_path_count;
    int      tag;
    realtime start;
    run_full_rate("index", first, count, start);
    wait_results(200000.0);
    load_set("twopath", two_path, two_path_count);
    send_capture(two_path, tag);
    wait_results(200000.0);
    print_cycles(start);
  endtask

  // SF9, SF12, SF7, SF12 back to back. The second SF12 capture must stream
  // while the first is still in the lanes, so both SF12 regions are in use at
  // once. The store holds two SF12 regions, so the two SF12 captures take
  // eight rounds of two transforms, and the set is split over two runs. Part
  // 1 sends the first three captures whole and the fourth up to its first
  // symbol, which a datapath reset then drops from the lanes once the first
  // SF12 record is out. The SF7 capture follows in the first cycle after the
  // reset. Part 2 sends the SF7 capture and the second SF12 capture whole.
  // Part 0 sends all four whole in one run.
  task automatic run_mixed();
    int      first;
    int      count;
    int      part;
    int      tag;
    realtime start;
    int      records_before;
    int      sf12_symbols;
    int      sf12_tag;

    part = 0;
    void'($value$plusargs("part=%d", part));
    if (part < 0 || part > 2) begin
      abort_run($sformatf("mixed run has no part %0d", part));
    end
    load_set("mixed", first, count);
    verifier.strict_order = 1'b0;
    rx.ready_mode         = READY_RANDOM;
    chip_reset(200.0);
    read_reset_registers();
    host.wait_credit();
    start = $realtime;

    sf12_tag = next_tag + 2;
    if (part == 2) begin
      send_capture(first + 2, tag);
      send_capture(first + 3, tag);
    end else begin
      for (int c = first; c < first + 3; c++) begin
        send_capture(c, tag);
      end
      if (part == 1) begin
        send_header_of(first + 3, new_tag());
        send_symbols(first + 3, 0, 0);
      end else begin
        send_capture(first + 3, tag);
      end
    end

    // Symbols sent when the first SF12 record comes out: more than the first
    // three captures hold once the second SF12 capture has started
    sf12_symbols = -1;
    while (part != 2 && sf12_symbols < 0 && verifier.outstanding() != 0 && total_errors() == 0) begin
      records_before = verifier.records_checked;
      while (verifier.records_checked == records_before && $realtime - start < 0.9 * watchdog_ns) begin
        #(100.0);
      end
      if (verifier.last_record_tag == sf12_tag) begin
        sf12_symbols = host.symbols_sent;
      end
      if ($realtime - start >= 0.9 * watchdog_ns) begin
        break;
      end
    end
    if (part != 2) begin
      $display("symbols streamed before the first SF12 record: %0d", sf12_symbols);
      if (sf12_symbols <= 24) begin
        fail("the second SF12 capture did not stream while the first was in the lanes");
      end
    end

    // The open capture keeps busy high, so the reset waits only for the
    // other records
    if (part == 1) begin
      while (verifier.outstanding() != 0 && $realtime - start < 0.9 * watchdog_ns) begin
        #(100.0);
      end
      if (busy !== 1'b1) begin
        fail("busy low with the second SF12 capture open");
      end
      config_write(REG_CTRL, 16'h0002);
      host.await_reset();
      send_capture(first + 2, tag);
      check_first_header(host.headers_queued, "datapath reset");
    end
    wait_results(1500000.0);
    if (part != 2) begin
      $display("FIGURE mixed_throttle_cycles %0d", host.throttle_cycles);
    end
    print_cycles(start);
  endtask

  // The second capture must stream while the first is still in the lanes
  task automatic run_sf12();
    int      first;
    int      count;
    realtime start;
    int      symbols_before;
    run_full_rate("sf12", first, count, start);
    while (verifier.records_checked == 0 && verifier.errors == 0) begin
      #(100.0);
      if ($realtime - start > 0.9 * watchdog_ns) begin
        break;
      end
    end
    symbols_before = host.symbols_sent;
    $display("symbols streamed before the first record: %0d", symbols_before);
    if (symbols_before <= 8) begin
      fail("the second SF12 capture did not stream while the first was transformed");
    end
    wait_results(1500000.0);
    $display("FIGURE sf12_throttle_cycles %0d", host.throttle_cycles);
    print_cycles(start);
  endtask

  // One capture at each SF from 7 to 11. The SF12 capture is left out,
  // since the mixed runs carry two and time is short.
  task automatic run_allsf();
    int      first;
    int      count;
    int      tag;
    realtime start;

    load_set("allsf", first, count);
    verifier.strict_order = 1'b0;
    rx.ready_mode         = READY_RANDOM;
    chip_reset(200.0);
    read_reset_registers();
    host.wait_credit();
    start = $realtime;
    for (int c = first; c < first + count; c++) begin
      if (case_sf[c] < 12) begin
        send_capture(c, tag);
      end
    end
    wait_results(1500000.0);
    print_cycles(start);
  endtask

  // A symbol start on a stale credit while both SF12 regions are taken
  task automatic run_stale();
    int      long_set;
    int      long_count;
    int      short_set;
    int      short_count;
    int      tag;
    realtime start;
    realtime wait_start;

    load_set("sf12", long_set, long_count);
    load_set("short", short_set, short_count);
    verifier.strict_order = 1'b0;
    chip_reset(200.0);
    read_reset_registers();
    host.wait_credit();
    start = $realtime;

    tag = new_tag();
    send_header_of(long_set, tag);
    send_symbols(long_set, 0, 1);
    host.send_symbol(2, case_address[long_set] + 2 * 4096, 4096, 1'b1);
    verifier.expect_incomplete(tag, case_channel[long_set], case_sf[long_set]);
    verifier.ovf_allowed = 1'b1;

    config_read(REG_STATUS,     16'h0001, 16'h0005);
    config_read(REG_OVF_COUNT,  16'h0001, 16'hFFFF);
    config_read(REG_IRQ_STATUS, 16'h0002, 16'h0002);
    config_write(REG_STATUS_CLR, 16'h0001);
    config_write(REG_IRQ_STATUS, 16'h0002);
    config_read(REG_STATUS,     16'h0000, 16'h0005);
    config_read(REG_IRQ_STATUS, 16'h0000, 16'h0002);

    wait_start = $realtime;
    while (host.stale_sent == 0) begin
      #(100.0);
    end
    if (host.stale_on_high != 0) begin
      fail("the stale symbol start went out while the credit was high");
    end
    while (ovf !== 1'b1 && $realtime - wait_start < 1.0e6) begin
      #(25.0);
    end
    if (ovf !== 1'b1) begin
      fail("ovf did not rise after the symbol start without credit");
    end

    // The clear has gone through once the host has sent the reads behind it
    wait_host();
    while (verifier.readbacks_outstanding() != 0) begin
      #(100.0);
    end
    if (ovf !== 1'b0) begin
      fail("ovf still high after STATUS_CLR");
    end
    verifier.ovf_allowed = 1'b0;

    for (int c = short_set; c < short_set + 2; c++) begin
      send_capture(c, tag);
    end
    wait_results(1500000.0);
    print_cycles(start);
  endtask

  // rst_n in mid-traffic, then sample-domain resets by CTRL[0]
  task automatic run_resets();
    int      short_set;
    int      short_count;
    int      tag;
    realtime start;

    load_set("short", short_set, short_count);
    chip_reset(200.0);
    read_reset_registers();
    host.wait_credit();
    start = $realtime;

    // rst_n while a record is on the bus and the next capture streams, with
    // registers away from their reset values
    config_write(REG_SCRATCH, 16'hC0DE);
    config_write(REG_IRQ_EN, 16'h0004);
    send_capture(short_set, tag);
    send_capture(short_set + 1, tag);
    send_capture(short_set + 2, tag);
    while (!(rx.in_frame && rx.frame_record && rx.frame_position >= 6)) begin
      @(posedge res_clk);
    end
    $display("reset pin at byte %0d of a record, %0d symbols sent", rx.frame_position + 1,
             host.symbols_sent);
    #(3.3);
    if (busy !== 1'b1) begin
      fail("busy low with a record on the bus and a capture streaming");
    end
    chip_reset(137.0, 1'b1);
    send_capture(short_set + 3, tag);
    check_first_header(host.headers_queued, "reset pin");
    wait_results(200000.0);
    read_registers(16'h0000, 16'h0000, 16'h0001, 16'h0000, 16'h0000, 16'h0000, 16'h0001);
    wait_results(20000.0);

    // CTRL[0] after a whole symbol, credit steady before the request
    config_write(REG_SCRATCH, 16'h2B4D);
    config_write(REG_IRQ_EN, 16'h0004);
    send_incomplete(short_set, 3, tag);
    config_write(REG_CTRL, 16'h0001);
    host.await_reset();
    send_capture(short_set + 1, tag);
    check_first_header(host.headers_queued, "sample-domain reset");
    wait_results(200000.0);
    read_registers(16'h0000, 16'h0004, 16'h0001, 16'h0000, 16'h2B4D, 16'h0000, 16'h0003);
    wait_results(20000.0);

    // Configuration packets straight after a sample-domain reset, ahead of
    // any header
    send_incomplete(short_set + 2, 1, tag);
    config_write(REG_CTRL, 16'h0001);
    host.await_reset();
    config_write(REG_SCRATCH, 16'h96E1);
    config_read(REG_SCRATCH, 16'h96E1, 16'hFFFF);
    config_read(REG_ID, CHIP_ID, 16'hFFFF);
    wait_results(200000.0);
    read_registers(16'h0000, 16'h0004, 16'h0001, 16'h0000, 16'h96E1, 16'h0000, 16'h0004);
    wait_results(20000.0);

    // CTRL[0] with the next symbol started and words in flight
    send_incomplete(short_set + 2, 2, tag);
    config_write(REG_CTRL, 16'h0001);
    host.send_symbol_cut(3, 40);
    host.await_cycles(80);
    send_capture(short_set + 3, tag);
    wait_results(200000.0);

    // CTRL[0] right after the first symbol of a capture, while the capture
    // before it is still in the lanes, so two capture tags are live. The
    // captures may complete in either order.
    verifier.strict_order = 1'b0;
    send_incomplete(short_set, 1, tag);
    send_incomplete(short_set + 1, 0, tag);
    config_write(REG_CTRL, 16'h0001);
    host.await_reset();
    wait_results(200000.0);
    verifier.strict_order = 1'b1;

    // Nothing stale left behind in the store or the FIFO
    send_capture(short_set, tag);
    config_read(REG_STATUS, 16'h0000, 16'h0005);
    config_read(REG_OVF_COUNT, 16'h0000, 16'hFFFF);
    wait_results(200000.0);

    // rst_n while a capture streams, then configuration packets in the first
    // cycle the host may send them
    begin
      int symbols_before;
      int packets_before;
      config_write(REG_SCRATCH, 16'h3E71);
      send_capture(short_set + 1, tag);
      symbols_before = host.symbols_sent;
      while (host.symbols_sent < symbols_before + 3) begin
        @(posedge smp_clk);
      end
      $display("reset pin with symbol %0d of a capture streaming", host.symbols_sent - symbols_before);
      chip_reset(151.0, 1'b1);
      packets_before = host.packets_sent;
      config_write(REG_SCRATCH, 16'h6D2B);
      config_read(REG_SCRATCH, 16'h6D2B, 16'hFFFF);
      check_first_packet(packets_before + 1, "reset pin");
      read_registers(16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h6D2B, 16'h0000, 16'h0000);
      send_capture(short_set + 2, tag);
      wait_results(200000.0);
    end
    print_cycles(start);

    // The same capture twice from the reset pin, with the clocks in the same
    // phase, after different histories
    replay(0, short_set);
    replay(1, short_set);
  endtask

  // CTRL[1] swept over every byte of a held record
  task automatic run_dpreset();
    localparam int STEPS = 28;
    int      short_set;
    int      short_count;
    int      tag;
    int      open_tag;
    int      open_index;
    int      closing_tag;
    real     byte_ns;
    real     ready_to_start;
    real     packet_to_fall;
    realtime start;
    realtime ready_time;
    realtime packet_time;
    int      hit [int];

    load_set("short", short_set, short_count);
    chip_reset(200.0);
    host.wait_credit();
    start   = $realtime;
    byte_ns = 4.0 * period_ns;

    // First record to hold, from a header-only capture closed by the next
    rx.ready_mode = READY_LOW;
    packet_time   = $realtime;
    config_write(REG_IRQ_EN, 16'h0001);
    send_incomplete(short_set, -1, tag);
    closing_tag = new_tag();
    send_header_of(short_set + 1, closing_tag);
    open_tag   = closing_tag;
    open_index = short_set + 1;

    ready_to_start = 2.0 * byte_ns;
    packet_to_fall = 200.0;

    for (int step = 0; step < STEPS; step++) begin
      int      target;
      real     offset;
      int      frames_before;
      int      header_number;
      realtime frame_start;
      realtime fall;
      int      position;

      // The held record is in the queue once its interrupt bit is set
      wait_host();
      while (irq !== 1'b1) begin
        #(100.0);
        if ($realtime - packet_time > 100000.0) begin
          abort_run($sformatf("no record queued before step %0d", step));
        end
      end
      config_write(REG_IRQ_STATUS, 16'h0001);
      wait_host();
      #(1000.0);
      if (irq !== 1'b0) begin
        fail("irq still high after the record status bit was cleared");
      end
      frames_before = rx.frames_started;

      // Target byte position for the credit fall, from -6 to 21
      target = step - 6;
      offset = ready_to_start - 0.5 * byte_ns + (real'(target) + 0.5) * byte_ns - packet_to_fall;

      // Ready goes up just after a res_clk edge, the packet at the offset from it
      @(posedge res_clk);
      #(0.5);
      if (offset >= 0.0) begin
        ready_time    = $realtime;
        rx.ready_mode = READY_HIGH;
        #(offset);
        packet_time = $realtime;
        config_write(REG_CTRL, 16'h0002);
        watch_credit_fall();
      end else begin
        int lead;
        lead = int'($ceil(-offset / byte_ns));
        #(real'(lead) * byte_ns + offset);
        packet_time = $realtime;
        config_write(REG_CTRL, 16'h0002);
        watch_credit_fall();
        #(-offset);
        ready_time    = $realtime;
        rx.ready_mode = READY_HIGH;
      end
      host.await_reset();
      if (open_tag >= 0) begin
        verifier.forget_tag(open_tag);
      end

      // Header right after the reset, and its record held for the next step
      header_number = host.headers_queued + 1;
      if (step % 7 == 3) begin
        send_capture(short_set + (step % 4), tag);
        open_tag = -1;
      end else begin
        send_incomplete(short_set + (step % 4), -1, tag);
        closing_tag = new_tag();
        send_header_of(short_set + ((step + 1) % 4), closing_tag);
        open_tag   = closing_tag;
        open_index = short_set + ((step + 1) % 4);
      end

      check_first_header(header_number, "datapath reset");

      // Measure where the reset landed
      // Hold the next record back as soon as this one has started
      while (rx.frames_started == frames_before) begin
        @(posedge res_clk);
        if ($realtime - packet_time > 20000.0) begin
          abort_run($sformatf("no record on the bus at step %0d", step));
        end
      end
      rx.ready_mode = READY_LOW;
      while (rx.in_frame) begin
        @(posedge res_clk);
      end
      frame_start = rx.frame_start_time;
      while (reset_fall_time < packet_time) begin
        @(posedge res_clk);
      end
      fall        = reset_fall_time;
      if (step == 0) begin
        ready_to_start = frame_start - ready_time;
        packet_to_fall = fall - packet_time;
        $display("record starts %0.1f ns after ready, credit falls %0.1f ns after the packet",
                 ready_to_start, packet_to_fall);
      end
      position = int'($floor((fall - (frame_start - 0.5 * byte_ns)) / byte_ns));
      hit[position] = 1;
    end

    begin
      string positions;
      positions = "";
      for (int p = -12; p < 30; p++) begin
        if (hit.exists(p)) positions = {positions, $sformatf(" %0d", p)};
      end
      $display("credit fell at record byte positions%s", positions);
      for (int p = -2; p < 20; p++) begin
        if (!hit.exists(p)) begin
          fail($sformatf("no reset landed at byte position %0d", p));
        end
      end
    end

    // The last header-only capture closes with the next header
    rx.ready_mode = READY_HIGH;
    wait_host();
    if (open_tag >= 0) begin
      verifier.expect_incomplete(open_tag, case_channel[open_index], case_sf[open_index]);
    end
    send_capture(short_set, tag);
    wait_results(200000.0);
    print_cycles(start);

    // Registers, interrupt status and counts are kept by a datapath reset,
    // and the first packets after it are taken whole
    config_write(REG_SCRATCH, 16'h7A11);
    config_write(REG_CTRL, 16'h0002);
    host.await_reset();
    config_read(REG_SCRATCH, 16'h7A11, 16'hFFFF);
    read_registers(16'h0000, 16'h0001, 16'h0001, 16'h0000, 16'h7A11, 16'h0000, 16'(rx.record_count));
    wait_results(20000.0);
  endtask

  // Registers, interrupts, a held result bus and the PPS latch
  task automatic run_config();
    int      short_set;
    int      short_count;
    int      tag;
    realtime start;

    load_set("short", short_set, short_count);
    chip_reset(200.0);
    read_reset_registers();
    host.wait_credit();
    start = $realtime;

    // Every address written with its own value. Only IRQ_EN and SCRATCH
    // keep what was written, and IRQ_EN only its three enables.
    config_write(REG_IRQ_EN, 16'hFFFA);
    config_write(REG_SCRATCH, 16'h1357);
    for (int address = 0; address < 16; address++) begin
      if (address != REG_IRQ_EN && address != REG_SCRATCH) begin
        config_write(7'(address), {4'(address), 12'hA5C});
      end
    end
    config_write(7'h44, 16'h4444);
    config_write(7'h47, 16'h4747);
    config_write(7'h7F, 16'h7F7F);
    read_registers(16'h0000, 16'h0002, 16'h0000, 16'h0000, 16'h1357, 16'h0000, 16'h0000);
    for (int address = 11; address < 16; address++) begin
      config_read(7'(address), 16'h0000, 16'hFFFF);
    end
    config_read(7'h44, 16'h0000, 16'hFFFF);
    config_read(7'h47, 16'h0000, 16'hFFFF);
    wait_results(20000.0);

    // Identity, scratch and unused addresses
    config_read(REG_ID, CHIP_ID, 16'hFFFF);
    config_read(REG_STATUS, 16'h0000, 16'hFF07);
    config_write(REG_SCRATCH, 16'hA5C3);
    config_read(REG_SCRATCH, 16'hA5C3, 16'hFFFF);
    config_write(REG_SCRATCH, 16'h5A3C);
    config_read(REG_SCRATCH, 16'h5A3C, 16'hFFFF);
    config_write(REG_ID, 16'hFFFF);
    config_read(REG_ID, CHIP_ID, 16'hFFFF);
    config_write(7'h0A, 16'h1234);
    config_read(7'h0A, 16'h0000, 16'hFFFF);
    config_read(7'h7F, 16'h0000, 16'hFFFF);
    config_read(REG_PPS_SEQ, 16'h0000, 16'hFFFF);
    config_read(REG_REC_COUNT, 16'h0000, 16'hFFFF);
    config_write(REG_IRQ_EN, 16'hFFFF);
    config_read(REG_IRQ_EN, 16'h0007, 16'hFFFF);
    config_read(REG_IRQ_STATUS, 16'h0000, 16'hFFFF);
    wait_results(20000.0);
    if (irq !== 1'b0) begin
      fail("irq high with nothing pending");
    end

    // PPS latch and its interrupt
    pps_driver.pulse(40.0);
    #(500.0);
    if (irq !== 1'b1) begin
      fail("irq did not follow the PPS status bit");
    end
    config_read(REG_PPS_SEQ, 16'h0001, 16'hFFFF);
    config_read(REG_IRQ_STATUS, 16'h0004, 16'hFFFF);
    config_write(REG_IRQ_STATUS, 16'h0004);
    config_read(REG_IRQ_STATUS, 16'h0000, 16'hFFFF);
    wait_results(20000.0);
    if (irq !== 1'b0) begin
      fail("irq still high after the PPS status bit was cleared");
    end
    #(1000.0);
    pps_driver.pulse(40.0);
    #(500.0);
    config_read(REG_PPS_SEQ, 16'h0002, 16'hFFFF);
    config_write(REG_IRQ_STATUS, 16'h0007);
    config_write(REG_IRQ_EN, 16'h0001);
    wait_results(20000.0);

    // Records wait behind a low res_ready and leave in order
    rx.ready_mode = READY_LOW;
    for (int c = short_set; c < short_set + 4; c++) begin
      send_capture(c, tag);
    end
    wait_host();
    #(30000.0);
    if (irq !== 1'b1) begin
      fail("irq did not rise for a queued record");
    end
    if (busy !== 1'b1) begin
      fail("busy low while records are queued");
    end
    config_read(REG_STATUS, 16'h0402, 16'hFF07);
    config_read(REG_REC_COUNT, 16'h0000, 16'hFFFF);
    wait_host();
    #(60000.0);
    if (verifier.records_checked != 0 || verifier.readbacks_outstanding() != 2) begin
      fail("a frame left while res_ready was low");
    end
    rx.ready_mode = READY_HIGH;
    while (verifier.readbacks_outstanding() != 0 && $realtime - start < 0.9 * watchdog_ns) begin
      @(posedge res_clk);
    end
    if (verifier.records_checked != 0) begin
      fail("a record went out ahead of a pending readback");
    end
    wait_results(20000.0);
    config_read(REG_REC_COUNT, 16'h0004, 16'hFFFF);
    config_read(REG_STATUS, 16'h0000, 16'hFF07);
    config_read(REG_IRQ_STATUS, 16'h0001, 16'h0003);
    config_write(REG_IRQ_STATUS, 16'h0001);
    config_read(REG_IRQ_STATUS, 16'h0000, 16'h0001);
    wait_results(20000.0);
    if (irq !== 1'b0) begin
      fail("irq still high after the record status bit was cleared");
    end

    // Readback FIFO overflow while the bus is held
    rx.ready_mode = READY_LOW;
    verifier.readback_log_only = 1'b1;
    host.send_config(1'b0, REG_ID, 16'h0);
    host.send_config(1'b0, REG_SCRATCH, 16'h0);
    host.send_config(1'b0, REG_IRQ_EN, 16'h0);
    host.send_config(1'b0, REG_PPS_SEQ, 16'h0);
    host.send_config(1'b0, REG_REC_COUNT, 16'h0);
    host.send_config(1'b0, REG_ID, 16'h0);
    wait_host();
    #(2000.0);
    rx.ready_mode = READY_HIGH;
    #(5000.0);
    begin
      logic [6:0]  addresses [6];
      logic [15:0] values [6];
      int          kept;
      addresses = '{REG_ID, REG_SCRATCH, REG_IRQ_EN, REG_PPS_SEQ, REG_REC_COUNT, REG_ID};
      values    = '{CHIP_ID, 16'h5A3C, 16'h0001, 16'h0002, 16'h0004, CHIP_ID};
      kept      = verifier.rb_log_address.size();
      $display("readback FIFO kept %0d of 6 reads", kept);
      if (kept != 4) begin
        fail($sformatf("%0d reads answered while the bus was held, expected 4", kept));
      end
      for (int i = 0; i < kept && i < 6; i++) begin
        if (verifier.rb_log_address[i] !== addresses[i] || verifier.rb_log_data[i] !== values[i]) begin
          fail($sformatf("held readback %0d is %02h = %04h", i, verifier.rb_log_address[i],
                         verifier.rb_log_data[i]));
        end
      end
    end
    verifier.readback_log_only = 1'b0;
    config_read(REG_STATUS, 16'h0004, 16'h0005);
    config_write(REG_STATUS_CLR, 16'h0004);
    config_read(REG_STATUS, 16'h0000, 16'h0005);
    wait_results(20000.0);

    // Headers of an SF outside 7 to 12 are ignored
    host.send_header(new_tag(), 4'h3, 4'd13, 40'h00_0000_0011, 1'b1);
    host.send_header(new_tag(), 4'h4, 4'd6, 40'h00_0000_0022, 1'b1);
    send_capture(short_set + 2, tag);
    wait_results(200000.0);

    run_pps_sweep(short_set);
    print_cycles(start);
  endtask

  // PPS edges swept across the stamp of header-only captures. The stamp
  // taken in the cycle of the latch update must keep the old sequence.
  task automatic run_pps_sweep(input int short_set);
    localparam int STEPS = 14;
    int      tag;
    int      tags [STEPS + 2];
    realtime headers [STEPS + 2];
    realtime pulses [STEPS + 2];
    real     target;
    bit      seen_new_one;
    bit      seen_old;
    int      base;

    // Calibration: a pulse well ahead of the header
    wait_host();
    host.wait_credit();
    pps_driver.pulse(40.0);
    pulses[0] = $realtime - 40.0;
    base      = pps_driver.pulses;
    #(2000.0);
    target        = 0.0;
    seen_new_one  = 1'b0;
    seen_old      = 1'b0;

    for (int step = 0; step <= STEPS + 1; step++) begin
      int records_before;

      records_before = verifier.records_checked;
      if (step > 0) begin
        wait_host();
        host.wait_credit();
        #(1000.0);
      end
      @(posedge smp_clk);
      #(1.0);
      send_incomplete(short_set + (step % 4), -1, tags[step]);
      headers[step] = $realtime - 1.0 + 25.0;

      // Sweep in half cycles around the centre
      if (step >= 2) begin
        real delta;
        delta = (real'(step - 2) - 0.5 * real'(STEPS - 1)) * 0.5 * period_ns;
        pulses[step] = headers[step] + target + delta;
        if (pulses[step] < $realtime + 1.0) begin
          abort_run("PPS sweep point already past");
        end
        pps_driver.pulse_after(pulses[step] - $realtime, 40.0);
      end

      if (step == 0) begin
        continue;
      end

      // The previous capture's record comes out now
      while (verifier.records_checked == records_before) begin
        #(50.0);
        if ($realtime - headers[step] > 20000.0) begin
          abort_run("header-only capture gave no record");
        end
      end
      if (verifier.last_record_tag != tags[step - 1]) begin
        fail("header-only records out of order");
      end
      if (step == 1) begin
        target = real'(verifier.last_since) * period_ns - (headers[0] - pulses[0]);
        $display("PPS sweep centred %0.1f ns after the header", target);
      end else if (step >= 3) begin
        real offset;
        offset = (pulses[step - 1] - headers[step - 1] - target) / period_ns;
        if (verifier.last_sequence == (base + step - 2) % 256) begin
          if (verifier.last_since == 0) begin
            fail("a stamp in the latch cycle took the new latch");
          end
          if (verifier.last_since == 1) begin
            seen_new_one = 1'b1;
          end
        end else begin
          seen_old = 1'b1;
        end
        $display("PPS at %5.2f cycles from the centre: sequence %0d, %0d cycles since",
                 offset, verifier.last_sequence, verifier.last_since);
      end
    end
    if (!seen_new_one || !seen_old) begin
      fail("the PPS sweep did not reach both sides of the latch cycle");
    end

    // Close the last header-only capture
    wait_host();
    send_capture(short_set, tag);
    wait_results(200000.0);
  endtask

  // Header-only capture with a made-up channel, SF and coarse time
  task automatic send_empty_capture(input int number, output int tag);
    logic [3:0] channel;
    logic [3:0] sf;
    channel = 4'(number * 7 + 3);
    sf      = 4'(7 + number % 6);
    tag     = new_tag();
    host.send_header(tag, channel, sf, {8'(number), 32'h5A00_0000 + 32'(number * 257)});
    verifier.expect_incomplete(tag, channel, sf);
  endtask

  // Result queue under load: header-only captures back to back, captures cut
  // short, readbacks between records, and a full queue behind a held bus
  task automatic run_burst();
    int      held_tags [100];
    int      first_sent;
    int      sent;
    int      records_before;
    int      short_set;
    int      short_count;
    int      tag;
    realtime start;

    load_set("short", short_set, short_count);
    chip_reset(200.0);
    read_reset_registers();
    host.wait_credit();
    start = $realtime;

    // Each header closes the capture before it, so records are written to
    // the queue while earlier ones are on the bus
    for (int h = 0; h < 36; h++) begin
      send_empty_capture(h, tag);
    end
    send_capture(short_set, tag);
    wait_results(200000.0);

    // Captures cut after one to seven symbols, each closed by the next header
    // while its last symbols are still in the lanes
    begin
      int cuts [7];
      cuts = '{1, 3, 7, 1, 1, 2, 5};
      for (int i = 0; i < 7; i++) begin
        send_incomplete(short_set + i % 4, cuts[i] - 1, tag);
      end
      send_capture(short_set + 3, tag);
      wait_results(200000.0);
    end

    // A ninth symbol is stored and freed without a transform, and leaves the
    // record unchanged
    send_capture(short_set + 1, tag);
    send_symbols(short_set + 1, 7, 7);
    send_capture(short_set, tag);
    wait_results(200000.0);

    // Readbacks between records with a random res_ready
    rx.ready_mode = READY_RANDOM;
    config_write(REG_SCRATCH, 16'h3C5A);
    for (int h = 0; h < 24; h++) begin
      send_empty_capture(100 + h, tag);
      host.send_config(1'b0, REG_SCRATCH, 16'h0);
      verifier.expect_readback(REG_SCRATCH, 16'h3C5A, 16'hFFFF);
      if (h % 3 == 0) begin
        host.send_config(1'b0, REG_ID, 16'h0);
        verifier.expect_readback(REG_ID, CHIP_ID, 16'hFFFF);
      end
    end
    send_capture(short_set + 2, tag);
    wait_results(200000.0);

    // Result queue full behind a low res_ready
    rx.ready_mode = READY_LOW;
    first_sent    = host.headers_sent;
    for (int h = 0; h < 100; h++) begin
      send_empty_capture(200 + h, tag);
      held_tags[h] = tag;
      if (h == 70) begin
        config_read(REG_STATUS, 16'h4002, 16'hFFFF);
      end
    end
    send_capture(short_set + 1, tag);

    // 64 queued records and 32 open captures take 96 headers. The credit of
    // the last lets one more header out, which then waits for a tag.
    sent = -1;
    while (sent != host.headers_sent - first_sent) begin
      sent = host.headers_sent - first_sent;
      #(5000.0);
    end
    $display("%0d headers sent behind the held bus", sent);
    if (sent != 97) begin
      fail($sformatf("%0d headers sent behind the held bus, expected 97", sent));
    end
    if (smp_credit !== 1'b0 || busy !== 1'b1) begin
      fail($sformatf("smp_credit %b and busy %b with the result queue full", smp_credit, busy));
    end

    // The waiting header is stamped when it takes the first freed tag, and
    // the pending readback leaves ahead of every record
    records_before = verifier.records_checked;
    rx.ready_mode  = READY_HIGH;
    verifier.header_time[held_tags[sent - 1]] = $realtime;
    verifier.stamp_slack[held_tags[sent - 1]] = 3000.0;
    while (verifier.readbacks_outstanding() != 0) begin
      @(posedge res_clk);
    end
    if (verifier.records_checked != records_before) begin
      fail("a record went out ahead of the pending readback");
    end
    wait_results(200000.0);
    print_cycles(start);
  endtask

  // ---------------------------------------------------------------------------
  // Reset ends
  // ---------------------------------------------------------------------------

  // busy in every core cycle until the host has sent what it holds, and for
  // some cycles after
  task automatic watch_busy_idle(input int cycles_after, input string what);
    int cycles;
    int high;
    int left;
    cycles = 0;
    high   = 0;
    left   = cycles_after;
    while (left > 0) begin
      @(negedge core_clk);
      cycles++;
      if (busy !== 1'b0) high++;
      if (host.idle) left--;
    end
    if (high != 0) begin
      fail($sformatf("busy high in %0d of %0d core cycles %s, with nothing in flight", high, cycles, what));
    end
  endtask

  // First sample of smp_credit high once the watch is armed, numbered as
  // the host numbers its edges
  bit grant_watch  = 1'b0;
  int grant_sample = 0;

  always @(posedge smp_clk) begin
    if (grant_watch && smp_credit === 1'b1) begin
      grant_watch  = 1'b0;
      grant_sample = host.edges + 1;
    end
  end

  // Captures that hold a tag behind a full result queue, oldest completion
  // first, the open one, and the header that waits for a tag
  int parked_held [$];
  int parked_open    = -1;
  int parked_waiting = -1;
  int parked_number  = 0;

  task automatic send_parked_header(output int tag);
    logic [3:0] channel;
    channel = 4'(parked_number >> 8);
    tag     = new_tag();
    host.send_header(tag, channel, 4'd7, {8'hB7, 24'(parked_number * 4099), 8'(parked_number)});
    verifier.expect_incomplete(tag, channel, 4'd7);
    parked_number++;
  endtask

  task automatic forget_parked();
    foreach (parked_held[i]) begin
      verifier.forget_tag(parked_held[i]);
    end
    if (parked_open >= 0) begin
      verifier.forget_tag(parked_open);
    end
    parked_held.delete();
    parked_open = -1;
  endtask

  // The parked header must stay at the FIFO head, with the credit low. A
  // free tag would have raised it before the header's last word.
  task automatic wait_parked();
    wait_host();
    #(300.0);
    if (smp_credit !== 1'b0) begin
      fail("a parked header was taken, so not every capture tag is held");
    end
  endtask

  // 64 header-only captures fill the result queue and 32 more every capture
  // tag. The last of them stays open, and one more header waits for a tag.
  task automatic fill_parked();
    int tag;
    parked_held.delete();
    for (int h = 0; h < 96; h++) begin
      send_parked_header(tag);
      if (h >= 64 && h < 95) begin
        parked_held.push_back(tag);
      end
    end
    parked_open = tag;
    send_parked_header(parked_waiting);
    wait_parked();
  endtask

  // res_ready high at one rising edge of res_clk lets one record out. The
  // oldest complete capture follows it into the queue and frees its tag,
  // or the next to complete if none is. Returns the time of that edge and
  // the host's edge count then.
  task automatic release_record(output realtime at, output int edge_count);
    @(posedge res_clk);
    #(0.5);
    rx.ready_mode = READY_HIGH;
    @(posedge res_clk);
    #(0.5);
    rx.ready_mode = READY_LOW;
    @(posedge res_clk);
    at         = $realtime;
    edge_count = host.edges;
    void'(parked_held.pop_front());
  endtask

  // Soft resets written while a parked header's grant is on its way to
  // smp_credit, with word 1 of the write placed lead sample cycles ahead of
  // the grant's first high sample at the host. The grant's latency depends
  // on what the allocator holds, so it is measured at the start of each
  // sweep and again whenever the grant shows at the pin. Each trial is
  // followed by an SF7 capture, whose record is checked when the queue
  // drains at the end. Datapath resets go first, because they drop every
  // capture that holds a tag.
  localparam int  LEAD_FIRST   = -2;
  localparam int  LEAD_LAST    = 8;
  localparam int  LEAD_LAST_DP = 5;
  localparam real SF7_DONE_NS  = 13000.0;

  task automatic run_grant_sweep(input int short_set);
    logic [15:0] values [3];
    int          trial_tags [$];
    logic [15:0] trial_values [$];
    int          trial_leads [$];
    bit          trial_checked [$];
    int          latency;
    int          trial;
    int          tag;

    values                = '{16'h0002, 16'h0003, 16'h0001};
    latency               = 0;
    trial                 = 0;
    verifier.strict_order = 1'b0;
    rx.ready_mode         = READY_LOW;
    fill_parked();

    foreach (values[v]) begin
      logic [15:0] value;
      bit          before_word1;
      bit          after_word1;
      bit          abandoned;
      string       seen;
      value        = values[v];
      before_word1 = 1'b0;
      after_word1  = 1'b0;
      abandoned    = 1'b0;
      seen         = "";

      for (int lead = LEAD_FIRST; lead <= (value[1] ? LEAD_LAST_DP : LEAD_LAST); lead++) begin
        realtime released;
        int      first_edge;
        int      word0_edge;
        int      actual;
        int      headers_before;
        int      symbols_before;
        bit      granted_early;
        bit      proceeded;
        int      capture_tag;
        realtime capture_end;

        // One record out, and the parked header takes the freed tag
        grant_sample = 0;
        grant_watch  = 1'b1;
        release_record(released, first_edge);
        verifier.header_time[parked_waiting] = released;
        verifier.stamp_slack[parked_waiting] = 3000.0;
        if (parked_open >= 0) begin
          parked_held.push_back(parked_open);
        end
        parked_open    = parked_waiting;
        parked_waiting = -1;

        // Word 0 goes out at word0_edge, word 1 an edge later. The first
        // trial of each sweep writes just after the grant, to measure it.
        if (lead == LEAD_FIRST) begin
          while (grant_sample == 0) begin
            @(posedge smp_clk);
            #(1.0);
            if ($realtime - released > 5000.0) begin
              abort_run("the parked header got no grant after a record left");
            end
          end
          latency    = grant_sample - first_edge;
          word0_edge = grant_sample - lead - 1;
          $display("CTRL=%04h: grant first high at the host %0d sample cycles after res_ready", value, latency);
        end else begin
          word0_edge = first_edge + latency - lead - 1;
        end
        while (host.edges < word0_edge - 1) begin
          @(posedge smp_clk);
          #(1.0);
        end
        if (host.edges != word0_edge - 1 || !host.idle) begin
          abort_run($sformatf("sweep point %0d missed", lead));
        end
        config_write(REG_CTRL, value);
        host.await_reset();
        headers_before = host.headers_sent;
        symbols_before = host.symbols_sent;
        send_capture(short_set + trial % 4, capture_tag);
        verifier.stamp_slack[capture_tag] = 3000.0;

        // A rise within six samples of word 1 is the old grant. The end of
        // the reset raises the pin later.
        while (host.headers_sent == headers_before) begin
          @(posedge smp_clk);
        end
        grant_watch   = 1'b0;
        actual        = grant_sample - (word0_edge + 1);
        granted_early = (actual <= 6);
        if (granted_early) begin
          $display("CTRL=%04h lead %0d: grant first high at the host %0d samples after word 1", value, lead,
                   actual);
          latency = grant_sample - first_edge;
          seen = {seen, $sformatf(" %0d", actual)};
          if (actual <= 0) before_word1 = 1'b1;
          if (actual >= 1) after_word1 = 1'b1;
        end else begin
          $display("CTRL=%04h lead %0d: grant not seen, credit back %0d samples after word 1", value, lead, actual);
          if (lead >= 3) after_word1 = 1'b1;
        end

        // After a sample-domain reset the capture waits for a tag, unless
        // the parked header was flushed before it took the freed one
        proceeded = 1'b1;
        if (value[1]) begin
          forget_parked();
        end else begin
          realtime sent;
          sent = $realtime;
          while (host.symbols_sent == symbols_before && $realtime - sent < 800.0) begin
            #(25.0);
          end
          proceeded = (host.symbols_sent != symbols_before);
          if (proceeded) begin
            $display("CTRL=%04h lead %0d: the capture took the tag that the flushed header left", value, lead);
          end else begin
            realtime taken;
            int      unused;
            $display("CTRL=%04h lead %0d: the capture waited for a tag", value, lead);
            parked_held.push_back(parked_open);
            parked_open = -1;
            release_record(taken, unused);
            verifier.header_time[capture_tag] = taken;
          end
        end

        // A lost header shows as ovf at the capture's first symbol, and the
        // trial stops there to keep the log short
        while (!host.idle && ovf !== 1'b1) begin
          #(100.0);
        end
        capture_end = $realtime;
        if (ovf !== 1'b1) begin
          #(500.0);
        end

        trial_tags.push_back(capture_tag);
        trial_values.push_back(value);
        trial_leads.push_back(lead);
        trial_checked.push_back(1'b1);
        trial++;

        if (ovf !== 1'b0) begin
          fail($sformatf("CTRL=%04h written %0d sample cycles ahead of the grant: the next capture was lost and set ovf (a grant issued before the soft reset was taken for its end)",
                         value, lead));
          chip_reset(200.0);
          foreach (trial_checked[t]) begin
            trial_checked[t] = 1'b0;
          end
          host.wait_credit();
          rx.ready_mode = READY_LOW;
          fill_parked();
          abandoned = 1'b1;
          break;
        end

        if (!value[1] && proceeded) begin
          if (granted_early && actual <= 2) begin
            fail($sformatf("CTRL=%04h lead %0d: the header granted before the write left its tag free after the reset",
                           value, lead));
          end
          verifier.forget_tag(parked_open);
          parked_open = -1;
        end

        // Park the next header. After a datapath reset the capture holds the
        // only tag. One record makes room for it in the queue here, and it
        // must complete before new headers fill the tags. It must not be
        // pushed at the next trial's release, since a whole record takes
        // longer to push than a parked one and would move the grant.
        parked_held.push_back(capture_tag);
        if (value[1]) begin
          realtime taken;
          int      unused;
          release_record(taken, unused);
          #(capture_end + SF7_DONE_NS - $realtime);
          for (int h = 0; h < 32; h++) begin
            send_parked_header(tag);
            if (h < 31) begin
              parked_held.push_back(tag);
            end
          end
          parked_open = tag;
        end
        send_parked_header(parked_waiting);
        wait_parked();

        // The capture's transforms and refinement would also delay the push
        // at the next release, so they are let finish
        if ($realtime < capture_end + SF7_DONE_NS) begin
          #(capture_end + SF7_DONE_NS - $realtime);
        end
      end

      $display("CTRL=%04h: grant seen at the host at%s samples after word 1", value, seen);
      if (!abandoned && (!before_word1 || !after_word1)) begin
        fail($sformatf("CTRL=%04h: the sweep did not place the grant both before and after word 1", value));
      end
    end

    // Let every record out, and close the last parked header with a capture
    rx.ready_mode = READY_HIGH;
    verifier.header_time[parked_waiting] = $realtime;
    verifier.stamp_slack[parked_waiting] = 5000.0;
    send_capture(short_set, tag);
    verifier.stamp_slack[tag] = 5000.0;
    begin
      int      checked;
      realtime progress;
      checked  = verifier.records_checked;
      progress = $realtime;
      while (verifier.outstanding() != 0 && $realtime - progress < 20000.0) begin
        #(200.0);
        if (verifier.records_checked != checked || !host.idle) begin
          checked  = verifier.records_checked;
          progress = $realtime;
        end
      end
    end
    foreach (trial_tags[t]) begin
      if (trial_checked[t] && !verifier.record_seen(trial_tags[t])) begin
        fail($sformatf("CTRL=%04h written %0d sample cycles ahead of the grant: the next capture gave no record",
                       trial_values[t], trial_leads[t]));
        verifier.forget_tag(trial_tags[t]);
      end
    end
    wait_results(20000.0);
  endtask

  // The ends of the three resets: pps high across the release of rst_n,
  // busy with nothing in flight, and soft resets against a waiting grant
  task automatic run_releases();
    int      short_set;
    int      short_count;
    int      tag;
    int      closing_tag;
    realtime start;
    realtime sent;

    load_set("short", short_set, short_count);

    // pps rises in reset and falls 300 ns after the release, which is no
    // edge. Nothing is sent meanwhile.
    pps_driver.pulse_after(100.0, 400.0);
    chip_reset(200.0);
    watch_busy_idle(64, "after the release of rst_n");
    host.wait_credit();
    start = $realtime;
    config_read(REG_PPS_SEQ, verifier.pps_sequence(), 16'hFFFF,
                "counting a pps level already high at the release of rst_n");
    config_read(REG_IRQ_STATUS, 16'h0000, 16'hFFFF, "the PPS bit set by a level high at the release of rst_n");
    send_capture(short_set, tag);
    wait_results(200000.0);

    // The next rising edge counts once. A header-only capture, closed by a
    // second header, carries the new sequence number.
    pps_driver.pulse(40.0);
    #(500.0);
    config_read(REG_PPS_SEQ, verifier.pps_sequence(), 16'hFFFF, "after one pps edge");
    config_read(REG_IRQ_STATUS, 16'h0005, 16'hFFFF);
    send_parked_header(tag);
    send_parked_header(closing_tag);
    verifier.forget_tag(closing_tag);
    sent = $realtime;
    while (!verifier.record_seen(tag) && $realtime - sent < 20000.0) begin
      #(100.0);
    end
    if (!verifier.record_seen(tag)) begin
      fail("no record from the capture after the pps edge");
    end

    // Soft resets with nothing in flight, from a fresh start with pps low
    chip_reset(200.0);
    host.wait_credit();
    for (int value = 1; value <= 3; value++) begin
      config_write(REG_CTRL, 16'(value));
      host.await_reset();
      watch_busy_idle(64, $sformatf("from a CTRL write of %04h", value));
    end

    run_grant_sweep(short_set);
    print_cycles(start);
  endtask

  // ---------------------------------------------------------------------------
  // Test selection
  // ---------------------------------------------------------------------------

  initial begin
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("period_ns=%f", period_ns));
    verifier.period_ns = period_ns;
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "workload": watchdog_ns = 3.0e6;
      "sf10":     watchdog_ns = 2.5e6;
      "index":    watchdog_ns = 0.5e6;
      "mixed":    watchdog_ns = $test$plusargs("part=") ? 4.0e6 : 8.0e6;
      "sf12":     watchdog_ns = 8.0e6;
      "allsf":    watchdog_ns = 3.0e6;
      "stale":    watchdog_ns = 1.5e6;
      "resets":   watchdog_ns = 1.0e6;
      "dpreset":  watchdog_ns = 1.0e6;
      "config":   watchdog_ns = 1.0e6;
      "burst":    watchdog_ns = 1.0e6;
      "releases": watchdog_ns = 2.0e6;
      default:    watchdog_ns = 1.0e3;
    endcase
    #(1.0);
    $display("test %s, core clock %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload": run_workload();
      "sf10":     run_sf10();
      "index":    run_index();
      "mixed":    run_mixed();
      "sf12":     run_sf12();
      "allsf":    run_allsf();
      "stale":    run_stale();
      "resets":   run_resets();
      "dpreset":  run_dpreset();
      "config":   run_config();
      "burst":    run_burst();
      "releases": run_releases();
      default:    abort_run($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
