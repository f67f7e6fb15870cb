// Rotator products of one symbol, reduced to carry-save pairs.
module crx_rotator (
  input  wire [7:0]  in_real,
  input  wire [7:0]  in_imaginary,
  input  wire [9:0]  cosine,
  input  wire [9:0]  sine,
  output wire [17:0] real_sum,
  output wire [17:1] real_carry,
  output wire [17:0] imaginary_sum,
  output wire [17:1] imaginary_carry
);

  // Each product uses radix-4 Booth digits of the 8-bit symbol part, giving
  // four rows of 11 bits. The row MSBs are inverted so that no row needs sign
  // extension, and OFFSET restores the signs and adds the rounding offset of 256.
  localparam [17:0] ROW_BIAS = 18'h00400 + 18'h01000 + 18'h04000 + 18'h10000;
  localparam [17:0] OFFSET = 18'd256 - ROW_BIAS - ROW_BIAS;

  function [34:0] compress;             // carry bits 17:1 in bits 34:18, sum in bits 17:0
    input [17:0] first;
    input [17:0] second;
    input [17:0] third;
    begin
      compress[17:0] = first ^ second ^ third;
      compress[34:18] = (first[16:0] & second[16:0]) | (first[16:0] & third[16:0]) | (second[16:0] & third[16:0]);
    end
  endfunction

  genvar product;
  genvar row;
  genvar part;

  // PARTIAL PRODUCTS

  // product order: real cos, imaginary sin, imaginary cos, negated real sin
  wire [31:0] multipliers = {in_real, in_imaginary, in_imaginary, in_real};
  wire [39:0] multiplicands = {sine, cosine, sine, cosine};
  wire [3:0]  subtract = 4'b1000;
  wire [287:0] rows;                    // product p, row j at bits 18(4p+j)
  wire [71:0]  negate;                  // product p at bits 18p

  generate
    for (product = 0; product < 4; product = product + 1) begin : g_product
      wire [8:0]  digits = {multipliers[8*product +: 8], 1'b0};
      wire [10:0] single = {multiplicands[10*product+9], multiplicands[10*product +: 10]};
      wire [10:0] double = {multiplicands[10*product +: 10], 1'b0};

      for (row = 0; row < 4; row = row + 1) begin : g_row
        wire [2:0]  bits = digits[2*row +: 3];
        wire        one = bits[1] ^ bits[0];
        wire        two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
        wire        minus = bits[2] ^ subtract[product];
        wire [10:0] magnitude = ({11{one}} & single) | ({11{two}} & double);
        wire [10:0] signed_row = magnitude ^ {11{minus}};
        wire [17:0] placed = {7'd0, ~signed_row[10], signed_row[9:0]} << (2 * row);

        assign rows[18*(4*product+row) +: 18] = placed;
        assign negate[18*product+2*row] = minus;
        assign negate[18*product+2*row+1] = 1'b0;
      end

      assign negate[18*product+8 +: 10] = 10'd0;
    end
  endgenerate

  // COMPRESSOR TREES

  generate
    for (part = 0; part < 2; part = part + 1) begin : g_tree
      wire [143:0] operands = rows[144*part +: 144];
      wire [17:0] first_negate = negate[36*part +: 18] | OFFSET;
      wire [17:0] second_negate = negate[36*part+18 +: 18];

      wire [34:0] level1a = compress(operands[0 +: 18], operands[18 +: 18], operands[36 +: 18]);
      wire [34:0] level1b = compress(operands[54 +: 18], operands[72 +: 18], operands[90 +: 18]);
      wire [34:0] level1c = compress(operands[108 +: 18], operands[126 +: 18], first_negate);
      wire [34:0] level2a = compress(level1a[17:0], {level1a[34:18], 1'b0}, level1b[17:0]);
      wire [34:0] level2b = compress({level1b[34:18], 1'b0}, level1c[17:0], {level1c[34:18], 1'b0});
      wire [34:0] level3 = compress(level2a[17:0], {level2a[34:18], 1'b0}, level2b[17:0]);
      wire [34:0] level4 = compress(level3[17:0], {level3[34:18], 1'b0}, {level2b[34:18], 1'b0});
      wire [34:0] level5 = compress(level4[17:0], {level4[34:18], 1'b0}, second_negate);

      if (part == 0) begin : g_real
        assign real_sum = level5[17:0];
        assign real_carry = level5[34:18];
      end else begin : g_imaginary
        assign imaginary_sum = level5[17:0];
        assign imaginary_carry = level5[34:18];
      end
    end
  endgenerate

endmodule
