// Carry-save counter tree that reduces rows to two, with a register at a chosen row count.
module crx_csa_tree #(
  parameter integer WIDTH = 21,
  parameter integer ROWS  = 81,
  parameter integer CUT   = 6        // rows held in the carry-save register, 0 for none
) (
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire                    clk,         // unused without a register
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [ROWS*WIDTH-1:0]   rows,        // row r at bits WIDTH r and up
  output wire [WIDTH-1:0]        sum_row,
  output wire [WIDTH-1:0]        carry_row
);

  // REDUCTION PLAN
  // Each counter level turns every three rows into two.
  function integer compressed;
    input integer count;
    begin
      compressed = 2 * (count / 3) + count % 3;
    end
  endfunction

  function integer levels_to;
    input integer count;
    input integer target;
    integer left;
    integer step;
    begin
      levels_to = 0;
      left = count;
      for (step = 0; step < 32; step = step + 1) begin
        if (left > target) begin
          left = compressed(left);
          levels_to = levels_to + 1;
        end
      end
    end
  endfunction

  function integer compressed_times;
    input integer count;
    input integer times;
    integer step;
    begin
      compressed_times = count;
      for (step = 0; step < times; step = step + 1)
        compressed_times = compressed(compressed_times);
    end
  endfunction

  localparam integer CUT_STAGE = (CUT >= 2) ? levels_to(ROWS, CUT) : -1;
  localparam integer LAST_STAGE = (CUT >= 2) ? CUT_STAGE + 1 + levels_to(compressed_times(ROWS, CUT_STAGE), 2) : levels_to(ROWS, 2);

  // Rows at a stage; the step at the cut is the register.
  function integer rows_at;
    input integer stage;
    integer step;
    begin
      rows_at = ROWS;
      for (step = 0; step < stage; step = step + 1)
        if (step != CUT_STAGE)
          rows_at = compressed(rows_at);
    end
  endfunction

  // First row of a stage in the row array
  function integer first_row;
    input integer stage;
    integer step;
    begin
      first_row = 0;
      for (step = 0; step < stage; step = step + 1)
        first_row = first_row + rows_at(step);
    end
  endfunction

  localparam integer CUT_ROWS = (CUT >= 2) ? rows_at(CUT_STAGE) : 1;

  wire [WIDTH-1:0] row [0:first_row(LAST_STAGE + 1)-1];

  genvar index;
  genvar stage;
  generate
    for (index = 0; index < ROWS; index = index + 1) begin : input_row
      assign row[index] = rows[WIDTH*index +: WIDTH];
    end

    for (stage = 0; stage < LAST_STAGE; stage = stage + 1) begin : level
      localparam integer FROM = first_row(stage);
      localparam integer TO = first_row(stage + 1);
      localparam integer COUNT = rows_at(stage);
      localparam integer GROUPS = COUNT / 3;
      localparam integer PASS = COUNT % 3;

      if (stage == CUT_STAGE) begin : carry_save_register
        reg [WIDTH-1:0] row_q [0:CUT_ROWS-1];

        for (index = 0; index < CUT_ROWS; index = index + 1) begin : held_row
          always @(posedge clk)
            row_q[index] <= row[FROM + index];

          assign row[TO + index] = row_q[index];
        end
      end else begin : counters
        // Rows left over go first, so the next level takes the earliest rows.
        for (index = 0; index < PASS; index = index + 1) begin : pass
          assign row[TO + index] = row[FROM + 3 * GROUPS + index];
        end

        for (index = 0; index < GROUPS; index = index + 1) begin : group
          crx_carry_save_adder #(
            .WIDTH(WIDTH)
          ) u_counters (
            .a    (row[FROM + 3 * index]),
            .b    (row[FROM + 3 * index + 1]),
            .c    (row[FROM + 3 * index + 2]),
            .sum  (row[TO + PASS + 2 * index]),
            .carry(row[TO + PASS + 2 * index + 1])
          );
        end
      end
    end
  endgenerate

  assign sum_row = row[first_row(LAST_STAGE)];
  assign carry_row = row[first_row(LAST_STAGE) + 1];

endmodule
