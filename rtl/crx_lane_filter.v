// Butterfly FIR of the lane with one merged counter tree per output part.
module crx_lane_filter (
  clk,
  reset,
  window_valid,
  window_live,
  window_splice,
  window,
  taps,
  symbol_valid,
  symbol_live,
  symbol_splice,
  symbol
);

`include "crx_params.vh"

  localparam integer PRODUCTS = 4 * TAPS;                 // real products per output part
  localparam integer COLUMNS = (TAPS > 4) ? 21 : 20;      // exact width of the filter sum
  localparam integer CUT = 6;                             // rows in the carry-save register

  input  wire                 clk;
  input  wire                 reset;
  input  wire                 window_valid;               // cycle 0
  input  wire                 window_live;
  input  wire                 window_splice;
  input  wire [24*TAPS-1:0]   window;
  input  wire [80*TAPS-1:0]   taps;                       // arm a from bit 20 TAPS a
  output reg                  symbol_valid;               // cycle 2
  output reg                  symbol_live;
  output reg                  symbol_splice;
  output reg  [31:0]          symbol;                     // {yy, yx}, each {Im, Re}

  // ROW LAYOUT
  // Each product adds three Booth rows of 11 bits at columns 0, 2 and 4. The
  // negation bit of a row sits under the next row, and the one of the top row
  // in a row of its own. One constant row replaces the sign extension of all
  // rows and carries the rounding half of rnd(v, 7).
  localparam integer ROWS = 4 * PRODUCTS + 1;
  localparam integer OFFSET_VALUE = 64 - PRODUCTS * (1024 + 4096 + 16384);
  localparam [COLUMNS-1:0] OFFSET = OFFSET_VALUE[COLUMNS-1:0];

  // BOOTH DIGITS OF THE WINDOW
  wire [12*TAPS-1:0] digit_one;         // sample c TAPS + i, digit j at 3 (c TAPS + i) + j
  wire [12*TAPS-1:0] digit_two;
  wire [12*TAPS-1:0] digit_negative;

  genvar sample;
  generate
    for (sample = 0; sample < 4 * TAPS; sample = sample + 1) begin : encoder
      crx_booth_encoder u_encoder (
        .sample  (window[6*sample +: 6]),
        .one     (digit_one[3*sample +: 3]),
        .two     (digit_two[3*sample +: 3]),
        .negative(digit_negative[3*sample +: 3])
      );
    end
  endgenerate

  // OUTPUT PARTS
  // Part 0 Re yx, 1 Im yx, 2 Re yy, 3 Im yy. Term 0 takes the real tap of the
  // arm on wx (xx or yx), term 1 its imaginary tap, terms 2 and 3 the same on
  // wy (xy or yy). Real parts subtract the imaginary-tap terms.
  wire [31:0] symbol_next;

  genvar part;
  genvar term;
  genvar tap;
  generate
    for (part = 0; part < 4; part = part + 1) begin : output_part
      wire [ROWS*COLUMNS-1:0] rows;
      wire [COLUMNS-1:0]      sum_row;
      wire [COLUMNS-1:0]      carry_row;
      wire [COLUMNS-8:0]      rounded;        // rnd(sum, 7)
      wire                    in_range;

      assign rows[COLUMNS*(ROWS-1) +: COLUMNS] = OFFSET;

      for (term = 0; term < 4; term = term + 1) begin : product_term
        for (tap = 0; tap < TAPS; tap = tap + 1) begin : product
          localparam integer ARM = 2 * (part / 2) + term / 2;
          localparam integer IMAGINARY_TAP = term % 2;
          localparam integer CONVERTER = 2 * (term / 2) + ((part % 2) ^ (term % 2));
          localparam integer SUBTRACT = (part % 2 == 0 && term % 2 == 1) ? 1 : 0;
          localparam integer SAMPLE = TAPS * CONVERTER + tap;
          localparam integer NUMBER = TAPS * term + tap;

          wire [9:0]  coefficient;
          wire [2:0]  negative;
          wire [10:0] row_low;
          wire [10:0] row_middle;
          wire [10:0] row_high;

          assign coefficient = taps[20 * (TAPS * ARM + tap) + 10 * IMAGINARY_TAP +: 10];
          assign negative = digit_negative[3*SAMPLE +: 3] ^ {3{SUBTRACT != 0}};

          crx_booth_selector u_selector_low (
            .tap     (coefficient),
            .one     (digit_one[3*SAMPLE]),
            .two     (digit_two[3*SAMPLE]),
            .negative(negative[0]),
            .row     (row_low)
          );

          crx_booth_selector u_selector_middle (
            .tap     (coefficient),
            .one     (digit_one[3*SAMPLE + 1]),
            .two     (digit_two[3*SAMPLE + 1]),
            .negative(negative[1]),
            .row     (row_middle)
          );

          crx_booth_selector u_selector_high (
            .tap     (coefficient),
            .one     (digit_one[3*SAMPLE + 2]),
            .two     (digit_two[3*SAMPLE + 2]),
            .negative(negative[2]),
            .row     (row_high)
          );

          assign rows[COLUMNS*NUMBER +: COLUMNS] = {{(COLUMNS-11){1'b0}}, row_low};
          assign rows[COLUMNS*(PRODUCTS + NUMBER) +: COLUMNS] = {{(COLUMNS-13){1'b0}}, row_middle, 1'b0, negative[0]};
          assign rows[COLUMNS*(2*PRODUCTS + NUMBER) +: COLUMNS] = {{(COLUMNS-15){1'b0}}, row_high, 1'b0, negative[1], 2'b00};
          assign rows[COLUMNS*(3*PRODUCTS + NUMBER) +: COLUMNS] = {{(COLUMNS-5){1'b0}}, negative[2], 4'b0000};
        end
      end

      // One tree for all products of the part, as in "Optimized MAC Unit using
      // Binary Carry Select Adder and Counter-Based Modular Wallace Tree
      // Multiplier", Section III
      crx_csa_tree #(
        .WIDTH(COLUMNS),
        .ROWS (ROWS),
        .CUT  (CUT)
      ) u_tree (
        .clk      (clk),
        .rows     (rows),
        .sum_row  (sum_row),
        .carry_row(carry_row)
      );

      crx_prefix_adder #(
        .WIDTH(COLUMNS),
        .DROP (7)
      ) u_adder (
        .a  (sum_row),
        .b  (carry_row),
        .sum(rounded)
      );

      // sat8
      assign in_range = (&rounded[COLUMNS-8:7]) | ~(|rounded[COLUMNS-8:7]);
      assign symbol_next[8*part +: 8] = in_range ? rounded[7:0] : {rounded[COLUMNS-8], {7{~rounded[COLUMNS-8]}}};
    end
  endgenerate

  // WINDOW FLAGS
  reg valid_1;
  reg live_1;
  reg splice_1;

  always @(posedge clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
      live_1 <= 1'b0;
      splice_1 <= 1'b0;
      symbol_valid <= 1'b0;
      symbol_live <= 1'b0;
      symbol_splice <= 1'b0;
    end else begin
      valid_1 <= window_valid;
      live_1 <= window_live;
      splice_1 <= window_splice;
      symbol_valid <= valid_1;
      symbol_live <= live_1;
      symbol_splice <= splice_1;
    end
  end

  // SYMBOL REGISTER
  always @(posedge clk)
    symbol <= symbol_next;

endmodule
