// Constant-modulus error of both equalized symbols.
module crx_lane_cma (
  input  wire        clk,
  input  wire [15:0] radius,            // R
  input  wire [31:0] symbol,            // cycle 2, {yy, yx}, each {Im, Re}
  input  wire [31:0] symbol_delayed,    // cycle 3, the same symbols one cycle later
  output reg  [47:0] error              // cycle 4, {ey, ex}, each {Im, Re} of 12 bits
);

  wire signed [16:0] radius_signed;

  assign radius_signed = {1'b0, radius};

  wire [33:0] distance_next;
  wire [47:0] error_next;
  reg  [33:0] distance_q;     // d = R - (Re y)^2 - (Im y)^2 per polarization

  genvar polarization;
  genvar part;
  generate
    for (polarization = 0; polarization < 2; polarization = polarization + 1) begin : symbol_error
      wire signed [7:0]  real_part;
      wire signed [7:0]  imaginary_part;
      wire signed [16:0] distance;

      // SQUARES (cycle 3)
      assign real_part = symbol[16*polarization +: 8];
      assign imaginary_part = symbol[16*polarization + 8 +: 8];
      assign distance_next[17*polarization +: 17] = radius_signed - real_part * real_part - imaginary_part * imaginary_part;

      // ERROR (cycle 4)
      assign distance = distance_q[17*polarization +: 17];

      for (part = 0; part < 2; part = part + 1) begin : error_part
        wire signed [7:0]  factor;
        /* verilator lint_off UNUSEDSIGNAL */
        wire signed [25:0] product;      // y d + 2^9
        /* verilator lint_on UNUSEDSIGNAL */
        wire        [15:0] scaled;       // rnd(y d, 10)
        wire               in_range;

        assign factor = symbol_delayed[16*polarization + 8*part +: 8];
        assign product = factor * distance + 26'sd512;
        assign scaled = product[25:10];

        // sat12
        assign in_range = (&scaled[15:11]) | ~(|scaled[15:11]);
        assign error_next[24*polarization + 12*part +: 12] = in_range ? scaled[11:0] : {scaled[15], {11{~scaled[15]}}};
      end
    end
  endgenerate

  always @(posedge clk) begin
    distance_q <= distance_next;
    error <= error_next;
  end

endmodule
