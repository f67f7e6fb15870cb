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
  // arm is kept: wx for xx and yx, wy for xy and yy.
  reg                 valid_1;
  reg                 valid_2;
  reg                 valid_3;
  reg                 valid_4;
  reg                 usable_1;
  reg                 usable_2;
  reg                 usable_3;
  reg                 usable_4;
  reg [1:0]           arm_1;
  reg [1:0]           arm_2;
  reg [1:0]           arm_3;
  reg [1:0]           arm_4;
  reg [24*TAPS-1:0]   window_1;
  reg [12*TAPS-1:0]   window_2;
  reg [12*TAPS-1:0]   window_3;
  reg [12*TAPS-1:0]   window_4;

  always @(posedge clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      usable_1 <= 1'b0;
      usable_2 <= 1'b0;
      usable_3 <= 1'b0;
      usable_4 <= 1'b0;
    end else begin
      valid_1 <= window_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      usable_1 <= window_valid & ~window_splice;
      usable_2 <= usable_1;
      usable_3 <= usable_2;
      usable_4 <= usable_3;
    end
  end

  always @(posedge clk) begin
    arm_1 <= window_arm;
    arm_2 <= arm_1;
    arm_3 <= arm_2;
    arm_4 <= arm_3;
    window_1 <= window;
    window_2 <= arm_1[0] ? window_1[24*TAPS-1:12*TAPS] : window_1[12*TAPS-1:0];
    window_3 <= window_2;
    window_4 <= window_3;
  end

  // ERROR TIMES CONJUGATE WINDOW (cycle 5)
  // ex for xx and xy, ey for yx and yy
  wire [23:0]         arm_error;
  wire signed [11:0]  error_real;
  wire signed [11:0]  error_imaginary;
  wire [32*TAPS-1:0]  gradient_next;

  assign arm_error = arm_4[1] ? error[47:24] : error[23:0];
  assign error_real = arm_error[11:0];
  assign error_imaginary = arm_error[23:12];

  genvar tap;
  generate
    for (tap = 0; tap < TAPS; tap = tap + 1) begin : tap_gradient
      wire signed [5:0]  sample_real;
      wire signed [5:0]  sample_imaginary;
      /* verilator lint_off UNUSEDSIGNAL */
      wire signed [19:0] real_sum;           // gr before the shift, with 2^2 added
      wire signed [19:0] imaginary_sum;
      /* verilator lint_on UNUSEDSIGNAL */

      assign sample_real = window_4[6*tap +: 6];
      assign sample_imaginary = window_4[6*(TAPS + tap) +: 6];
      assign real_sum = error_real * sample_real + error_imaginary * sample_imaginary + 20'sd4;
      assign imaginary_sum = error_imaginary * sample_real - error_real * sample_imaginary + 20'sd4;
      assign gradient_next[32*tap +: 32] = {imaginary_sum[18:3], real_sum[18:3]} & {32{usable_4}};
    end
  endgenerate

  reg                 valid_5;
  reg [1:0]           arm_5;
  reg [32*TAPS-1:0]   gradient_5;

  always @(posedge clk) begin
    if (reset)
      valid_5 <= 1'b0;
    else
      valid_5 <= valid_4;
  end

  always @(posedge clk) begin
    arm_5 <= arm_4;
    gradient_5 <= gradient_next;
  end

  // GRADIENT OUTPUT REGISTER (cycle 6)
  always @(posedge clk) begin
    if (reset)
      grad_valid <= 1'b0;
    else
      grad_valid <= valid_5;
  end

  always @(posedge clk) begin
    grad_arm <= arm_5;
    grad_data <= gradient_5;
  end

endmodule
