// Carrier recovery of both polarizations and the soft symbol output.
module crx_carrier (
  input  wire        clk,
  input  wire        core_reset,
  input  wire        eq_valid,
  input  wire        eq_live,
  input  wire        eq_splice,
  input  wire [63:0] eq_x,                // lane k at bits 16k+15:16k as {Im, Re}
  input  wire [63:0] eq_y,
  input  wire        carrier_enable,
  input  wire [3:0]  proportional_gain,
  input  wire [3:0]  integral_gain,
  output reg  [95:0] sym_data,
  output reg         sym_valid,
  output reg  [15:0] lo_freq
);

  genvar symbol;
  genvar polarization;

  // Symbol s = 4p + k is symbol k of polarization p in every bus below.

  // ROTATOR INPUT REGISTER

  reg [127:0] rotator_in;
  reg         symbol_flag0;
  reg         use_flag0;

  always @(posedge clk) begin
    rotator_in <= {eq_y, eq_x};
  end

  always @(posedge clk) begin
    if (core_reset) begin
      symbol_flag0 <= 1'b0;
      use_flag0 <= 1'b0;
    end else begin
      symbol_flag0 <= eq_valid & eq_live;
      use_flag0 <= eq_valid & eq_live & ~eq_splice;
    end
  end

  // ROTATOR PRODUCTS

  reg [79:0]  coefficient_cos;
  reg [79:0]  coefficient_sin;
  reg [559:0] products;                 // carry-save pairs per symbol
  reg         symbol_flag1;
  reg         use_flag1;

  generate
    for (symbol = 0; symbol < 8; symbol = symbol + 1) begin : g_product
      wire [17:0] real_sum;
      wire [17:1] real_carry;
      wire [17:0] imaginary_sum;
      wire [17:1] imaginary_carry;

      crx_rotator u_rotator (
        .in_real        (rotator_in[16*symbol +: 8]),
        .in_imaginary   (rotator_in[16*symbol+8 +: 8]),
        .cosine         (coefficient_cos[10*symbol +: 10]),
        .sine           (coefficient_sin[10*symbol +: 10]),
        .real_sum       (real_sum),
        .real_carry     (real_carry),
        .imaginary_sum  (imaginary_sum),
        .imaginary_carry(imaginary_carry)
      );

      always @(posedge clk) begin
        products[70*symbol +: 70] <= {imaginary_carry, imaginary_sum, real_carry, real_sum};
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (core_reset) begin
      symbol_flag1 <= 1'b0;
      use_flag1 <= 1'b0;
    end else begin
      symbol_flag1 <= symbol_flag0;
      use_flag1 <= use_flag0;
    end
  end

  // ROTATOR SUMS AND SOFT SYMBOLS

  reg use_flag2;

  generate
    for (symbol = 0; symbol < 8; symbol = symbol + 1) begin : g_soft
      wire [69:0] pairs = products[70*symbol +: 70];

      // The rounding offset is already in the pairs, and the low nine bits are dropped.
      // verilator lint_off UNUSEDSIGNAL
      wire [17:0] rotated_real = pairs[17:0] + {pairs[34:18], 1'b0};
      wire [17:0] rotated_imaginary = pairs[52:35] + {pairs[69:53], 1'b0};
      // verilator lint_on UNUSEDSIGNAL

      wire real_high = ~rotated_real[17] & (rotated_real[16:14] != 3'b000);
      wire real_low = rotated_real[17] & (rotated_real[16:14] != 3'b111);
      wire imaginary_high = ~rotated_imaginary[17] & (rotated_imaginary[16:14] != 3'b000);
      wire imaginary_low = rotated_imaginary[17] & (rotated_imaginary[16:14] != 3'b111);
      wire [5:0] soft_real = real_high ? 6'd31 : (real_low ? 6'd32 : rotated_real[14:9]);
      wire [5:0] soft_imaginary = imaginary_high ? 6'd31 : (imaginary_low ? 6'd32 : rotated_imaginary[14:9]);

      always @(posedge clk) begin
        sym_data[12*symbol +: 12] <= {soft_imaginary, soft_real};
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (core_reset) begin
      sym_valid <= 1'b0;
      use_flag2 <= 1'b0;
    end else begin
      sym_valid <= symbol_flag1;
      use_flag2 <= use_flag1;
    end
  end

  // PHASE DETECTOR

  // The error sums are registered in carry-save form. The sum over both
  // polarizations has the full integrator width, because the integrator
  // shifts it before the carry is resolved.
  reg [19:0] error_sum;                 // polarization p at bits 10p+9:10p
  reg [17:0] error_carry;               // carry bits 9:1 of polarization p at bits 9p+8:9p
  reg [25:0] total_sum;
  reg [25:1] total_carry;

  function [50:0] compress_error;       // carry bits 25:1 in bits 50:26, sum in bits 25:0
    input [25:0] first;
    input [25:0] second;
    input [25:0] third;
    begin
      compress_error[25:0] = first ^ second ^ third;
      compress_error[50:26] = (first[24:0] & second[24:0]) | (first[24:0] & third[24:0]) | (second[24:0] & third[24:0]);
    end
  endfunction

  // Revision B adds the amplitude threshold of each symbol to this enable.
  wire use_symbol = use_flag2 & carrier_enable;

  wire [55:0] gated_error;              // symbol s at bits 7s+6:7s

  generate
    for (symbol = 0; symbol < 8; symbol = symbol + 1) begin : g_detector
      wire [5:0] soft_real = sym_data[12*symbol +: 6];
      wire [5:0] soft_imaginary = sym_data[12*symbol+6 +: 6];
      wire       real_negative = soft_real[5];
      wire       imaginary_positive = ~soft_imaginary[5];

      // Q sgn(I) - I sgn(Q) from sign-flipped parts
      wire [6:0] imaginary_term = {soft_imaginary[5], soft_imaginary} ^ {7{real_negative}};
      wire [6:0] real_term = {soft_real[5], soft_real} ^ {7{imaginary_positive}};
      wire [6:0] correction = {5'd0, real_negative & imaginary_positive, real_negative ^ imaginary_positive};
      wire [6:0] detected = imaginary_term + real_term + correction;

      assign gated_error[7*symbol +: 7] = use_symbol ? detected : 7'd0;
    end
  endgenerate

  // PHASE ERROR REGISTER
  // The gated error of each symbol is registered ahead of the sum over
  // symbols. This spends one of the two spare carrier-loop cycles, so that the
  // detector stage keeps the setup slack that the threshold of revision B needs.
  reg  [55:0]  phase_error;             // symbol s at bits 7s+6:7s
  wire [207:0] registered_error;        // symbol s at bits 26s+25:26s

  always @(posedge clk) begin
    if (core_reset) begin
      phase_error <= 56'd0;
    end else begin
      phase_error <= gated_error;
    end
  end

  generate
    for (symbol = 0; symbol < 8; symbol = symbol + 1) begin : g_error
      assign registered_error[26*symbol +: 26] = {{19{phase_error[7*symbol+6]}}, phase_error[7*symbol +: 7]};
    end
  endgenerate

  // SUM OVER SYMBOLS

  wire [50:0] x_partial = compress_error(registered_error[25:0], registered_error[51:26], registered_error[77:52]);
  wire [50:0] x_pair = compress_error(x_partial[25:0], {x_partial[50:26], 1'b0}, registered_error[103:78]);
  wire [50:0] y_partial = compress_error(registered_error[129:104], registered_error[155:130], registered_error[181:156]);
  wire [50:0] y_pair = compress_error(y_partial[25:0], {y_partial[50:26], 1'b0}, registered_error[207:182]);
  wire [50:0] both_partial = compress_error(x_pair[25:0], {x_pair[50:26], 1'b0}, y_pair[25:0]);
  wire [50:0] both_pair = compress_error(both_partial[25:0], {both_partial[50:26], 1'b0}, {y_pair[50:26], 1'b0});

  always @(posedge clk) begin
    if (core_reset) begin
      error_sum <= 20'd0;
      error_carry <= 18'd0;
      total_sum <= 26'd0;
      total_carry <= 25'd0;
    end else begin
      error_sum <= {y_pair[9:0], x_pair[9:0]};
      error_carry <= {y_pair[34:26], x_pair[34:26]};
      total_sum <= both_pair[25:0];
      total_carry <= both_pair[50:26];
    end
  end

  // LOOP FILTER

  reg [31:0] proportional;
  reg [23:0] integrator;

  wire [3:0] proportional_half = 4'd8 >> proportional_gain;

  generate
    for (polarization = 0; polarization < 2; polarization = polarization + 1) begin : g_proportional
      wire [9:0] sum = error_sum[10*polarization +: 10];
      wire [9:0] carry = {error_carry[9*polarization +: 9], 1'b0};
      wire [9:0] biased = sum + carry + {6'd0, proportional_half};

      // Rounding drops the low four bits.
      // verilator lint_off UNUSEDSIGNAL
      wire [24:0] scaled = {{15{biased[9]}}, biased} << proportional_gain;
      // verilator lint_on UNUSEDSIGNAL

      wire overflow = (scaled[24:19] != {6{scaled[19]}});
      wire [15:0] clamped = overflow ? {scaled[24], {15{~scaled[24]}}} : scaled[19:4];

      always @(posedge clk) begin
        if (core_reset) begin
          proportional[16*polarization +: 16] <= 16'd0;
        end else begin
          proportional[16*polarization +: 16] <= clamped;
        end
      end
    end
  endgenerate

  wire [25:0] step_sum = total_sum << integral_gain;
  wire [25:0] step_carry = {total_carry, 1'b0} << integral_gain;
  wire [50:0] integrator_pair = compress_error({{2{integrator[23]}}, integrator}, step_sum, step_carry);
  wire [25:0] integrator_sum = integrator_pair[25:0] + {integrator_pair[50:26], 1'b0};
  wire integrator_overflow = (integrator_sum[25:23] != {3{integrator_sum[23]}});
  wire [23:0] integrator_next = integrator_overflow ? {integrator_sum[25], {23{~integrator_sum[25]}}} : integrator_sum[23:0];

  always @(posedge clk) begin
    if (core_reset) begin
      integrator <= 24'd0;
    end else begin
      integrator <= integrator_next;
    end
  end

  // PHASE ACCUMULATORS

  wire [15:0] frequency = integrator[23:8];
  reg  [31:0] theta;
  reg  [47:0] symbol_phase;             // top bytes of the phases of symbols 1 to 3
  wire [63:0] table_index;

  function [30:0] compress_phase;       // carry bits 15:1 in bits 30:16, sum in bits 15:0
    input [15:0] first;
    input [15:0] second;
    input [15:0] third;
    begin
      compress_phase[15:0] = first ^ second ^ third;
      compress_phase[30:16] = (first[14:0] & second[14:0]) | (first[14:0] & third[14:0]) | (second[14:0] & third[14:0]);
    end
  endfunction

  generate
    for (polarization = 0; polarization < 2; polarization = polarization + 1) begin : g_phase
      wire [15:0] current = theta[16*polarization +: 16];
      wire [15:0] step = proportional[16*polarization +: 16];

      // theta + P + 4f and the phases theta + P + (4 + k) f
      wire [30:0] base = compress_phase(current, step, frequency << 2);
      wire [30:0] seventh = compress_phase(current, step, frequency << 3);
      wire [30:0] fifth = compress_phase(base[15:0], {base[30:16], 1'b0}, frequency);
      wire [30:0] sixth = compress_phase(base[15:0], {base[30:16], 1'b0}, frequency << 1);
      wire [15:0] theta_next = base[15:0] + {base[30:16], 1'b0};

      // Only the top byte of these phases addresses the tables.
      // verilator lint_off UNUSEDSIGNAL
      wire [15:0] phase1 = fifth[15:0] + {fifth[30:16], 1'b0};
      wire [15:0] phase2 = sixth[15:0] + {sixth[30:16], 1'b0};
      wire [30:0] negated = compress_phase(seventh[15:0], {seventh[30:16], 1'b1}, ~frequency);
      wire [15:0] phase3 = negated[15:0] + {negated[30:16], 1'b0};
      // verilator lint_on UNUSEDSIGNAL

      always @(posedge clk) begin
        if (core_reset) begin
          theta[16*polarization +: 16] <= 16'd0;
          symbol_phase[24*polarization +: 24] <= 24'd0;
        end else begin
          theta[16*polarization +: 16] <= theta_next;
          symbol_phase[24*polarization +: 24] <= {phase3[15:8], phase2[15:8], phase1[15:8]};
        end
      end

      assign table_index[32*polarization +: 32] = {symbol_phase[24*polarization +: 24], current[15:8]};
    end
  endgenerate

  always @(posedge clk) begin
    if (core_reset) begin
      lo_freq <= 16'd0;
    end else begin
      lo_freq <= frequency;
    end
  end

  // SINE TABLES AND COEFFICIENTS

  reg [15:0] table_quadrant;
  reg [71:0] table_sine;
  reg [71:0] table_cosine;

  generate
    for (symbol = 0; symbol < 8; symbol = symbol + 1) begin : g_table
      wire [7:0] index = table_index[8*symbol +: 8];
      wire [8:0] sine;
      wire [8:0] cosine;

      crx_sine_table u_table (
        .index (index[5:0]),
        .sine  (sine),
        .cosine(cosine)
      );

      always @(posedge clk) begin
        if (core_reset) begin
          table_quadrant[2*symbol +: 2] <= 2'd0;
          table_sine[9*symbol +: 9] <= 9'd0;
          table_cosine[9*symbol +: 9] <= 9'd256;
        end else begin
          table_quadrant[2*symbol +: 2] <= index[7:6];
          table_sine[9*symbol +: 9] <= sine;
          table_cosine[9*symbol +: 9] <= cosine;
        end
      end

      // quadrant fold of the quarter-wave values
      wire [1:0] quadrant = table_quadrant[2*symbol +: 2];
      wire [9:0] cos_magnitude = {1'b0, quadrant[0] ? table_sine[9*symbol +: 9] : table_cosine[9*symbol +: 9]};
      wire [9:0] sin_magnitude = {1'b0, quadrant[0] ? table_cosine[9*symbol +: 9] : table_sine[9*symbol +: 9]};
      wire [9:0] cos_value = (quadrant[1] ^ quadrant[0]) ? -cos_magnitude : cos_magnitude;
      wire [9:0] sin_value = quadrant[1] ? -sin_magnitude : sin_magnitude;

      always @(posedge clk) begin
        if (core_reset) begin
          coefficient_cos[10*symbol +: 10] <= 10'd256;
          coefficient_sin[10*symbol +: 10] <= 10'd0;
        end else begin
          coefficient_cos[10*symbol +: 10] <= cos_value;
          coefficient_sin[10*symbol +: 10] <= sin_value;
        end
      end
    end
  endgenerate

endmodule
