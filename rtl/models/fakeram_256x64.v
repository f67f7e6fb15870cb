// Simulation model of the fakeram_256x64 macro that stores written words.
module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS = 64;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output reg  [BITS-1:0]       rd_out;
  input  wire [ADDR_WIDTH-1:0] addr_in;
  input  wire                  we_in;
  input  wire [BITS-1:0]       wd_in;
  input  wire                  clk;
  input  wire                  ce_in;

  reg [BITS-1:0] memory [0:WORD_DEPTH-1];

  // A write returns the old word, as a read does. The read data holds while
  // the macro is not enabled.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
  end

endmodule
