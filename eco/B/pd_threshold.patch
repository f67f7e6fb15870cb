--- a/rtl/crx_regs.v
+++ b/rtl/crx_regs.v
@@ -16,6 +16,7 @@
   step_size,
   proportional_gain,
   integral_gain,
+  pd_threshold_negated,
   replay_passes,
   store_set,
   capture_start,
@@ -60,6 +61,7 @@
   output reg  [3:0]   step_size;
   output reg  [3:0]   proportional_gain;
   output reg  [3:0]   integral_gain;
+  output reg  [5:0]   pd_threshold_negated;   // (64 - PD_THRESHOLD) mod 64
   output reg  [7:0]   replay_passes;
   output reg  [1:0]   store_set;
   output reg          capture_start;
@@ -186,6 +188,22 @@
     end
   end
 
+  // PD_THRESHOLD (revision B)
+  // The flops hold 64 - T modulo 64, which is 0 for T = 0, so that the
+  // carrier's comparisons start at the flops with no subtraction in the loop
+  // stage; a read negates it back. They take clk with a load enable rather
+  // than the register file's gated clock, so that ECO 1 can hang them on a
+  // leaf beside the carrier, which reads them.
+  always @(posedge clk) begin
+    if (core_reset) begin
+      pd_threshold_negated <= 6'd0;
+    end else if (register_write & (index == 4'd10)) begin
+      pd_threshold_negated <= 6'd0 - held_data[5:0];
+    end
+  end
+
+  wire [5:0] pd_threshold = 6'd0 - pd_threshold_negated;
+
   // COMMAND PULSES
 
   // A write that sets both start bits of a pair starts neither.
@@ -220,6 +238,7 @@
       4'd6: register_value = {22'd0, store_set, 8'd0};
       4'd8: register_value = {26'd0, symcap_done, symcap_busy, store_busy, replay_busy, capture_done, capture_busy};
       4'd9: register_value = {16'd0, lo_freq};
+      4'd10: register_value = {26'd0, pd_threshold};
       default: register_value = 32'd0;
     endcase
   end
--- a/rtl/crx_top.v
+++ b/rtl/crx_top.v
@@ -87,6 +87,7 @@
   wire [3:0]  step_size;
   wire [3:0]  proportional_gain;
   wire [3:0]  integral_gain;
+  wire [5:0]  pd_threshold_negated;
   wire [7:0]  replay_passes;
   wire [1:0]  store_set;
   wire        capture_start;
@@ -345,6 +346,7 @@
     .carrier_enable   (carrier_enable),
     .proportional_gain(proportional_gain),
     .integral_gain    (integral_gain),
+    .pd_threshold_negated(pd_threshold_negated),
     .sym_data         (sym_data),
     .sym_valid        (sym_valid),
     .lo_freq          (lo_freq)
@@ -420,6 +422,7 @@
     .step_size        (step_size),
     .proportional_gain(proportional_gain),
     .integral_gain    (integral_gain),
+    .pd_threshold_negated(pd_threshold_negated),
     .replay_passes    (replay_passes),
     .store_set        (store_set),
     .capture_start    (capture_start),
--- a/rtl/crx_carrier.v
+++ b/rtl/crx_carrier.v
@@ -10,6 +10,7 @@
   input  wire        carrier_enable,
   input  wire [3:0]  proportional_gain,
   input  wire [3:0]  integral_gain,
+  input  wire [5:0]  pd_threshold_negated,   // (64 - T) mod 64 of PD_THRESHOLD
   output reg  [95:0] sym_data,
   output reg         sym_valid,
   output reg  [15:0] lo_freq
@@ -139,9 +140,28 @@
     end
   endfunction
 
-  // Revision B adds the amplitude threshold of each symbol to this enable.
   wire use_symbol = use_flag2 & carrier_enable;
 
+  // |I| >= T is the carry out of (I xor sign) + sign + (64 - T), where the
+  // ones' complement stands in for the negation. A threshold of 0 sets bit 6
+  // and passes every symbol. The carry is written as a ripple of majorities,
+  // which maps to fewer cells than an adder.
+  // U = 64 - T in seven bits: the register holds the low six, and U[6] is
+  // set only for T = 0, where they are all zero.
+  wire [6:0] threshold_complement = {~|pd_threshold_negated, pd_threshold_negated};
+
+  function threshold_carry;             // carry out of first + second + carry_in
+    input [4:0] first;
+    input [4:0] second;
+    input       carry_in;
+    integer     position;
+    begin
+      threshold_carry = carry_in;
+      for (position = 0; position < 5; position = position + 1)
+        threshold_carry = (first[position] & second[position]) | (threshold_carry & (first[position] | second[position]));
+    end
+  endfunction
+
   wire [55:0] gated_error;              // symbol s at bits 7s+6:7s
 
   generate
@@ -157,7 +177,16 @@
       wire [6:0] correction = {5'd0, real_negative & imaginary_positive, real_negative ^ imaginary_positive};
       wire [6:0] detected = imaginary_term + real_term + correction;
 
-      assign gated_error[7*symbol +: 7] = use_symbol ? detected : 7'd0;
+      // AMPLITUDE THRESHOLD
+      wire [4:0] real_folded = soft_real[4:0] ^ {5{soft_real[5]}};
+      wire [4:0] imaginary_folded = soft_imaginary[4:0] ^ {5{soft_imaginary[5]}};
+      wire real_carry = threshold_carry(real_folded, threshold_complement[4:0], soft_real[5]);
+      wire imaginary_carry = threshold_carry(imaginary_folded, threshold_complement[4:0], soft_imaginary[5]);
+      wire real_above = threshold_complement[6] | (threshold_complement[5] & real_carry);
+      wire imaginary_above = threshold_complement[6] | (threshold_complement[5] & imaginary_carry);
+      wire symbol_used = use_symbol & real_above & imaginary_above;
+
+      assign gated_error[7*symbol +: 7] = symbol_used ? detected : 7'd0;
     end
   endgenerate
 
