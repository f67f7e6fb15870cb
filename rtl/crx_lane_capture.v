// Sample SRAM access of the lane and the replay output register.
module crx_lane_capture (
  input  wire         clk,
  input  wire         reset,
  input  wire         request_enable,       // lane input register
  input  wire         request_write,
  input  wire         request_mark,
  input  wire [8:0]   request_address,
  input  wire [47:0]  samples,              // lane input register, in the word format
  output wire [1:0]   memory_enable,        // u_smem1, u_smem0
  output wire         memory_write,
  output wire [7:0]   memory_address,
  output wire [63:0]  memory_write_data,
  // Bits 63:49 of every word are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [127:0] memory_read_data,     // u_smem1, u_smem0
  /* verilator lint_on UNUSEDSIGNAL */
  output reg          rpl_valid,
  output reg          rpl_mark,
  output reg  [47:0]  rpl_data
);

  // MACRO CONTROL
  assign memory_enable[0] = request_enable & ~request_address[8];
  assign memory_enable[1] = request_enable & request_address[8];
  assign memory_write = request_write;
  assign memory_address = request_address[7:0];
  assign memory_write_data = {15'd0, request_mark, samples};

  // READ PIPELINE
  reg read_pending;
  reg bank_pending;

  always @(posedge clk) begin
    if (reset)
      read_pending <= 1'b0;
    else
      read_pending <= request_enable & ~request_write;
  end

  always @(posedge clk)
    bank_pending <= request_address[8];

  // REPLAY OUTPUT REGISTER
  wire [48:0] read_word;

  assign read_word = bank_pending ? memory_read_data[112:64] : memory_read_data[48:0];

  always @(posedge clk) begin
    if (reset)
      rpl_valid <= 1'b0;
    else
      rpl_valid <= read_pending;
  end

  always @(posedge clk) begin
    rpl_mark <= read_word[48];
    rpl_data <= read_word[47:0];
  end

endmodule
