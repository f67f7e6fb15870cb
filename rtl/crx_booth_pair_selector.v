// One Booth partial-product row that takes its multiplicand from one of two inputs.
module crx_booth_pair_selector #(
  parameter integer WIDTH = 12
) (
  input  wire [WIDTH-1:0] first,
  input  wire [WIDTH-1:0] second,
  input  wire             one_first,     // digit is +-1 and selects first
  input  wire             two_first,     // digit is +-2 and selects first
  input  wire             one_second,
  input  wire             two_second,
  input  wire             negative,
  output wire [WIDTH:0]   row           // digit times the input, inverted when negative, sign bit inverted
);

  wire [WIDTH:0] magnitude;
  wire [WIDTH:0] conditional;

  assign magnitude = ({(WIDTH+1){one_first}} & {first[WIDTH-1], first})
                   | ({(WIDTH+1){two_first}} & {first, 1'b0})
                   | ({(WIDTH+1){one_second}} & {second[WIDTH-1], second})
                   | ({(WIDTH+1){two_second}} & {second, 1'b0});
  assign conditional = magnitude ^ {(WIDTH+1){negative}};

  // Sign extension is replaced by the inverted sign bit and a constant that
  // the user adds once for all rows.
  assign row = {~conditional[WIDTH], conditional[WIDTH-1:0]};

endmodule
