// Row of 3:2 counters that adds three rows into a sum and a carry row.
module crx_carry_save_adder #(
  parameter integer WIDTH = 21
) (
  input  wire [WIDTH-1:0] a,
  input  wire [WIDTH-1:0] b,
  input  wire [WIDTH-1:0] c,      // latest arriving row, one gate before the sum
  output wire [WIDTH-1:0] sum,
  output wire [WIDTH-1:0] carry   // weighted one column up, top carry dropped
);

  wire [WIDTH-1:0] half_sum;

  assign half_sum = a ^ b;
  assign sum = half_sum ^ c;
  assign carry = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (half_sum[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};

endmodule
