// ============================================================================
// refine_cordic.sv
// Sequential CORDIC phase of the peak bin
// ============================================================================

module refine_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,

  output logic        running,
  output logic [7:0]  phase
);

  logic signed [17:0] x;
  logic signed [17:0] y;
  logic        [15:0] z;
  logic        [3:0]  step;

  // --------------------------------------------------------------------------
  // Iteration
  // --------------------------------------------------------------------------

  logic signed [17:0] start_x;
  logic signed [17:0] start_y;
  logic signed [17:0] x_shift;
  logic signed [17:0] y_shift;
  logic signed [17:0] next_x;
  logic signed [17:0] next_y;
  logic        [15:0] next_z;
  logic        [15:0] angle;
  logic               rotate_down;

  assign start_x = {{2{in_re[15]}}, in_re};
  assign start_y = {{2{in_im[15]}}, in_im};

  assign x_shift     = x >>> step;
  assign y_shift     = y >>> step;
  assign rotate_down = ~y[17];

  always_comb begin
    case (step)
      4'd0:    angle = 16'd8192;
      4'd1:    angle = 16'd4836;
      4'd2:    angle = 16'd2555;
      4'd3:    angle = 16'd1297;
      4'd4:    angle = 16'd651;
      4'd5:    angle = 16'd326;
      4'd6:    angle = 16'd163;
      4'd7:    angle = 16'd81;
      4'd8:    angle = 16'd41;
      4'd9:    angle = 16'd20;
      4'd10:   angle = 16'd10;
      default: angle = 16'd5;
    endcase
  end

  always_comb begin
    if (rotate_down) begin
      next_x = x + y_shift;
      next_y = y - x_shift;
      next_z = z + angle;
    end else begin
      next_x = x - y_shift;
      next_y = y + x_shift;
      next_z = z - angle;
    end
  end

  // --------------------------------------------------------------------------
  // Vector registers
  // --------------------------------------------------------------------------

  // A vector in the left half-plane is negated on load and starts at half a
  // turn, so the twelve iterations only need to cover +-90 degrees.
  logic vector_en;
  logic vector_clk;

  assign vector_en = start || running;

  clk_gate u_vector_gate (
    .clk         (clk),
    .enable      (vector_en),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  always_ff @(posedge vector_clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
      y <= '0;
      z <= '0;
    end else if (start) begin
      if (in_re[15]) begin
        x <= -start_x;
        y <= -start_y;
        z <= 16'd32768;
      end else begin
        x <= start_x;
        y <= start_y;
        z <= 16'd0;
      end
    end else begin
      x <= next_x;
      y <= next_y;
      z <= next_z;
    end
  end

  // --------------------------------------------------------------------------
  // Step counter
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step    <= '0;
      running <= 1'b0;
    end else if (start) begin
      step    <= '0;
      running <= 1'b1;
    end else if (running) begin
      step    <= step + 4'd1;
      running <= (step != 4'd11);
    end
  end

  // Phase in 1/256 turn, rounded
  assign phase = z[15:8] + {7'd0, z[7]};

endmodule
