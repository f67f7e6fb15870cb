// One Booth partial-product row of a two's complement multiplicand.
module crx_booth_selector #(
  parameter integer WIDTH = 10
) (
  input  wire [WIDTH-1:0] tap,
  input  wire             one,
  input  wire             two,
  input  wire             negative,
  output wire [WIDTH:0]   row         // digit times tap, inverted when negative, sign bit inverted
);

  wire [WIDTH:0] single;
  wire [WIDTH:0] double;
  wire [WIDTH:0] magnitude;
  wire [WIDTH:0] conditional;

  assign single = {tap[WIDTH-1], tap};
  assign double = {tap, 1'b0};
  assign magnitude = ({(WIDTH+1){one}} & single) | ({(WIDTH+1){two}} & double);
  assign conditional = magnitude ^ {(WIDTH+1){negative}};

  // Sign extension is replaced by the inverted sign bit and a constant that
  // the user adds once for all rows.
  assign row = {~conditional[WIDTH], conditional[WIDTH-1:0]};

endmodule
