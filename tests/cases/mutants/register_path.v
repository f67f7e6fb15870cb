// AHB slave, request handshake, register file and symbol capture sequencer as crx_top connects them.
module register_path (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         scan_en,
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
  input  wire [95:0]  sym_data,
  input  wire         sym_valid,
  input  wire         capture_busy,
  input  wire         capture_done,
  input  wire         replay_busy,
  input  wire         store_busy,
  input  wire [15:0]  lo_freq,
  input  wire [63:0]  store_read_data,
  input  wire [127:0] capture_read_data,
  output reg          core_reset,
  output wire         adapt,
  output wire         carrier_enable,
  output wire [15:0]  cma_radius,
  output wire [3:0]   step_size,
  output wire [3:0]   proportional_gain,
  output wire [3:0]   integral_gain,
  output wire [7:0]   replay_passes,
  output wire [1:0]   store_set,
  output wire         capture_start,
  output wire         replay_start,
  output wire         save_start,
  output wire         load_start,
  output wire         store_access,
  output wire         store_access_write,
  output wire [6:0]   store_access_address,
  output wire [63:0]  store_access_data,
  output wire         capture_enable,
  output wire         capture_write,
  output wire [7:0]   capture_address,
  output wire [95:0]  capture_write_data
);

  // CORE RESET
  wire reset_sync_n;
  reg  reset_pipe_n;

  crx_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_sync_n(reset_sync_n)
  );

  always @(posedge clk) begin
    reset_pipe_n <= reset_sync_n;
    core_reset <= ~reset_pipe_n;
  end

  // HANDSHAKE
  wire        request;
  wire [11:0] held_address;
  wire        held_write;
  wire [31:0] held_data;
  wire        acknowledge;
  wire [31:0] read_data;
  wire        read_error;

  wire        symcap_arm;
  wire        symcap_busy;
  wire        symcap_done;
  wire        capture_read;
  wire [7:0]  capture_read_address;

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

  // SYMBOL CAPTURE SEQUENCER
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

endmodule
