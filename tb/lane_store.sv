// ============================================================================
// lane_store.sv
// Sample store with the crossbar read and write delays
// ============================================================================

`timescale 1ns/1ps

module lane_store (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [12:0] rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_en,
  input  logic [12:0] wr_addr,
  input  logic [31:0] wr_data
);

  localparam int WORDS = 8192;

  logic [31:0] words [0:WORDS-1];

  initial begin
    for (int i = 0; i < WORDS; i++) begin
      words[i] = 32'hDEAD0000 | 32'(i);
    end
  end

  // Requests on their way to the banks
  logic        read_en_1;
  logic        read_en_2;
  logic [12:0] read_addr_1;
  logic [12:0] read_addr_2;
  logic        write_en_1;
  logic        write_en_2;
  logic [12:0] write_addr_1;
  logic [12:0] write_addr_2;
  logic [31:0] write_data_1;
  logic [31:0] write_data_2;

  // Data on its way back
  logic [31:0] bank_data;
  logic [31:0] return_data;

  initial begin
    read_en_1   = 1'b0;
    read_en_2   = 1'b0;
    write_en_1  = 1'b0;
    write_en_2  = 1'b0;
    bank_data   = 32'h0;
    return_data = 32'h0;
    rd_data     = 32'h0;
  end

  // A request presented in cycle t reaches the bank at the end of cycle t + 2,
  // and read data leaves the crossbar return register in cycle t + 5. Cycles
  // without a read return a random word, because the return register then
  // carries another lane's data.
  always @(posedge clk) begin
    read_en_1    <= rd_en;
    read_addr_1  <= rd_addr;
    read_en_2    <= read_en_1;
    read_addr_2  <= read_addr_1;
    write_en_1   <= wr_en;
    write_addr_1 <= wr_addr;
    write_data_1 <= wr_data;
    write_en_2   <= write_en_1;
    write_addr_2 <= write_addr_1;
    write_data_2 <= write_data_1;

    bank_data   <= read_en_2 ? words[read_addr_2] : $urandom;
    return_data <= bank_data;
    rd_data     <= return_data;

    if (write_en_2) begin
      words[write_addr_2] <= write_data_2;
    end
  end

  // The datapath reset clears the crossbar's request registers along with the
  // lane, so requests on their way to the banks are dropped
  task automatic flush();
    read_en_1  = 1'b0;
    read_en_2  = 1'b0;
    write_en_1 = 1'b0;
    write_en_2 = 1'b0;
  endtask

  // Backdoor for the testbench
  task automatic load(input int address, input logic [31:0] value);
    words[address] <= value;
  endtask

  function automatic logic [31:0] peek(input int address);
    return words[address];
  endfunction

endmodule
