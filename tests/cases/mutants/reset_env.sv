// Reset of the proof: a first reset of FIRST edges, and no later reset shorter than LENGTH edges.
module mutant_reset_env #(
  parameter integer ACTIVE_LOW = 1,
  parameter integer FIRST = 16,
  parameter integer LENGTH = 2,
  parameter integer ALIGNED = 0,
  parameter integer COMPARE_FROM = FIRST
) (
  input  wire clk,
  input  wire reset_pin,
  input  wire trigger,
  input  wire start_equal,
  output wire compare
);

  wire asserted = ACTIVE_LOW ? ~reset_pin : reset_pin;

  reg [4:0] age = 5'd0;
  reg [4:0] held = 5'd0;

  always @(posedge clk) begin
    if (age != 5'd31)
      age <= age + 5'd1;
    if (!asserted)
      held <= 5'd0;
    else if (held != 5'd31)
      held <= held + 5'd1;
  end

  // Registers that the miter merged, because their next state is the same
  // function, agree once the first reset has flushed the pipeline. Outputs
  // are compared from the end of that reset on, or from the first step
  // where both copies start from zeros.
  assign compare = (age >= COMPARE_FROM);

  // An asynchronous reset pin changes only where clk rises, so that no pulse
  // falls between two edges and escapes the length rule below.
  reg last_clk = 1'b0;
  reg last_pin = (ACTIVE_LOW != 0) ? 1'b0 : 1'b1;

  always @($global_clock) begin
    last_clk <= clk;
    last_pin <= reset_pin;
  end

  always @(*) begin
    if (ALIGNED != 0 && !(clk && !last_clk))
      assume(reset_pin == last_pin);
  end

  always @(*) begin
    if (age == 5'd0)
      assume(start_equal);
    if (age < FIRST)
      assume(asserted);
    if (held != 5'd0 && held < LENGTH)
      assume(asserted);
    if (compare)
      assert(!trigger);
  end

endmodule
