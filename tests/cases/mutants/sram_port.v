// Sample SRAM macro of the mutant proofs, whose stored word is an input that both copies share.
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

  // The proof compares every access of the two copies, so both hold the
  // same words and the word at the address is one value for both. The
  // proof drives stored from an input in place of this placeholder.
  wire [BITS-1:0]          stored = ~wd_in;
  (* keep *)
  wire [ADDR_WIDTH+BITS:0] access = (ce_in & we_in) ? {1'b1, addr_in, wd_in} : {1'b0, addr_in, {BITS{1'b0}}};

  always @(posedge clk) begin
    if (ce_in)
      rd_out <= stored;
  end

endmodule
