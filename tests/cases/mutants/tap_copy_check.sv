// Taps held by every lane against the accumulators of the tap update.
module tap_copy_check #(
  parameter integer TAPS = 3
) (
  input  wire                  enable,
  input  wire                  core_reset,
  input  wire [3:0]            lane_reset_n,
  input  wire                  save_running,
  input  wire                  load_running,
  input  wire [2:0]            sequence_tap,
  input  wire [2:0]            load_tap1,
  input  wire                  load_valid2,
  input  wire [2:0]            load_tap2,
  input  wire [3:0]            arm_select,
  input  wire                  tap_valid,
  input  wire [1:0]            tap_arm,
  input  wire [20*TAPS-1:0]    tap_data,
  input  wire [160*TAPS-1:0]   accumulators,    // arm a from bit 40 TAPS a
  input  wire [3:0]            lane_valid,
  input  wire [7:0]            lane_arm,
  input  wire [80*TAPS-1:0]    lane_data,       // lane l from bit 20 TAPS l
  input  wire [320*TAPS-1:0]   lane_taps        // lane l, arm a from bit 20 TAPS (4 l + a)
);

  // BROADCAST FORM OF THE ACCUMULATORS
  wire [80*TAPS-1:0] broadcast;

  genvar arm;
  genvar part;
  genvar lane;
  generate
    for (arm = 0; arm < 4; arm = arm + 1) begin : arm_broadcast
      for (part = 0; part < 2 * TAPS; part = part + 1) begin : part_broadcast
        assign broadcast[20*TAPS*arm + 10*part +: 10] = accumulators[40*TAPS*arm + 20*part + 10 +: 10];
      end
    end
  endgenerate

  wire checked = enable & ~core_reset;

  // TAP STORE SEQUENCER
  // A save and a load never run together, and the tap counter never passes
  // the last tap, so every arm that a load starts is written whole.
  always @(*) begin
    if (enable) begin
      assert(!(save_running && load_running));
      assert(sequence_tap < TAPS);
      assert(load_tap1 < TAPS);
      assert(load_tap2 < TAPS);
    end
  end

  // TAPS OF EVERY LANE, WITH THE BROADCASTS ON THEIR WAY
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : lane_check
      for (arm = 0; arm < 4; arm = arm + 1) begin : arm_check
        wire [20*TAPS-1:0] held = lane_taps[20*TAPS*(4*lane+arm) +: 20*TAPS];
        wire sent = tap_valid && (tap_arm == arm);
        wire arrived = lane_valid[lane] && (lane_arm[2*lane +: 2] == arm);
        wire [20*TAPS-1:0] pending = sent ? tap_data : (arrived ? lane_data[20*TAPS*lane +: 20*TAPS] : held);

        // A tap store load writes an arm one tap at a time and sends it once
        // whole, so the lanes lag the arm while its later taps are written.
        wire loading = load_valid2 && arm_select[arm] && (load_tap2 != 3'd0);

        always @(*) begin
          if (checked && lane_reset_n[lane] && !loading)
            assert(pending == broadcast[20*TAPS*arm +: 20*TAPS]);
        end
      end
    end
  endgenerate

endmodule
