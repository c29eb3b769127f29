// ============================================================================
// refine_job.sv
// Three-bin read, fraction and estimate of one completion
// ============================================================================

module refine_job #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [LANES-1:0]    pend_valid,
  input  logic [12*LANES-1:0] pend_bin,
  input  logic [18*LANES-1:0] pend_tag,
  input  logic [4*LANES-1:0]  pend_exp,
  output logic [LANES-1:0]    taken,

  output logic                ref_req_valid,
  input  logic                ref_req_ready,
  output logic [12:0]         ref_req_addr,
  input  logic                ref_rsp_valid,
  input  logic [31:0]         ref_rsp_data,

  output logic                free_valid,
  output logic [12:0]         free_base,
  output logic [3:0]          free_sf,

  output logic                est_req,
  input  logic                est_grant,
  output logic [8:0]          est_addr,
  output logic [47:0]         est_data,

  output logic                active
);

  localparam int LANE_BITS = (LANES <= 2) ? 1 : ((LANES <= 4) ? 2 : 3);

  typedef enum logic [3:0] {
    IDLE,
    ADDR,
    REQ,
    WAIT,
    ABS,
    ABS2,
    SORT,
    MAG,
    CWAIT,
    DSEL,
    DINIT,
    DIV,
    WRITE
  } state_t;

  state_t               state;
  logic [LANE_BITS-1:0] lane;
  logic [1:0]           read;
  logic [3:0]           step;
  logic [31:0]          word;
  logic [16:0]          mag_minus;
  logic [15:0]          mag_peak;
  logic                 negative;
  logic                 zero;

  // --------------------------------------------------------------------------
  // Selected completion
  // --------------------------------------------------------------------------

  logic [11:0] k0;
  logic [17:0] tag;
  logic [3:0]  exp;
  logic [3:0]  sf;
  logic [5:0]  base;

  assign k0   = pend_bin[12*lane +: 12];
  assign tag  = pend_tag[18*lane +: 18];
  assign exp  = pend_exp[4*lane +: 4];
  assign sf   = tag[3:0];
  assign base = tag[9:4];

  assign free_base = {base, 7'd0};
  assign free_sf   = sf;

  // --------------------------------------------------------------------------
  // Bin address
  // --------------------------------------------------------------------------

  logic [11:0] bin_mask;
  logic [11:0] bin_step;
  logic [11:0] bin;
  logic [11:0] bin_reversed;
  logic [11:0] offset;

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      bin_mask[i] = (i < int'(sf));
    end
  end

  always_comb begin
    case (read)
      2'd0:    bin_step = 12'hfff;
      2'd1:    bin_step = 12'h000;
      default: bin_step = 12'h001;
    endcase
  end

  assign bin = (k0 + bin_step) & bin_mask;

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      bin_reversed[i] = bin[11 - i];
    end
  end

  assign offset = bin_reversed >> (4'd12 - sf);

  logic addr_clk;

  clk_gate u_addr_gate (
    .clk         (clk),
    .enable      (state == ADDR),
    .test_enable (scan_en),
    .gated_clk   (addr_clk)
  );

  // The region is aligned to its size, so the offset fills zero bits of the base
  always_ff @(posedge addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_req_addr <= '0;
    end else begin
      ref_req_addr <= {base, 7'd0} | {1'b0, offset};
    end
  end

  // --------------------------------------------------------------------------
  // Magnitude
  // --------------------------------------------------------------------------

  logic [15:0] abs_high;
  logic        swap;
  logic [15:0] mag;

  // One negator serves both components, as the word is rotated twice, and a
  // third rotation puts the larger one on top. The negator passes 0x8000 and
  // every positive value unchanged, so it can stay in the rotation path.
  assign abs_high = word[31] ? (16'd0 - word[31:16]) : word[31:16];
  assign swap     = (word[31:16] < word[15:0]);
  assign mag      = word[31:16] + (word[15:0] >> 2) + (word[15:0] >> 3);

  // --------------------------------------------------------------------------
  // Restoring divider
  // --------------------------------------------------------------------------

  // The remainder sits in word[17:0] and the quotient shifts into
  // word[26:18]. Step 0 gives the integer bit, steps 1 to 8 the fraction.
  logic [18:0] trial;
  logic        quotient_bit;
  logic [16:0] remainder;
  logic [8:0]  quotient;
  logic [15:0] mag_plus;

  assign mag_plus     = word[15:0];
  assign trial        = {1'b0, word[17:0]} - {2'b00, mag_minus};
  assign quotient_bit = ~trial[18];
  assign remainder    = quotient_bit ? trial[16:0] : word[16:0];
  assign quotient     = word[26:18];

  a_remainder_range: assert property (@(posedge clk) disable iff (!rst_n)
    ((state == DIV) && quotient_bit) |-> !trial[17]);

  // --------------------------------------------------------------------------
  // Estimate
  // --------------------------------------------------------------------------

  logic [9:0]  fraction;
  logic [19:0] position;
  logic [19:0] position_mask;
  logic [7:0]  phase;

  always_comb begin
    if (zero) begin
      fraction = 10'd0;
    end else if (negative) begin
      fraction = 10'd0 - {1'b0, quotient};
    end else begin
      fraction = {1'b0, quotient};
    end
  end

  always_comb begin
    for (int i = 0; i < 20; i++) begin
      position_mask[i] = (i < int'(sf) + 8);
    end
  end

  assign position = ({k0, 8'd0} + {{10{fraction[9]}}, fraction}) & position_mask;

  assign est_req  = (state == WRITE);
  assign est_addr = {tag[17:13], 1'b0, tag[12:10]};
  assign est_data = {position, mag_peak, phase, exp};

  // --------------------------------------------------------------------------
  // Phase
  // --------------------------------------------------------------------------

  logic cordic_start;
  logic cordic_running;

  assign cordic_start = (state == WAIT) && ref_rsp_valid && (read == 2'd1);

  refine_cordic u_cordic (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (cordic_start),
    .in_re   (ref_rsp_data[31:16]),
    .in_im   (ref_rsp_data[15:0]),
    .running (cordic_running),
    .phase   (phase)
  );

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      lane          <= '0;
      read          <= '0;
      step          <= '0;
      ref_req_valid <= 1'b0;
      free_valid    <= 1'b0;
      negative      <= 1'b0;
      zero          <= 1'b0;
    end else begin
      free_valid <= 1'b0;
      case (state)
        IDLE: begin
          read <= '0;
          if (pend_valid[lane]) begin
            state <= ADDR;
          end else if (lane == LANE_BITS'(LANES - 1)) begin
            lane <= '0;
          end else begin
            lane <= lane + 1'b1;
          end
        end
        ADDR: begin
          ref_req_valid <= 1'b1;
          state         <= REQ;
        end
        REQ: begin
          if (ref_req_ready) begin
            ref_req_valid <= 1'b0;
            state         <= WAIT;
          end
        end
        WAIT: begin
          if (ref_rsp_valid) begin
            free_valid <= (read == 2'd2);
            state      <= ABS;
          end
        end
        ABS: begin
          state <= ABS2;
        end
        ABS2: begin
          state <= SORT;
        end
        SORT: begin
          state <= MAG;
        end
        MAG: begin
          read <= read + 2'd1;
          if (read == 2'd2) begin
            state <= CWAIT;
          end else begin
            state <= ADDR;
          end
        end
        CWAIT: begin
          if (!cordic_running) begin
            state <= DSEL;
          end
        end
        // The divider's subtractor compares the two neighbours here
        DSEL: begin
          negative <= trial[18];
          zero     <= (trial == 19'd0);
          state    <= DINIT;
        end
        DINIT: begin
          step  <= '0;
          state <= DIV;
        end
        DIV: begin
          step <= step + 4'd1;
          if (step == 4'd8) begin
            state <= WRITE;
          end
        end
        WRITE: begin
          if (est_grant) begin
            state <= IDLE;
            if (lane == LANE_BITS'(LANES - 1)) begin
              lane <= '0;
            end else begin
              lane <= lane + 1'b1;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_comb begin
    taken = '0;
    if ((state == WRITE) && est_grant) begin
      taken[lane] = 1'b1;
    end
  end

  assign active = (state != IDLE);

  // --------------------------------------------------------------------------
  // Word register
  // --------------------------------------------------------------------------

  // Holds the returned bin, then its absolute components, then the larger
  // neighbour's magnitude, and finally the divider's remainder and quotient.
  logic word_en;
  logic word_clk;

  assign word_en = ((state == WAIT) && ref_rsp_valid)
                || (state == ABS)
                || (state == ABS2)
                || ((state == SORT) && swap)
                || ((state == MAG) && (read == 2'd2))
                || (state == DSEL)
                || (state == DIV);

  clk_gate u_word_gate (
    .clk         (clk),
    .enable      (word_en),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      case (state)
        WAIT:    word <= ref_rsp_data;
        ABS:     word <= {word[15:0], abs_high};
        ABS2:    word <= {word[15:0], abs_high};
        SORT:    word <= {word[15:0], abs_high};
        MAG:     word <= {16'd0, mag};
        DSEL:    word <= {16'd0, trial[18] ? mag_minus[15:0] : mag_plus};
        default: word <= {5'd0, quotient[7:0], quotient_bit, remainder[16:0], 1'b0};
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Neighbour and peak magnitudes
  // --------------------------------------------------------------------------

  // mag_minus holds the lower neighbour and then the divisor m0 + num.
  logic minus_en;
  logic minus_clk;
  logic peak_en;
  logic peak_clk;

  assign minus_en = ((state == MAG) && (read == 2'd0)) || (state == DINIT);
  assign peak_en  = (state == MAG) && (read == 2'd1);

  clk_gate u_minus_gate (
    .clk         (clk),
    .enable      (minus_en),
    .test_enable (scan_en),
    .gated_clk   (minus_clk)
  );

  clk_gate u_peak_gate (
    .clk         (clk),
    .enable      (peak_en),
    .test_enable (scan_en),
    .gated_clk   (peak_clk)
  );

  always_ff @(posedge minus_clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_minus <= '0;
    end else if (state == MAG) begin
      mag_minus <= {1'b0, mag};
    end else begin
      mag_minus <= {1'b0, mag_peak} + {1'b0, word[15:0]};
    end
  end

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_peak <= '0;
    end else begin
      mag_peak <= mag;
    end
  end

endmodule
