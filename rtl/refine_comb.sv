// ============================================================================
// refine_comb.sv
// Up/down combination and record push of one capture
// ============================================================================

module refine_comb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        head_valid,
  input  logic [4:0]  head_slot,

  output logic        rd_req,
  output logic [8:0]  rd_addr,
  input  logic        rd_grant,
  input  logic [47:0] est_rdata,

  input  logic        rec_space,
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [31:0] rec_data,
  output logic        rec_last,

  output logic        close_valid,
  output logic [4:0]  close_tag
);

  typedef enum logic [3:0] {
    IDLE,
    READ,
    WAITD,
    ACC,
    UP,
    DOWN,
    FREQ,
    TIME,
    SEND,
    CLOSE
  } state_t;

  state_t      state;
  logic [3:0]  entry;
  logic        incomplete;
  logic [1:0]  word_index;
  logic [2:0]  read_pipe;
  logic [47:0] data;

  // --------------------------------------------------------------------------
  // Entry reads
  // --------------------------------------------------------------------------

  // The port registers and the SRAM output add three cycles from grant to
  // data. The first read takes the capture and its flag from the queue slot,
  // and close_tag then addresses that capture's entries.
  assign rd_req  = (state == READ);
  assign rd_addr = {close_tag, entry};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[1:0], rd_req && rd_grant};
    end
  end

  logic data_clk;

  clk_gate u_data_gate (
    .clk         (clk),
    .enable      (read_pipe[1]),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      data <= '0;
    end else begin
      data <= est_rdata;
    end
  end

  logic        data_valid;
  logic [19:0] data_position;

  assign data_valid    = (state == WAITD) && read_pipe[2];
  assign data_position = data[47:28];

  // --------------------------------------------------------------------------
  // Header fields
  // --------------------------------------------------------------------------

  logic [3:0] channel;
  logic [3:0] sf;
  logic [7:0] coarse;
  logic       header_en;
  logic       header_clk;

  assign header_en = data_valid && (entry == 4'd8);

  clk_gate u_header_gate (
    .clk         (clk),
    .enable      (header_en),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      channel <= '0;
      sf      <= '0;
      coarse  <= '0;
    end else begin
      channel <= data[47:44];
      sf      <= data[43:40];
      coarse  <= data[7:0];
    end
  end

  // --------------------------------------------------------------------------
  // Symbol 2 fields
  // --------------------------------------------------------------------------

  logic [7:0] quality;
  logic [7:0] phase;
  logic [3:0] exp;
  logic       symbol_en;
  logic       symbol_clk;

  assign symbol_en = data_valid && (entry == 4'd2);

  clk_gate u_symbol_gate (
    .clk         (clk),
    .enable      (symbol_en),
    .test_enable (scan_en),
    .gated_clk   (symbol_clk)
  );

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      quality <= '0;
      phase   <= '0;
      exp     <= '0;
    end else begin
      quality <= data[27:20];
      phase   <= data[11:4];
      exp     <= data[3:0];
    end
  end

  // --------------------------------------------------------------------------
  // Adder
  // --------------------------------------------------------------------------

  // Only the low SF + 8 bits of positions matter, so operands are extended
  // as signed even where they hold positions.
  logic [19:0] base;
  logic [21:0] acc;
  logic [19:0] tmp;
  logic [21:0] operand_a;
  logic [21:0] operand_b;
  logic        subtract;
  logic [21:0] sum;
  logic [21:0] wrapped;
  logic [21:0] modded;
  logic        wrap_sign;

  always_comb begin
    operand_a = {{2{tmp[19]}}, tmp};
    operand_b = {{2{base[19]}}, base};
    subtract  = 1'b1;
    case (state)
      WAITD: begin
        operand_a = {2'b00, data_position};
      end
      ACC: begin
        operand_a = acc;
        operand_b = {{2{tmp[19]}}, tmp};
        subtract  = 1'b0;
      end
      UP: begin
        operand_a = {{2{base[19]}}, base};
        operand_b = {{2{acc[21]}}, acc[21:2]};
        subtract  = 1'b0;
      end
      DOWN: begin
        operand_a = {{2{base[19]}}, base};
        operand_b = {{3{tmp[19]}}, tmp[19:1]};
        subtract  = 1'b0;
      end
      FREQ: begin
        operand_a = acc;
        operand_b = {{2{tmp[19]}}, tmp};
        subtract  = 1'b0;
      end
      default: begin
      end
    endcase
  end

  assign sum = operand_a + (operand_b ^ {22{subtract}}) + {21'd0, subtract};

  // Wrap into [-128N, 128N) and reduce modulo 256N
  always_comb begin
    case (sf)
      4'd7:    wrap_sign = sum[14];
      4'd8:    wrap_sign = sum[15];
      4'd9:    wrap_sign = sum[16];
      4'd10:   wrap_sign = sum[17];
      4'd11:   wrap_sign = sum[18];
      default: wrap_sign = sum[19];
    endcase
  end

  always_comb begin
    for (int i = 0; i < 22; i++) begin
      if (i < int'(sf) + 8) begin
        wrapped[i] = sum[i];
        modded[i]  = sum[i];
      end else begin
        wrapped[i] = wrap_sign;
        modded[i]  = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Work registers
  // --------------------------------------------------------------------------

  logic base_en;
  logic acc_en;
  logic tmp_en;
  logic base_clk;
  logic acc_clk;
  logic tmp_clk;

  assign base_en = (data_valid && ((entry == 4'd2) || (entry == 4'd6))) || (state == FREQ);
  assign acc_en  = (data_valid && (entry == 4'd3)) || (state == ACC) || (state == UP);
  assign tmp_en  = (data_valid && ((entry == 4'd4) || (entry == 4'd5) || (entry == 4'd7)))
                || (state == DOWN)
                || (state == TIME);

  clk_gate u_base_gate (
    .clk         (clk),
    .enable      (base_en),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  clk_gate u_acc_gate (
    .clk         (clk),
    .enable      (acc_en),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  clk_gate u_tmp_gate (
    .clk         (clk),
    .enable      (tmp_en),
    .test_enable (scan_en),
    .gated_clk   (tmp_clk)
  );

  // base holds P2, then P6, then f
  always_ff @(posedge base_clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= '0;
    end else if (state == FREQ) begin
      base <= wrapped[20:1];
    end else begin
      base <= data_position;
    end
  end

  // acc holds the up-chirp sum, then U
  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= '0;
    end else if (state == ACC) begin
      acc <= sum;
    end else if (state == UP) begin
      acc <= modded;
    end else begin
      acc <= wrapped;
    end
  end

  // tmp holds one difference, then D, then t
  always_ff @(posedge tmp_clk or negedge rst_n) begin
    if (!rst_n) begin
      tmp <= '0;
    end else if (state == WAITD) begin
      tmp <= wrapped[19:0];
    end else begin
      tmp <= modded[19:0];
    end
  end

  // --------------------------------------------------------------------------
  // Record words
  // --------------------------------------------------------------------------

  always_comb begin
    case (word_index)
      2'd0: begin
        if (incomplete) begin
          rec_data = {channel, sf, data[39:32], 16'd0};
        end else begin
          rec_data = {channel, sf, data[39:32], coarse, phase};
        end
      end
      2'd1: begin
        rec_data = data[31:0];
      end
      2'd2: begin
        if (incomplete) begin
          rec_data = 32'h0000_0080;
        end else begin
          rec_data = {4'd0, tmp, 4'd0, exp};
        end
      end
      default: begin
        if (incomplete) begin
          rec_data = 32'd0;
        end else begin
          rec_data = {{4{base[19]}}, base, quality};
        end
      end
    endcase
  end

  assign rec_last = (word_index == 2'd3);

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      entry       <= '0;
      incomplete  <= 1'b0;
      close_tag   <= '0;
      close_valid <= 1'b0;
      word_index  <= '0;
      rec_valid   <= 1'b0;
    end else begin
      close_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (head_valid && rec_space) begin
            close_tag <= head_slot;
            entry     <= 4'd15;
            state     <= READ;
          end
        end
        READ: begin
          if (rd_grant) begin
            state <= WAITD;
          end
        end
        WAITD: begin
          if (read_pipe[2]) begin
            state <= READ;
            case (entry)
              4'd15: begin
                close_tag  <= data[4:0];
                incomplete <= data[5];
                entry      <= 4'd8;
              end
              4'd8: begin
                entry <= incomplete ? 4'd9 : 4'd2;
              end
              4'd4, 4'd5: begin
                state <= ACC;
              end
              4'd7: begin
                state <= DOWN;
              end
              4'd9: begin
                word_index <= '0;
                rec_valid  <= 1'b1;
                state      <= SEND;
              end
              default: begin
                entry <= entry + 4'd1;
              end
            endcase
          end
        end
        ACC: begin
          if (entry == 4'd4) begin
            entry <= 4'd5;
            state <= READ;
          end else begin
            state <= UP;
          end
        end
        UP: begin
          entry <= 4'd6;
          state <= READ;
        end
        DOWN: begin
          state <= FREQ;
        end
        FREQ: begin
          state <= TIME;
        end
        TIME: begin
          entry <= 4'd9;
          state <= READ;
        end
        SEND: begin
          if (rec_ready) begin
            word_index <= word_index + 2'd1;
            if (word_index == 2'd3) begin
              rec_valid   <= 1'b0;
              close_valid <= 1'b1;
              state       <= CLOSE;
            end
          end
        end
        CLOSE: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
