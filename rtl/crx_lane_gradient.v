// Window delay line and the gradient of one arm per cycle.
module crx_lane_gradient (
  clk,
  reset,
  window_valid,
  window_splice,
  window_arm,
  window,
  error,
  grad_valid,
  grad_arm,
  grad_data
);

`include "crx_params.vh"

  input  wire                 clk;
  input  wire                 reset;
  input  wire                 window_valid;     // cycle 0
  input  wire                 window_splice;
  input  wire [1:0]           window_arm;
  input  wire [24*TAPS-1:0]   window;
  input  wire [47:0]          error;            // cycle 4, {ey, ex}
  output reg                  grad_valid;       // cycle 6
  output reg  [1:0]           grad_arm;
  output reg  [32*TAPS-1:0]   grad_data;

  // WINDOW DELAY LINE
  // Stage 1 holds the whole window. From stage 2 on only the window of the
  // arm is kept: wx for xx and yx, wy for xy and yy. Stage 4 holds it as
  // Booth digits whose one and two selects also pick the error of the arm,
  // ex for xx and xy, ey for yx and yy, and are all low when the window is
  // not usable. A zero row set gives a zero gradient.
  reg                 valid_1;
  reg                 valid_2;
  reg                 valid_3;
  reg                 valid_4;
  reg                 usable_1;
  reg                 usable_2;
  reg                 usable_3;
  reg [1:0]           arm_1;
  reg [1:0]           arm_2;
  reg [1:0]           arm_3;
  reg [1:0]           arm_4;
  reg [24*TAPS-1:0]   window_1;
  reg [12*TAPS-1:0]   window_2;
  reg [12*TAPS-1:0]   window_3;
  reg [30*TAPS-1:0]   digits_4;         // sample s, digit j: 15 s + 5 j + {negative, two ey, two ex, one ey, one ex}

  always @(posedge clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      usable_1 <= 1'b0;
      usable_2 <= 1'b0;
      usable_3 <= 1'b0;
    end else begin
      valid_1 <= window_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      usable_1 <= window_valid & ~window_splice;
      usable_2 <= usable_1;
      usable_3 <= usable_2;
    end
  end

  // STAGE 4 DIGITS
  // Sample s of the arm window is Re w[s] below TAPS and Im w[s - TAPS] above.
  wire [30*TAPS-1:0] digits_next;
  wire               select_ex;
  wire               select_ey;

  // The reset term clears the selects with the flags of a killed window.
  assign select_ex = usable_3 & ~arm_3[1] & ~reset;
  assign select_ey = usable_3 & arm_3[1] & ~reset;

  genvar sample;
  genvar digit;
  generate
    for (sample = 0; sample < 2 * TAPS; sample = sample + 1) begin : sample_digits
      wire [2:0] one;
      wire [2:0] two;
      wire [2:0] negative;

      crx_booth_encoder u_encoder (
        .sample  (window_3[6*sample +: 6]),
        .one     (one),
        .two     (two),
        .negative(negative)
      );

      for (digit = 0; digit < 3; digit = digit + 1) begin : sample_digit
        assign digits_next[15*sample + 5*digit +: 5] = {negative[digit], two[digit] & select_ey, two[digit] & select_ex, one[digit] & select_ey, one[digit] & select_ex};
      end
    end
  endgenerate

  always @(posedge clk) begin
    arm_1 <= window_arm;
    arm_2 <= arm_1;
    arm_3 <= arm_2;
    arm_4 <= arm_3;
    window_1 <= window;
    window_2 <= arm_1[0] ? window_1[24*TAPS-1:12*TAPS] : window_1[12*TAPS-1:0];
    window_3 <= window_2;
    digits_4 <= digits_next;
  end

  // ERROR TIMES CONJUGATE WINDOW (cycle 5)
  wire [11:0] ex_real;
  wire [11:0] ex_imaginary;
  wire [11:0] ey_real;
  wire [11:0] ey_imaginary;

  assign ex_real = error[11:0];
  assign ex_imaginary = error[23:12];
  assign ey_real = error[35:24];
  assign ey_imaginary = error[47:36];

  // The cycle 5 register holds each gradient part in carry-save form and the
  // adder that resolves it sits before the output register, so the error to
  // gradient stage keeps its slack.
  localparam integer COLUMNS = 19;                // exact width of e w + e w
  localparam integer ROWS = 9;
  localparam integer OFFSET_VALUE = 4 - 2 * (4096 + 16384 + 65536);
  localparam [COLUMNS-1:0] OFFSET = OFFSET_VALUE[COLUMNS-1:0];

  reg                 valid_5;
  reg [1:0]           arm_5;
  wire [32*TAPS-1:0]  gradient_6;

  genvar tap;
  genvar part;
  genvar term;
  generate
    for (tap = 0; tap < TAPS; tap = tap + 1) begin : tap_gradient
      // Part 0 gr = Re e Re w + Im e Im w, part 1 gi = Im e Re w - Re e Im w
      for (part = 0; part < 2; part = part + 1) begin : gradient_part
        wire [ROWS*COLUMNS-1:0] rows;
        wire [COLUMNS-1:0]      sum_row;
        wire [COLUMNS-1:0]      carry_row;

        assign rows[COLUMNS*(ROWS-1) +: COLUMNS] = OFFSET;

        for (term = 0; term < 2; term = term + 1) begin : product
          localparam integer IMAGINARY_ERROR = (part + term) % 2;
          localparam integer SUBTRACT = (part == 1 && term == 1) ? 1 : 0;

          localparam integer SAMPLE = TAPS * term + tap;        // Re w for term 0, Im w for term 1

          wire [14:0] digits;
          wire [11:0] first;
          wire [11:0] second;
          wire [2:0]  sign;
          wire [12:0] row_low;
          wire [12:0] row_middle;
          wire [12:0] row_high;

          assign digits = digits_4[15*SAMPLE +: 15];
          assign first = (IMAGINARY_ERROR != 0) ? ex_imaginary : ex_real;
          assign second = (IMAGINARY_ERROR != 0) ? ey_imaginary : ey_real;
          assign sign = {digits[14], digits[9], digits[4]} ^ {3{SUBTRACT != 0}};

          crx_booth_pair_selector #(
            .WIDTH(12)
          ) u_selector_low (
            .first     (first),
            .second    (second),
            .one_first (digits[0]),
            .one_second(digits[1]),
            .two_first (digits[2]),
            .two_second(digits[3]),
            .negative  (sign[0]),
            .row       (row_low)
          );

          crx_booth_pair_selector #(
            .WIDTH(12)
          ) u_selector_middle (
            .first     (first),
            .second    (second),
            .one_first (digits[5]),
            .one_second(digits[6]),
            .two_first (digits[7]),
            .two_second(digits[8]),
            .negative  (sign[1]),
            .row       (row_middle)
          );

          crx_booth_pair_selector #(
            .WIDTH(12)
          ) u_selector_high (
            .first     (first),
            .second    (second),
            .one_first (digits[10]),
            .one_second(digits[11]),
            .two_first (digits[12]),
            .two_second(digits[13]),
            .negative  (sign[2]),
            .row       (row_high)
          );

          assign rows[COLUMNS*term +: COLUMNS] = {{(COLUMNS-13){1'b0}}, row_low};
          assign rows[COLUMNS*(2 + term) +: COLUMNS] = {{(COLUMNS-15){1'b0}}, row_middle, 1'b0, sign[0]};
          assign rows[COLUMNS*(4 + term) +: COLUMNS] = {{(COLUMNS-17){1'b0}}, row_high, 1'b0, sign[1], 2'b00};
          assign rows[COLUMNS*(6 + term) +: COLUMNS] = {{(COLUMNS-5){1'b0}}, sign[2], 4'b0000};
        end

        crx_csa_tree #(
          .WIDTH(COLUMNS),
          .ROWS (ROWS),
          .CUT  (2)
        ) u_tree (
          .clk      (clk),
          .rows     (rows),
          .sum_row  (sum_row),
          .carry_row(carry_row)
        );

        // rnd(v, 3) on the resolved sum (cycle 6)
        crx_prefix_adder #(
          .WIDTH(COLUMNS),
          .DROP (3)
        ) u_adder (
          .a  (sum_row),
          .b  (carry_row),
          .sum(gradient_6[32*tap + 16*part +: 16])
        );
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (reset)
      valid_5 <= 1'b0;
    else
      valid_5 <= valid_4;
  end

  always @(posedge clk)
    arm_5 <= arm_4;

  // GRADIENT OUTPUT REGISTER (cycle 6)
  always @(posedge clk) begin
    if (reset)
      grad_valid <= 1'b0;
    else
      grad_valid <= valid_5;
  end

  always @(posedge clk) begin
    grad_arm <= arm_5;
    grad_data <= gradient_6;
  end

endmodule
