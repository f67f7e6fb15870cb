// Register file and the clk side of the AHB request handshake.
module crx_regs (
  clk,
  core_reset,
  scan_en,
  request,
  held_address,
  held_write,
  held_data,
  acknowledge,
  read_data,
  read_error,
  adapt,
  carrier_enable,
  cma_radius,
  step_size,
  proportional_gain,
  integral_gain,
  replay_passes,
  store_set,
  capture_start,
  replay_start,
  save_start,
  load_start,
  symcap_arm,
  capture_busy,
  capture_done,
  replay_busy,
  store_busy,
  symcap_busy,
  symcap_done,
  lo_freq,
  store_access,
  store_write,
  store_address,
  store_write_data,
  store_read_data,
  capture_read,
  capture_address,
  capture_read_data
);

  // verilator lint_off UNUSEDPARAM
  `include "crx_params.vh"
  // verilator lint_on UNUSEDPARAM

  input  wire         clk;
  input  wire         core_reset;
  input  wire         scan_en;
  input  wire         request;
  input  wire [11:0]  held_address;     // byte address bits 13:2
  input  wire         held_write;
  input  wire [31:0]  held_data;
  output reg          acknowledge;
  output reg  [31:0]  read_data;
  output reg          read_error;
  output reg          adapt;
  output reg          carrier_enable;
  output reg  [15:0]  cma_radius;
  output reg  [3:0]   step_size;
  output reg  [3:0]   proportional_gain;
  output reg  [3:0]   integral_gain;
  output reg  [7:0]   replay_passes;
  output reg  [1:0]   store_set;
  output reg          capture_start;
  output reg          replay_start;
  output reg          save_start;
  output reg          load_start;
  output reg          symcap_arm;
  input  wire         capture_busy;
  input  wire         capture_done;
  input  wire         replay_busy;
  input  wire         store_busy;
  input  wire         symcap_busy;
  input  wire         symcap_done;
  input  wire [15:0]  lo_freq;
  output wire         store_access;
  output wire         store_write;
  output wire [6:0]   store_address;
  output wire [63:0]  store_write_data;
  input  wire [63:0]  store_read_data;
  output wire         capture_read;
  output wire [7:0]   capture_address;
  input  wire [127:0] capture_read_data;

  // REQUEST DECODE

  wire request_sync;

  crx_sync u_request_sync (
    .clk     (clk),
    .data_in (request),
    .data_out(request_sync)
  );

  reg        read_wait1;
  reg        read_wait2;
  reg [31:0] staging;

  wire       start = (request_sync ^ acknowledge) & ~read_wait1 & ~read_wait2;
  wire [1:0] region = held_address[11:10];
  wire [3:0] index = held_address[3:0];
  wire       high_half = held_address[0];

  wire register_access = start & (region == 2'd0);
  wire register_write = register_access & held_write;
  wire store_ready = start & (region == 2'd1) & ~store_busy;
  wire stage_write = store_ready & held_write & ~high_half;
  wire capture_refused = start & (region == 2'd2) & symcap_busy;

  assign store_access = store_ready & ~stage_write;
  assign store_write = held_write;
  assign store_address = held_address[7:1];
  assign store_write_data = {held_data, staging};
  assign capture_read = start & (region == 2'd2) & ~symcap_busy;
  assign capture_address = held_address[9:2];

  wire launch_read = (store_access & ~held_write) | capture_read;
  wire finish = register_access | stage_write | (store_access & held_write) | capture_refused | read_wait2;

  // HANDSHAKE

  // In reset the acknowledge follows the request to avoid a replay on release.
  always @(posedge clk) begin
    if (core_reset) begin
      acknowledge <= request_sync;
    end else if (finish) begin
      acknowledge <= request_sync;
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      read_wait1 <= 1'b0;
      read_wait2 <= 1'b0;
    end else begin
      read_wait1 <= launch_read;
      read_wait2 <= read_wait1;
    end
  end

  // The refusal flag has no reset. The hclk side reads it a cycle after the
  // acknowledge, which can be after a core reset has begun, so it must hold
  // until the next transfer finishes.
  always @(posedge clk) begin
    if (finish) begin
      read_error <= capture_refused;
    end
  end

  // REGISTER FILE

  wire       register_clock;

  crx_clock_gate u_register_gate (
    .clk    (clk),
    .enable (core_reset | register_write | stage_write),
    .scan_en(scan_en),
    .gclk   (register_clock)
  );

  always @(posedge register_clock) begin
    if (core_reset) begin
      adapt <= 1'b0;
      carrier_enable <= 1'b0;
      cma_radius <= 16'd2048;
      step_size <= 4'd4;
      proportional_gain <= 4'd0;
      integral_gain <= 4'd0;
      replay_passes <= 8'd1;
      store_set <= 2'd0;
      staging <= 32'd0;
    end else if (stage_write) begin
      staging <= held_data;
    end else if (register_write) begin
      case (index)
        4'd1: begin
          adapt <= held_data[0];
          carrier_enable <= held_data[1];
        end
        4'd2: cma_radius <= held_data[15:0];
        4'd3: step_size <= held_data[3:0];
        4'd4: begin
          proportional_gain <= held_data[3:0];
          integral_gain <= held_data[11:8];
        end
        4'd5: replay_passes <= held_data[15:8];
        4'd6: store_set <= held_data[9:8];
        default: ;
      endcase
    end
  end

  // COMMAND PULSES

  // A write that sets both start bits of a pair starts neither.
  always @(posedge clk) begin
    if (core_reset) begin
      capture_start <= 1'b0;
      replay_start <= 1'b0;
      save_start <= 1'b0;
      load_start <= 1'b0;
      symcap_arm <= 1'b0;
    end else begin
      capture_start <= register_write & (index == 4'd5) & held_data[0] & ~held_data[1];
      replay_start <= register_write & (index == 4'd5) & held_data[1] & ~held_data[0];
      save_start <= register_write & (index == 4'd6) & held_data[0] & ~held_data[1];
      load_start <= register_write & (index == 4'd6) & held_data[1] & ~held_data[0];
      symcap_arm <= register_write & (index == 4'd7) & held_data[0];
    end
  end

  // READ DATA

  reg [31:0] register_value;

  always @(*) begin
    case (index)
      4'd0: register_value = {24'h435258, TAPS[7:0]};
      4'd1: register_value = {30'd0, carrier_enable, adapt};
      4'd2: register_value = {16'd0, cma_radius};
      4'd3: register_value = {28'd0, step_size};
      4'd4: register_value = {20'd0, integral_gain, 4'd0, proportional_gain};
      4'd5: register_value = {16'd0, replay_passes, 8'd0};
      4'd6: register_value = {22'd0, store_set, 8'd0};
      4'd8: register_value = {26'd0, symcap_done, symcap_busy, store_busy, replay_busy, capture_done, capture_busy};
      4'd9: register_value = {16'd0, lo_freq};
      default: register_value = 32'd0;
    endcase
  end

  wire [31:0] store_half = high_half ? store_read_data[63:32] : store_read_data[31:0];
  wire [31:0] capture_word = capture_read_data[32*held_address[1:0] +: 32];
  wire [31:0] memory_value = (region == 2'd1) ? store_half : capture_word;

  always @(posedge clk) begin
    if (register_access) begin
      read_data <= register_value;
    end else if (read_wait2) begin
      read_data <= memory_value;
    end
  end

endmodule
