// Sample input, replay sequencing and the four lane windows.
module crx_distribution (
  clk,
  core_reset,
  rx_data,
  rx_valid,
  replay_data,
  replay_valid,
  replay_mark,
  capture_start,
  replay_start,
  replay_passes,
  capture_busy,
  capture_done,
  replay_busy,
  win_valid,
  win_live,
  win_splice,
  win_arm,
  win_data,
  win_mem_en,
  win_mem_we,
  win_mem_mark,
  win_mem_addr
);

  // verilator lint_off UNUSEDPARAM
  `include "crx_params.vh"
  // verilator lint_on UNUSEDPARAM

  localparam integer WINDOW = 24 * TAPS;       // bits per lane window
  localparam integer HISTORY = TAPS - 2;       // previous-cycle samples per converter
  localparam integer OLDEST = 10 - TAPS;       // first sequence index in lane 0

  input  wire                  clk;
  input  wire                  core_reset;
  input  wire [191:0]          rx_data;
  input  wire                  rx_valid;
  input  wire [191:0]          replay_data;  // lane k at bits 48k+47:48k
  input  wire                  replay_valid;
  input  wire                  replay_mark;
  input  wire                  capture_start;
  input  wire                  replay_start;
  input  wire [7:0]            replay_passes;
  output reg                   capture_busy;
  output reg                   capture_done;
  output reg                   replay_busy;
  output reg  [3:0]            win_valid;
  output reg  [3:0]            win_live;
  output reg  [3:0]            win_splice;
  output reg  [7:0]            win_arm;
  output reg  [4*WINDOW-1:0]   win_data;
  output reg  [3:0]            win_mem_en;
  output reg  [3:0]            win_mem_we;
  output reg  [3:0]            win_mem_mark;
  output reg  [35:0]           win_mem_addr;

  genvar lane;
  genvar converter;
  genvar sample;

  // INPUT REGISTERS

  reg [191:0] input_data;
  reg         input_valid;
  reg [191:0] return_data;
  reg         return_valid;
  reg         return_mark;

  always @(posedge clk) begin
    input_data <= rx_data;
    return_data <= replay_data;
    return_mark <= replay_mark;
  end

  always @(posedge clk) begin
    if (core_reset) begin
      input_valid <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      input_valid <= rx_valid;
      return_valid <= replay_valid;
    end
  end

  // LIVE OR REPLAY SELECT

  wire [191:0] return_ordered;
  wire [191:0] current_data;
  reg  [24*HISTORY-1:0] previous_data;
  reg          previous_valid;
  reg          previous_replay;
  reg  [8:0]   return_word;
  reg  [1:0]   arm_count;

  // lane words into rx_data order
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_return
      for (converter = 0; converter < 4; converter = converter + 1) begin : g_converter
        assign return_ordered[48*converter+12*lane +: 12] = return_data[48*lane+12*converter +: 12];
      end
    end
  endgenerate

  assign current_data = return_valid ? return_ordered : input_data;

  wire current_valid = return_valid | input_valid;
  wire live_splice = input_valid & (~previous_valid | previous_replay);
  wire replay_splice = (return_word == 9'd0) | return_mark;
  wire current_splice = return_valid ? replay_splice : live_splice;
  wire [1:0] current_arm = return_valid ? return_word[1:0] : arm_count;

  generate
    for (converter = 0; converter < 4; converter = converter + 1) begin : g_history
      always @(posedge clk) begin
        previous_data[6*HISTORY*converter +: 6*HISTORY] <= current_data[48*converter+6*OLDEST +: 6*HISTORY];
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (core_reset) begin
      previous_valid <= 1'b0;
      previous_replay <= 1'b0;
      arm_count <= 2'd0;
    end else begin
      previous_valid <= current_valid;
      previous_replay <= return_valid;
      arm_count <= arm_count + 2'd1;
    end
  end

  // Returned words are counted, and word w carries arm w mod 4.
  wire replay_accept = replay_start & ~replay_busy & ~capture_busy & capture_done & (replay_passes != 8'd0);

  always @(posedge clk) begin
    if (core_reset || replay_accept) begin
      return_word <= 9'd0;
    end else if (return_valid) begin
      return_word <= return_word + 9'd1;
    end
  end

  // WINDOWS

  wire [4*WINDOW-1:0] window_next;

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      for (converter = 0; converter < 4; converter = converter + 1) begin : g_converter
        for (sample = 0; sample < TAPS; sample = sample + 1) begin : g_sample
          localparam integer INDEX = 2 * lane + OLDEST + sample;
          localparam integer BIT = WINDOW * lane + 6 * (TAPS * converter + sample);
          if (INDEX < 8) begin : g_previous
            assign window_next[BIT +: 6] = previous_data[6*(HISTORY*converter+INDEX-OLDEST) +: 6];
          end else begin : g_current
            assign window_next[BIT +: 6] = current_data[6*(8*converter+INDEX-8) +: 6];
          end
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    win_data <= window_next;
    win_live <= {4{~return_valid}};
    win_splice <= {4{current_splice}};
    win_arm <= {4{current_arm}};
  end

  always @(posedge clk) begin
    if (core_reset) begin
      win_valid <= 4'd0;
    end else begin
      win_valid <= {4{current_valid}};
    end
  end

  // SAMPLE CAPTURE

  reg [8:0] capture_count;

  wire capture_accept = capture_start & ~replay_busy;
  wire capture_write = capture_busy & input_valid;
  wire capture_mark = (capture_count == 9'd0) | live_splice;

  always @(posedge clk) begin
    if (core_reset) begin
      capture_busy <= 1'b0;
      capture_done <= 1'b0;
      capture_count <= 9'd0;
    end else if (capture_accept) begin
      capture_busy <= 1'b1;
      capture_done <= 1'b0;
      capture_count <= 9'd0;
    end else if (capture_write) begin
      capture_count <= capture_count + 9'd1;
      if (capture_count == 9'd511) begin
        capture_busy <= 1'b0;
        capture_done <= 1'b1;
      end
    end
  end

  // REPLAY SEQUENCER

  reg       replay_running;
  reg [8:0] read_count;
  reg [7:0] passes_left;
  reg [3:0] drain_count;

  // Busy ends once the gradient of the last replayed window has reached the
  // accumulators, ten edges after the first live window is formed, so that a
  // save started after it holds the whole replay.
  wire replay_return_live = ~return_valid & previous_replay & ~replay_running;

  always @(posedge clk) begin
    if (core_reset) begin
      replay_busy <= 1'b0;
      replay_running <= 1'b0;
      read_count <= 9'd0;
      passes_left <= 8'd0;
      drain_count <= 4'd0;
    end else if (replay_accept) begin
      replay_busy <= 1'b1;
      replay_running <= 1'b1;
      read_count <= 9'd0;
      passes_left <= replay_passes;
      drain_count <= 4'd0;
    end else begin
      if (replay_return_live) begin
        drain_count <= 4'd11;
      end else if (drain_count != 4'd0) begin
        drain_count <= drain_count - 4'd1;
      end
      if (drain_count == 4'd1) begin
        replay_busy <= 1'b0;
      end
      if (replay_running) begin
        read_count <= read_count + 9'd1;
        if (read_count == 9'd511) begin
          passes_left <= passes_left - 8'd1;
          if (passes_left == 8'd1) begin
            replay_running <= 1'b0;
          end
        end
      end
    end
  end

  // SAMPLE MEMORY REQUESTS

  always @(posedge clk) begin
    win_mem_we <= {4{capture_write}};
    win_mem_mark <= {4{capture_mark}};
    win_mem_addr <= {4{capture_write ? capture_count : read_count}};
  end

  always @(posedge clk) begin
    if (core_reset) begin
      win_mem_en <= 4'd0;
    end else begin
      win_mem_en <= {4{capture_write | replay_running}};
    end
  end

endmodule
