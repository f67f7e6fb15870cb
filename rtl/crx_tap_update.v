// Four-lane gradient sum, tap accumulators, tap broadcast and tap store transfers.
module crx_tap_update (
  clk,
  core_reset,
  scan_en,
  grad_valid,
  grad_arm,
  grad_data,
  adapt,
  step_size,
  save_start,
  load_start,
  store_set,
  access_valid,
  access_write,
  access_address,
  access_data,
  store_read_data,
  tap_valid,
  tap_arm,
  tap_data,
  store_enable,
  store_write,
  store_address,
  store_write_data,
  store_busy
);

  `include "crx_params.vh"

  localparam integer PARTS = 2 * TAPS;        // real and imaginary part of every tap
  localparam integer BANK = 20 * PARTS;       // accumulator bits per arm
  localparam integer LAST_TAP = TAPS - 1;
  localparam [BANK-1:0] UNITY = {{(BANK - 20){1'b0}}, 20'h40000} << (40 * CENTER);

  input  wire                   clk;
  input  wire                   core_reset;
  input  wire                   scan_en;
  input  wire                   grad_valid;
  input  wire [1:0]             grad_arm;
  input  wire [128*TAPS-1:0]    grad_data;         // lane k at bits 32 TAPS k
  input  wire                   adapt;
  input  wire [3:0]             step_size;
  input  wire                   save_start;
  input  wire                   load_start;
  input  wire [1:0]             store_set;
  input  wire                   access_valid;
  input  wire                   access_write;
  input  wire [6:0]             access_address;
  input  wire [63:0]            access_data;
  input  wire [39:0]            store_read_data;   // imaginary bits 19:0, real bits 19:0
  output reg                    tap_valid;
  output reg  [1:0]             tap_arm;
  output reg  [20*TAPS-1:0]     tap_data;
  output reg                    store_enable;
  output reg                    store_write;
  output reg  [6:0]             store_address;
  output reg  [63:0]            store_write_data;
  output wire                   store_busy;

  genvar part;
  genvar arm;

  // GRADIENT INPUT REGISTER

  reg                   gradient_valid;
  reg [1:0]             gradient_arm;
  reg [128*TAPS-1:0]    gradient;

  always @(posedge clk) begin
    gradient_arm <= grad_arm;
    gradient <= grad_data;
  end

  always @(posedge clk) begin
    if (core_reset) begin
      gradient_valid <= 1'b0;
    end else begin
      gradient_valid <= grad_valid;
    end
  end

  // TAP STORE SEQUENCER

  reg       save_running;
  reg       load_running;
  reg [1:0] sequence_arm;
  reg [2:0] sequence_tap;
  reg [1:0] sequence_set;
  reg       load_valid1;
  reg       load_valid2;
  reg [1:0] load_arm1;
  reg [2:0] load_tap1;
  reg [2:0] load_tap2;

  wire store_running = save_running | load_running;
  wire arm_finished = store_running & (sequence_tap == LAST_TAP[2:0]);
  wire last_word = arm_finished & (sequence_arm == 2'd3);

  assign store_busy = store_running | load_valid1 | load_valid2;

  wire       store_start = ~store_busy & (save_start | load_start);
  wire       save_running_next = store_start ? save_start : (save_running & ~last_word);
  wire       load_running_next = store_start ? load_start : (load_running & ~last_word);
  wire [1:0] sequence_arm_next = store_start ? 2'd0 : (sequence_arm + {1'b0, arm_finished});
  wire [2:0] sequence_tap_next = (store_start | arm_finished) ? 3'd0 : (sequence_tap + {2'd0, store_running});
  wire       busy_next = save_running_next | load_running_next | load_running | load_valid1;

  always @(posedge clk) begin
    if (core_reset) begin
      save_running <= 1'b0;
      load_running <= 1'b0;
      sequence_arm <= 2'd0;
      sequence_tap <= 3'd0;
      load_valid1 <= 1'b0;
      load_valid2 <= 1'b0;
    end else begin
      save_running <= save_running_next;
      load_running <= load_running_next;
      sequence_arm <= sequence_arm_next;
      sequence_tap <= sequence_tap_next;
      load_valid1 <= load_running;
      load_valid2 <= load_valid1;
    end
  end

  // Load data returns two edges after the word is issued.
  always @(posedge clk) begin
    if (store_start) begin
      sequence_set <= store_set;
    end
    load_arm1 <= sequence_arm;
    load_tap1 <= sequence_tap;
    load_tap2 <= load_tap1;
  end

  // FOUR-LANE SUM AND STEP SIZE

  reg [22*PARTS-1:0] step;            // zero unless the accumulators are updated
  reg                update_enable;
  reg [3:0]          arm_select;      // one-hot arm of the next update, load or save
  reg [1:0]          arm_index;

  function [44:0] compress;           // carry bits 22:1 in bits 44:23, sum in bits 22:0
    input [22:0] first;
    input [22:0] second;
    input [22:0] third;
    begin
      compress[22:0] = first ^ second ^ third;
      compress[44:23] = (first[21:0] & second[21:0]) | (first[21:0] & third[21:0]) | (second[21:0] & third[21:0]);
    end
  endfunction

  wire [22*PARTS-1:0] step_next;
  wire [22:0] rounding = (23'd1 << step_size) >> 1;

  generate
    for (part = 0; part < PARTS; part = part + 1) begin : g_sum
      wire [15:0] lane0 = gradient[16*part +: 16];
      wire [15:0] lane1 = gradient[32*TAPS+16*part +: 16];
      wire [15:0] lane2 = gradient[64*TAPS+16*part +: 16];
      wire [15:0] lane3 = gradient[96*TAPS+16*part +: 16];
      // The sum is taken as 16 G, so that STEP 0 gives the largest step.
      wire [44:0] first = compress({{3{lane0[15]}}, lane0, 4'd0}, {{3{lane1[15]}}, lane1, 4'd0}, {{3{lane2[15]}}, lane2, 4'd0});
      wire [44:0] second = compress(first[22:0], {first[44:23], 1'b0}, {{3{lane3[15]}}, lane3, 4'd0});
      wire [44:0] third = compress(second[22:0], {second[44:23], 1'b0}, rounding);
      wire signed [22:0] total = third[22:0] + {third[44:23], 1'b0};

      // The shift leaves bit 22 as a copy of the sign.
      // verilator lint_off UNUSEDSIGNAL
      wire signed [22:0] scaled = total >>> step_size;
      // verilator lint_on UNUSEDSIGNAL

      assign step_next[22*part +: 22] = scaled[21:0];
    end
  endgenerate

  // The arm select and the update enable are formed a cycle early to keep
  // their decoding out of the accumulator update.
  wire [1:0] select_next = save_running_next ? sequence_arm_next : (load_valid1 ? load_arm1 : gradient_arm);
  wire       update_next = gradient_valid & adapt & ~busy_next;

  always @(posedge clk) begin
    step <= step_next & {22*PARTS{update_next}};
    arm_index <= select_next;
    arm_select <= 4'd1 << select_next;
  end

  always @(posedge clk) begin
    if (core_reset) begin
      update_enable <= 1'b0;
    end else begin
      update_enable <= update_next;
    end
  end

  // ACCUMULATOR UPDATE

  wire load_write = load_valid2;
  wire write_enable = update_enable | load_write;

  wire [4*BANK-1:0] bank;
  wire [BANK-1:0] next;
  wire [BANK-1:0] selected;

  // Loads and saves add zero, which keeps the other taps of the arm.
  generate
    for (part = 0; part < PARTS; part = part + 1) begin : g_update
      localparam integer TAP = part / 2;
      wire [19:0] current = (bank[20*part +: 20] & {20{arm_select[0]}})
                          | (bank[BANK+20*part +: 20] & {20{arm_select[1]}})
                          | (bank[2*BANK+20*part +: 20] & {20{arm_select[2]}})
                          | (bank[3*BANK+20*part +: 20] & {20{arm_select[3]}});
      wire [21:0] increment = step[22*part +: 22];
      wire [22:0] sum = {{3{current[19]}}, current} + {increment[21], increment};
      wire overflow = (sum[22:19] != 4'b0000) & (sum[22:19] != 4'b1111);
      wire [19:0] updated = overflow ? {sum[22], {19{~sum[22]}}} : sum[19:0];
      wire [19:0] loaded = store_read_data[20*(part%2) +: 20];
      wire load_hit = load_write & (load_tap2 == TAP[2:0]);
      assign next[20*part +: 20] = load_hit ? loaded : updated;
      assign selected[20*part +: 20] = current;
    end
  endgenerate

  generate
    for (arm = 0; arm < 4; arm = arm + 1) begin : g_arm
      wire arm_clock;
      reg [BANK-1:0] accumulator;

      crx_clock_gate u_arm_gate (
        .clk    (clk),
        .enable (core_reset | (write_enable & arm_select[arm])),
        .scan_en(scan_en),
        .gclk   (arm_clock)
      );

      always @(posedge arm_clock) begin
        if (core_reset) begin
          accumulator <= (arm == 0 || arm == 3) ? UNITY : {BANK{1'b0}};
        end else begin
          accumulator <= next;
        end
      end

      assign bank[BANK*arm +: BANK] = accumulator;
    end
  endgenerate

  // BROADCAST REGISTER

  wire arm_loaded = load_write & (load_tap2 == LAST_TAP[2:0]);

  generate
    for (part = 0; part < PARTS; part = part + 1) begin : g_broadcast
      always @(posedge clk) begin
        tap_data[10*part +: 10] <= next[20*part+10 +: 10];
      end
    end
  endgenerate

  always @(posedge clk) begin
    tap_arm <= arm_index;
  end

  always @(posedge clk) begin
    if (core_reset) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= update_enable | arm_loaded;
    end
  end

  // TAP STORE PORT

  wire        store_issue = store_running | access_valid;
  wire [39:0] save_tap = selected[40*sequence_tap +: 40];
  wire [63:0] save_word = {{12{save_tap[39]}}, save_tap[39:20], {12{save_tap[19]}}, save_tap[19:0]};
  wire        store_clock;

  crx_clock_gate u_store_gate (
    .clk    (clk),
    .enable (core_reset | store_issue),
    .scan_en(scan_en),
    .gclk   (store_clock)
  );

  // The sequencer never runs while an access is presented.
  always @(posedge store_clock) begin
    if (access_valid) begin
      store_write <= access_write;
      store_address <= access_address;
      store_write_data <= access_data;
    end else begin
      store_write <= save_running;
      store_address <= {sequence_set, sequence_arm, sequence_tap};
      store_write_data <= save_word;
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      store_enable <= 1'b0;
    end else begin
      store_enable <= store_issue;
    end
  end

endmodule
