// ============================================================================
// lane_tb.sv
// Self-checking testbench for one demodulation lane
// ============================================================================

`timescale 1ns/1ps

module lane_tb;

  localparam int WORDS         = 8192;
  localparam int CASE_WORDS    = 8194;
  localparam int MAX_CASES     = 64;
  localparam int WRITE_DELAY   = 23;
  localparam int MAX_ERRORS    = 20;
  localparam int STALL_CYCLES  = 400;
  localparam int SETTLE_CYCLES = 3;
  localparam int DRAIN_CYCLES  = 64;
  localparam int GAP_CYCLES    = 40;
  localparam int RESET_CYCLES  = 6;
  localparam int TAKE_CYCLES   = 2;
  localparam int MAX_RESETS    = 8;
  localparam int EARLY_READS   = 20;

  // ==========================================================================
  // Run options
  // ==========================================================================

  real   period_ns = 9.708;
  real   input_ns  = -1.0;
  int    resets    = -1;
  bit    shuffle   = 1'b0;
  int    lane      = 0;
  int    sf_filter = 0;
  int    skip      = 0;
  int    count     = MAX_CASES;
  int    seed      = 1;
  string case_dir  = "tests/cases/lane";
  string list_name = "list.txt";

  // ==========================================================================
  // Lane and its surroundings
  // ==========================================================================

  logic        clk         = 1'b0;
  logic        rst_n       = 1'b1;
  logic        slots_rst_n = 1'b1;
  bit          configured  = 1'b0;
  bit          reset_seen  = 1'b0;
  bit          running     = 1'b0;
  bit          finished    = 1'b0;

  logic [1:0]  lane_number = 2'd0;
  logic [6:0]  slot_phase  = 7'd0;

  logic        cmd_valid = 1'b0;
  logic        cmd_ready;
  logic [12:0] cmd_base  = 13'd0;
  logic [3:0]  cmd_sf    = 4'd0;
  logic        cmd_down  = 1'b0;
  logic [17:0] cmd_tag   = 18'd0;

  logic        slot_service;
  logic [2:0]  slot_rd_bank;
  logic [2:0]  slot_wr_bank;
  logic        now_service;
  logic [2:0]  now_rd_bank;
  logic [2:0]  now_wr_bank;
  longint      now_index;

  logic        rd_en;
  logic [12:0] rd_addr;
  logic [31:0] rd_data;
  logic [31:0] store_data;
  logic        wr_en;
  logic [12:0] wr_addr;
  logic [31:0] wr_data;
  logic        pk_valid;
  logic [11:0] pk_bin;
  logic [15:0] pk_mag;
  logic        done_valid;
  logic [17:0] done_tag;
  logic [3:0]  done_exp;
  logic        scan_out;

  // Lane inputs as they arrive, input_ns after each rising edge
  logic        port_cmd_valid    = 1'b0;
  logic [12:0] port_cmd_base     = 13'd0;
  logic [3:0]  port_cmd_sf       = 4'd0;
  logic        port_cmd_down     = 1'b0;
  logic [17:0] port_cmd_tag      = 18'd0;
  logic        port_slot_service = 1'b0;
  logic [2:0]  port_slot_rd_bank = 3'd0;
  logic [2:0]  port_slot_wr_bank = 3'd0;

  swell_lane dut (
    .core_clk     (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (1'b0),
    .scan_out     (scan_out),
    .cmd_valid    (port_cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_base     (port_cmd_base),
    .cmd_sf       (port_cmd_sf),
    .cmd_down     (port_cmd_down),
    .cmd_tag      (port_cmd_tag),
    .slot_service (port_slot_service),
    .slot_rd_bank (port_slot_rd_bank),
    .slot_wr_bank (port_slot_wr_bank),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .pk_valid     (pk_valid),
    .pk_bin       (pk_bin),
    .pk_mag       (pk_mag),
    .done_valid   (done_valid),
    .done_tag     (done_tag),
    .done_exp     (done_exp)
  );

  // The crossbar keeps its slot count through a lane reset
  lane_slots u_slots (
    .clk          (clk),
    .rst_n        (slots_rst_n),
    .lane         (lane_number),
    .phase        (slot_phase),
    .slot_service (slot_service),
    .slot_rd_bank (slot_rd_bank),
    .slot_wr_bank (slot_wr_bank),
    .now_service  (now_service),
    .now_rd_bank  (now_rd_bank),
    .now_wr_bank  (now_wr_bank),
    .now_index    (now_index)
  );

  lane_store u_store (
    .clk     (clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (store_data),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data)
  );

  // A real source of every lane input is a core_clk register across the core,
  // so each input changes input_ns after the rising edge. Beyond half a
  // period (the port budget allows 5.0 ns), a register of the lane that
  // captured on the falling edge would take the previous cycle's values.
  always @(posedge clk) begin
    #(input_ns);
    port_cmd_valid    = cmd_valid;
    port_cmd_base     = cmd_base;
    port_cmd_sf       = cmd_sf;
    port_cmd_down     = cmd_down;
    port_cmd_tag      = cmd_tag;
    port_slot_service = slot_service;
    port_slot_rd_bank = slot_rd_bank;
    port_slot_wr_bank = slot_wr_bank;
    rd_data           = store_data;
  end

  // ==========================================================================
  // Cases, symbols and word state
  // ==========================================================================

  string       case_names [$];
  int          job_count = 0;
  longint      cycle_limit = 0;

  // Two case buffers, so a symbol can load while the one before is in flight
  logic [31:0] expect_words [0:2*CASE_WORDS-1];

  int          job_sf               [MAX_CASES];
  int          job_size             [MAX_CASES];
  int          job_buffer           [MAX_CASES];
  int          job_base             [MAX_CASES];
  logic        job_down             [MAX_CASES];
  logic [17:0] job_tag              [MAX_CASES];
  int          job_exp              [MAX_CASES];
  int          job_peak_bin         [MAX_CASES];
  int          job_peak_mag         [MAX_CASES];
  int          job_gap              [MAX_CASES];
  bit          job_aborted          [MAX_CASES];
  int          job_reads            [MAX_CASES];
  int          job_writes           [MAX_CASES];
  int          job_peaks            [MAX_CASES];
  int          job_best_bin         [MAX_CASES];
  int          job_best_mag         [MAX_CASES];
  longint      job_present_cycle    [MAX_CASES];
  longint      job_accept_cycle     [MAX_CASES];
  longint      job_start_slot       [MAX_CASES];
  longint      job_last_read_cycle  [MAX_CASES];
  longint      job_last_read_slot   [MAX_CASES];
  longint      job_last_write_cycle [MAX_CASES];
  longint      job_done_cycle       [MAX_CASES];
  longint      job_verify_cycle     [MAX_CASES];

  int          presented  = 0;
  int          accepted   = 0;
  int          read_job   = 0;
  int          done_job   = 0;
  int          verify_job = 0;

  bit          pending       [WORDS];
  longint      pending_slot  [WORDS];
  longint      pending_cycle [WORDS];
  int          owner         [WORDS];
  int          writes        [WORDS];
  logic [31:0] final_word    [WORDS];
  int          peak_seen     [WORDS];
  int          peak_value    [WORDS];

  // Resets while a symbol is in flight
  int          reset_total    = 0;
  int          reset_index    = 0;
  int          reset_job      [MAX_RESETS];
  int          reset_reads    [MAX_RESETS];
  bit          reset_short    [MAX_RESETS];
  bit          reset_pending  = 1'b0;
  bit          reset_pulse    = 1'b0;
  bit          after_reset    = 1'b0;
  bit          release_cycle  = 1'b0;
  int          aborted_total  = 0;

  longint      cycle         = 0;
  longint      last_activity = 0;
  longint      drain_start   = -1;
  int          command_wait  = 0;
  int          errors        = 0;

  // Port latencies in cycles
  longint      accept_to_read_min  = -1;
  longint      accept_to_read_max  = -1;
  longint      read_to_write_min   = -1;
  longint      read_to_write_max   = -1;
  longint      write_to_done_min   = -1;
  longint      write_to_done_max   = -1;
  longint      read_to_accept_min  = -1;
  longint      read_to_accept_max  = -1;

  initial begin
    for (int i = 0; i < WORDS; i++) begin
      pending[i]       = 1'b0;
      pending_slot[i]  = 0;
      pending_cycle[i] = 0;
      owner[i]         = -1;
      writes[i]        = 0;
      final_word[i]    = 32'h0;
      peak_seen[i]     = 0;
      peak_value[i]    = 0;
    end
    for (int i = 0; i < 2 * CASE_WORDS; i++) begin
      expect_words[i] = 32'h0;
    end
    for (int j = 0; j < MAX_CASES; j++) begin
      job_sf[j]               = 0;
      job_size[j]             = 0;
      job_buffer[j]           = 0;
      job_base[j]             = 0;
      job_down[j]             = 1'b0;
      job_tag[j]              = 18'd0;
      job_exp[j]              = 0;
      job_peak_bin[j]         = 0;
      job_peak_mag[j]         = 0;
      job_gap[j]              = -1;
      job_aborted[j]          = 1'b0;
      job_reads[j]            = 0;
      job_writes[j]           = 0;
      job_peaks[j]            = 0;
      job_best_bin[j]         = 0;
      job_best_mag[j]         = 0;
      job_present_cycle[j]    = 0;
      job_accept_cycle[j]     = 0;
      job_start_slot[j]       = -1;
      job_last_read_cycle[j]  = 0;
      job_last_read_slot[j]   = 0;
      job_last_write_cycle[j] = 0;
      job_done_cycle[j]       = 0;
      job_verify_cycle[j]     = 0;
    end
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic string job_label(input int job);
    if (job >= 0 && job < job_count) begin
      return case_names[job];
    end
    return "-";
  endfunction

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (errors == 0 && reset_index < reset_total) begin
      errors++;
      $display("ERROR lane %0d: %0d of %0d planned resets reached a symbol in flight",
               lane, reset_index, reset_total);
    end
    if (errors == 0) begin
      $display("LATENCY command accepted to first read    %0d to %0d cycles",
               accept_to_read_min, accept_to_read_max);
      $display("LATENCY read to write of a word           %0d to %0d cycles (%0d lane slots)",
               read_to_write_min, read_to_write_max, WRITE_DELAY);
      $display("LATENCY last write to done_valid          %0d to %0d cycles",
               write_to_done_min, write_to_done_max);
      if (read_to_accept_min >= 0) begin
        $display("LATENCY last read to next command taken   %0d to %0d cycles",
                 read_to_accept_min, read_to_accept_max);
      end
      if (reset_total > 0) begin
        $display("RESETS %0d in flight, %0d symbols aborted and repeated", reset_index, aborted_total);
      end
      $display("FIGURE cycles %0d", job_done_cycle[job_count-1] + 1);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL lane %0d: %0d errors", lane, errors);
    end
    $finish;
  endtask

  task automatic fail(input int job, input string message);
    if (finished) begin
      return;
    end
    errors++;
    $display("ERROR cycle %0d lane %0d case %s: %s", cycle, lane, job_label(job), message);
    if (errors >= MAX_ERRORS && !finished) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  endtask

  // A check that cannot run ends the run at once
  task automatic fatal(input string message);
    if (finished) begin
      return;
    end
    errors++;
    $display("ERROR cycle %0d lane %0d: %s", cycle, lane, message);
    finish_run();
  endtask

  task automatic note_latency(input longint value, inout longint low, inout longint high);
    if (low < 0 || value < low) begin
      low = value;
    end
    if (high < 0 || value > high) begin
      high = value;
    end
  endtask

  // ==========================================================================
  // Transform rules
  // ==========================================================================

  function automatic int reverse_bits(input int value, input int bits);
    int result = 0;
    for (int i = 0; i < bits; i++) begin
      result = (result << 1) | ((value >> i) & 1);
    end
    return result;
  endfunction

  function automatic int magnitude(input logic [31:0] word);
    int real_part;
    int imag_part;
    int larger;
    int smaller;
    real_part = int'($signed(word[31:16]));
    imag_part = int'($signed(word[15:0]));
    if (real_part < 0) begin
      real_part = -real_part;
    end
    if (imag_part < 0) begin
      imag_part = -imag_part;
    end
    larger  = (real_part > imag_part) ? real_part : imag_part;
    smaller = (real_part > imag_part) ? imag_part : real_part;
    return larger + (smaller >> 2) + (smaller >> 3);
  endfunction

  // Offset of the k-th read of a symbol
  function automatic int read_offset(input int sf, input int k);
    int size;
    int pass;
    int index;
    int span;
    int block;
    int rest;
    int group;
    int member;
    size  = 1 << sf;
    pass  = k >> sf;
    index = k & (size - 1);
    span  = size >> (pass + 1);
    if (span < 8) begin
      return index;
    end
    block  = index / (2 * span);
    rest   = index % (2 * span);
    group  = rest / 16;
    member = rest % 16;
    if (member < 8) begin
      return 2 * span * block + 8 * group + member;
    end
    return 2 * span * block + 8 * group + span + member - 8;
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  task automatic read_list();
    int    handle;
    int    sf;
    int    index;
    string name;
    string path;
    path   = {case_dir, "/", list_name};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fatal($sformatf("cannot open case list %s", path));
      return;
    end
    index = 0;
    while ($fscanf(handle, "%s", name) == 1) begin
      if ($sscanf(name, "sf%d_", sf) != 1 || sf < 7 || sf > 12) begin
        fatal($sformatf("case name %s carries no SF", name));
        break;
      end
      if (sf_filter == 0 || sf == sf_filter) begin
        if (index >= skip && case_names.size() < count) begin
          case_names.push_back(name);
        end
        index++;
      end
    end
    $fclose(handle);
    job_count = case_names.size();
    if (job_count == 0) begin
      fatal($sformatf("no case of %s selected", path));
    end
    if (job_count > MAX_CASES) begin
      fatal($sformatf("%0d cases selected, at most %0d", job_count, MAX_CASES));
      job_count = 0;
    end
  endtask

  function automatic int count_data_lines(input string path);
    int    handle;
    int    lines;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return -1;
    end
    lines = 0;
    while ($fgets(line, handle) > 0) begin
      if (line.len() > 1 && line.substr(0, 1) != "//") begin
        lines++;
      end
    end
    $fclose(handle);
    return lines;
  endfunction

  task automatic load_case(input int job);
    string       path;
    int          sf;
    int          size;
    int          start;
    int          lines;
    logic [31:0] header;
    logic [31:0] peak;
    path = {case_dir, "/", case_names[job], ".hex"};
    void'($sscanf(case_names[job], "sf%d_", sf));
    size  = 1 << sf;
    lines = count_data_lines(path);
    if (lines < 0) begin
      fatal($sformatf("cannot open case file %s", path));
      return;
    end
    if (lines != 2 * size + 2) begin
      fatal($sformatf("%s holds %0d words, %0d expected", path, lines, 2 * size + 2));
      return;
    end
    start = (job % 2) * CASE_WORDS;
    $readmemh(path, expect_words, start, start + 2 * size + 1);
    header = expect_words[start];
    peak   = expect_words[start + 1];
    if (header[31:24] != 8'h5D || int'(header[23:20]) != sf || header[19:17] != 3'd0
        || header[7:0] != 8'h00 || peak[31:28] != 4'h0) begin
      fatal($sformatf("%s has a bad header %08h %08h", path, header, peak));
      return;
    end
    job_sf[job]       = sf;
    job_size[job]     = size;
    job_buffer[job]   = start;
    job_down[job]     = header[16];
    job_exp[job]      = int'(header[15:8]);
    job_peak_bin[job] = int'(peak[27:16]);
    job_peak_mag[job] = int'(peak[15:0]);
  endtask

  // ==========================================================================
  // Command driver
  // ==========================================================================

  function automatic bit overlaps(input int base, input int size, input int job);
    return base < job_base[job] + job_size[job] && job_base[job] < base + size;
  endfunction

  // The first symbol sits at the top of the store and the second at the
  // bottom, the rest at random aligned bases clear of the symbol in flight.
  function automatic int choose_base(input int job);
    int size;
    int regions;
    int region;
    size    = job_size[job];
    regions = WORDS / size;
    if (job == 0) begin
      region = regions - 1;
    end else if (job == 1) begin
      region = 0;
    end else begin
      region = int'($urandom % regions);
    end
    if (job > 0) begin
      for (int step = 0; step < regions; step++) begin
        if (!overlaps(region * size, size, job - 1)) begin
          break;
        end
        region = (region + 1) % regions;
      end
    end
    return region * size;
  endfunction

  task automatic load_region(input int job);
    for (int offset = 0; offset < job_size[job]; offset++) begin
      u_store.load(job_base[job] + offset, expect_words[job_buffer[job] + 2 + offset]);
    end
  endtask

  task automatic present(input int job);
    int base;
    load_case(job);
    if (finished) begin
      return;
    end
    base = choose_base(job);
    job_base[job]          = base;
    job_tag[job]           = 18'($urandom);
    job_present_cycle[job] = cycle;
    load_region(job);
    for (int offset = 0; offset < job_size[job]; offset++) begin
      pending[base + offset]    = 1'b0;
      owner[base + offset]      = job;
      writes[base + offset]     = 0;
      final_word[base + offset] = 32'h0;
      peak_seen[base + offset]  = 0;
      peak_value[base + offset] = 0;
    end
    cmd_valid <= 1'b1;
    cmd_base  <= 13'(base);
    cmd_sf    <= 4'(job_sf[job]);
    cmd_down  <= job_down[job];
    cmd_tag   <= job_tag[job];
    presented++;
  endtask

  // Every third symbol waits until the one before it has finished, and then
  // for a random idle time, so the lane also starts from idle at many phases.
  // The others are offered while the symbol before them is still in flight.
  function automatic bit ready_to_present(input int job);
    if (job >= job_count || presented != accepted || job != presented) begin
      return 1'b0;
    end
    if (reset_pending && !reset_pulse) begin
      return 1'b0;
    end
    if (after_reset) begin
      return 1'b1;
    end
    if (job >= 2 && verify_job < job - 1) begin
      return 1'b0;
    end
    if (job_gap[job] >= 0) begin
      if (job == 0) begin
        return cycle >= longint'(job_gap[job]);
      end
      if (verify_job < job) begin
        return 1'b0;
      end
      return cycle >= job_verify_cycle[job-1] + job_gap[job];
    end
    return 1'b1;
  endfunction

  task automatic noise_commands();
    cmd_valid <= 1'b0;
    cmd_base  <= 13'($urandom);
    cmd_sf    <= 4'($urandom);
    cmd_down  <= 1'($urandom);
    cmd_tag   <= 18'($urandom);
  endtask

  // ==========================================================================
  // Resets in flight
  // ==========================================================================

  function automatic bit reset_due();
    int job;
    int total;
    if (reset_index >= reset_total || reset_pending) begin
      return 1'b0;
    end
    job = read_job;
    if (job < reset_job[reset_index] || job >= accepted || verify_job != done_job) begin
      return 1'b0;
    end
    total = job_sf[job] * job_size[job];
    return job_reads[job] >= reset_reads[reset_index] || job_reads[job] == total - 1;
  endfunction

  // Every symbol taken and not yet done is lost to the reset, so it is
  // repeated at the end of the run. A command still waiting is withdrawn.
  task automatic abort_in_flight();
    int address;
    $display("RESET %0s at cycle %0d, reading %s (read %0d), %0d symbols in flight",
             reset_short[reset_index] ? "within one cycle" : "over several cycles",
             cycle, job_label(read_job), job_reads[read_job], accepted - done_job);
    for (int job = done_job; job < accepted; job++) begin
      if (job_count >= MAX_CASES) begin
        fatal($sformatf("more than %0d symbols with the repeats", MAX_CASES));
        return;
      end
      job_aborted[job] = 1'b1;
      for (int offset = 0; offset < job_size[job]; offset++) begin
        address = job_base[job] + offset;
        if (owner[address] == job) begin
          pending[address] = 1'b0;
          owner[address]   = -1;
        end
      end
      case_names.push_back(case_names[job]);
      job_gap[job_count] = -1;
      job_count++;
      aborted_total++;
    end
    read_job      = accepted;
    done_job      = accepted;
    presented     = accepted;
    reset_pending = 1'b1;
    reset_pulse   = reset_short[reset_index];
    after_reset   = reset_pulse;
    reset_index++;
  endtask

  task automatic drive_commands();
    int job;
    if (cmd_valid && cmd_ready) begin
      job = accepted;
      if (job > 0 && !job_aborted[job-1] && job_reads[job-1] < job_sf[job-1] * job_size[job-1]) begin
        fail(job, "command taken before the last read of the symbol before it");
      end
      if (job > 0 && !job_aborted[job-1] && job_present_cycle[job] < job_last_read_cycle[job-1]
          && job_reads[job-1] == job_sf[job-1] * job_size[job-1]) begin
        note_latency(cycle - job_last_read_cycle[job-1], read_to_accept_min, read_to_accept_max);
      end
      job_accept_cycle[job] = cycle;
      accepted++;
      after_reset   = 1'b0;
      last_activity = cycle;
      cmd_valid <= 1'b0;
    end

    if (reset_due()) begin
      abort_in_flight();
    end

    // Command fields carry noise while no command is offered, from the cycle
    // after the accepting edge on
    if (ready_to_present(presented)) begin
      present(presented);
    end else if (reset_pending || !(cmd_valid && !cmd_ready)) begin
      noise_commands();
    end
  endtask

  // ==========================================================================
  // Port checks
  // ==========================================================================

  task automatic check_slots();
    if ((rd_en || wr_en) && now_service) begin
      fail(read_job, $sformatf("request in the cycle after slot_service (rd_en %0b, wr_en %0b)",
                               rd_en, wr_en));
    end
    if (rd_en && rd_addr[2:0] != now_rd_bank) begin
      fail(read_job, $sformatf("read of %0d in bank %0d, the slot gives the read path bank %0d",
                               rd_addr, rd_addr[2:0], now_rd_bank));
    end
    if (wr_en && wr_addr[2:0] != now_wr_bank) begin
      fail(done_job, $sformatf("write of %0d in bank %0d, the slot gives the write path bank %0d",
                               wr_addr, wr_addr[2:0], now_wr_bank));
    end
  endtask

  // The lane is ready exactly when it has no read left to issue, which
  // includes the cycle of its last read. The cycle in which the reset is
  // released still shows the reset value, and the first edge after it is the
  // first at which the lane can take a command.
  task automatic check_ready();
    logic expected;
    expected = (read_job == accepted);
    if (release_cycle && expected) begin
      return;
    end
    if (cmd_ready !== expected) begin
      fail(read_job, $sformatf("cmd_ready %b while the lane has %0s read left to issue",
                               cmd_ready, expected ? "no" : "a"));
    end
  endtask

  // A symbol starts in the first lane slot with read bank 0 after the cycle
  // in which its command was taken.
  task automatic track_start();
    if (read_job < accepted && job_reads[read_job] == 0 && job_start_slot[read_job] < 0
        && !now_service && now_rd_bank == 3'd0) begin
      job_start_slot[read_job] = now_index;
    end
  endtask

  task automatic check_read();
    int job;
    int reads;
    int expected;
    job = read_job;
    if (job >= accepted) begin
      fail(job, $sformatf("read of %0d with no symbol in progress", rd_addr));
      return;
    end
    reads    = job_reads[job];
    expected = job_base[job] + read_offset(job_sf[job], reads);
    if (int'(rd_addr) != expected) begin
      fail(job, $sformatf("read %0d (pass %0d) of %0d, the schedule reads %0d",
                          reads, reads >> job_sf[job], rd_addr, expected));
    end
    if (reads == 0) begin
      note_latency(cycle - job_accept_cycle[job], accept_to_read_min, accept_to_read_max);
      if (now_index != job_start_slot[job]) begin
        fail(job, $sformatf("first read in lane slot %0d, the first one with read bank 0 is %0d",
                            now_index, job_start_slot[job]));
      end
    end else if (now_index != job_last_read_slot[job] + 1) begin
      fail(job, $sformatf("read %0d in lane slot %0d follows a read in lane slot %0d",
                          reads, now_index, job_last_read_slot[job]));
    end
    if (pending[rd_addr]) begin
      fail(job, $sformatf("read of %0d while its write from the previous pass is pending",
                          rd_addr));
    end
    pending[rd_addr]       = 1'b1;
    pending_slot[rd_addr]  = now_index;
    pending_cycle[rd_addr] = cycle;
    job_last_read_slot[job] = now_index;
    job_reads[job]++;
    if (job_reads[job] == job_sf[job] * job_size[job]) begin
      job_last_read_cycle[job] = cycle;
      read_job++;
    end
  endtask

  task automatic check_write();
    int job;
    job = owner[wr_addr];
    if (!pending[wr_addr] || job < 0) begin
      fail(job, $sformatf("write of %0d with no read of it outstanding", wr_addr));
      return;
    end
    if (now_index != pending_slot[wr_addr] + WRITE_DELAY) begin
      fail(job, $sformatf("write of %0d in lane slot %0d, read in lane slot %0d",
                          wr_addr, now_index, pending_slot[wr_addr]));
    end
    note_latency(cycle - pending_cycle[wr_addr], read_to_write_min, read_to_write_max);
    pending[wr_addr] = 1'b0;
    writes[wr_addr]++;
    if (writes[wr_addr] == job_sf[job]) begin
      final_word[wr_addr] = wr_data;
    end
    job_writes[job]++;
    job_last_write_cycle[job] = cycle;
  endtask

  task automatic check_peak();
    int job;
    int address;
    job = done_job;
    if (job >= accepted) begin
      fail(job, "pk_valid with no symbol in progress");
      return;
    end
    if (int'(pk_bin) >= job_size[job]) begin
      fail(job, $sformatf("pk_bin %0d beyond the symbol", pk_bin));
      return;
    end
    address = job_base[job] + reverse_bits(int'(pk_bin), job_sf[job]);
    peak_seen[address]++;
    peak_value[address] = int'(pk_mag);
    if (job_peaks[job] == 0 || int'(pk_mag) > job_best_mag[job]
        || (int'(pk_mag) == job_best_mag[job] && int'(pk_bin) < job_best_bin[job])) begin
      job_best_bin[job] = int'(pk_bin);
      job_best_mag[job] = int'(pk_mag);
    end
    job_peaks[job]++;
  endtask

  task automatic check_done();
    int job;
    int address;
    int reported;
    job = done_job;
    if (job >= accepted) begin
      fail(job, "done_valid with no symbol in progress");
      return;
    end
    if (job_writes[job] != job_sf[job] * job_size[job]) begin
      fail(job, $sformatf("done_valid after %0d of %0d writes",
                          job_writes[job], job_sf[job] * job_size[job]));
    end else if (cycle <= job_last_write_cycle[job]) begin
      fail(job, "done_valid in the cycle of the last write");
    end
    if (done_tag != job_tag[job]) begin
      fail(job, $sformatf("done_tag %05h, command tag %05h", done_tag, job_tag[job]));
    end
    if (int'(done_exp) != job_exp[job]) begin
      fail(job, $sformatf("done_exp %0d, expected %0d", done_exp, job_exp[job]));
    end
    if (job_peaks[job] != job_size[job]) begin
      fail(job, $sformatf("%0d pk_valid, expected %0d", job_peaks[job], job_size[job]));
    end else if (job_best_bin[job] != job_peak_bin[job] || job_best_mag[job] != job_peak_mag[job]) begin
      fail(job, $sformatf("largest pk_mag %0d at bin %0d, expected %0d at bin %0d",
                          job_best_mag[job], job_best_bin[job],
                          job_peak_mag[job], job_peak_bin[job]));
    end

    // Each bin once, with the magnitude of its last-pass word
    reported = 0;
    for (int offset = 0; offset < job_size[job] && reported < 4; offset++) begin
      address = job_base[job] + offset;
      if (peak_seen[address] != 1) begin
        fail(job, $sformatf("bin %0d (offset %0d) on pk_valid %0d times",
                            reverse_bits(offset, job_sf[job]), offset, peak_seen[address]));
        reported++;
      end else if (writes[address] != job_sf[job]) begin
        fail(job, $sformatf("offset %0d written %0d times", offset, writes[address]));
        reported++;
      end else if (peak_value[address] != magnitude(final_word[address])) begin
        fail(job, $sformatf("bin %0d pk_mag %0d, its word %08h gives %0d",
                            reverse_bits(offset, job_sf[job]), peak_value[address],
                            final_word[address], magnitude(final_word[address])));
        reported++;
      end
    end

    note_latency(cycle - job_last_write_cycle[job], write_to_done_min, write_to_done_max);
    job_done_cycle[job] = cycle;
    last_activity = cycle;
    done_job++;
  endtask

  // Region contents once the last writes have reached the store
  task automatic compare_regions();
    int          job;
    int          start;
    int          mismatches;
    logic [31:0] actual;
    logic [31:0] expected;
    while (verify_job < done_job
           && (job_aborted[verify_job] || cycle >= job_done_cycle[verify_job] + SETTLE_CYCLES)) begin
      job = verify_job;
      if (job_aborted[job]) begin
        $display("CASE %-22s lane %0d base %4d aborted by reset, taken %0d",
                 case_names[job], lane, job_base[job], job_accept_cycle[job]);
        job_verify_cycle[job] = cycle;
        verify_job++;
        continue;
      end
      start      = job_buffer[job] + 2 + job_size[job];
      mismatches = 0;
      for (int offset = 0; offset < job_size[job]; offset++) begin
        actual   = u_store.peek(job_base[job] + offset);
        expected = expect_words[start + offset];
        if (actual !== expected) begin
          if (mismatches < 4) begin
            fail(job, $sformatf("offset %0d holds %08h, expected %08h", offset, actual, expected));
          end
          mismatches++;
        end
      end
      if (mismatches > 0) begin
        fail(job, $sformatf("%0d of %0d words differ", mismatches, job_size[job]));
      end
      $display("CASE %-22s lane %0d base %4d exp %2d peak %4d/%5d taken %0d done %0d",
               case_names[job], lane, job_base[job], job_exp[job], job_peak_bin[job],
               job_peak_mag[job], job_accept_cycle[job], job_done_cycle[job]);
      job_verify_cycle[job] = cycle;
      verify_job++;
    end
  endtask

  task automatic watch();
    if (rd_en || wr_en || pk_valid || done_valid) begin
      last_activity = cycle;
    end
    // A lane with no reads left takes a waiting command within two cycles
    if (cmd_valid && read_job == accepted) begin
      command_wait++;
      if (command_wait > TAKE_CYCLES) begin
        fail(accepted, $sformatf("command waits %0d cycles while the lane has no reads left",
                                 command_wait));
        command_wait = 0;
      end
    end else begin
      command_wait = 0;
    end

    if ((cmd_valid || accepted > done_job) && cycle - last_activity > STALL_CYCLES) begin
      fatal($sformatf("watchdog: no progress for %0d cycles (%0d taken, %0d done)",
                      STALL_CYCLES, accepted, done_job));
    end
    if (cycle > cycle_limit) begin
      fatal($sformatf("watchdog: %0d cycles, limit %0d", cycle, cycle_limit));
    end
    if (verify_job == job_count && drain_start < 0) begin
      drain_start = cycle;
    end
    if (drain_start >= 0 && cycle >= drain_start + DRAIN_CYCLES) begin
      finish_run();
    end
  endtask

  always @(posedge clk) begin
    if (finished) begin
    end else if (reset_seen && !running) begin
      if (rd_en || wr_en || pk_valid || done_valid) begin
        fail(-1, "request or result during reset");
      end
      // A command taken at an edge inside the reset would be lost
      if (cmd_ready !== 1'b0) begin
        fail(-1, $sformatf("cmd_ready %b during reset", cmd_ready));
      end
    end else if (running) begin
      check_slots();
      track_start();
      if (rd_en) begin
        check_read();
      end
      if (wr_en) begin
        check_write();
      end
      if (pk_valid) begin
        check_peak();
      end
      if (done_valid) begin
        check_done();
      end
      check_ready();
      compare_regions();
      drive_commands();
      watch();
      release_cycle = 1'b0;
      cycle++;
    end
  end

  // ==========================================================================
  // Chain end
  // ==========================================================================

  // The layout ends the lane's scan chain at pk_mag[1], which drives the
  // chip's scan_out pin in function under a two-cycle exception. It changes
  // in consecutive cycles of every last pass, so this check fails any run
  // that transforms a symbol; it runs only with +chain_end_check, to show
  // that the exception rests on scan_out being unused in function.
  bit   chain_end_check   = 1'b0;
  logic chain_end_last    = 1'b0;
  bit   chain_end_changed = 1'b0;

  always @(negedge clk) begin
    if (chain_end_check && running) begin
      if (pk_mag[1] !== chain_end_last && chain_end_changed) begin
        fail(done_job, "pk_mag[1], the chain end, changed in two consecutive cycles");
      end
      chain_end_changed = (pk_mag[1] !== chain_end_last);
      chain_end_last    = pk_mag[1];
    end
  end

  // ==========================================================================
  // Options, clock, reset and watchdog
  // ==========================================================================

  task automatic configure();
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("input_ns=%f", input_ns));
    void'($value$plusargs("resets=%d", resets));
    shuffle = $test$plusargs("shuffle");
    chain_end_check = $test$plusargs("chain_end_check");
    void'($value$plusargs("lane=%d", lane));
    void'($value$plusargs("sf=%d", sf_filter));
    void'($value$plusargs("skip=%d", skip));
    void'($value$plusargs("count=%d", count));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("dir=%s", case_dir));
    void'($value$plusargs("list=%s", list_name));
    if (lane < 0 || lane > 3) begin
      fatal($sformatf("lane %0d out of range", lane));
      return;
    end
    if (period_ns <= 0.0) begin
      fatal("bad clock period");
      return;
    end

    // Odd lanes see their inputs at the late end of the port budget, even
    // lanes early, and the runs with one SF each reset the lane twice in flight
    if (input_ns < 0.0) begin
      input_ns = (lane % 2 == 1) ? 5.0 : 1.0;
    end
    if (input_ns <= 0.0 || input_ns >= period_ns * 0.75) begin
      fatal($sformatf("input delay %.3f ns outside the cycle", input_ns));
      return;
    end
    if (resets < 0) begin
      resets = (sf_filter != 0) ? 2 : 0;
    end
    if (resets > MAX_RESETS) begin
      fatal($sformatf("%0d resets, at most %0d", resets, MAX_RESETS));
      return;
    end
    lane_number = 2'(lane);
    slot_phase  = 7'((seed * 37 + lane * 29) % 96);
    void'($urandom(seed * 4 + lane));

    read_list();
    if (shuffle) begin
      for (int job = job_count - 1; job > 0; job--) begin
        int    other;
        string name;
        other             = int'($urandom % (job + 1));
        name              = case_names[job];
        case_names[job]   = case_names[other];
        case_names[other] = name;
      end
    end

    cycle_limit = 2000;
    for (int job = 0; job < job_count; job++) begin
      int sf;
      void'($sscanf(case_names[job], "sf%d_", sf));
      cycle_limit += 2 * (longint'(sf) * (longint'(1) << sf) * 12 / 11 + 200);
      job_gap[job] = (job % 3 == 0) ? int'($urandom % GAP_CYCLES) : -1;
    end

    // Each reset falls while a symbol is read, the even ones on a symbol
    // offered back to back and early enough to meet the writes of the symbol
    // before. The two symbols a reset can abort are repeated, so the budget
    // allows for two more of the largest.
    reset_total = resets;
    for (int index = 0; index < reset_total; index++) begin
      int job;
      int sf;
      int total;
      job = ((index + 1) * job_count) / (reset_total + 1);
      if (index % 2 == 0 && job_gap[job] >= 0 && job + 1 < job_count) begin
        job++;
      end
      void'($sscanf(case_names[job], "sf%d_", sf));
      total = sf * (1 << sf);
      reset_job[index]   = job;
      reset_reads[index] = (index % 2 == 0) ? 1 + int'($urandom % EARLY_READS)
                                            : 1 + int'($urandom % (total - 1));
      reset_short[index] = ((index + lane) % 2 == 1);
      cycle_limit += 4 * (longint'(12) * (longint'(1) << 12) * 12 / 11 + 200) + RESET_CYCLES;
    end
  endtask

  initial begin
    configure();
    if (!finished) begin
      $display("lane %0d, %0d cases from %s/%s, slot phase %0d, clock %.3f ns",
               lane, job_count, case_dir, list_name, slot_phase, period_ns);
      configured = 1'b1;

      #(period_ns * 0.3);
      rst_n       = 1'b0;
      slots_rst_n = 1'b0;
      reset_seen  = 1'b1;
      repeat (RESET_CYCLES) @(posedge clk);
      #(input_ns);
      rst_n         = 1'b1;
      slots_rst_n   = 1'b1;
      running       = 1'b1;
      release_cycle = 1'b1;

      fork
        begin
          #(period_ns * real'(cycle_limit + 1000));
          fatal("watchdog: simulation time limit");
        end
        reset_in_flight();
      join_any
    end
  end

  // A reset within one cycle is asserted at half the input delay and released
  // with the inputs, so no clock edge falls inside it. A longer one is
  // asserted while the clock is low and released with the inputs after
  // RESET_CYCLES edges, the last of which presents the next command.
  task automatic reset_in_flight();
    forever begin
      @(posedge clk);
      #(input_ns / 2.0);
      if (reset_pending && !finished) begin
        reset_pending = 1'b0;
        if (!reset_pulse) begin
          #(period_ns * 0.7 - input_ns / 2.0);
        end
        rst_n   = 1'b0;
        running = 1'b0;
        u_store.flush();
        if (reset_pulse) begin
          // The next region was loaded at the edge that also landed the last
          // write of an aborted symbol, so load it again now that none is left
          if (presented > accepted) begin
            load_region(accepted);
          end
          #(input_ns / 2.0);
        end else begin
          repeat (RESET_CYCLES - 1) begin
            @(posedge clk);
            noise_commands();
          end
          @(posedge clk);
          present(presented);
          #(input_ns);
        end
        if (rd_en || wr_en || pk_valid || done_valid) begin
          fail(-1, "request or result at the end of a reset");
        end
        rst_n         = 1'b1;
        running       = 1'b1;
        release_cycle = 1'b1;
      end
    end
  endtask

  initial begin
    wait (configured);
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

endmodule
