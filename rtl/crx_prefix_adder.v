// Kogge-Stone adder that forms the upper bits of a sum.
module crx_prefix_adder #(
  parameter integer WIDTH = 21,
  parameter integer DROP  = 0       // low sum bits that are not formed
) (
  input  wire [WIDTH-1:0]      a,
  input  wire [WIDTH-1:0]      b,
  output wire [WIDTH-DROP-1:0] sum  // bits WIDTH-1 to DROP of a + b
);

  function integer level_count;
    input integer width;
    integer span;
    begin
      level_count = 0;
      for (span = 1; span < width; span = span * 2)
        level_count = level_count + 1;
    end
  endfunction

  localparam integer LEVELS = level_count(WIDTH);

  // The tree forms every group term; synthesis removes the ones no sum bit uses.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [WIDTH*(LEVELS+1)-1:0] group_generate;
  wire [WIDTH*(LEVELS+1)-1:0] group_propagate;
  /* verilator lint_on UNUSEDSIGNAL */

  // BIT TERMS
  assign group_generate[WIDTH-1:0] = a & b;
  assign group_propagate[WIDTH-1:0] = a ^ b;

  // PREFIX TREE
  genvar level;
  genvar position;
  generate
    for (level = 1; level <= LEVELS; level = level + 1) begin : prefix_level
      localparam integer DISTANCE = 1 << (level - 1);
      localparam integer BELOW = WIDTH * (level - 1);
      localparam integer HERE = WIDTH * level;

      for (position = 0; position < WIDTH; position = position + 1) begin : prefix_node
        if (position >= DISTANCE) begin : combine
          assign group_generate[HERE + position] = group_generate[BELOW + position] | (group_propagate[BELOW + position] & group_generate[BELOW + position - DISTANCE]);
          assign group_propagate[HERE + position] = group_propagate[BELOW + position] & group_propagate[BELOW + position - DISTANCE];
        end else begin : pass
          assign group_generate[HERE + position] = group_generate[BELOW + position];
          assign group_propagate[HERE + position] = group_propagate[BELOW + position];
        end
      end
    end

    // SUM BITS
    for (position = DROP; position < WIDTH; position = position + 1) begin : sum_bit
      if (position == 0) begin : first
        assign sum[0] = group_propagate[0];
      end else begin : carried
        assign sum[position - DROP] = group_propagate[position] ^ group_generate[WIDTH * LEVELS + position - 1];
      end
    end
  endgenerate

endmodule
