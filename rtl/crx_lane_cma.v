// Constant-modulus error of both equalized symbols.
module crx_lane_cma (
  input  wire        clk,
  input  wire [15:0] radius,            // R
  input  wire [31:0] symbol,            // cycle 2, {yy, yx}, each {Im, Re}
  output reg  [47:0] error              // cycle 4, {ey, ex}, each {Im, Re} of 12 bits
);

  // Product rows of y d: four Booth rows of 18 bits at columns 0, 2, 4 and 6.
  // The negation bit of a row sits under the next row, and the one of the top
  // row in the constant row, which replaces the sign extension of all rows
  // and carries the rounding half of rnd(v, 10).
  localparam integer COLUMNS = 26;                 // exact width of y d
  localparam integer ROWS = 5;
  localparam integer OFFSET_VALUE = 512 - (131072 + 524288 + 2097152 + 8388608);
  localparam [COLUMNS-1:0] OFFSET = OFFSET_VALUE[COLUMNS-1:0];

  wire signed [16:0] radius_signed;

  assign radius_signed = {1'b0, radius};

  wire [33:0] distance_next;
  wire [47:0] digits_next;
  wire [47:0] error_next;
  reg  [33:0] distance_q;     // d = R - (Re y)^2 - (Im y)^2 per polarization
  reg  [47:0] digits_q;       // Booth digits one, two, negative of each part of y

  genvar polarization;
  genvar part;
  generate
    for (polarization = 0; polarization < 2; polarization = polarization + 1) begin : symbol_error
      wire signed [7:0] real_part;
      wire signed [7:0] imaginary_part;

      // SQUARES (cycle 3)
      assign real_part = symbol[16*polarization +: 8];
      assign imaginary_part = symbol[16*polarization + 8 +: 8];
      assign distance_next[17*polarization +: 17] = radius_signed - real_part * real_part - imaginary_part * imaginary_part;

      for (part = 0; part < 2; part = part + 1) begin : error_part
        localparam integer SYMBOL_PART = 2 * polarization + part;

        wire [3:0]              one;
        wire [3:0]              two;
        wire [3:0]              negative;
        wire [16:0]             distance;
        wire [17:0]             row_0;
        wire [17:0]             row_1;
        wire [17:0]             row_2;
        wire [17:0]             row_3;
        wire [ROWS*COLUMNS-1:0] rows;
        wire [COLUMNS-1:0]      sum_row;
        wire [COLUMNS-1:0]      carry_row;
        wire [15:0]             scaled;      // rnd(y d, 10)
        wire                    in_range;

        // Booth digits of y, registered with the squares
        crx_booth_encoder #(
          .WIDTH(8)
        ) u_encoder (
          .sample  (symbol[8*SYMBOL_PART +: 8]),
          .one     (digits_next[12*SYMBOL_PART +: 4]),
          .two     (digits_next[12*SYMBOL_PART + 4 +: 4]),
          .negative(digits_next[12*SYMBOL_PART + 8 +: 4])
        );

        // ERROR (cycle 4)
        assign one = digits_q[12*SYMBOL_PART +: 4];
        assign two = digits_q[12*SYMBOL_PART + 4 +: 4];
        assign negative = digits_q[12*SYMBOL_PART + 8 +: 4];
        assign distance = distance_q[17*polarization +: 17];

        crx_booth_selector #(
          .WIDTH(17)
        ) u_selector_0 (
          .tap     (distance),
          .one     (one[0]),
          .two     (two[0]),
          .negative(negative[0]),
          .row     (row_0)
        );

        crx_booth_selector #(
          .WIDTH(17)
        ) u_selector_1 (
          .tap     (distance),
          .one     (one[1]),
          .two     (two[1]),
          .negative(negative[1]),
          .row     (row_1)
        );

        crx_booth_selector #(
          .WIDTH(17)
        ) u_selector_2 (
          .tap     (distance),
          .one     (one[2]),
          .two     (two[2]),
          .negative(negative[2]),
          .row     (row_2)
        );

        crx_booth_selector #(
          .WIDTH(17)
        ) u_selector_3 (
          .tap     (distance),
          .one     (one[3]),
          .two     (two[3]),
          .negative(negative[3]),
          .row     (row_3)
        );

        assign rows[0 +: COLUMNS] = {{(COLUMNS-18){1'b0}}, row_0};
        assign rows[COLUMNS +: COLUMNS] = {{(COLUMNS-20){1'b0}}, row_1, 1'b0, negative[0]};
        assign rows[2*COLUMNS +: COLUMNS] = {{(COLUMNS-22){1'b0}}, row_2, 1'b0, negative[1], 2'b00};
        assign rows[3*COLUMNS +: COLUMNS] = {{(COLUMNS-24){1'b0}}, row_3, 1'b0, negative[2], 4'b0000};
        assign rows[4*COLUMNS +: COLUMNS] = OFFSET | {{(COLUMNS-7){1'b0}}, negative[3], 6'b000000};

        crx_csa_tree #(
          .WIDTH(COLUMNS),
          .ROWS (ROWS),
          .CUT  (0)
        ) u_tree (
          .clk      (clk),
          .rows     (rows),
          .sum_row  (sum_row),
          .carry_row(carry_row)
        );

        crx_prefix_adder #(
          .WIDTH(COLUMNS),
          .DROP (10)
        ) u_adder (
          .a  (sum_row),
          .b  (carry_row),
          .sum(scaled)
        );

        // sat12
        assign in_range = (&scaled[15:11]) | ~(|scaled[15:11]);
        assign error_next[24*polarization + 12*part +: 12] = in_range ? scaled[11:0] : {scaled[15], {11{~scaled[15]}}};
      end
    end
  endgenerate

  always @(posedge clk) begin
    distance_q <= distance_next;
    digits_q <= digits_next;
    error <= error_next;
  end

endmodule
