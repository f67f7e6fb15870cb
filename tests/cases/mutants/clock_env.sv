// Free-running clock of the proof that holds each level for at most LONGEST steps.
module mutant_clock_env #(
  parameter integer LONGEST = 4
) (
  input  wire clock
);

  reg       previous = 1'b0;
  reg [3:0] held = 4'd0;          // length of the level up to the last step

  wire [3:0] level = (clock == previous) ? held + 4'd1 : 4'd1;

  always @($global_clock) begin
    previous <= clock;
    held <= (level > LONGEST) ? LONGEST[3:0] : level;
  end

  always @(*)
    assume(level <= LONGEST);

endmodule
