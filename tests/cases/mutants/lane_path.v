// Core reset pipeline, sample distribution, the four lanes and the tap update as crx_top connects them.
module lane_path (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out,
  input  wire [191:0] rx_data,
  input  wire         rx_valid,
  input  wire         capture_start,
  input  wire         replay_start,
  input  wire [7:0]   replay_passes,
  input  wire [15:0]  cma_radius,
  input  wire         adapt,
  input  wire [3:0]   step_size,
  input  wire         save_start,
  input  wire         load_start,
  input  wire [1:0]   store_set,
  input  wire         store_access,
  input  wire         store_access_write,
  input  wire [6:0]   store_access_address,
  input  wire [63:0]  store_access_data,
  input  wire [63:0]  store_read_data,
  output reg          core_reset,
  output wire         capture_busy,
  output wire         capture_done,
  output wire         replay_busy,
  output wire         eq_valid,
  output wire         eq_live,
  output wire         eq_splice,
  output wire [63:0]  eq_x,
  output wire [63:0]  eq_y,
  output wire         store_enable,
  output wire         store_write,
  output wire [6:0]   store_address,
  output wire [63:0]  store_write_data,
  output wire         store_busy
);

  // verilator lint_off UNUSEDPARAM
  `include "crx_params.vh"
  // verilator lint_on UNUSEDPARAM

  localparam integer WINDOW = 24 * TAPS;
  localparam integer GRADIENT = 32 * TAPS;

  // CORE RESET
  wire reset_sync_n;
  reg  reset_pipe_n;
  reg  lane_reset_n;

  crx_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_sync_n(reset_sync_n)
  );

  always @(posedge clk) begin
    reset_pipe_n <= reset_sync_n;
    core_reset <= ~reset_pipe_n;
    lane_reset_n <= ~core_reset;
  end

  // INTERCONNECT
  wire [3:0]            win_valid;
  wire [3:0]            win_live;
  wire [3:0]            win_splice;
  wire [7:0]            win_arm;
  wire [4*WINDOW-1:0]   win_data;
  wire [3:0]            win_mem_en;
  wire [3:0]            win_mem_we;
  wire [3:0]            win_mem_mark;
  wire [35:0]           win_mem_addr;
  wire                  rpl_valid;
  wire                  rpl_mark;
  wire [191:0]          rpl_data;
  wire                  grad_valid;
  wire [1:0]            grad_arm;
  wire [4*GRADIENT-1:0] grad_data;
  wire                  tap_valid;
  wire [1:0]            tap_arm;
  wire [20*TAPS-1:0]    tap_data;

  // SAMPLE DISTRIBUTION
  crx_distribution u_distribution (
    .clk          (clk),
    .core_reset   (core_reset),
    .rx_data      (rx_data),
    .rx_valid     (rx_valid),
    .replay_data  (rpl_data),
    .replay_valid (rpl_valid),
    .replay_mark  (rpl_mark),
    .capture_start(capture_start),
    .replay_start (replay_start),
    .replay_passes(replay_passes),
    .capture_busy (capture_busy),
    .capture_done (capture_done),
    .replay_busy  (replay_busy),
    .win_valid    (win_valid),
    .win_live     (win_live),
    .win_splice   (win_splice),
    .win_arm      (win_arm),
    .win_data     (win_data),
    .win_mem_en   (win_mem_en),
    .win_mem_we   (win_mem_we),
    .win_mem_mark (win_mem_mark),
    .win_mem_addr (win_mem_addr)
  );

  // LANES
  // verilator lint_off PINCONNECTEMPTY

  crx_lane u_lane0 (
    .clk         (clk),
    .rst_n       (lane_reset_n),
    .win_valid   (win_valid[0]),
    .win_live    (win_live[0]),
    .win_splice  (win_splice[0]),
    .win_arm     (win_arm[1:0]),
    .win_data    (win_data[0 +: WINDOW]),
    .win_mem_en  (win_mem_en[0]),
    .win_mem_we  (win_mem_we[0]),
    .win_mem_mark(win_mem_mark[0]),
    .win_mem_addr(win_mem_addr[8:0]),
    .rpl_valid   (rpl_valid),
    .rpl_mark    (rpl_mark),
    .rpl_data    (rpl_data[47:0]),
    .eq_valid    (eq_valid),
    .eq_live     (eq_live),
    .eq_splice   (eq_splice),
    .eq_x        (eq_x[15:0]),
    .eq_y        (eq_y[15:0]),
    .grad_valid  (grad_valid),
    .grad_arm    (grad_arm),
    .grad_data   (grad_data[0 +: GRADIENT]),
    .tap_valid   (tap_valid),
    .tap_arm     (tap_arm),
    .tap_data    (tap_data),
    .cfg_radius  (cma_radius),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  crx_lane u_lane1 (
    .clk         (clk),
    .rst_n       (lane_reset_n),
    .win_valid   (win_valid[1]),
    .win_live    (win_live[1]),
    .win_splice  (win_splice[1]),
    .win_arm     (win_arm[3:2]),
    .win_data    (win_data[WINDOW*1 +: WINDOW]),
    .win_mem_en  (win_mem_en[1]),
    .win_mem_we  (win_mem_we[1]),
    .win_mem_mark(win_mem_mark[1]),
    .win_mem_addr(win_mem_addr[17:9]),
    .rpl_valid   (),
    .rpl_mark    (),
    .rpl_data    (rpl_data[95:48]),
    .eq_valid    (),
    .eq_live     (),
    .eq_splice   (),
    .eq_x        (eq_x[31:16]),
    .eq_y        (eq_y[31:16]),
    .grad_valid  (),
    .grad_arm    (),
    .grad_data   (grad_data[GRADIENT*1 +: GRADIENT]),
    .tap_valid   (tap_valid),
    .tap_arm     (tap_arm),
    .tap_data    (tap_data),
    .cfg_radius  (cma_radius),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  crx_lane u_lane2 (
    .clk         (clk),
    .rst_n       (lane_reset_n),
    .win_valid   (win_valid[2]),
    .win_live    (win_live[2]),
    .win_splice  (win_splice[2]),
    .win_arm     (win_arm[5:4]),
    .win_data    (win_data[WINDOW*2 +: WINDOW]),
    .win_mem_en  (win_mem_en[2]),
    .win_mem_we  (win_mem_we[2]),
    .win_mem_mark(win_mem_mark[2]),
    .win_mem_addr(win_mem_addr[26:18]),
    .rpl_valid   (),
    .rpl_mark    (),
    .rpl_data    (rpl_data[143:96]),
    .eq_valid    (),
    .eq_live     (),
    .eq_splice   (),
    .eq_x        (eq_x[47:32]),
    .eq_y        (eq_y[47:32]),
    .grad_valid  (),
    .grad_arm    (),
    .grad_data   (grad_data[GRADIENT*2 +: GRADIENT]),
    .tap_valid   (tap_valid),
    .tap_arm     (tap_arm),
    .tap_data    (tap_data),
    .cfg_radius  (cma_radius),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  crx_lane u_lane3 (
    .clk         (clk),
    .rst_n       (lane_reset_n),
    .win_valid   (win_valid[3]),
    .win_live    (win_live[3]),
    .win_splice  (win_splice[3]),
    .win_arm     (win_arm[7:6]),
    .win_data    (win_data[WINDOW*3 +: WINDOW]),
    .win_mem_en  (win_mem_en[3]),
    .win_mem_we  (win_mem_we[3]),
    .win_mem_mark(win_mem_mark[3]),
    .win_mem_addr(win_mem_addr[35:27]),
    .rpl_valid   (),
    .rpl_mark    (),
    .rpl_data    (rpl_data[191:144]),
    .eq_valid    (),
    .eq_live     (),
    .eq_splice   (),
    .eq_x        (eq_x[63:48]),
    .eq_y        (eq_y[63:48]),
    .grad_valid  (),
    .grad_arm    (),
    .grad_data   (grad_data[GRADIENT*3 +: GRADIENT]),
    .tap_valid   (tap_valid),
    .tap_arm     (tap_arm),
    .tap_data    (tap_data),
    .cfg_radius  (cma_radius),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  // verilator lint_on PINCONNECTEMPTY

  // TAP UPDATE
  crx_tap_update u_tap_update (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .grad_valid      (grad_valid),
    .grad_arm        (grad_arm),
    .grad_data       (grad_data),
    .adapt           (adapt),
    .step_size       (step_size),
    .save_start      (save_start),
    .load_start      (load_start),
    .store_set       (store_set),
    .access_valid    (store_access),
    .access_write    (store_access_write),
    .access_address  (store_access_address),
    .access_data     (store_access_data),
    .store_read_data ({store_read_data[51:32], store_read_data[19:0]}),
    .tap_valid       (tap_valid),
    .tap_arm         (tap_arm),
    .tap_data        (tap_data),
    .store_enable    (store_enable),
    .store_write     (store_write),
    .store_address   (store_address),
    .store_write_data(store_write_data),
    .store_busy      (store_busy)
  );

endmodule
