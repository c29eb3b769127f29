// ============================================================================
// swell_lane.sv
// Demodulation lane: dechirp, in-place FFT, block scaling
// ============================================================================

module swell_lane (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        scan_in,
  output logic        scan_out,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [12:0] cmd_base,
  input  logic [3:0]  cmd_sf,
  input  logic        cmd_down,
  input  logic [17:0] cmd_tag,
  input  logic        slot_service,
  input  logic [2:0]  slot_rd_bank,
  input  logic [2:0]  slot_wr_bank,
  output logic        rd_en,
  output logic [12:0] rd_addr,
  input  logic [31:0] rd_data,
  output logic        wr_en,
  output logic [12:0] wr_addr,
  output logic [31:0] wr_data,
  output logic        pk_valid,
  output logic [11:0] pk_bin,
  output logic [15:0] pk_mag,
  output logic        done_valid,
  output logic [17:0] done_tag,
  output logic [3:0]  done_exp
);

  // ==========================================================================
  // Types and functions
  // ==========================================================================

  typedef struct packed {
    logic       is_b;
    logic [1:0] pair_log;
    logic       pass_first;
    logic       pass_zero;
    logic       symbol_last;
  } word_ctrl_t;

  // Words of a symbol, for SF 7 to 12
  function automatic logic [11:0] size_mask(input logic [3:0] sf);
    logic [11:0] mask;
    mask[6:0] = 7'h7f;
    mask[7] = (sf > 4'd7);
    mask[8] = (sf > 4'd8);
    mask[9] = (sf > 4'd9);
    mask[10] = (sf > 4'd10);
    mask[11] = (sf > 4'd11);
    size_mask = mask;
  endfunction

  // Region offset of the word at a place in the pass. With a span of 16 or
  // more, each group of eight a words is followed by its eight b words, so
  // bit 3 of the count moves up to bit span_log.
  function automatic logic [11:0] word_offset(input logic [11:0] count, input logic [3:0] span_log);
    logic [11:0] offset;
    logic [31:0] span;
    offset = count;
    span = {28'd0, span_log};
    for (int m = 3; m < 11; m++) begin
      if (m < span) begin
        offset[m] = count[m + 1];
      end else if (m == span) begin
        offset[m] = count[3];
      end
    end
    if (span_log == 4'd11) begin
      offset[11] = count[3];
    end
    word_offset = offset;
  endfunction

  function automatic logic [7:0] reverse8(input logic [7:0] value);
    logic [7:0] reversed;
    for (int m = 0; m < 8; m++) begin
      reversed[m] = value[7 - m];
    end
    reverse8 = reversed;
  endfunction

  function automatic logic [11:0] reverse12(input logic [11:0] value);
    logic [11:0] reversed;
    for (int m = 0; m < 12; m++) begin
      reversed[m] = value[11 - m];
    end
    reverse12 = reversed;
  endfunction

  // rev_SF(j + 1) from rev_SF(j). The bits above SF are set to 1 so that the
  // carry of the reversed increment enters at bit SF - 1.
  function automatic logic [11:0] next_bin(input logic [11:0] bin, input logic [3:0] sf);
    logic [11:0] reversed;
    reversed = reverse12(bin | ~size_mask(sf)) + 12'd1;
    next_bin = reverse12(reversed);
  endfunction

  function automatic logic [15:0] scale_saturate(input logic [16:0] sum, input logic shift);
    logic [16:0] scaled;
    logic [15:0] result;
    scaled = shift ? {sum[16], sum[16:1]} : sum;
    if (scaled[16] == scaled[15]) begin
      result = scaled[15:0];
    end else if (scaled[16]) begin
      result = 16'h8000;
    end else begin
      result = 16'h7fff;
    end
    scale_saturate = result;
  endfunction

  // At least 8192 or at most -8192
  function automatic logic is_large(input logic [15:0] value);
    logic flag;
    if (!value[15]) begin
      flag = (value[14:13] != 2'b00);
    end else begin
      flag = (value[14:13] != 2'b11) || (value[12:0] == 13'd0);
    end
    is_large = flag;
  endfunction

  // |-32768| comes out as 32768, unsigned
  function automatic logic [15:0] magnitude_of(input logic [15:0] value);
    logic [15:0] result;
    result = value[15] ? (~value + 16'd1) : value;
    magnitude_of = result;
  endfunction

  assign scan_out = scan_in;

  // ==========================================================================
  // Slot timing
  // ==========================================================================

  // Cycles since the last service slot plus one, or 0 once seven have passed
  logic [2:0] service_age;
  logic       lane_next;
  logic       tick;
  logic       late_tap;

  assign lane_next = ~slot_service;

  // The data path moves when its input register holds the read of a lane
  // slot, which is every cycle but the sixth after a service slot
  assign tick = (service_age != 3'd7);

  // A service slot in the last seven cycles has let the word to be written
  // move one stage further
  assign late_tap = (service_age != 3'd0);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      service_age <= 3'd0;
    end else if (slot_service) begin
      service_age <= 3'd1;
    end else if (service_age != 3'd0) begin
      service_age <= service_age + 3'd1;
    end
  end

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic accept;
  logic read_issue;
  logic read_last;
  logic write_issue;
  logic write_last_pass;
  logic peak_load;
  logic peak_stage;
  logic data_valid;
  logic square_load;
  logic group_load;

  logic cmd_clk;
  logic tag_clk;
  logic read_clk;
  logic write_clk;
  logic tick_clk;
  logic data_clk;
  logic square_clk;
  logic group_clk;
  logic peak_clk;
  logic pk_clk;

  clk_gate u_gate_cmd (
    .clk         (core_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (cmd_clk)
  );

  clk_gate u_gate_tag (
    .clk         (core_clk),
    .enable      (read_issue & read_last),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  clk_gate u_gate_read (
    .clk         (core_clk),
    .enable      (read_issue),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  clk_gate u_gate_write (
    .clk         (core_clk),
    .enable      (write_issue),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  clk_gate u_gate_tick (
    .clk         (core_clk),
    .enable      (tick),
    .test_enable (scan_en),
    .gated_clk   (tick_clk)
  );

  clk_gate u_gate_data (
    .clk         (core_clk),
    .enable      (tick & data_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  clk_gate u_gate_square (
    .clk         (core_clk),
    .enable      (square_load),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  clk_gate u_gate_group (
    .clk         (core_clk),
    .enable      (group_load),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  clk_gate u_gate_peak (
    .clk         (core_clk),
    .enable      (peak_load),
    .test_enable (scan_en),
    .gated_clk   (peak_clk)
  );

  clk_gate u_gate_pk (
    .clk         (core_clk),
    .enable      (peak_stage),
    .test_enable (scan_en),
    .gated_clk   (pk_clk)
  );

  // ==========================================================================
  // Command and read sequence
  // ==========================================================================

  logic        have_cmd;
  logic [5:0]  cmd_base_q;
  logic [3:0]  cmd_sf_q;
  logic        cmd_down_q;
  logic [17:0] cmd_tag_q;
  logic        read_active;
  logic [3:0]  read_pass;
  logic [11:0] read_count;
  logic [2:0]  data_wait;
  logic [4:0]  write_wait;

  logic        read_start;
  logic        have_cmd_next;
  logic [5:0]  read_base;
  logic [3:0]  read_span_log;
  logic        read_last_count;
  logic [12:0] read_addr_next;

  assign accept = cmd_valid & cmd_ready;

  // A symbol starts in the first lane slot whose read bank is 0. A command
  // taken in that cycle starts at once, so symbols follow without a gap.
  assign read_start = lane_next & (slot_rd_bank == 3'd0) & ~read_active & (have_cmd | accept);
  assign read_issue = lane_next & (read_active | read_start);

  // The counters return to 0 after each symbol's last read, so a command
  // taken in the start cycle needs only its base before it is registered.
  assign read_base = accept ? cmd_base[12:7] : cmd_base_q;
  assign read_span_log = cmd_sf_q - 4'd1 - read_pass;
  assign read_last_count = &(read_count | ~size_mask(cmd_sf_q));
  assign read_last = read_last_count & (read_span_log == 4'd0);
  assign read_addr_next = {read_base, 7'd0} | {1'b0, word_offset(read_count, read_span_log)};

  assign have_cmd_next = (have_cmd | accept) & ~(read_issue & read_last);

  // Command
  always_ff @(posedge cmd_clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_base_q <= 6'd0;
      cmd_sf_q <= 4'd0;
      cmd_down_q <= 1'b0;
      cmd_tag_q <= 18'd0;
    end else begin
      cmd_base_q <= cmd_base[12:7];
      cmd_sf_q <= cmd_sf;
      cmd_down_q <= cmd_down;
      cmd_tag_q <= cmd_tag;
    end
  end

  // Tag of the symbol whose reads just ended
  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      done_tag <= 18'd0;
    end else begin
      done_tag <= cmd_tag_q;
    end
  end

  // Read requests
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_addr <= 13'd0;
      read_active <= 1'b0;
      read_pass <= 4'd0;
      read_count <= 12'd0;
    end else begin
      rd_addr <= read_addr_next;
      read_active <= ~read_last;
      if (read_last) begin
        read_pass <= 4'd0;
      end else if (read_last_count) begin
        read_pass <= read_pass + 4'd1;
      end
      if (read_last_count) begin
        read_count <= 12'd0;
      end else begin
        read_count <= read_count + 12'd1;
      end
    end
  end

  // Handshake and start timers
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      have_cmd <= 1'b0;
      cmd_ready <= 1'b0;
      rd_en <= 1'b0;
      data_wait <= 3'd0;
      write_wait <= 5'd0;
    end else begin
      have_cmd <= have_cmd_next;
      cmd_ready <= ~have_cmd_next;
      rd_en <= read_issue;
      if (read_start) begin
        data_wait <= 3'd7;
      end else if (data_wait != 3'd0) begin
        data_wait <= data_wait - 3'd1;
      end
      if (read_start) begin
        write_wait <= 5'd23;
      end else if (lane_next && (write_wait != 5'd0)) begin
        write_wait <= write_wait - 5'd1;
      end
    end
  end

  // ==========================================================================
  // Data sequence (word in the input register)
  // ==========================================================================

  logic [31:0] in_word;
  logic        data_active;
  logic [3:0]  data_pass;
  logic [11:0] data_count;
  logic [3:0]  data_sf;
  logic        data_down;
  logic [12:0] data_square;
  logic [12:0] data_group;

  logic        data_first;
  logic [3:0]  data_sf_now;
  logic        data_down_now;
  logic [3:0]  data_span_log;
  logic [1:0]  data_pair_log;
  logic        data_is_b;
  logic        data_last_count;
  logic        data_last_pass;
  logic [12:0] square_step;
  logic [13:0] angle_source;
  logic [3:0]  angle_shift;
  logic [13:0] angle_scaled;
  logic [8:0]  chirp_angle;
  logic [8:0]  angle;
  logic        conjugate;
  logic [2:0]  octant;
  logic [6:0]  table_index;
  word_ctrl_t  data_ctrl;

  // Lane input register
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_word <= 32'd0;
    end else begin
      in_word <= rd_data;
    end
  end

  assign data_first = (data_wait == 3'd1);
  assign data_valid = data_first | data_active;
  assign data_sf_now = data_first ? cmd_sf_q : data_sf;
  assign data_down_now = data_first ? cmd_down_q : data_down;

  assign data_span_log = data_sf_now - 4'd1 - data_pass;
  assign data_pair_log = (data_span_log > 4'd3) ? 2'd3 : data_span_log[1:0];
  assign data_is_b = data_valid & data_count[{2'b00, data_pair_log}];
  assign data_last_count = &(data_count | ~size_mask(data_sf_now));
  assign data_last_pass = (data_span_log == 4'd0);

  assign data_ctrl.is_b = data_is_b;
  assign data_ctrl.pair_log = data_pair_log;
  assign data_ctrl.pass_first = data_valid & (data_count == 12'd0);
  assign data_ctrl.pass_zero = (data_pass == 4'd0);
  assign data_ctrl.symbol_last = data_valid & data_last_pass & data_last_count;

  // The dechirp angle comes from n^2 mod 2N, kept by steps of 2n + 1 with n
  // the a word's sample offset. The b word at n + N/2 has the same angle but
  // for bit 8.
  assign square_step = data_square + {1'b0, data_count[11:4], data_count[2:0], 1'b1};

  // The twiddle angle rev_s(B) * 512 / 2^(s+1) is rev8 of the low byte of
  // the block number. One shifter serves both angles.
  assign angle_source = (data_pass == 4'd0) ? {data_square, 1'b0} : {2'b00, data_count};
  assign angle_shift = data_sf_now - ((data_pass == 4'd0) ? 4'd7 : data_pass);
  assign angle_scaled = angle_source >> angle_shift;
  assign chirp_angle = angle_scaled[8:0] ^ {~data_is_b & data_count[0], 8'd0};

  always_comb begin
    if (data_pass == 4'd0) begin
      angle = chirp_angle;
      conjugate = ~data_down_now;
    end else if (data_is_b) begin
      angle = {1'b0, reverse8(angle_scaled[7:0])};
      conjugate = 1'b1;
    end else begin
      angle = 9'd0;
      conjugate = 1'b0;
    end
  end

  assign octant = angle[8:6];
  assign table_index = octant[0] ? (7'd64 - {1'b0, angle[5:0]}) : {1'b0, angle[5:0]};

  // Counters return to 0 at the end of their pass or symbol
  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_active <= 1'b0;
      data_pass <= 4'd0;
      data_count <= 12'd0;
      data_sf <= 4'd0;
      data_down <= 1'b0;
    end else begin
      data_active <= ~data_ctrl.symbol_last;
      data_sf <= data_sf_now;
      data_down <= data_down_now;
      if (data_ctrl.symbol_last) begin
        data_pass <= 4'd0;
      end else if (data_last_count) begin
        data_pass <= data_pass + 4'd1;
      end
      if (data_last_count) begin
        data_count <= 12'd0;
      end else begin
        data_count <= data_count + 12'd1;
      end
    end
  end

  // Pass 0 visits each group of eight offsets twice, a words then b words.
  // The squares return to 0 at the end of pass 0.
  assign square_load = tick & data_valid & (data_pass == 4'd0);
  assign group_load = square_load & (data_count[3:0] == 4'hf);

  always_ff @(posedge square_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_square <= 13'd0;
    end else if (data_last_count) begin
      data_square <= 13'd0;
    end else if (data_count[3:0] == 4'h7) begin
      data_square <= data_group;
    end else begin
      data_square <= square_step;
    end
  end

  always_ff @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_group <= 13'd0;
    end else if (data_last_count) begin
      data_group <= 13'd0;
    end else begin
      data_group <= square_step;
    end
  end

  // ==========================================================================
  // Coefficient and complex product
  // ==========================================================================

  logic [31:0]        angle_word;
  word_ctrl_t         angle_ctrl;
  logic [6:0]         angle_index;
  logic               angle_swap;
  logic               angle_neg_cos;
  logic               angle_neg_sin;

  logic [31:0]        coef_word;
  word_ctrl_t         coef_ctrl;
  logic [15:0]        coef_cos;
  logic [15:0]        coef_sin;

  logic signed [15:0] mul_re;
  logic signed [15:0] mul_im;
  logic signed [16:0] mul_sum;
  logic signed [15:0] mul_c;
  logic signed [15:0] mul_c_plus_s;
  logic signed [15:0] mul_s_minus_c;
  word_ctrl_t         mul_ctrl;

  logic signed [32:0] prod_1;
  logic signed [31:0] prod_2;
  logic signed [31:0] prod_3;
  word_ctrl_t         prod_ctrl;

  logic [31:0]        twid_word;
  word_ctrl_t         twid_ctrl;

  logic [14:0]        table_cos;
  logic [13:0]        table_sin;
  logic [15:0]        fold_x;
  logic [15:0]        fold_y;
  logic [29:0]        sum_re;
  logic [29:0]        sum_im;

  lane_trig_rom u_trig_rom (
    .index   (angle_index),
    .cos_val (table_cos),
    .sin_val (table_sin)
  );

  // Odd octants mirror the index and swap cos and sin
  assign fold_x = angle_swap ? {2'b00, table_sin} : {1'b0, table_cos};
  assign fold_y = angle_swap ? {1'b0, table_cos} : {2'b00, table_sin};

  // Sums shifted by 14, of which 16 bits are kept
  assign sum_re = prod_1[29:0] - prod_2[29:0];
  assign sum_im = prod_1[29:0] + prod_3[29:0];

  always_ff @(posedge tick_clk or negedge rst_n) begin
    if (!rst_n) begin
      angle_word <= 32'd0;
      angle_ctrl <= '0;
      angle_index <= 7'd0;
      angle_swap <= 1'b0;
      angle_neg_cos <= 1'b0;
      angle_neg_sin <= 1'b0;
      coef_word <= 32'd0;
      coef_ctrl <= '0;
      coef_cos <= 16'd0;
      coef_sin <= 16'd0;
      mul_re <= 16'sd0;
      mul_im <= 16'sd0;
      mul_sum <= 17'sd0;
      mul_c <= 16'sd0;
      mul_c_plus_s <= 16'sd0;
      mul_s_minus_c <= 16'sd0;
      mul_ctrl <= '0;
      prod_1 <= 33'sd0;
      prod_2 <= 32'sd0;
      prod_3 <= 32'sd0;
      prod_ctrl <= '0;
      twid_word <= 32'd0;
      twid_ctrl <= '0;
    end else begin
      // Angle
      angle_word <= in_word;
      angle_ctrl <= data_ctrl;
      angle_index <= table_index;
      angle_swap <= octant[0] ^ octant[1];
      angle_neg_cos <= octant[1] ^ octant[2];
      angle_neg_sin <= octant[2] ^ conjugate;

      // Table and fold
      coef_word <= angle_word;
      coef_ctrl <= angle_ctrl;
      coef_cos <= angle_neg_cos ? (16'd0 - fold_x) : fold_x;
      coef_sin <= angle_neg_sin ? (16'd0 - fold_y) : fold_y;

      // Operands of the three multipliers
      mul_re <= coef_word[31:16];
      mul_im <= coef_word[15:0];
      mul_sum <= {coef_word[31], coef_word[31:16]} + {coef_word[15], coef_word[15:0]};
      mul_c <= coef_cos;
      mul_c_plus_s <= coef_cos + coef_sin;
      mul_s_minus_c <= coef_sin - coef_cos;
      mul_ctrl <= coef_ctrl;

      // Products, re = c (zr + zi) - zi (c + s) and im = c (zr + zi) + zr (s - c)
      prod_1 <= mul_c * mul_sum;
      prod_2 <= mul_im * mul_c_plus_s;
      prod_3 <= mul_re * mul_s_minus_c;
      prod_ctrl <= mul_ctrl;

      // Twiddled word
      twid_word <= {sum_re[29:14], sum_im[29:14]};
      twid_ctrl <= prod_ctrl;
    end
  end

  // ==========================================================================
  // Butterfly, block scaling and write delay line
  // ==========================================================================

  logic [31:0] delay_word [6:17];
  logic        scale;
  logic        pass_large;
  logic        butterfly_large_q;
  logic [3:0]  exponent;

  logic [31:0] pair_word;
  logic [16:0] top_re;
  logic [16:0] top_im;
  logic [16:0] bottom_re;
  logic [16:0] bottom_im;
  logic [31:0] top_word;
  logic [31:0] bottom_word;
  logic        butterfly_large;

  // The a word sits 1, 2, 4 or 8 stages ahead of its b word
  always_comb begin
    case (twid_ctrl.pair_log)
      2'd0: pair_word = delay_word[6];
      2'd1: pair_word = delay_word[7];
      2'd2: pair_word = delay_word[9];
      default: pair_word = delay_word[13];
    endcase
  end

  assign top_re = {pair_word[31], pair_word[31:16]} + {twid_word[31], twid_word[31:16]};
  assign top_im = {pair_word[15], pair_word[15:0]} + {twid_word[15], twid_word[15:0]};
  assign bottom_re = {pair_word[31], pair_word[31:16]} - {twid_word[31], twid_word[31:16]};
  assign bottom_im = {pair_word[15], pair_word[15:0]} - {twid_word[15], twid_word[15:0]};

  assign top_word = {scale_saturate(top_re, scale), scale_saturate(top_im, scale)};
  assign bottom_word = {scale_saturate(bottom_re, scale), scale_saturate(bottom_im, scale)};

  assign butterfly_large = is_large(top_word[31:16]) | is_large(top_word[15:0])
                         | is_large(bottom_word[31:16]) | is_large(bottom_word[15:0]);

  // Each result goes back to the place of its own operand
  always_ff @(posedge tick_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 6; k < 18; k++) begin
        delay_word[k] <= 32'd0;
      end
    end else begin
      delay_word[6] <= twid_ctrl.is_b ? bottom_word : twid_word;
      for (int k = 7; k < 18; k++) begin
        delay_word[k] <= delay_word[k - 1];
      end
      if (twid_ctrl.is_b) begin
        case (twid_ctrl.pair_log)
          2'd0: delay_word[7] <= top_word;
          2'd1: delay_word[8] <= top_word;
          2'd2: delay_word[10] <= top_word;
          default: delay_word[14] <= top_word;
        endcase
      end
    end
  end

  // Pass flag, shift and exponent
  always_ff @(posedge tick_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale <= 1'b0;
      pass_large <= 1'b0;
      butterfly_large_q <= 1'b0;
      exponent <= 4'd0;
      done_exp <= 4'd0;
    end else begin
      // The flag is registered before it is gathered, so the flag of a pass's
      // last butterfly comes in beside the next pass's first word, which is
      // an a word.
      butterfly_large_q <= twid_ctrl.is_b & butterfly_large;
      if (twid_ctrl.pass_first) begin
        scale <= ~twid_ctrl.pass_zero & (pass_large | butterfly_large_q);
        exponent <= twid_ctrl.pass_zero ? 4'd0 : (exponent + {3'd0, pass_large | butterfly_large_q});
        pass_large <= 1'b0;
      end else begin
        pass_large <= pass_large | butterfly_large_q;
      end
      if (twid_ctrl.symbol_last) begin
        done_exp <= exponent;
      end
    end
  end

  // ==========================================================================
  // Write sequence
  // ==========================================================================

  logic        write_active;
  logic [3:0]  write_pass;
  logic [11:0] write_count;
  logic [3:0]  write_sf;
  logic [5:0]  write_base;
  logic        done_step1;
  logic        done_step2;
  logic        peak_first;

  logic        write_first;
  logic [3:0]  write_sf_now;
  logic [5:0]  write_base_now;
  logic [3:0]  write_span_log;
  logic        write_last_count;
  logic        write_last;
  logic [12:0] write_addr_next;
  logic [31:0] out_word;

  // Writes trail the reads by 23 lane slots. The previous symbol's writes
  // have ended whenever write_wait is 1.
  assign write_first = (write_wait == 5'd1);
  assign write_issue = lane_next & (write_active | write_first);

  assign write_sf_now = write_first ? cmd_sf_q : write_sf;
  assign write_base_now = write_first ? cmd_base_q : write_base;
  assign write_span_log = write_sf_now - 4'd1 - write_pass;
  assign write_last_count = &(write_count | ~size_mask(write_sf_now));
  assign write_last_pass = (write_span_log == 4'd0);
  assign write_last = write_last_count & write_last_pass;
  assign peak_load = write_issue & write_last_pass;
  assign write_addr_next = {write_base_now, 7'd0} | {1'b0, word_offset(write_count, write_span_log)};

  assign out_word = late_tap ? delay_word[17] : delay_word[16];

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_addr <= 13'd0;
      wr_data <= 32'd0;
      peak_first <= 1'b0;
      write_active <= 1'b0;
      write_pass <= 4'd0;
      write_count <= 12'd0;
      write_sf <= 4'd0;
      write_base <= 6'd0;
    end else begin
      wr_addr <= write_addr_next;
      wr_data <= out_word;
      write_active <= ~write_last;
      write_sf <= write_sf_now;
      write_base <= write_base_now;
      peak_first <= (write_count == 12'd0);
      if (write_last) begin
        write_pass <= 4'd0;
      end else if (write_last_count) begin
        write_pass <= write_pass + 4'd1;
      end
      if (write_last_count) begin
        write_count <= 12'd0;
      end else begin
        write_count <= write_count + 12'd1;
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
      peak_stage <= 1'b0;
      pk_valid <= 1'b0;
      done_step1 <= 1'b0;
      done_step2 <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      wr_en <= write_issue;
      peak_stage <= peak_load;
      pk_valid <= peak_stage;
      done_step1 <= write_issue & write_last;
      done_step2 <= done_step1;
      done_valid <= done_step2;
    end
  end

  // ==========================================================================
  // Magnitudes of the last pass
  // ==========================================================================

  logic [15:0] abs_re;
  logic [15:0] abs_im;
  logic [15:0] peak_max;
  logic [15:0] peak_min;

  assign abs_re = magnitude_of(out_word[31:16]);
  assign abs_im = magnitude_of(out_word[15:0]);

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_max <= 16'd0;
      peak_min <= 16'd0;
    end else if (abs_re >= abs_im) begin
      peak_max <= abs_re;
      peak_min <= abs_im;
    end else begin
      peak_max <= abs_im;
      peak_min <= abs_re;
    end
  end

  // write_sf still holds this symbol's SF here, since the next symbol's first
  // write loads it one cycle later at the earliest
  always_ff @(posedge pk_clk or negedge rst_n) begin
    if (!rst_n) begin
      pk_mag <= 16'd0;
      pk_bin <= 12'd0;
    end else begin
      pk_mag <= peak_max + {2'b00, peak_min[15:2]} + {3'b000, peak_min[15:3]};
      pk_bin <= peak_first ? 12'd0 : next_bin(pk_bin, write_sf);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Reads of the last 23 lane slots, whose writes are pending
  logic [13:0] pending [0:22];
  // Address of the word in each stage, from the read request onward
  logic [13:0] fetch_tag [1:6];
  logic [13:0] word_tag [1:17];
  logic [2:0]  rd_bank_q;
  logic [2:0]  wr_bank_q;

  logic [33:0] full_re;
  logic [33:0] full_im;
  logic [13:0] pair_tag;
  logic [13:0] out_tag;
  logic [12:0] pair_distance;
  logic [16:0] top_re_scaled;
  logic [16:0] top_im_scaled;
  logic [16:0] bottom_re_scaled;
  logic [16:0] bottom_im_scaled;

  assign full_re = {prod_1[32], prod_1} - {{2{prod_2[31]}}, prod_2};
  assign full_im = {prod_1[32], prod_1} + {{2{prod_3[31]}}, prod_3};

  always_comb begin
    case (twid_ctrl.pair_log)
      2'd0: pair_tag = word_tag[6];
      2'd1: pair_tag = word_tag[7];
      2'd2: pair_tag = word_tag[9];
      default: pair_tag = word_tag[13];
    endcase
  end

  assign pair_distance = word_tag[5][12:0] - pair_tag[12:0];
  assign out_tag = late_tap ? word_tag[17] : word_tag[16];
  assign top_re_scaled = scale ? {top_re[16], top_re[16:1]} : top_re;
  assign top_im_scaled = scale ? {top_im[16], top_im[16:1]} : top_im;
  assign bottom_re_scaled = scale ? {bottom_re[16], bottom_re[16:1]} : bottom_re;
  assign bottom_im_scaled = scale ? {bottom_im[16], bottom_im[16:1]} : bottom_im;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 23; k++) begin
        pending[k] <= 14'd0;
      end
      for (int k = 1; k < 7; k++) begin
        fetch_tag[k] <= 14'd0;
      end
      rd_bank_q <= 3'd0;
      wr_bank_q <= 3'd0;
    end else begin
      if (lane_next) begin
        pending[0] <= {read_issue, read_addr_next};
        for (int k = 1; k < 23; k++) begin
          pending[k] <= pending[k - 1];
        end
      end
      fetch_tag[1] <= {rd_en, rd_addr};
      for (int k = 2; k < 7; k++) begin
        fetch_tag[k] <= fetch_tag[k - 1];
      end
      rd_bank_q <= slot_rd_bank;
      wr_bank_q <= slot_wr_bank;
    end
  end

  always_ff @(posedge tick_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k < 18; k++) begin
        word_tag[k] <= 14'd0;
      end
    end else begin
      word_tag[1] <= fetch_tag[6];
      for (int k = 2; k < 18; k++) begin
        word_tag[k] <= word_tag[k - 1];
      end
    end
  end

  always @(posedge core_clk) begin
    if (rst_n) begin
      // Commands
      if (accept) begin
        assert ((cmd_sf >= 4'd7) && (cmd_sf <= 4'd12));
        assert ((cmd_base[11:0] & size_mask(cmd_sf)) == 12'd0);
      end

      // No request in the cycle after slot_service, and each in its own bank
      if (service_age == 3'd1) begin
        assert (!rd_en && !wr_en);
      end
      if (rd_en) begin
        assert (rd_addr[2:0] == rd_bank_q);
      end
      if (wr_en) begin
        assert (wr_addr[2:0] == wr_bank_q);
      end

      // A symbol's writes start only after the previous symbol's have ended
      if (write_first) begin
        assert (!write_active);
      end

      // A read never finds a write of the same word still pending
      if (read_issue) begin
        for (int k = 0; k < 23; k++) begin
          assert (!(pending[k][13] && (pending[k][12:0] == read_addr_next)));
        end
      end

      // Each write goes to the word read 23 lane slots before, and its data
      // has reached the end of the delay line
      if (lane_next) begin
        assert (write_issue == pending[22][13]);
      end
      if (write_issue) begin
        assert (write_addr_next == pending[22][12:0]);
        assert (out_tag == {1'b1, write_addr_next});
      end

      if (tick) begin
        // The twiddled word fits in 16 bits
        if (word_tag[4][13]) begin
          assert ((full_re[33:29] == 5'b00000) || (full_re[33:29] == 5'b11111));
          assert ((full_im[33:29] == 5'b00000) || (full_im[33:29] == 5'b11111));
        end

        // Operands of a butterfly are one span apart, and no output saturates
        if (twid_ctrl.is_b) begin
          assert (word_tag[5][13] && pair_tag[13]);
          assert ((pair_distance != 13'd0) && ((pair_distance & (pair_distance - 13'd1)) == 13'd0));
          assert (top_re_scaled[16] == top_re_scaled[15]);
          assert (top_im_scaled[16] == top_im_scaled[15]);
          assert (bottom_re_scaled[16] == bottom_re_scaled[15]);
          assert (bottom_im_scaled[16] == bottom_im_scaled[15]);
        end
      end
    end
  end

endmodule
