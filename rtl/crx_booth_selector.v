// One Booth partial-product row of a 10-bit tap.
module crx_booth_selector (
  input  wire [9:0]  tap,
  input  wire        one,
  input  wire        two,
  input  wire        negative,
  output wire [10:0] row        // digit times tap, inverted when negative, sign bit inverted
);

  wire [10:0] single;
  wire [10:0] double;
  wire [10:0] magnitude;
  wire [10:0] conditional;

  assign single = {tap[9], tap};
  assign double = {tap, 1'b0};
  assign magnitude = ({11{one}} & single) | ({11{two}} & double);
  assign conditional = magnitude ^ {11{negative}};

  // Sign extension is replaced by the inverted sign bit and a constant that
  // the filter adds once for all rows.
  assign row = {~conditional[10], conditional[9:0]};

endmodule
