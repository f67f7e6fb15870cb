// Revision netlist of the ECO proof case, written by hand in the form that
// the synth stage gives: q's next state differs from the base only when the
// new register t is set and all sixteen b are one, one pattern in 2^17.
module eco_case(a, b, c, clk, scan_en, scan_in, y);
  input a;
  input [15:0] b;
  input c;
  input clk;
  input scan_en;
  input scan_in;
  output y;
  wire tn;
  wire t;
  wire [3:0] quarter;
  wire all_b;
  wire keep;
  wire next_q;
  DFFHQNx1_ASAP7_75t_R \t$_DFF_P_ (.CLK(clk), .D(c), .QN(tn));
  INVx1_ASAP7_75t_R _1_ (.A(tn), .Y(t));
  AND4x1_ASAP7_75t_R _2_ (.A(b[0]), .B(b[1]), .C(b[2]), .D(b[3]), .Y(quarter[0]));
  AND4x1_ASAP7_75t_R _3_ (.A(b[4]), .B(b[5]), .C(b[6]), .D(b[7]), .Y(quarter[1]));
  AND4x1_ASAP7_75t_R _4_ (.A(b[8]), .B(b[9]), .C(b[10]), .D(b[11]), .Y(quarter[2]));
  AND4x1_ASAP7_75t_R _5_ (.A(b[12]), .B(b[13]), .C(b[14]), .D(b[15]), .Y(quarter[3]));
  AND4x1_ASAP7_75t_R _6_ (.A(quarter[0]), .B(quarter[1]), .C(quarter[2]), .D(quarter[3]), .Y(all_b));
  NAND2x1_ASAP7_75t_R _7_ (.A(t), .B(all_b), .Y(keep));
  AND2x2_ASAP7_75t_R _8_ (.A(a), .B(keep), .Y(next_q));
  DFFHQNx1_ASAP7_75t_R \q$_DFF_P_ (.CLK(clk), .D(next_q), .QN(y));
endmodule
