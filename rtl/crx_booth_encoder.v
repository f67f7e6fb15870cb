// Radix-4 Booth digits of a two's complement multiplier.
module crx_booth_encoder #(
  parameter integer WIDTH = 6                 // even
) (
  input  wire [WIDTH-1:0]   sample,
  output wire [WIDTH/2-1:0] one,              // digit j is +1 or -1
  output wire [WIDTH/2-1:0] two,              // digit j is +2 or -2
  output wire [WIDTH/2-1:0] negative          // digit j is negative, or zero from a set sign bit
);

  wire [WIDTH:0] extended;

  assign extended = {sample, 1'b0};

  genvar digit;
  generate
    for (digit = 0; digit < WIDTH / 2; digit = digit + 1) begin : booth_digit
      wire [2:0] window;

      assign window = extended[2*digit +: 3];
      assign one[digit] = window[1] ^ window[0];
      assign two[digit] = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
      assign negative[digit] = window[2];
    end
  endgenerate

endmodule
