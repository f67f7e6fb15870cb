// Tap input register and the per-arm tap registers of the lane.
module crx_lane_taps (
  clk,
  reset,
  scan_en,
  tap_valid,
  tap_arm,
  tap_data,
  taps
);

`include "crx_params.vh"

  input  wire                 clk;
  input  wire                 reset;
  input  wire                 scan_en;
  input  wire                 tap_valid;
  input  wire [1:0]           tap_arm;
  input  wire [20*TAPS-1:0]   tap_data;
  output wire [80*TAPS-1:0]   taps;         // arm a from bit 20 TAPS a

  // Real part 1.0 at tap CENTER
  localparam [20*TAPS-1:0] IDENTITY = {{(20*TAPS-10){1'b0}}, 10'd256} << (20 * CENTER);

  // TAP INPUT REGISTER (cycle 10)
  reg                 valid_q;
  reg [1:0]           arm_q;
  reg [20*TAPS-1:0]   data_q;

  always @(posedge clk) begin
    if (reset)
      valid_q <= 1'b0;
    else
      valid_q <= tap_valid;
  end

  always @(posedge clk) begin
    arm_q <= tap_arm;
    data_q <= tap_data;
  end

  // TAP REGISTERS PER ARM (cycle 11)
  genvar arm;
  generate
    for (arm = 0; arm < 4; arm = arm + 1) begin : arm_taps
      localparam [20*TAPS-1:0] INITIAL = (arm == 0 || arm == 3) ? IDENTITY : {20*TAPS{1'b0}};

      wire              load;
      wire              gated_clk;
      reg [20*TAPS-1:0] taps_q;

      assign load = valid_q & (arm_q == arm);

      crx_clock_gate u_clock_gate (
        .clk    (clk),
        .enable (load | reset),
        .scan_en(scan_en),
        .gclk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        if (reset)
          taps_q <= INITIAL;
        else
          taps_q <= data_q;
      end

      assign taps[20*TAPS*arm +: 20*TAPS] = taps_q;
    end
  endgenerate

endmodule
