// ============================================================================
// chip_pps.sv
// GPS pulse-per-second driver
// ============================================================================

`timescale 1ns/1ps

module chip_pps (
  output logic pps
);

  int pulses = 0;

  initial begin
    pps = 1'b0;
  end

  task automatic pulse(input real width_ns);
    pps = 1'b1;
    pulses++;
    #(width_ns);
    pps = 1'b0;
  endtask

  // Rising edge after a delay, without blocking the caller
  task automatic pulse_after(input real delay_ns, input real width_ns);
    fork
      begin
        #(delay_ns);
        pulse(width_ns);
      end
    join_none
  endtask

endmodule
