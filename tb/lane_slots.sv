// ============================================================================
// lane_slots.sv
// Crossbar slot counter seen from one lane
// ============================================================================

`timescale 1ns/1ps

module lane_slots (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  lane,
  input  logic [6:0]  phase,
  output logic        slot_service,
  output logic [2:0]  slot_rd_bank,
  output logic [2:0]  slot_wr_bank,
  output logic        now_service,
  output logic [2:0]  now_rd_bank,
  output logic [2:0]  now_wr_bank,
  output longint      now_index
);

  localparam int FRAME   = 12;
  localparam int SERVICE = 11;

  // Slot of the request presented in this cycle
  logic [3:0] cycle_now;
  logic [2:0] count_now;

  logic [3:0] cycle_next;
  logic [2:0] count_next;

  always_comb begin
    cycle_next = (cycle_now == 4'(SERVICE)) ? 4'd0 : cycle_now + 4'd1;
    count_next = (cycle_now == 4'(SERVICE)) ? count_now : count_now + 3'd1;
  end

  // The phase input sets where the free-running counter stands at reset,
  // so that runs start the lane at different points of the 96-cycle pattern.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_now <= 4'(phase % FRAME);
      count_now <= 3'(phase / FRAME);
      now_index <= 0;
    end else begin
      cycle_now <= cycle_next;
      count_now <= count_next;
      if (cycle_now != 4'(SERVICE)) begin
        now_index <= now_index + 1;
      end
    end
  end

  // Current slot
  assign now_service = (cycle_now == 4'(SERVICE));
  assign now_rd_bank = count_now + {lane, 1'b0};
  assign now_wr_bank = count_now + {lane, 1'b0} + 3'd1;

  // Slot of the request presented in the next cycle
  assign slot_service = (cycle_next == 4'(SERVICE));
  assign slot_rd_bank = count_next + {lane, 1'b0};
  assign slot_wr_bank = count_next + {lane, 1'b0} + 3'd1;

endmodule
