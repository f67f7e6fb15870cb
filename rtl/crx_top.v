// Sunflower-CRX top level around the four lane partitions.
module crx_top (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [191:0] rx_data,
  input  wire         rx_valid,
  output wire [95:0]  sym_data,
  output wire         sym_valid,
  output wire [15:0]  lo_freq,
  input  wire         hclk,
  input  wire         hresetn,
  input  wire         ahb_hsel,
  input  wire [15:0]  ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output wire         ahb_hreadyout,
  output wire         ahb_hresp,
  output wire [31:0]  ahb_hrdata,
  input  wire         scan_en,
  input  wire         test_mode,
  // Chains 16 to 19 belong to the top and are connected by scan insertion.
  // verilator lint_off UNUSEDSIGNAL
  input  wire [19:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output wire [19:0]  scan_out
);

  // verilator lint_off UNUSEDPARAM
  `include "crx_params.vh"
  // verilator lint_on UNUSEDPARAM

  localparam integer WINDOW = 24 * TAPS;
  localparam integer GRADIENT = 32 * TAPS;

  // CORE RESET

  wire reset_sync_n;
  reg  reset_pipe_n;
  reg  core_reset;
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

  wire [3:0]          win_valid;
  wire [3:0]          win_live;
  wire [3:0]          win_splice;
  wire [7:0]          win_arm;
  wire [4*WINDOW-1:0] win_data;
  wire [3:0]          win_mem_en;
  wire [3:0]          win_mem_we;
  wire [3:0]          win_mem_mark;
  wire [35:0]         win_mem_addr;
  wire                rpl_valid;
  wire                rpl_mark;
  wire [191:0]        rpl_data;
  wire                eq_valid;
  wire                eq_live;
  wire                eq_splice;
  wire [63:0]         eq_x;
  wire [63:0]         eq_y;
  wire                grad_valid;
  wire [1:0]          grad_arm;
  wire [4*GRADIENT-1:0] grad_data;
  wire                tap_valid;
  wire [1:0]          tap_arm;
  wire [20*TAPS-1:0]  tap_data;

  wire        adapt;
  wire        carrier_enable;
  wire [15:0] cma_radius;
  wire [3:0]  step_size;
  wire [3:0]  proportional_gain;
  wire [3:0]  integral_gain;
  wire [7:0]  replay_passes;
  wire [1:0]  store_set;
  wire        capture_start;
  wire        replay_start;
  wire        save_start;
  wire        load_start;
  wire        symcap_arm;
  wire        capture_busy;
  wire        capture_done;
  wire        replay_busy;
  wire        store_busy;
  wire        symcap_busy;
  wire        symcap_done;

  wire        request;
  wire [11:0] held_address;
  wire        held_write;
  wire [31:0] held_data;
  wire        acknowledge;
  wire [31:0] read_data;
  wire        read_error;

  wire         store_access;
  wire         store_access_write;
  wire [6:0]   store_access_address;
  wire [63:0]  store_access_data;
  wire         store_enable;
  wire         store_write;
  wire [6:0]   store_address;
  wire [63:0]  store_write_data;
  wire [63:0]  store_read_data;
  wire         capture_read;
  wire [7:0]   capture_read_address;
  wire         capture_enable;
  wire         capture_write;
  wire [7:0]   capture_address;
  wire [95:0]  capture_write_data;
  wire [127:0] capture_read_data;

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

  // Lanes 1 to 3 return copies of the flags of lane 0, and these are left open.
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

  assign scan_out[19:16] = 4'd0;

  // TAP UPDATE AND TAP STORE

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

  crx_sram_128x64 u_tap_store (
    .clk       (clk),
    .enable    (store_enable),
    .write     (store_write),
    .address   (store_address),
    .write_data(store_write_data),
    .read_data (store_read_data)
  );

  // CARRIER RECOVERY

  crx_carrier u_carrier (
    .clk              (clk),
    .core_reset       (core_reset),
    .eq_valid         (eq_valid),
    .eq_live          (eq_live),
    .eq_splice        (eq_splice),
    .eq_x             (eq_x),
    .eq_y             (eq_y),
    .carrier_enable   (carrier_enable),
    .proportional_gain(proportional_gain),
    .integral_gain    (integral_gain),
    .sym_data         (sym_data),
    .sym_valid        (sym_valid),
    .lo_freq          (lo_freq)
  );

  // SYMBOL CAPTURE

  crx_capture u_capture (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .sym_data         (sym_data),
    .sym_valid        (sym_valid),
    .arm              (symcap_arm),
    .read_valid       (capture_read),
    .read_address     (capture_read_address),
    .busy             (symcap_busy),
    .done             (symcap_done),
    .memory_enable    (capture_enable),
    .memory_write     (capture_write),
    .memory_address   (capture_address),
    .memory_write_data(capture_write_data)
  );

  crx_sram_256x128 u_capture_mem (
    .clk       (clk),
    .enable    (capture_enable),
    .write     (capture_write),
    .address   (capture_address),
    .write_data({32'd0, capture_write_data}),
    .read_data (capture_read_data)
  );

  // AHB SLAVE AND REGISTERS

  crx_ahb u_ahb (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .core_reset   (core_reset),
    .acknowledge  (acknowledge),
    .read_data    (read_data),
    .read_error   (read_error),
    .request      (request),
    .held_address (held_address),
    .held_write   (held_write),
    .held_data    (held_data)
  );

  crx_regs u_regs (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .request          (request),
    .held_address     (held_address),
    .held_write       (held_write),
    .held_data        (held_data),
    .acknowledge      (acknowledge),
    .read_data        (read_data),
    .read_error       (read_error),
    .adapt            (adapt),
    .carrier_enable   (carrier_enable),
    .cma_radius       (cma_radius),
    .step_size        (step_size),
    .proportional_gain(proportional_gain),
    .integral_gain    (integral_gain),
    .replay_passes    (replay_passes),
    .store_set        (store_set),
    .capture_start    (capture_start),
    .replay_start     (replay_start),
    .save_start       (save_start),
    .load_start       (load_start),
    .symcap_arm       (symcap_arm),
    .capture_busy     (capture_busy),
    .capture_done     (capture_done),
    .replay_busy      (replay_busy),
    .store_busy       (store_busy),
    .symcap_busy      (symcap_busy),
    .symcap_done      (symcap_done),
    .lo_freq          (lo_freq),
    .store_access     (store_access),
    .store_write      (store_access_write),
    .store_address    (store_access_address),
    .store_write_data (store_access_data),
    .store_read_data  (store_read_data),
    .capture_read     (capture_read),
    .capture_address  (capture_read_address),
    .capture_read_data(capture_read_data)
  );

endmodule
