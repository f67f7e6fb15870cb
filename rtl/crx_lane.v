// Lane partition: filter, CMA error, gradient, taps and sample capture.
module crx_lane (
  clk,
  rst_n,
  win_valid,
  win_live,
  win_splice,
  win_arm,
  win_data,
  win_mem_en,
  win_mem_we,
  win_mem_mark,
  win_mem_addr,
  rpl_valid,
  rpl_mark,
  rpl_data,
  eq_valid,
  eq_live,
  eq_splice,
  eq_x,
  eq_y,
  grad_valid,
  grad_arm,
  grad_data,
  tap_valid,
  tap_arm,
  tap_data,
  cfg_radius,
  scan_en,
  test_mode,
  scan_in,
  scan_out
);

`include "crx_params.vh"

  input  wire                 clk;
  input  wire                 rst_n;          // registered synchronous core reset
  input  wire                 win_valid;
  input  wire                 win_live;
  input  wire                 win_splice;
  input  wire [1:0]           win_arm;
  input  wire [24*TAPS-1:0]   win_data;
  input  wire                 win_mem_en;
  input  wire                 win_mem_we;
  input  wire                 win_mem_mark;
  input  wire [8:0]           win_mem_addr;
  output wire                 rpl_valid;
  output wire                 rpl_mark;
  output wire [47:0]          rpl_data;
  output reg                  eq_valid;
  output reg                  eq_live;
  output reg                  eq_splice;
  output reg  [15:0]          eq_x;
  output reg  [15:0]          eq_y;
  output wire                 grad_valid;
  output wire [1:0]           grad_arm;
  output wire [32*TAPS-1:0]   grad_data;
  input  wire                 tap_valid;
  input  wire [1:0]           tap_arm;
  input  wire [20*TAPS-1:0]   tap_data;
  input  wire [15:0]          cfg_radius;
  input  wire                 scan_en;
  // Scan chains are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire                 test_mode;
  input  wire [3:0]           scan_in;
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [3:0]           scan_out;

  assign scan_out = 4'd0;

  // LANE RESET
  reg  reset_n_q;
  wire reset;

  always @(posedge clk)
    reset_n_q <= rst_n;

  assign reset = ~reset_n_q;

  // LANE INPUT REGISTER (cycle 0)
  reg                 window_valid_q;
  reg                 window_live_q;
  reg                 window_splice_q;
  reg [1:0]           window_arm_q;
  reg [24*TAPS-1:0]   window_q;
  reg                 request_enable_q;
  reg                 request_write_q;
  reg                 request_mark_q;
  reg [8:0]           request_address_q;
  reg [15:0]          radius_q;

  always @(posedge clk) begin
    if (reset) begin
      window_valid_q <= 1'b0;
      window_live_q <= 1'b0;
      window_splice_q <= 1'b0;
      request_enable_q <= 1'b0;
      request_write_q <= 1'b0;
    end else begin
      window_valid_q <= win_valid;
      window_live_q <= win_live;
      window_splice_q <= win_splice;
      request_enable_q <= win_mem_en;
      request_write_q <= win_mem_we;
    end
  end

  always @(posedge clk) begin
    window_arm_q <= win_arm;
    window_q <= win_data;
    request_mark_q <= win_mem_mark;
    request_address_q <= win_mem_addr;
    radius_q <= cfg_radius;
  end

  // TAPS
  wire [80*TAPS-1:0] taps;

  crx_lane_taps u_taps (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .tap_valid(tap_valid),
    .tap_arm  (tap_arm),
    .tap_data (tap_data),
    .taps     (taps)
  );

  // FILTER
  wire        symbol_valid;
  wire        symbol_live;
  wire        symbol_splice;
  wire [31:0] symbol;

  crx_lane_filter u_filter (
    .clk          (clk),
    .reset        (reset),
    .window_valid (window_valid_q),
    .window_live  (window_live_q),
    .window_splice(window_splice_q),
    .window       (window_q),
    .taps         (taps),
    .symbol_valid (symbol_valid),
    .symbol_live  (symbol_live),
    .symbol_splice(symbol_splice),
    .symbol       (symbol)
  );

  // EQUALIZED SYMBOL OUTPUT REGISTER (cycle 3)
  always @(posedge clk) begin
    if (reset) begin
      eq_valid <= 1'b0;
      eq_live <= 1'b0;
      eq_splice <= 1'b0;
    end else begin
      eq_valid <= symbol_valid;
      eq_live <= symbol_live;
      eq_splice <= symbol_splice;
    end
  end

  always @(posedge clk) begin
    eq_x <= symbol[15:0];
    eq_y <= symbol[31:16];
  end

  // CMA ERROR
  wire [47:0] error;

  crx_lane_cma u_cma (
    .clk           (clk),
    .radius        (radius_q),
    .symbol        (symbol),
    .error         (error)
  );

  // GRADIENT
  crx_lane_gradient u_gradient (
    .clk          (clk),
    .reset        (reset),
    .window_valid (window_valid_q),
    .window_splice(window_splice_q),
    .window_arm   (window_arm_q),
    .window       (window_q),
    .error        (error),
    .grad_valid   (grad_valid),
    .grad_arm     (grad_arm),
    .grad_data    (grad_data)
  );

  // SAMPLE CAPTURE AND REPLAY
  // Converter c, lane sample j (window sample TAPS-2+j) at bits 12c+6j+5:12c+6j
  wire [47:0]  lane_samples;

  genvar converter;
  generate
    for (converter = 0; converter < 4; converter = converter + 1) begin : lane_sample
      assign lane_samples[12*converter +: 12] = window_q[6*(TAPS*converter + TAPS - 2) +: 12];
    end
  endgenerate

  wire [1:0]   memory_enable;
  wire         memory_write;
  wire [7:0]   memory_address;
  wire [63:0]  memory_write_data;
  wire [127:0] memory_read_data;

  crx_lane_capture u_capture (
    .clk              (clk),
    .reset            (reset),
    .request_enable   (request_enable_q),
    .request_write    (request_write_q),
    .request_mark     (request_mark_q),
    .request_address  (request_address_q),
    .samples          (lane_samples),
    .memory_enable    (memory_enable),
    .memory_write     (memory_write),
    .memory_address   (memory_address),
    .memory_write_data(memory_write_data),
    .memory_read_data (memory_read_data),
    .rpl_valid        (rpl_valid),
    .rpl_mark         (rpl_mark),
    .rpl_data         (rpl_data)
  );

  crx_sram_256x64 u_smem0 (
    .clk    (clk),
    .ce_in  (memory_enable[0]),
    .we_in  (memory_write),
    .addr_in(memory_address),
    .wd_in  (memory_write_data),
    .rd_out (memory_read_data[63:0])
  );

  crx_sram_256x64 u_smem1 (
    .clk    (clk),
    .ce_in  (memory_enable[1]),
    .we_in  (memory_write),
    .addr_in(memory_address),
    .wd_in  (memory_write_data),
    .rd_out (memory_read_data[127:64])
  );

endmodule
