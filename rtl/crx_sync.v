// Two-flop synchronizer for one bit.
module crx_sync (
  input  wire clk,
  input  wire data_in,
  output wire data_out
);

  reg capture;
  reg stable;

  always @(posedge clk) begin
    capture <= data_in;
    stable <= capture;
  end

  assign data_out = stable;

endmodule
