// ============================================================================
// chip_result_rx.sv
// Result bus receiver with frame checks
// ============================================================================

`timescale 1ns/1ps

module chip_result_rx (
  input  logic         res_clk,
  input  logic [7:0]   res_data,
  output logic         res_ready,
  output int           record_count,
  output logic [127:0] record_data,
  output int           readback_count,
  output logic [6:0]   readback_address,
  output logic [15:0]  readback_data
);

  localparam logic [7:0] IDLE_BYTE      = 8'h00;
  localparam logic [7:0] RECORD_START   = 8'hA5;
  localparam logic [7:0] READBACK_START = 8'h5A;

  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;

  int          ready_mode = READY_HIGH;
  bit          enabled    = 1'b0;
  int          errors     = 0;

  // Frame state
  bit          in_frame         = 1'b0;
  bit          frame_record     = 1'b0;
  int          frame_length     = 0;
  int          frame_position   = 0;
  logic [7:0]  frame_bytes [0:16];
  logic [7:0]  frame_check      = 8'h00;
  bit          ready_before     = 1'b0;
  realtime     frame_start_time = 0.0;
  int          frames_started   = 0;

  initial begin
    res_ready        = 1'b0;
    record_count     = 0;
    record_data      = '0;
    readback_count   = 0;
    readback_address = '0;
    readback_data    = '0;
    for (int i = 0; i < 17; i++) begin
      frame_bytes[i] = 8'h00;
    end
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t result bus: %s", $realtime, message);
  endtask

  // Drop a frame cut by a chip reset
  task automatic abort();
    in_frame = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Byte capture on the rising edge
  // ---------------------------------------------------------------------------

  always @(posedge res_clk) begin
    logic [7:0] value;
    logic       ready_now;
    value     = res_data;
    ready_now = res_ready;

    if (enabled) begin
      if (!in_frame) begin
        if (value == RECORD_START || value == READBACK_START) begin
          if (!ready_before) begin
            fail($sformatf("start byte %02h without res_ready at the previous edge", value));
          end
          in_frame         = 1'b1;
          frame_record     = (value == RECORD_START);
          frame_length     = frame_record ? 16 : 3;
          frame_position   = 0;
          frame_check      = 8'h00;
          frame_start_time = $realtime;
          frames_started++;
        end else if (value !== IDLE_BYTE) begin
          fail($sformatf("byte %02h between frames", value));
        end
      end else if (frame_position < frame_length) begin
        frame_bytes[frame_position] = value;
        frame_check = frame_check ^ value;
        frame_position++;
      end else begin
        in_frame = 1'b0;
        if (value !== frame_check) begin
          fail($sformatf("check byte %02h, expected %02h", value, frame_check));
        end else if (frame_record) begin
          for (int i = 0; i < 16; i++) begin
            record_data[127 - 8 * i -: 8] = frame_bytes[i];
          end
          record_count++;
        end else begin
          if (frame_bytes[0][7]) begin
            fail($sformatf("readback address %02h out of range", frame_bytes[0]));
          end
          readback_address = frame_bytes[0][6:0];
          readback_data    = {frame_bytes[1], frame_bytes[2]};
          readback_count++;
        end
      end
    end

    ready_before = ready_now;
    drive_ready();
  end

  // ---------------------------------------------------------------------------
  // Ready, changed within the input window after each rising edge
  // ---------------------------------------------------------------------------

  task automatic drive_ready();
    logic next;
    real  delay;
    case (ready_mode)
      READY_HIGH:   next = 1'b1;
      READY_LOW:    next = 1'b0;
      default:      next = ($urandom_range(0, 3) != 0);
    endcase
    delay = 1.0 + 16.0 * real'($urandom_range(0, 1000)) / 1000.0;
    fork
      begin
        #(delay);
        res_ready = next;
      end
    join_none
  endtask

endmodule
