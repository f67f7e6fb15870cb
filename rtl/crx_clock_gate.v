// Clock gate for one group of registers, with the scan test enable.
module crx_clock_gate (
  input  wire clk,
  input  wire enable,   // functional enable, already ORed with the reset
  input  wire scan_en,
  output wire gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (enable),
    .SE  (scan_en),
    .GCLK(gclk)
  );

endmodule
