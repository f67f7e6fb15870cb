// Reset synchronizer with asynchronous assertion and a test bypass.
module crx_reset_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  output wire rst_sync_n
);

  reg capture;
  reg stable;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 1'b0;
      stable <= 1'b0;
    end else begin
      capture <= 1'b1;
      stable <= capture;
    end
  end

  // The tester drives the reset directly in scan shift.
  assign rst_sync_n = test_mode ? rst_n : stable;

endmodule
