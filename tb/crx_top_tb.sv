`timescale 1ns/1ps

module crx_top_tb;

  // REGISTER MAP
  localparam bit [15:0] ADDR_ID = 16'h0000;
  localparam bit [15:0] ADDR_CTRL = 16'h0004;
  localparam bit [15:0] ADDR_CMA_RADIUS = 16'h0008;
  localparam bit [15:0] ADDR_STEP = 16'h000C;
  localparam bit [15:0] ADDR_CARRIER_GAIN = 16'h0010;
  localparam bit [15:0] ADDR_ACQ = 16'h0014;
  localparam bit [15:0] ADDR_TAPSTORE = 16'h0018;
  localparam bit [15:0] ADDR_SYMCAP = 16'h001C;
  localparam bit [15:0] ADDR_STATUS = 16'h0020;
  localparam bit [15:0] ADDR_FREQ = 16'h0024;
  localparam bit [15:0] ADDR_PD_THRESHOLD = 16'h0028;
  localparam bit [15:0] ADDR_TAP_STORE = 16'h1000;
  localparam bit [15:0] ADDR_CAPTURE = 16'h2000;

  localparam bit [31:0] CAPTURE_BUSY = 32'h01;
  localparam bit [31:0] CAPTURE_DONE = 32'h02;
  localparam bit [31:0] REPLAY_BUSY = 32'h04;
  localparam bit [31:0] STORE_BUSY = 32'h08;
  localparam bit [31:0] SYMCAP_BUSY = 32'h10;
  localparam bit [31:0] SYMCAP_DONE = 32'h20;

  localparam bit [1:0] IDLE = 2'b00;
  localparam bit [1:0] BUSY = 2'b01;
  localparam bit [1:0] NONSEQ = 2'b10;

  // PORTS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic [191:0] rx_data = '0;
  logic rx_valid = 1'b0;
  wire [95:0] sym_data;
  wire sym_valid;
  wire [15:0] lo_freq;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;

  logic hready_forced = 1'b0;  // stands in for another slave that holds the bus
  logic hready_force_value = 1'b1;
  assign ahb_hready = hready_forced ? hready_force_value : ahb_hreadyout;

  crx_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .sym_data(sym_data),
    .sym_valid(sym_valid),
    .lo_freq(lo_freq),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SETTINGS
  string test_name = "workload";
  string revision = "A";
  string case_folder = "tests/cases";
  int offset = 0;
  int seed = 1;
  real clk_period = 0.909;
  real hclk_period = 2.5;
  int taps = 5;
  int center = 2;
  int error_count = 0;
  real last_clk_edge = 0.0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 40)
      $display("BENCH FAIL at %0.3f ns (%s): %s", $realtime, test_name, message);
  endfunction

  // PD_THRESHOLD is reserved in revision A and holds bits 5:0 from revision B on.
  function automatic logic [31:0] threshold_readback(input logic [31:0] written);
    return revision == "A" ? 32'h0 : {26'd0, written[5:0]};
  endfunction

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in run %s", error_count, test_name);
    $finish;
  endtask

  // CLOCKS
  initial begin
    real high_time;
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("hclk_ns=%f", hclk_period));
    high_time = $floor(clk_period * 500.0) / 1000.0;
    forever begin
      #(clk_period - high_time) clk = 1'b1;
      #(high_time) clk = 1'b0;
    end
  end

  initial begin
    #0.3;
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  // EDGE COUNTING AND INPUT HISTORY
  localparam int RING = 256;
  longint clk_tick = 0;
  longint hclk_tick = 0;
  int edge_count = 0;  // edge 1 is the first clk edge with rst_n high
  int reset_edges = 0;
  bit core_reset_acted = 1'b0;
  real core_release_time = 0.0;  // edge 4, where the core reset ends
  logic [191:0] rx_data_ring [RING];
  bit rx_valid_ring [RING];  // rx_valid as the core takes it, from edge 5 on
  logic [15:0] lo_freq_ring [RING];
  int edge_ring [RING];

  always @(posedge clk) begin
    last_clk_edge = $realtime;
    clk_tick = clk_tick + 1;
    if (rst_n) begin
      edge_count = edge_count + 1;
      reset_edges = 0;
      if (edge_count == 4)
        core_release_time = $realtime;
    end else begin
      edge_count = 0;
      reset_edges = reset_edges + 1;
    end
    if (reset_edges >= 7)
      core_reset_acted = 1'b1;
    rx_data_ring[clk_tick % RING] = rx_data;
    rx_valid_ring[clk_tick % RING] = rx_valid && edge_count >= 5;
    edge_ring[clk_tick % RING] = edge_count;
  end

  // Asynchronous reset edges are kept off the clk edges, because a tie in
  // zero-delay simulation is decided by event order, not by the design.
  task automatic avoid_clk_edge();
    real since;
    since = $realtime - last_clk_edge;
    if (since < 0.03 || since > clk_period - 0.03)
      #0.06;
  endtask

  longint progress = 0;  // waits ended and transfers finished, for the watchdog

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
    #0.1;
    progress++;
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(posedge hclk);
    #0.1;
    progress++;
  endtask

  // A moment already past means that the steps of a sweep no longer fall in
  // the order the sweep was written for, so it is reported, not skipped.
  task automatic wait_until(input real moment, input string what);
    if (moment < $realtime)
      fail($sformatf("%s was due at %0.3f ns, %0.3f ns in the past", what, moment, $realtime - moment));
    else
      #(moment - $realtime);
  endtask

  task automatic wait_edge(input int target);
    int guard;
    guard = 0;
    while (edge_count < target) begin
      @(posedge clk);
      guard++;
      if (guard > 40000) begin
        fail($sformatf("edge %0d never reached", target));
        finish_run();
      end
    end
    #0.1;
    progress++;
  endtask

  // Tests resume at edge 24 after a core reset, and no earlier than 3 hclk
  // periods after edge 4, since a slow hclk side may not have seen the release
  // by edge 24.
  task automatic wait_core_ready();
    wait_edge(24);
    if ($realtime < core_release_time + 3.0 * hclk_period + 0.1) begin
      while ($realtime < core_release_time + 3.0 * hclk_period + 0.1)
        @(posedge hclk);
      #0.1;
    end
  endtask

  // SAMPLE SOURCE
  localparam int SOURCE_IDLE = 0;
  localparam int SOURCE_CASE = 1;
  localparam int SOURCE_CONSTANT = 2;
  localparam int SOURCE_RANDOM = 3;
  int source = SOURCE_IDLE;
  bit idle_noise = 1'b1;
  int stream_start = 0;
  int case_length = 0;
  logic [191:0] constant_samples = '0;
  logic [191:0] disturb_samples = '0;
  int disturb_edge = -1;
  int valid_min = 1;
  int valid_max = 1;
  int gap_min = 1;
  int gap_max = 0;  // 0 keeps rx_valid high
  int run_left = 0;
  bit run_valid = 1'b1;

  function automatic logic [191:0] random_samples();
    logic [191:0] value;
    for (int i = 0; i < 6; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  function automatic logic [191:0] fill_samples(input logic [5:0] xi, input logic [5:0] xq,
                                                input logic [5:0] yi, input logic [5:0] yq);
    logic [191:0] value;
    for (int s = 0; s < 8; s++) begin
      value[6*s +: 6] = xi;
      value[6*(8+s) +: 6] = xq;
      value[6*(16+s) +: 6] = yi;
      value[6*(24+s) +: 6] = yq;
    end
    return value;
  endfunction

  task automatic set_random_source(input int vmin, input int vmax, input int gmin, input int gmax);
    valid_min = vmin;
    valid_max = vmax;
    gap_min = gmin;
    gap_max = gmax;
    run_left = 0;
    source = SOURCE_RANDOM;
  endtask

  always @(posedge clk) begin
    int next_edge;
    int line;
    logic [191:0] data;
    logic valid;
    #0.1;
    next_edge = edge_count + 1;
    data = idle_noise ? random_samples() : '0;
    valid = 1'b0;
    case (source)
      SOURCE_CASE: begin
        line = next_edge - stream_start;
        data = line < case_length ? '0 : data;
        if (rst_n && line >= 0 && line < case_length) begin
          valid = case_rx[line][192];
          data = case_rx[line][191:0];
        end
      end
      SOURCE_CONSTANT: begin
        valid = 1'b1;
        data = next_edge == disturb_edge ? disturb_samples : constant_samples;
      end
      SOURCE_RANDOM: begin
        if (run_left == 0) begin
          if (run_valid && gap_max > 0) begin
            run_valid = 1'b0;
            run_left = $urandom_range(gap_max, gap_min);
          end else begin
            run_valid = 1'b1;
            run_left = $urandom_range(valid_max, valid_min);
          end
        end
        run_left--;
        valid = run_valid;
        if (valid)
          data = random_samples();
      end
      default: ;
    endcase
    rx_data = data;
    rx_valid = valid;
  end

  // TEST CASE FILES
  localparam int CASE_MAX = 4096;
  logic [31:0] case_info [8];
  logic [47:0] case_config [64];
  logic [195:0] case_rx [CASE_MAX];
  logic [115:0] case_out [CASE_MAX];
  logic [63:0] case_taps [64];

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(input string name, output bit loaded);
    string base;
    base = {case_folder, "/", name};
    loaded = 1'b0;
    foreach (case_info[i]) case_info[i] = '1;
    foreach (case_config[i]) case_config[i] = '1;
    foreach (case_rx[i]) case_rx[i] = '1;
    foreach (case_out[i]) case_out[i] = '1;
    foreach (case_taps[i]) case_taps[i] = '1;
    if (!file_exists({base, ".info.hex"}) || !file_exists({base, ".cfg.hex"}) ||
        !file_exists({base, ".rx.hex"}) || !file_exists({base, ".out.hex"})) begin
      fail($sformatf("case %s is missing from %s", name, case_folder));
      return;
    end
    $readmemh({base, ".info.hex"}, case_info);
    $readmemh({base, ".cfg.hex"}, case_config);
    $readmemh({base, ".rx.hex"}, case_rx);
    $readmemh({base, ".out.hex"}, case_out);
    case_length = case_info[0];
    if (case_length < 1 || case_length > CASE_MAX || case_info[3] > 64) begin
      fail($sformatf("case %s: length %0d or %0d configuration writes out of range",
                     name, case_info[0], case_info[3]));
      return;
    end
    for (int j = 0; j < case_length; j++)
      if (case_rx[j][195:193] != 0 || case_out[j][115:113] != 0) begin
        fail($sformatf("case %s: line %0d of the stream files is missing or malformed", name, j));
        return;
      end
    if (case_info[2] > 0) begin
      if (!file_exists({base, ".taps.hex"})) begin
        fail($sformatf("case %s has replay passes but no taps file", name));
        return;
      end
      $readmemh({base, ".taps.hex"}, case_taps);
    end
    loaded = 1'b1;
  endtask

  // AHB MASTER
  typedef struct packed {
    bit select;
    bit [1:0] trans;
    bit write;
    bit [15:0] address;
    bit [2:0] size;
    bit [31:0] wdata;
    bit [31:0] tag;
  } ahb_request_t;

  localparam int TAG_MAX = 16384;
  localparam byte PENDING = 0;
  localparam byte DONE = 1;
  localparam byte ABANDONED = 2;

  ahb_request_t request_queue [$];
  int next_tag = 0;
  byte result_state [TAG_MAX];
  bit result_error [TAG_MAX];
  logic [31:0] result_rdata [TAG_MAX];
  longint result_accept_clk [TAG_MAX];
  longint result_done_clk [TAG_MAX];
  longint result_accept_hclk [TAG_MAX];
  longint result_done_hclk [TAG_MAX];
  real result_accept_time [TAG_MAX];
  real result_done_time [TAG_MAX];

  ahb_request_t address_request = '0;
  ahb_request_t data_request = '0;
  bit address_busy = 1'b0;
  bit data_busy = 1'b0;
  bit manual_bus = 1'b0;
  int presented_tag = -1;
  bit sampled_ready = 1'b1;
  bit sampled_resp = 1'b0;
  logic [31:0] sampled_rdata = '0;

  task automatic drive_address();
    if (address_busy) begin
      ahb_hsel = address_request.select;
      ahb_htrans = address_request.trans;
      ahb_hwrite = address_request.write;
      ahb_haddr = address_request.address;
      ahb_hsize = address_request.size;
    end else begin
      ahb_hsel = 1'($urandom);
      ahb_htrans = IDLE;
      ahb_hwrite = 1'($urandom);
      ahb_haddr = 16'($urandom);
      ahb_hsize = 3'($urandom);
    end
  endtask

  initial begin : bus_master
    forever begin
      @(posedge hclk);
      hclk_tick = hclk_tick + 1;
      if (!hresetn) begin
        if (data_busy)
          result_state[data_request.tag % TAG_MAX] = ABANDONED;
        if (address_busy)
          result_state[address_request.tag % TAG_MAX] = ABANDONED;
        if (data_busy || address_busy)
          progress++;
        data_busy = 1'b0;
        address_busy = 1'b0;
      end else if (sampled_ready) begin
        if (data_busy) begin
          result_state[data_request.tag % TAG_MAX] = DONE;
          result_error[data_request.tag % TAG_MAX] = sampled_resp;
          result_rdata[data_request.tag % TAG_MAX] = sampled_rdata;
          result_done_clk[data_request.tag % TAG_MAX] = clk_tick;
          result_done_hclk[data_request.tag % TAG_MAX] = hclk_tick;
          result_done_time[data_request.tag % TAG_MAX] = $realtime;
          progress++;
        end
        data_busy = address_busy;
        data_request = address_request;
        if (address_busy) begin
          result_accept_clk[address_request.tag % TAG_MAX] = clk_tick;
          result_accept_hclk[address_request.tag % TAG_MAX] = hclk_tick;
          result_accept_time[address_request.tag % TAG_MAX] = $realtime;
        end
        address_busy = 1'b0;
      end
      #0.1;
      if (!manual_bus) begin
        if (hresetn && !address_busy && request_queue.size() > 0) begin
          address_request = request_queue.pop_front();
          address_busy = 1'b1;
          presented_tag = address_request.tag;
        end
        drive_address();
        ahb_hwdata = data_busy ? data_request.wdata : $urandom;
      end
      @(negedge hclk);
      sampled_ready = ahb_hready;
      sampled_resp = ahb_hresp;
      sampled_rdata = ahb_hrdata;
      // The transfer waiting behind a first ERROR cycle is withdrawn and sent again later.
      if (!manual_bus && hresetn && data_busy && !sampled_ready && sampled_resp && address_busy) begin
        request_queue.push_front(address_request);
        address_busy = 1'b0;
        drive_address();
      end
    end
  end

  function automatic int ahb_post(input bit select, input bit [1:0] trans, input bit write,
                                  input bit [15:0] address, input bit [2:0] size,
                                  input bit [31:0] wdata);
    ahb_request_t request;
    request.select = select;
    request.trans = trans;
    request.write = write;
    request.address = address;
    request.size = size;
    request.wdata = wdata;
    request.tag = next_tag;
    result_state[next_tag % TAG_MAX] = PENDING;
    request_queue.push_back(request);
    next_tag++;
    return next_tag - 1;
  endfunction

  function automatic int post_write(input bit [15:0] address, input bit [31:0] data);
    return ahb_post(1'b1, NONSEQ, 1'b1, address, 3'd2, data);
  endfunction

  function automatic int post_read(input bit [15:0] address);
    return ahb_post(1'b1, NONSEQ, 1'b0, address, 3'd2, 32'h0);
  endfunction

  task automatic ahb_wait(input int tag);
    int cycles;
    cycles = 0;
    while (result_state[tag % TAG_MAX] == PENDING) begin
      @(posedge hclk);
      cycles++;
      if (cycles == 4000) begin
        fail($sformatf("AHB transfer %0d never completed", tag));
        finish_run();
      end
    end
    #0.2;
  endtask

  task automatic wait_bus_idle();
    while (request_queue.size() > 0 || address_busy || data_busy)
      @(posedge hclk);
    #0.2;
  endtask

  task automatic wait_presented(input int tag);
    wait (presented_tag == tag);
  endtask

  function automatic bit okay(input int tag);
    return result_state[tag % TAG_MAX] == DONE && !result_error[tag % TAG_MAX];
  endfunction

  task automatic reg_write(input bit [15:0] address, input bit [31:0] data);
    int tag;
    tag = post_write(address, data);
    ahb_wait(tag);
    if (!okay(tag))
      fail($sformatf("write of 0x%08h to 0x%04h did not end OKAY", data, address));
  endtask

  task automatic reg_read(input bit [15:0] address, output logic [31:0] data);
    int tag;
    tag = post_read(address);
    ahb_wait(tag);
    data = result_rdata[tag % TAG_MAX];
    if (!okay(tag))
      fail($sformatf("read of 0x%04h did not end OKAY", address));
  endtask

  task automatic expect_read(input bit [15:0] address, input logic [31:0] expected,
                             input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: read 0x%08h from 0x%04h, expected 0x%08h", what, data, address, expected));
  endtask

  task automatic write_and_expect(input bit [15:0] address, input bit [31:0] data,
                                  input logic [31:0] expected, input string what);
    reg_write(address, data);
    expect_read(address, expected, what);
  endtask

  task automatic expect_error(input bit write, input bit [15:0] address, input bit [2:0] size,
                              input string what);
    int tag;
    tag = ahb_post(1'b1, NONSEQ, write, address, size, 32'hFFFF_FFFF);
    ahb_wait(tag);
    if (result_state[tag % TAG_MAX] != DONE || !result_error[tag % TAG_MAX])
      fail($sformatf("%s: %s of 0x%04h with size %0d did not end with ERROR",
                     what, write ? "write" : "read", address, size));
  endtask

  task automatic poll_status(input bit [31:0] mask, input int limit, output logic [31:0] last,
                             output int last_busy_tag, output int clear_tag);
    int reads;
    int tag;
    reads = 0;
    last_busy_tag = -1;
    clear_tag = -1;
    forever begin
      tag = post_read(ADDR_STATUS);
      ahb_wait(tag);
      last = result_rdata[tag % TAG_MAX];
      if (!okay(tag))
        fail("STATUS read did not end OKAY");
      if ((last & mask) == 0) begin
        clear_tag = tag;
        return;
      end
      last_busy_tag = tag;
      reads++;
      if (reads > limit) begin
        fail($sformatf("STATUS bits 0x%02h stayed set (0x%08h)", mask, last));
        return;
      end
    end
  endtask

  task automatic wait_status_clear(input bit [31:0] mask);
    logic [31:0] last;
    int busy_tag;
    int clear_tag;
    poll_status(mask, 4000, last, busy_tag, clear_tag);
  endtask

  // RESET DRIVERS
  bit core_pulse_request = 1'b0;
  bit core_pulse_busy = 1'b0;
  real core_pulse_length = 0.0;
  real core_fall_time = 0.0;
  bit ahb_pulse_request = 1'b0;
  bit ahb_pulse_busy = 1'b0;
  int ahb_pulse_cycles = 2;

  // Six hclk periods let a request sent as rst_n falls come back through the
  // handshake while the hclk side still sees the core reset.
  function automatic real minimum_core_reset();
    return 16.0 * clk_period > 6.0 * hclk_period ? 16.0 * clk_period : 6.0 * hclk_period;
  endfunction

  function automatic real long_core_reset(input real length);
    return length > minimum_core_reset() ? length : minimum_core_reset();
  endfunction

  // The core reset asserts within 2 clk periods of the fall of rst_n and ends
  // within 4 of its rise (edge 4), and the hclk side sees either change within
  // 3 hclk periods.
  function automatic real reset_reach();
    return 2.0 * clk_period + 3.0 * hclk_period;
  endfunction

  function automatic real release_reach();
    return 4.0 * clk_period + 3.0 * hclk_period;
  endfunction

  initial begin : core_reset_driver
    forever begin
      wait (core_pulse_request);
      core_pulse_request = 1'b0;
      core_pulse_busy = 1'b1;
      rst_n = 1'b0;
      core_fall_time = $realtime;
      #(core_pulse_length);
      avoid_clk_edge();
      rst_n = 1'b1;
      core_pulse_busy = 1'b0;
    end
  end

  // rst_n falls at its own time, before or after the transfer that the caller
  // posts meanwhile.
  int core_pulses_due = 0;

  task automatic core_pulse_at(input real fall_time, input real length);
    core_pulses_due++;
    fork
      begin
        wait_until(fall_time, "rst_n fall");
        avoid_clk_edge();
        core_pulse_length = length;
        core_pulse_request = 1'b1;
        core_pulses_due--;
      end
    join_none
  endtask

  // The request must come just after an hclk edge, since hresetn moves in step with hclk.
  initial begin : ahb_reset_driver
    forever begin
      wait (ahb_pulse_request);
      ahb_pulse_request = 1'b0;
      ahb_pulse_busy = 1'b1;
      hresetn = 1'b0;
      repeat (ahb_pulse_cycles) @(posedge hclk);
      #0.05;
      hresetn = 1'b1;
      ahb_pulse_busy = 1'b0;
    end
  end

  task automatic start_up(input real release_delay);
    logic [31:0] id;
    real fall_time;
    rst_n = 1'b0;
    fall_time = $realtime;
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    #0.05;
    hresetn = 1'b1;
    repeat (20) @(posedge clk);
    while ($realtime < fall_time + minimum_core_reset())
      @(posedge clk);
    @(posedge hclk);
    #(0.7 + release_delay);
    avoid_clk_edge();
    rst_n = 1'b1;
    wait_core_ready();
    reg_read(ADDR_ID, id);
    if (id[31:8] !== 24'h435258 || id[7:0] < 3 || id[7:0] > 7) begin
      fail($sformatf("ID reads 0x%08h", id));
    end else begin
      taps = id[7:0];
      center = (taps - 1) / 2;
    end
  endtask

  // OUTPUT CHECKS ON CLK
  bit follow_check = 1'b1;
  bit identity_check = 1'b0;
  bit identity_swap = 1'b0;
  bit lo_freq_hold_check = 1'b0;
  logic [15:0] lo_freq_hold_value = '0;
  bit case_compare = 1'b0;
  int case_compared = 0;
  int case_valid_cycles = 0;
  int case_mismatches = 0;
  bit lo_freq_moved = 1'b0;
  localparam int LOG_MAX = 16384;
  logic [95:0] sym_log_data [LOG_MAX];
  longint sym_log_tick [LOG_MAX];
  int sym_log_count = 0;
  longint sym_cycles = 0;  // counted on past the end of the log
  logic [95:0] sym_by_edge [CASE_MAX];
  bit sym_valid_by_edge [CASE_MAX];
  logic [15:0] lo_freq_by_edge [CASE_MAX];

  function automatic logic [5:0] window_sample(input logic [191:0] current,
                                               input logic [191:0] previous,
                                               input int converter, input int index);
    if (index < 8)
      return previous[6*(8*converter+index) +: 6];
    return current[6*(8*converter+index-8) +: 6];
  endfunction

  // With the reset taps (or the swapped set) and the carrier loop open, each
  // soft symbol equals the window sample at the centre tap.
  task automatic check_identity(input longint t);
    logic [191:0] current;
    logic [191:0] previous;
    bit previous_taken;
    int index;
    int converter;
    logic [11:0] expected;
    current = rx_data_ring[(t - 8) % RING];
    previous = rx_data_ring[(t - 9) % RING];
    previous_taken = edge_ring[(t - 9) % RING] >= 5;
    for (int p = 0; p < 2; p++)
      for (int k = 0; k < 4; k++) begin
        index = 2 * k + 10 - taps + center;
        if (index < 8 && !previous_taken)
          continue;
        converter = identity_swap ? 2 * (1 - p) : 2 * p;
        expected = {window_sample(current, previous, converter + 1, index),
                    window_sample(current, previous, converter, index)};
        if (sym_data[48*p+12*k +: 12] !== expected)
          fail($sformatf("edge %0d polarization %0d symbol %0d: sym_data 0x%03h, expected 0x%03h",
                         edge_count, p, k, sym_data[48*p+12*k +: 12], expected));
      end
  endtask

  task automatic compare_case_line();
    int line;
    logic expected_valid;
    logic [95:0] expected_data;
    logic [15:0] expected_freq;
    line = edge_count - 8 - stream_start;
    if (line < 0 || line >= case_length)
      return;
    {expected_valid, expected_data, expected_freq} = case_out[line][112:0];
    case_compared++;
    if (sym_valid)
      case_valid_cycles++;
    if (sym_valid !== expected_valid || lo_freq !== expected_freq ||
        (expected_valid && sym_data !== expected_data)) begin
      case_mismatches++;
      if (case_mismatches <= 8)
        fail($sformatf("line %0d (edge %0d): sym_valid %b sym_data %h lo_freq %h, expected %b %h %h",
                       line, edge_count, sym_valid, sym_data, lo_freq,
                       expected_valid, expected_data, expected_freq));
    end
  endtask

  always @(negedge clk) begin
    longint t;
    bit expected_valid;
    t = clk_tick;
    lo_freq_ring[t % RING] = lo_freq;
    if (rst_n && edge_count < CASE_MAX) begin
      sym_by_edge[edge_count] = sym_data;
      sym_valid_by_edge[edge_count] = sym_valid;
      lo_freq_by_edge[edge_count] = lo_freq;
    end
    if (core_reset_acted) begin
      if ($isunknown({sym_valid, lo_freq}))
        fail("sym_valid or lo_freq unknown after reset");
      if (reset_edges >= 7) begin
        if (sym_valid !== 1'b0 || lo_freq !== 16'h0)
          fail($sformatf("core in reset for %0d edges: sym_valid %b lo_freq 0x%04h",
                         reset_edges, sym_valid, lo_freq));
      end else if (rst_n && edge_count >= 1) begin
        expected_valid = edge_count >= 13 && rx_valid_ring[(t - 8) % RING];
        if (follow_check && sym_valid !== expected_valid)
          fail($sformatf("edge %0d: sym_valid %b, rx_valid 8 edges before gives %b",
                         edge_count, sym_valid, expected_valid));
        if (identity_check && expected_valid && sym_valid)
          check_identity(t);
        if (identity_check && lo_freq !== 16'h0)
          fail($sformatf("edge %0d: lo_freq 0x%04h with the carrier loop open", edge_count, lo_freq));
      end
      if (sym_valid)
        sym_cycles++;
      if (sym_valid && sym_log_count < LOG_MAX) begin
        sym_log_data[sym_log_count] = sym_data;
        sym_log_tick[sym_log_count] = t;
        sym_log_count++;
      end
      if (lo_freq != 0)
        lo_freq_moved = 1'b1;
      if (case_compare)
        compare_case_line();
      if (lo_freq_hold_check && lo_freq !== lo_freq_hold_value) begin
        fail($sformatf("edge %0d: lo_freq moved from 0x%04h to 0x%04h",
                       edge_count, lo_freq_hold_value, lo_freq));
        lo_freq_hold_check = 1'b0;
      end
    end
  end

  // AHB PORT PROTOCOL
  bit hclk_reset_acted = 1'b0;
  bit bus_data_phase = 1'b0;
  bit previous_seen = 1'b0;
  logic previous_hsel = 1'b0;
  logic previous_trans = 1'b0;
  logic previous_hready = 1'b1;
  logic previous_hresetn = 1'b0;
  logic previous_readyout = 1'b1;
  logic previous_resp = 1'b0;

  always @(negedge hclk) begin
    if (previous_seen) begin
      if (!previous_hresetn) begin
        hclk_reset_acted = 1'b1;
        bus_data_phase = 1'b0;
        hready_high_in_reset: assert (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0)
          else fail($sformatf("hresetn low: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      end else if (hclk_reset_acted) begin
        no_unknown_response: assert (!$isunknown({ahb_hreadyout, ahb_hresp}))
          else fail("hreadyout or hresp unknown");
        if (previous_hready) begin
          bus_data_phase = previous_hsel && previous_trans;
          if (!bus_data_phase)
            idle_zero_wait: assert (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0)
              else fail("no transfer in data phase, but hreadyout is low or hresp is set");
          else
            one_wait_state: assert (ahb_hreadyout === 1'b0)
              else fail("transfer completed without a wait state");
        end
        if (previous_readyout === 1'b0 && previous_resp === 1'b1)
          error_second_cycle: assert (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1)
            else fail("first ERROR cycle not followed by hreadyout 1 with hresp 1");
        if (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1)
          error_first_cycle: assert (previous_readyout === 1'b0 && previous_resp === 1'b1)
            else fail("ERROR completed without its first cycle");
      end
    end
    previous_seen = 1'b1;
    previous_hsel = ahb_hsel;
    previous_trans = ahb_htrans[1];
    previous_hready = ahb_hready;
    previous_hresetn = hresetn;
    previous_readyout = ahb_hreadyout;
    previous_resp = ahb_hresp;
  end

  // RESPONSE OF ONE TRANSFER
  int watched_tag = -1;
  string watched_response = "";  // w wait, e and E the two ERROR cycles, O OKAY

  function automatic string response_letter(input logic ready, input logic resp);
    if ($isunknown({ready, resp}))
      return "x";
    if (ready)
      return resp ? "E" : "O";
    return resp ? "e" : "w";
  endfunction

  function automatic bit two_cycle_error(input string response);
    int length;
    length = response.len();
    if (length < 2 || response.substr(length - 2, length - 1) != "eE")
      return 1'b0;
    for (int i = 0; i < length - 2; i++)
      if (response[i] != "w")
        return 1'b0;
    return 1'b1;
  endfunction

  always @(negedge hclk)
    if (watched_tag >= 0 && data_busy && data_request.tag == watched_tag)
      watched_response = {watched_response, response_letter(ahb_hreadyout, ahb_hresp)};

  // TAP STORE HELPERS
  logic [63:0] store_model [128];

  function automatic logic [31:0] pattern(input int index);
    return (32'(index) * 32'h9E37_79B1) ^ 32'h5A5A_0F0F;
  endfunction

  function automatic logic [31:0] sign_extend20(input logic [31:0] value);
    return {{12{value[19]}}, value[19:0]};
  endfunction

  function automatic logic [63:0] reset_tap(input int arm, input int tap);
    if ((arm == 0 || arm == 3) && tap == center)
      return 64'h0000_0000_0004_0000;
    return 64'h0;
  endfunction

  function automatic bit [15:0] store_address(input int word);
    return ADDR_TAP_STORE + 16'(8 * word);
  endfunction

  task automatic store_write(input int word, input logic [63:0] value);
    reg_write(store_address(word), value[31:0]);
    reg_write(store_address(word) + 16'd4, value[63:32]);
    store_model[word] = value;
  endtask

  task automatic store_read(input int word, output logic [63:0] value);
    reg_read(store_address(word), value[31:0]);
    reg_read(store_address(word) + 16'd4, value[63:32]);
  endtask

  task automatic store_command(input bit [31:0] command);
    reg_write(ADDR_TAPSTORE, command);
    wait_status_clear(STORE_BUSY);
  endtask

  // CONFIGURATION FROM A CASE
  bit [31:0] case_ctrl = 0;

  task automatic apply_case_config();
    for (int i = 0; i < case_info[3]; i++) begin
      reg_write(case_config[i][47:32], case_config[i][31:0]);
      if (case_config[i][47:32] == ADDR_CTRL)
        case_ctrl = case_config[i][31:0] & 32'h3;
    end
  endtask

  function automatic int first_stream_edge();
    int earliest;
    earliest = edge_count + 28;
    return (earliest + 3) / 4 * 4;
  endfunction

  // BACKGROUND READER
  bit reader_on = 1'b0;
  bit reader_idle = 1'b1;
  int reader_reads = 0;
  int reader_abandoned = 0;

  function automatic bit freq_seen(input logic [15:0] value, input longint from_tick,
                                   input longint to_tick);
    if (to_tick - from_tick > RING - 16)
      return 1'b1;
    for (longint t = from_tick; t <= to_tick; t++)
      if (lo_freq_ring[t % RING] === value)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin : background_reader
    int tag;
    int turn;
    bit [15:0] address;
    logic [31:0] data;
    turn = 0;
    forever begin
      wait (reader_on);
      reader_idle = 1'b0;
      while (reader_on) begin
        case (turn % 4)
          0: address = ADDR_ID;
          1: address = ADDR_FREQ;
          2: address = ADDR_CTRL;
          default: address = ADDR_FREQ;
        endcase
        turn++;
        tag = post_read(address);
        ahb_wait(tag);
        if (result_state[tag % TAG_MAX] == ABANDONED) begin
          reader_abandoned++;
          continue;
        end
        data = result_rdata[tag % TAG_MAX];
        if (result_error[tag % TAG_MAX])
          fail($sformatf("background read of 0x%04h ended with ERROR", address));
        else if (address == ADDR_ID && data !== {24'h435258, 8'(taps)})
          fail($sformatf("background read of ID gave 0x%08h", data));
        else if (address == ADDR_CTRL && data !== case_ctrl)
          fail($sformatf("background read of CTRL gave 0x%08h", data));
        else if (address == ADDR_FREQ) begin
          wait_clk(3);
          if (data[31:16] !== 0 || !freq_seen(data[15:0], result_accept_clk[tag % TAG_MAX] - 1,
                                               result_done_clk[tag % TAG_MAX] + 2))
            fail($sformatf("FREQ read 0x%08h is no lo_freq value seen during the transfer", data));
        end
        reader_reads++;
      end
      reader_idle = 1'b1;
    end
  end

  // Assert hresetn for a few hclk cycles while a background read is in its data phase.
  task automatic pulse_hresetn_during_read(input int cycles);
    int guard;
    guard = 0;
    do begin
      @(posedge hclk);
      #0.15;
      guard++;
    end while (!(data_busy && !data_request.write) && guard < 1000);
    if (guard >= 1000)
      fail("no background read in flight for the hresetn pulse");
    ahb_pulse_cycles = cycles;
    ahb_pulse_request = 1'b1;
    wait (!ahb_pulse_request);
    wait (!ahb_pulse_busy);
  endtask

  // RUN: WORKLOAD
  task automatic run_workload();
    bit loaded;
    bit all_valid;
    int reads_before;
    real throughput;
    load_case("workload", loaded);
    if (!loaded)
      return;
    start_up(0.0);
    if (case_info[1] != taps) begin
      fail($sformatf("workload case was made for TAPS=%0d, the design has %0d", case_info[1], taps));
      return;
    end
    apply_case_config();
    stream_start = first_stream_edge();
    source = SOURCE_CASE;
    case_compare = 1'b1;
    reader_on = 1'b1;

    // AHB resets during the stream
    wait_edge(stream_start + case_length / 3);
    reads_before = reader_reads;
    pulse_hresetn_during_read(2);
    wait_hclk(40);
    if (reader_reads <= reads_before)
      fail("no background read completed after the first hresetn pulse");
    wait_edge(stream_start + 2 * case_length / 3);
    reads_before = reader_reads;
    pulse_hresetn_during_read(5);
    wait_hclk(40);
    if (reader_reads <= reads_before)
      fail("no background read completed after the second hresetn pulse");

    wait_edge(stream_start + case_length + 8);
    case_compare = 1'b0;
    reader_on = 1'b0;
    wait (reader_idle);
    if (case_compared != case_length)
      fail($sformatf("compared %0d of %0d output lines", case_compared, case_length));
    if (case_mismatches > 0)
      fail($sformatf("%0d output lines differ from workload.out.hex", case_mismatches));
    if (reader_abandoned < 1)
      fail("no background read was cut by hresetn");
    all_valid = 1'b1;
    for (int j = 0; j < case_length; j++)
      if (!case_rx[j][192])
        all_valid = 1'b0;
    throughput = 4.0 * case_valid_cycles / case_length;
    $display("FIGURE pol_symbols_per_cycle %0.3f", throughput);
    if (all_valid && case_valid_cycles != case_length)
      fail($sformatf("sym_valid high in %0d of %0d cycles with rx_valid always high",
                     case_valid_cycles, case_length));
    $display("workload: %0d lines compared, %0d background reads, %0d cut by hresetn",
             case_compared, reader_reads, reader_abandoned);
  endtask

  // RUN: ACQUIRE
  task automatic run_acquire(input string name);
    bit loaded;
    int passes;
    int tag;
    int busy_tag;
    int clear_tag;
    longint replay_clk;
    logic [31:0] status;
    logic [63:0] value;
    load_case(name, loaded);
    if (!loaded)
      return;
    passes = case_info[2];
    if (passes < 1) begin
      fail($sformatf("%s case has no replay passes", name));
      return;
    end
    start_up(offset * clk_period);
    if (case_info[1] != taps) begin
      fail($sformatf("%s case was made for TAPS=%0d, the design has %0d", name, case_info[1], taps));
      return;
    end
    case_compared = 0;
    case_valid_cycles = 0;
    case_mismatches = 0;
    apply_case_config();
    stream_start = first_stream_edge() + offset;
    source = SOURCE_CASE;
    case_compare = 1'b1;
    wait_edge(stream_start + 64);
    reg_write(ADDR_ACQ, 32'h2 | (passes << 8));
    expect_read(ADDR_STATUS, CAPTURE_BUSY, "STATUS after REPLAY written during the capture");
    wait_edge(stream_start + case_length + 8);
    case_compare = 1'b0;
    if (case_compared != case_length || case_mismatches > 0)
      fail($sformatf("%0d of %0d compared output lines differ from %s.out.hex",
                     case_mismatches, case_compared, name));

    // replay with the frequency word frozen
    wait_edge(stream_start + case_length + 12);
    lo_freq_hold_value = lo_freq;
    lo_freq_hold_check = 1'b1;
    expect_read(ADDR_STATUS, CAPTURE_DONE, "STATUS after the captured stream");
    wait_edge(stream_start + case_length + 40);
    reg_write(ADDR_CTRL, case_info[4]);
    script_write(ADDR_ACQ, 32'h2);
    script_read(ADDR_STATUS, CAPTURE_DONE);
    script_run("REPLAY with PASSES 0");
    tag = post_write(ADDR_ACQ, 32'h2 | (passes << 8));
    ahb_wait(tag);
    if (!okay(tag))
      fail("ACQ replay write did not end OKAY");
    replay_clk = result_accept_clk[tag % TAG_MAX];
    reg_write(ADDR_ACQ, 32'h1 | (passes << 8));
    expect_read(ADDR_STATUS, REPLAY_BUSY | CAPTURE_DONE, "STATUS after CAPTURE written during the replay");
    poll_status(REPLAY_BUSY, 20000, status, busy_tag, clear_tag);
    if (clear_tag >= 0 && result_done_clk[clear_tag % TAG_MAX] - replay_clk < 512 * passes)
      fail($sformatf("replay of %0d passes ended after %0d cycles", passes,
                     result_done_clk[clear_tag % TAG_MAX] - replay_clk));
    $display("%s: replay of %0d passes took about %0d cycles", name, passes,
             result_done_clk[clear_tag % TAG_MAX] - replay_clk);
    expect_read(ADDR_STATUS, CAPTURE_DONE, "STATUS after the replay");

    // saved taps against the model
    store_command(32'h1);
    for (int arm = 0; arm < 4; arm++)
      for (int tap = 0; tap < taps; tap++) begin
        store_read(8 * arm + tap, value);
        if (value !== case_taps[arm * taps + tap])
          fail($sformatf("saved arm %0d tap %0d is 0x%016h, expected 0x%016h",
                         arm, tap, value, case_taps[arm * taps + tap]));
      end
    lo_freq_hold_check = 1'b0;
  endtask

  // LOOP MEASUREMENTS
  function automatic int first_change(input int from_edge, input int to_edge,
                                      input logic [95:0] baseline);
    for (int e = from_edge; e <= to_edge; e++)
      if (sym_valid_by_edge[e] && sym_by_edge[e] !== baseline)
        return e;
    return -1;
  endfunction

  task automatic check_loop_stream(input int from_edge, input int to_edge);
    for (int e = from_edge; e <= to_edge; e++)
      if (!sym_valid_by_edge[e])
        fail($sformatf("sym_valid low at edge %0d of the constant stream", e));
  endtask

  // RUN: TAP LOOP
  task automatic run_tap_loop();
    logic [95:0] baseline;
    int changed;
    int cycles;
    start_up(0.0);
    reg_write(ADDR_STEP, 0);
    reg_write(ADDR_CMA_RADIUS, 2048);
    reg_write(ADDR_CTRL, 32'h1);

    // samples of 16 give |y|^2 = 2048 = R, so the CMA error is exactly zero
    constant_samples = fill_samples(6'd16, 6'd16, 6'd16, 6'd16);
    // Revision C zeroes the error of a window with a full-scale sample, so its
    // disturbance stays one step below full scale.
    if (revision == "C")
      disturb_samples = fill_samples(6'd30, 6'd30, 6'd30, 6'd30);
    else
      disturb_samples = fill_samples(6'd31, 6'd31, 6'd31, 6'd31);
    disturb_edge = edge_count + 48;
    identity_check = 1'b1;
    source = SOURCE_CONSTANT;
    wait_edge(disturb_edge + 9);
    identity_check = 1'b0;
    lo_freq_hold_value = 16'h0;
    lo_freq_hold_check = 1'b1;
    wait_edge(disturb_edge + 8 + 40);
    lo_freq_hold_check = 1'b0;

    check_loop_stream(disturb_edge - 20, disturb_edge + 48);
    baseline = sym_by_edge[disturb_edge + 5];
    if (sym_by_edge[disturb_edge + 8] === baseline)
      fail("the disturbed samples did not reach sym_data 8 edges later");
    changed = first_change(disturb_edge + 10, disturb_edge + 48, baseline);
    if (changed < 0) begin
      fail("no symbol changed through the tap update");
      return;
    end
    cycles = changed - 8 - disturb_edge;
    $display("FIGURE tap_loop_cycles %0d", cycles);
    if (cycles > 16)
      fail($sformatf("tap-update loop of %0d cycles exceeds 16", cycles));
  endtask

  // PHASE DETECTOR THRESHOLD
  // With KI = 8 the frequency word is the running sum of the phase errors, so
  // the sum of each symbol cycle is rebuilt from sym_data and checked on
  // lo_freq four edges later. While a write of PD_THRESHOLD is in flight every
  // cycle at which it may take effect is followed until lo_freq rules it out.
  localparam int TRACK_KI = 8;

  typedef struct {
    int integ;
    bit switched;
  } detector_state_t;

  bit threshold_track = 1'b0;
  int threshold_value = 0;  // T in force
  int threshold_next = 0;
  int threshold_tag = -1;
  longint threshold_post_tick = 0;
  longint track_first_tick = 0;
  detector_state_t track_states [$];
  logic [95:0] track_data [8];
  bit track_used [8];
  logic [15:0] track_previous_freq = '0;
  int track_cycles = 0;
  int track_masked = 0;
  int track_moves = 0;
  int track_states_max = 0;
  int address_phase_edges = 2;

  function automatic int magnitude(input int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic bit symbol_passes(input logic [11:0] symbol, input int level);
    return magnitude(int'($signed(symbol[5:0]))) >= level && magnitude(int'($signed(symbol[11:6]))) >= level;
  endfunction

  function automatic int detector_sum(input logic [95:0] data, input int level);
    int sum;
    int i_part;
    int q_part;
    sum = 0;
    for (int s = 0; s < 8; s++) begin
      i_part = int'($signed(data[12*s +: 6]));
      q_part = int'($signed(data[12*s+6 +: 6]));
      if (symbol_passes(data[12*s +: 12], level))
        sum += (i_part < 0 ? -q_part : q_part) - (q_part < 0 ? -i_part : i_part);
    end
    return sum;
  endfunction

  function automatic int integrate(input int integ, input int sum);
    longint next;
    next = longint'(integ) + (longint'(sum) <<< TRACK_KI);
    if (next > 64'sd8388607)
      return 8388607;
    if (next < -64'sd8388608)
      return -8388608;
    return int'(next);
  endfunction

  function automatic void add_state(ref detector_state_t states [$], input int integ, input bit switched);
    foreach (states[i])
      if (states[i].integ == integ && states[i].switched == switched)
        return;
    states.push_back('{integ, switched});
  endfunction

  always @(negedge clk) begin
    longint t;
    longint u;
    longint accept;
    int mode;  // 0 old T, 1 old or new, 2 new T
    int old_sum;
    int new_sum;
    detector_state_t next_states [$];
    t = clk_tick;
    if (threshold_track) begin
      // symbols of splice windows are not used
      track_data[t % 8] = sym_data;
      track_used[t % 8] = sym_valid === 1'b1 && rx_valid_ring[(t - 9) % RING];
      u = t - 4;
      if (u >= track_first_tick) begin
        // The address phase starts at most floor(hclk / clk) clk edges before
        // the edge that takes it (2 at the rated clocks). A clk edge can fall
        // on the hclk edge that completes the write, so the edge after the
        // recorded one may still see the old T.
        mode = 0;
        if (threshold_tag >= 0) begin
          accept = result_accept_clk[threshold_tag % TAG_MAX];
          if (accept >= threshold_post_tick && u >= accept - address_phase_edges)
            mode = result_state[threshold_tag % TAG_MAX] == DONE &&
                   u > result_done_clk[threshold_tag % TAG_MAX] + 1 ? 2 : 1;
        end
        next_states.delete();
        old_sum = track_used[u % 8] ? detector_sum(track_data[u % 8], threshold_value) : 0;
        new_sum = track_used[u % 8] ? detector_sum(track_data[u % 8], threshold_next) : 0;
        if (track_used[u % 8]) begin
          track_cycles++;
          if (mode != 1)
            for (int s = 0; s < 8; s++)
              if (!symbol_passes(track_data[u % 8][12*s +: 12], mode == 2 ? threshold_next : threshold_value))
                track_masked++;
        end

        foreach (track_states[i]) begin
          if (mode == 2 || track_states[i].switched) begin
            add_state(next_states, integrate(track_states[i].integ, new_sum), 1'b1);
          end else begin
            if (mode == 1)
              add_state(next_states, integrate(track_states[i].integ, new_sum), 1'b1);
            add_state(next_states, integrate(track_states[i].integ, old_sum), 1'b0);
          end
        end
        if (next_states.size() > track_states_max)
          track_states_max = next_states.size();
        track_states.delete();
        foreach (next_states[i])
          if (16'(next_states[i].integ >>> 8) === lo_freq)
            track_states.push_back(next_states[i]);

        if (lo_freq !== track_previous_freq)
          track_moves++;
        track_previous_freq = lo_freq;
        if (track_states.size() == 0) begin
          fail($sformatf("edge %0d: lo_freq 0x%04h fits no use of the symbols with PD_THRESHOLD %0d%s",
                         edge_count, lo_freq, threshold_value,
                         threshold_tag >= 0 ? $sformatf(" or %0d", threshold_next) : ""));
          threshold_track = 1'b0;
          threshold_tag = -1;
        end else if (mode == 2) begin
          threshold_value = threshold_next;
          threshold_tag = -1;
          foreach (track_states[i])
            track_states[i].switched = 1'b0;
        end
      end
    end
  end

  task automatic change_threshold(input logic [31:0] value);
    int tag;
    threshold_next = int'(threshold_readback(value));
    threshold_post_tick = clk_tick;
    tag = post_write(ADDR_PD_THRESHOLD, value);
    threshold_tag = tag;
    ahb_wait(tag);
    if (!okay(tag))
      fail($sformatf("write of 0x%08h to PD_THRESHOLD in mid-traffic did not end OKAY", value));
    while (threshold_tag >= 0)
      @(posedge clk);
    #0.1;
    expect_read(ADDR_PD_THRESHOLD, threshold_readback(value), "PD_THRESHOLD after a write in mid-traffic");
  endtask

  // RUN: THRESHOLD IN MID-TRAFFIC
  task automatic run_threshold_traffic();
    logic [31:0] levels [$];
    levels = '{32'd12, 32'd63, 32'hFFFF_FFC5, 32'd33, 32'd32, 32'd20, 32'd0, 32'd1, 32'd63, 32'd0, 32'd9};
    start_up(0.0);
    reg_write(ADDR_CARRIER_GAIN, 32'(TRACK_KI << 8) | 32'h4);
    reg_write(ADDR_CTRL, 32'h2);
    source = SOURCE_IDLE;
    wait_clk(16);
    threshold_value = 0;
    threshold_next = 0;
    threshold_tag = -1;
    track_states.delete();
    track_states.push_back('{0, 1'b0});
    track_previous_freq = lo_freq;
    track_first_tick = clk_tick + 1;
    address_phase_edges = int'($floor(hclk_period / clk_period));
    threshold_track = 1'b1;

    set_random_source(20, 60, 1, 3);
    wait_clk(150);
    foreach (levels[i]) begin
      if (!threshold_track)
        break;
      change_threshold(levels[i]);
      wait_clk(100 + 37 * (i % 3));
    end
    source = SOURCE_IDLE;
    wait_clk(16);
    threshold_track = 1'b0;

    $display("threshold: %0d symbol cycles checked on lo_freq, %0d symbols masked, lo_freq moved %0d times, at most %0d states",
             track_cycles, track_masked, track_moves, track_states_max);
    if (track_cycles < 1000 || track_moves < 100)
      fail($sformatf("only %0d symbol cycles checked and %0d moves of lo_freq", track_cycles, track_moves));
    if (revision != "A" && track_masked == 0)
      fail("no symbol was masked by PD_THRESHOLD");
  endtask

  // RUN: CARRIER LOOP
  task automatic run_carrier_loop();
    logic [95:0] baseline;
    int changed;
    int cycles;
    int freq_edge;
    start_up(0.0);
    reg_write(ADDR_CARRIER_GAIN, 32'h00A);
    reg_write(ADDR_CTRL, 32'h2);

    // symbols at 45 degrees have a phase error of exactly zero
    constant_samples = fill_samples(6'd16, 6'd16, 6'd16, 6'd16);
    disturb_samples = fill_samples(6'd16, 6'd0, 6'd16, 6'd0);
    disturb_edge = edge_count + 48;
    identity_check = 1'b1;
    source = SOURCE_CONSTANT;
    wait_edge(disturb_edge + 9);
    identity_check = 1'b0;
    wait_edge(disturb_edge + 8 + 40);

    check_loop_stream(disturb_edge - 20, disturb_edge + 48);
    baseline = sym_by_edge[disturb_edge + 5];
    if (sym_by_edge[disturb_edge + 8] === baseline)
      fail("the disturbed samples did not reach sym_data 8 edges later");
    changed = first_change(disturb_edge + 10, disturb_edge + 48, baseline);
    if (changed < 0) begin
      fail("no symbol changed through the carrier loop");
      return;
    end
    cycles = changed - 8 - disturb_edge;
    $display("FIGURE carrier_loop_cycles %0d", cycles);
    if (cycles > 9)
      fail($sformatf("carrier loop of %0d cycles exceeds 9", cycles));

    // the integrator reaches lo_freq at n+12
    freq_edge = -1;
    for (int e = disturb_edge - 20; e <= disturb_edge + 48; e++)
      if (freq_edge < 0 && lo_freq_by_edge[e] !== 16'h0)
        freq_edge = e;
    if (freq_edge - disturb_edge != 12)
      fail($sformatf("lo_freq first moved %0d edges after the disturbed samples, expected 12",
                     freq_edge - disturb_edge));
  endtask

  // RUN: INTEGRATOR AFTER A CORE RESET
  // After a core reset the integrator is 0. At KI 0 one symbol with a phase
  // error of -1, in an otherwise error-free stream, takes it to -1: lo_freq
  // reads 0x0000 up to edge n+11 and 0xFFFF at n+12. Only a start of exactly
  // 0 gives both readings, since f is integ[23:8].
  task automatic run_integrator_reset();
    int position;
    int disturbed_symbol;
    logic [95:0] expected;
    // An edge that the records below miss reads as unknown, not as a value
    // left by an earlier run.
    for (int e = 0; e < CASE_MAX; e++) begin
      sym_by_edge[e] = 'x;
      sym_valid_by_edge[e] = 1'b0;
      lo_freq_by_edge[e] = 'x;
    end
    start_up(0.0);
    reg_write(ADDR_CARRIER_GAIN, 32'h000);
    reg_write(ADDR_CTRL, 32'h2);

    // Symbol 1 of polarization x has its centre tap on sample 4 - TAPS +
    // centre of the current word, which no other symbol of this cycle or the
    // next takes as its centre. Q = 15 at I = 16 there gives
    // pe = Q sgn(I) - I sgn(Q) = -1; the other symbols, at 45 degrees, give 0.
    position = 4 - taps + center;
    disturbed_symbol = 1;
    constant_samples = fill_samples(6'd16, 6'd16, 6'd16, 6'd16);
    disturb_samples = constant_samples;
    disturb_samples[6 * (8 + position) +: 6] = 6'd15;
    disturb_edge = edge_count + 48;
    identity_check = 1'b1;
    source = SOURCE_CONSTANT;
    wait_edge(disturb_edge + 9);
    identity_check = 1'b0;
    wait_edge(disturb_edge + 13);
    source = SOURCE_IDLE;

    check_loop_stream(disturb_edge - 20, disturb_edge + 12);
    expected = sym_by_edge[disturb_edge + 5];
    expected[12 * disturbed_symbol + 6 +: 6] = 6'd15;
    if (sym_by_edge[disturb_edge + 8] !== expected)
      fail($sformatf("edge %0d: sym_data 0x%024h, expected 0x%024h with one phase error of -1",
                     disturb_edge + 8, sym_by_edge[disturb_edge + 8], expected));
    for (int e = 5; e < disturb_edge + 12; e++)
      if (lo_freq_by_edge[e] !== 16'h0000) begin
        fail($sformatf("edge %0d: lo_freq 0x%04h before the phase error reached it, expected 0x0000",
                       e, lo_freq_by_edge[e]));
        break;
      end
    if (lo_freq_by_edge[disturb_edge + 12] !== 16'hFFFF)
      fail($sformatf("edge %0d: lo_freq 0x%04h after one phase error of -1 at KI 0, expected 0xFFFF",
                     disturb_edge + 12, lo_freq_by_edge[disturb_edge + 12]));
  endtask

  // TRANSFER SCRIPTS
  typedef struct packed {
    bit write;
    bit [15:0] address;
    bit [2:0] size;
    bit [31:0] data;  // write data, or the expected read data
    bit error;
  } script_step_t;

  script_step_t script [$];

  function automatic void script_add(input bit write, input bit [15:0] address, input bit [2:0] size,
                                     input bit [31:0] data, input bit error);
    script_step_t step;
    step.write = write;
    step.address = address;
    step.size = size;
    step.data = data;
    step.error = error;
    script.push_back(step);
  endfunction

  function automatic void script_read(input bit [15:0] address, input bit [31:0] expected);
    script_add(1'b0, address, 3'd2, expected, 1'b0);
  endfunction

  function automatic void script_write(input bit [15:0] address, input bit [31:0] data);
    script_add(1'b1, address, 3'd2, data, 1'b0);
  endfunction

  // The whole script is posted at once, so its transfers run back to back.
  task automatic script_run(input string what);
    int tags [$];
    int tag;
    foreach (script[i])
      tags.push_back(ahb_post(1'b1, NONSEQ, script[i].write, script[i].address, script[i].size,
                              script[i].write ? script[i].data : 32'h0));
    foreach (tags[i]) begin
      tag = tags[i];
      ahb_wait(tag);
      if (result_state[tag % TAG_MAX] != DONE || result_error[tag % TAG_MAX] != script[i].error)
        fail($sformatf("%s, step %0d (%s 0x%04h size %0d): expected %s", what, i,
                       script[i].write ? "write" : "read", script[i].address, script[i].size,
                       script[i].error ? "ERROR" : "OKAY"));
      else if (!script[i].write && !script[i].error && result_rdata[tag % TAG_MAX] !== script[i].data)
        fail($sformatf("%s, step %0d: read 0x%08h from 0x%04h, expected 0x%08h", what, i,
                       result_rdata[tag % TAG_MAX], script[i].address, script[i].data));
    end
    script.delete();
  endtask

  // RUN: REGISTERS
  task automatic run_regs();
    int tags [$];
    int tag;
    int busy_tag;
    int clear_tag;
    int found;
    int word;
    int store_words [$];
    logic [31:0] status;
    logic [127:0] word0;
    bit [31:0] id_value;
    longint arm_accept;
    longint arm_done;
    int first;
    int last;
    int written;

    start_up(0.0);
    id_value = {24'h435258, 8'(taps)};
    source = SOURCE_IDLE;

    // RESET VALUES
    script_read(ADDR_ID, id_value);
    script_read(ADDR_CTRL, 32'h0);
    script_read(ADDR_CMA_RADIUS, 32'd2048);
    script_read(ADDR_STEP, 32'd4);
    script_read(ADDR_CARRIER_GAIN, 32'h0);
    script_read(ADDR_ACQ, 32'h100);
    script_read(ADDR_TAPSTORE, 32'h0);
    script_read(ADDR_SYMCAP, 32'h0);
    script_read(ADDR_STATUS, 32'h0);
    script_read(ADDR_FREQ, 32'h0);
    script_read(ADDR_PD_THRESHOLD, 32'h0);
    script_run("reset values");

    // FIELDS, READ-ONLY AND RESERVED REGISTERS
    script_write(ADDR_CTRL, 32'hFFFF_FFFF);
    script_write(ADDR_CMA_RADIUS, 32'hFFFF_FFFF);
    script_write(ADDR_STEP, 32'hFFFF_FFFF);
    script_write(ADDR_CARRIER_GAIN, 32'hFFFF_FFFF);
    script_write(ADDR_ACQ, 32'hFFFF_FFFC);
    script_write(ADDR_TAPSTORE, 32'hFFFF_FFFC);
    script_write(ADDR_SYMCAP, 32'hFFFF_FFFE);
    script_write(ADDR_ID, 32'h0);
    script_write(ADDR_STATUS, 32'hFFFF_FFFF);
    script_write(ADDR_FREQ, 32'hFFFF_FFFF);
    script_write(ADDR_PD_THRESHOLD, 32'hFFFF_FFFF);
    script_read(ADDR_CTRL, 32'h3);
    script_read(ADDR_CMA_RADIUS, 32'hFFFF);
    script_read(ADDR_STEP, 32'hF);
    script_read(ADDR_CARRIER_GAIN, 32'hF0F);
    script_read(ADDR_ACQ, 32'hFF00);
    script_read(ADDR_TAPSTORE, 32'h300);
    script_read(ADDR_SYMCAP, 32'h0);
    script_read(ADDR_ID, id_value);
    script_read(ADDR_STATUS, 32'h0);
    script_read(ADDR_FREQ, 32'h0);
    script_read(ADDR_PD_THRESHOLD, threshold_readback(32'hFFFF_FFFF));
    script_write(ADDR_CMA_RADIUS, 32'h1234_A5C3);
    script_write(ADDR_CTRL, 32'hFFFF_FFFE);
    script_write(ADDR_CARRIER_GAIN, 32'h0000_F6A9);
    script_write(ADDR_PD_THRESHOLD, 32'h0000_0F6A);
    script_read(ADDR_CMA_RADIUS, 32'hA5C3);
    script_read(ADDR_CTRL, 32'h2);
    script_read(ADDR_CARRIER_GAIN, 32'h609);
    script_read(ADDR_PD_THRESHOLD, threshold_readback(32'h0000_0F6A));
    script_write(ADDR_PD_THRESHOLD, 32'h0);
    script_read(ADDR_PD_THRESHOLD, 32'h0);
    script_write(ADDR_CTRL, 32'h0);
    script_write(ADDR_ACQ, 32'h0000_0103);
    script_read(ADDR_STATUS, 32'h0);
    script_run("register fields");

    // ERROR RESPONSES
    script_add(1'b0, 16'h002C, 3'd2, 32'h0, 1'b1);
    script_add(1'b1, 16'h0044, 3'd2, 32'hFFFF_FFFF, 1'b1);
    script_read(ADDR_ID, id_value);
    script_add(1'b0, 16'h1400, 3'd2, 32'h0, 1'b1);
    script_add(1'b1, 16'h3004, 3'd2, 32'hFFFF_FFFF, 1'b1);
    script_add(1'b1, 16'h8008, 3'd2, 32'h0000_0001, 1'b1);
    script_add(1'b0, 16'h0FFC, 3'd2, 32'h0, 1'b1);
    script_add(1'b1, ADDR_CAPTURE, 3'd2, 32'hFFFF_FFFF, 1'b1);
    script_add(1'b0, ADDR_CTRL, 3'd0, 32'h0, 1'b1);
    script_add(1'b1, ADDR_CTRL, 3'd1, 32'h3, 1'b1);
    script_add(1'b1, ADDR_CTRL, 3'd3, 32'h3, 1'b1);
    script_read(ADDR_CMA_RADIUS, 32'hA5C3);
    script_add(1'b1, ADDR_CTRL + 16'd1, 3'd2, 32'h3, 1'b1);
    script_add(1'b0, ADDR_CMA_RADIUS + 16'd2, 3'd2, 32'h0, 1'b1);
    script_add(1'b1, store_address(1) + 16'd2, 3'd2, 32'h0, 1'b1);
    script_add(1'b1, store_address(1) + 16'd4, 3'd0, 32'h0, 1'b1);
    script_read(ADDR_CTRL, 32'h0);
    script_read(ADDR_CMA_RADIUS, 32'hA5C3);
    script_read(ADDR_ACQ, 32'h100);
    script_read(ADDR_STATUS, 32'h0);
    script_run("error responses");

    // IDLE, BUSY AND UNSELECTED TRANSFERS
    tags.delete();
    tags.push_back(ahb_post(1'b1, IDLE, 1'b1, ADDR_CTRL, 3'd2, 32'h3));
    tags.push_back(ahb_post(1'b1, BUSY, 1'b1, ADDR_CTRL, 3'd2, 32'h3));
    tags.push_back(ahb_post(1'b0, NONSEQ, 1'b1, ADDR_CTRL, 3'd2, 32'h3));
    tags.push_back(ahb_post(1'b1, IDLE, 1'b0, ADDR_CAPTURE, 3'd0, 32'h0));
    foreach (tags[i]) begin
      ahb_wait(tags[i]);
      if (!okay(tags[i]))
        fail($sformatf("IDLE, BUSY or unselected transfer %0d did not get OKAY", i));
    end

    // TRANSFERS HELD BY HREADY
    wait_bus_idle();
    manual_bus = 1'b1;
    @(posedge hclk);
    #0.1;
    hready_forced = 1'b1;
    hready_force_value = 1'b0;
    ahb_hsel = 1'b1;
    ahb_htrans = NONSEQ;
    ahb_hwrite = 1'b1;
    ahb_haddr = ADDR_CTRL;
    ahb_hsize = 3'd2;
    repeat (3) @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwdata = 32'h3;
    hready_forced = 1'b0;
    repeat (2) @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = NONSEQ;
    ahb_haddr = ADDR_STEP;
    hready_forced = 1'b1;
    repeat (3) @(posedge hclk);
    #0.1;
    hready_forced = 1'b0;
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwdata = 32'h6;
    found = 0;
    for (int i = 0; i < 200 && found == 0; i++) begin
      @(negedge hclk);
      if (ahb_hreadyout === 1'b1)
        found = ahb_hresp === 1'b0 ? 1 : 2;
    end
    if (found != 1)
      fail("write taken when hready rose did not complete OKAY");
    @(posedge hclk);
    #0.1;
    manual_bus = 1'b0;
    script_read(ADDR_CTRL, 32'h0);
    script_read(ADDR_STEP, 32'h6);
    script_run("IDLE, BUSY, unselected and held transfers");

    // TAP STORE OVER AHB
    for (int w = 0; w < 128; w++)
      store_words.push_back(w);
    foreach (store_words[i]) begin
      word = store_words[i];
      store_model[word] = {pattern(2 * word + 1), pattern(2 * word)};
      script_write(store_address(word), pattern(2 * word));
      script_write(store_address(word) + 16'd4, pattern(2 * word + 1));
    end
    foreach (store_words[i]) begin
      word = store_words[i];
      script_read(store_address(word), pattern(2 * word));
      script_read(store_address(word) + 16'd4, pattern(2 * word + 1));
    end
    script_write(store_address(127), 32'hA1A2_A3A4);
    script_read(store_address(127), pattern(254));
    script_write(store_address(64) + 16'd4, 32'hB1B2_B3B4);
    script_read(store_address(64), 32'hA1A2_A3A4);
    script_read(store_address(64) + 16'd4, 32'hB1B2_B3B4);
    script_read(store_address(127) + 16'd4, pattern(255));
    store_model[64] = 64'hB1B2_B3B4_A1A2_A3A4;
    script_run("tap store access and staging");

    // SAVE, WITH READS WAITING BEHIND IT
    store_write(39, 64'h3939_3939_3939_3939);
    store_write(32 + 24 + taps - 1, 64'h5555_AAAA_5555_AAAA);
    tag = post_write(ADDR_TAPSTORE, 32'h101);
    tags.delete();
    tags.push_back(post_read(store_address(32 + 24 + taps - 1)));
    tags.push_back(post_read(store_address(32 + 24 + taps - 1) + 16'd4));
    tags.push_back(post_read(store_address(32 + 24 + center)));
    ahb_wait(tag);
    foreach (tags[i])
      ahb_wait(tags[i]);
    if (!okay(tag) || !okay(tags[0]) || !okay(tags[1]) || !okay(tags[2]))
      fail("SAVE or the tap store reads behind it did not end OKAY");
    else if (result_rdata[tags[0] % TAG_MAX] !== 0 || result_rdata[tags[1] % TAG_MAX] !== 0 ||
             result_rdata[tags[2] % TAG_MAX] !== 32'h0004_0000)
      fail($sformatf("reads behind a save returned 0x%08h 0x%08h 0x%08h, not the saved words",
                     result_rdata[tags[0] % TAG_MAX], result_rdata[tags[1] % TAG_MAX],
                     result_rdata[tags[2] % TAG_MAX]));
    wait_status_clear(STORE_BUSY);
    script_read(store_address(32 + center), 32'h0004_0000);
    script_read(store_address(32 + center) + 16'd4, 32'h0);
    script_read(store_address(40), 32'h0);
    script_read(store_address(40) + 16'd4, 32'h0);
    script_read(store_address(56 + center), 32'h0004_0000);
    script_read(store_address(39), 32'h3939_3939);
    script_read(store_address(39) + 16'd4, 32'h3939_3939);
    script_run("set 1 after saving the reset taps");

    // SAVE AND LOAD TOGETHER START NOTHING
    store_write(96, 64'h9696_9696_6969_6969);
    reg_write(ADDR_TAPSTORE, 32'h303);
    wait_clk(4 * taps + 10);
    script_read(ADDR_STATUS, 32'h0);
    script_read(store_address(96), 32'h6969_6969);
    script_run("SAVE and LOAD written together");
    store_command(32'h201);

    // LOAD THEN SAVE
    for (int arm = 0; arm < 4; arm++)
      for (int tap = 0; tap < taps; tap++)
        store_write(96 + 8 * arm + tap, {$urandom, $urandom});
    store_command(32'h302);
    store_command(32'h001);
    for (int arm = 0; arm < 4; arm++)
      for (int tap = 0; tap < taps; tap++) begin
        word = 8 * arm + tap;
        script_read(store_address(word), sign_extend20(store_model[96 + word][31:0]));
        script_read(store_address(word) + 16'd4, sign_extend20(store_model[96 + word][63:32]));
      end
    script_run("set 0 saved after loading a random set 3");

    // LOADED TAPS REACH THE LANES
    store_write(32, 64'h7FF0_0000_123F_FFFF);
    store_write(32 + center, 64'hFFF0_0000_ABC0_0000);
    store_write(40 + center, 64'h8000_0000_FFF4_0000);
    store_write(48 + center, 64'h0000_0000_0004_0000);
    store_write(56 + center, 64'h0);
    store_command(32'h102);
    identity_swap = 1'b1;
    set_random_source(100, 100, 1, 0);
    wait_clk(24);
    identity_check = 1'b1;
    wait_clk(60);
    identity_check = 1'b0;
    store_command(32'h001);
    script_read(store_address(0), 32'hFFFF_FFFF);
    script_read(store_address(0) + 16'd4, 32'h0);
    script_read(store_address(center), 32'h0);
    script_read(store_address(8 + center), 32'h0004_0000);
    script_read(store_address(8 + center) + 16'd4, 32'h0);
    script_run("taps saved after a load");
    store_command(32'h202);
    identity_swap = 1'b0;
    wait_clk(24);
    identity_check = 1'b1;

    // REPLAY WITHOUT A CAPTURE
    script_write(ADDR_ACQ, 32'h0000_0102);
    script_read(ADDR_STATUS, 32'h0);
    script_run("REPLAY without a capture");

    // SYMBOL CAPTURE
    set_random_source(4, 12, 1, 2);
    wait_clk(12);
    reg_write(ADDR_SYMCAP, 32'h1);
    script_add(1'b0, ADDR_CAPTURE + 16'd52, 3'd2, 32'h0, 1'b1);
    script_add(1'b1, ADDR_CAPTURE, 3'd2, 32'h0, 1'b1);
    script_read(ADDR_STATUS, SYMCAP_BUSY);
    script_run("symbol capture armed");
    wait_clk(16);
    tag = post_write(ADDR_SYMCAP, 32'h1);
    ahb_wait(tag);
    arm_accept = result_accept_clk[tag % TAG_MAX];
    arm_done = result_done_clk[tag % TAG_MAX];
    poll_status(SYMCAP_BUSY, 4000, status, busy_tag, clear_tag);
    if (status !== SYMCAP_DONE)
      fail($sformatf("STATUS 0x%08h at the end of a symbol capture", status));
    source = SOURCE_IDLE;
    for (int j = 0; j < 4; j++)
      reg_read(ADDR_CAPTURE + 16'(4 * j), word0[32*j +: 32]);
    found = -1;
    for (int n = 0; n < sym_log_count && found < 0; n++)
      if (sym_log_tick[n] >= arm_accept - 2 && sym_log_data[n] === word0[95:0])
        found = n;
    if (word0[127:96] !== 0)
      fail("capture word 0 bits 127:96 are not 0");
    if (found < 0)
      fail("capture word 0 matches no symbol cycle after the second ARM");
    else if (found + 255 >= sym_log_count)
      fail("fewer than 256 symbol cycles logged after the capture start");
    else begin
      if (found > 0 && sym_log_tick[found - 1] > arm_done + 2)
        fail("symbol capture did not start at the first valid cycle after ARM");
      for (int w = 1; w < 256; w++)
        for (int j = 0; j < 4; j++)
          if (j == w % 4 || w % 85 == 0) begin
            if (j == 3)
              script_read(ADDR_CAPTURE + 16'(16 * w + 12), 32'h0);
            else
              script_read(ADDR_CAPTURE + 16'(16 * w + 4 * j), sym_log_data[found + w][32 * j +: 32]);
          end
      script_run("capture buffer against sym_data");
    end

    // ARM CLEARS SYMCAP_DONE
    reg_write(ADDR_SYMCAP, 32'h1);
    script_read(ADDR_STATUS, SYMCAP_BUSY);
    script_add(1'b0, ADDR_CAPTURE + 16'd16, 3'd2, 32'h0, 1'b1);
    script_run("new ARM after a finished capture");

    // CORE RESET ENDS A CAPTURE
    // With rx_valid held high, the last symbol before sym_valid falls is the
    // one of the cycle at whose end the core reset takes effect, and its word
    // must keep the symbol of the previous capture.
    if (found < 0 || found + 255 >= sym_log_count)
      return;
    first = sym_log_count;
    set_random_source(1, 1, 1, 0);
    wait_clk(120);
    core_pulse_length = minimum_core_reset();
    avoid_clk_edge();
    core_pulse_request = 1'b1;
    wait_resets_done();
    source = SOURCE_IDLE;
    wait_core_ready();
    last = first;
    while (last + 1 < sym_log_count && sym_log_tick[last + 1] == sym_log_tick[last] + 1)
      last++;
    written = last - first;
    $display("regs: core reset after %0d captured symbol cycles", written);
    if (sym_log_count >= LOG_MAX || written < 64 || written > 250) begin
      fail($sformatf("%0d symbol cycles before the core reset, expected about 110", written));
      return;
    end
    script_read(ADDR_STATUS, 32'h0);
    for (int w = 0; w < written; w++)
      script_read(ADDR_CAPTURE + 16'(16 * w + 4 * (w % 3)), sym_log_data[first + w][32 * (w % 3) +: 32]);
    for (int w = written; w < written + 2; w++)
      for (int j = 0; j < 4; j++)
        script_read(ADDR_CAPTURE + 16'(16 * w + 4 * j), j == 3 ? 32'h0 : sym_log_data[found + w][32 * j +: 32]);
    script_run("capture buffer after a core reset ended the capture");
  endtask

  task automatic wait_resets_done();
    wait (core_pulses_due == 0 && !core_pulse_request && !ahb_pulse_request);
    wait (!core_pulse_busy && !ahb_pulse_busy);
    #0.2;
  endtask

  // The hclk side sees the core reset through its synchronizer and decides one
  // hclk cycle after the acknowledge, so only an assertion earlier than this
  // before the completing edge is bound to end with ERROR.
  function automatic real late_assertion();
    return 4.0 * hclk_period + 3.0 * clk_period;
  endfunction

  task automatic transfer_length(output int cycles);
    int tag;
    tag = post_read(ADDR_CMA_RADIUS);
    ahb_wait(tag);
    cycles = int'(result_done_hclk[tag % TAG_MAX] - result_accept_hclk[tag % TAG_MAX]);
    $display("%s: a register read takes %0d hclk cycles in its data phase", test_name, cycles);
  endtask

  // RUN: RESET OF THE CORE
  task automatic run_reset_core();
    int length;
    int tag;
    int points;
    bit is_write;
    bit started_in_reset;
    real address_edge;
    real assert_time;
    real phase;
    logic [31:0] prior_value;
    logic [31:0] value;
    logic [31:0] data;
    string row;
    longint symbols_before;
    int refused_length;
    real first_offset;
    real previous_offset;
    real widest_step;
    logic [31:0] id_value;
    real longest_lead;
    real shortest_lead;
    int leads;
    string cycles_row;

    start_up(0.0);

    // RESET IN MID-TRAFFIC WITH THE LOOPS RUNNING
    reg_write(ADDR_STEP, 32'h4);
    reg_write(ADDR_CARRIER_GAIN, 32'h603);
    reg_write(ADDR_CTRL, 32'h3);
    write_and_expect(ADDR_PD_THRESHOLD, 32'h3, threshold_readback(32'h3), "PD_THRESHOLD before the core reset");
    set_random_source(20, 60, 1, 3);
    lo_freq_moved = 1'b0;
    wait_clk(400);
    if (!lo_freq_moved)
      fail("lo_freq never moved with the carrier loop closed");
    tag = post_read(ADDR_CTRL);
    wait_presented(tag);
    wait_hclk(2);
    avoid_clk_edge();
    core_pulse_length = long_core_reset(30.0 * clk_period);
    core_pulse_request = 1'b1;
    ahb_wait(tag);
    if (okay(tag) && result_rdata[tag % TAG_MAX] !== 32'h3)
      fail("read cut by rst_n ended OKAY with a value CTRL never held");
    wait_resets_done();
    identity_check = 1'b1;
    wait_core_ready();
    script_read(ADDR_CTRL, 32'h0);
    script_read(ADDR_STEP, 32'h4);
    script_read(ADDR_CARRIER_GAIN, 32'h0);
    script_read(ADDR_PD_THRESHOLD, 32'h0);
    script_run("registers after a core reset");

    // CORE RESET IN EACH PHASE OF A TRANSFER
    set_random_source(6, 20, 1, 2);
    transfer_length(length);
    points = 3 * (length + 3);
    row = "";
    for (int step = 0; step < 2 * points; step++) begin
      int point;
      point = step / 2;
      is_write = step % 2;
      prior_value = 32'h1100 + point;
      if (!is_write)
        reg_write(ADDR_CMA_RADIUS, prior_value);
      wait_hclk(1);
      tag = is_write ? post_write(ADDR_CMA_RADIUS, 32'h7700 + point) : post_read(ADDR_CMA_RADIUS);
      wait_presented(tag);
      address_edge = $realtime - 0.1 + hclk_period;
      core_pulse_at(address_edge - hclk_period + point * hclk_period / 3.0 + 0.13, minimum_core_reset());
      ahb_wait(tag);
      wait_resets_done();
      assert_time = core_fall_time;
      started_in_reset = assert_time < address_edge;
      row = {row, okay(tag) ? "O" : "E"};
      if (started_in_reset && okay(tag))
        fail($sformatf("transfer whose address phase followed rst_n ended OKAY (point %0d)", point));
      if (okay(tag) && assert_time < result_done_time[tag % TAG_MAX] - late_assertion())
        fail($sformatf("rst_n asserted %0.1f ns before the transfer completed, which still ended OKAY",
                       result_done_time[tag % TAG_MAX] - assert_time));
      if (!is_write && okay(tag) && result_rdata[tag % TAG_MAX] !== prior_value)
        fail($sformatf("read cut by rst_n ended OKAY with 0x%08h, the value before was 0x%08h",
                       result_rdata[tag % TAG_MAX], prior_value));
      wait_core_ready();
      if (is_write)
        expect_read(ADDR_CMA_RADIUS, 32'd2048, "CMA_RADIUS after rst_n cut a write");
    end
    $display("reset_core: rst_n at hclk/3 steps from one cycle before the address phase, a read then a write at each");
    $display("  %s (O okay, E error)", row);

    // TRANSFERS WHILE THE CORE IS IN RESET
    // The pulse of 60 hclk periods outlasts the four refused transfers.
    store_write(7, 64'h0123_4567_89AB_CDEF);
    avoid_clk_edge();
    core_pulse_length = long_core_reset(60.0 * hclk_period);
    core_pulse_request = 1'b1;
    wait_hclk(6);
    while ($realtime < core_fall_time + reset_reach())
      @(posedge hclk);
    script_add(1'b0, ADDR_CTRL, 3'd2, 32'h0, 1'b1);
    script_add(1'b1, ADDR_CTRL, 3'd2, 32'h3, 1'b1);
    script_add(1'b1, store_address(7) + 16'd4, 3'd2, 32'h0, 1'b1);
    script_add(1'b0, store_address(7), 3'd2, 32'h0, 1'b1);
    script_run("transfers while the core is in reset");
    if (!core_pulse_busy)
      fail("the transfers outlasted the core reset");
    wait_resets_done();
    wait_core_ready();
    script_read(ADDR_CTRL, 32'h0);
    script_read(store_address(7) + 16'd4, 32'h0123_4567);
    script_run("after the transfers refused in reset");

    // RESET JUST BEFORE THE ADDRESS PHASE
    // rst_n falls 9.4 ns to 2.75 ns before the edge that takes the transfer, so
    // the core reset reaches the hclk side before, at or after that edge. At a
    // slower hclk the longest lead grows to 2 clk and 3 hclk periods, and at a
    // faster one the shortest falls under 1 clk and 1 hclk period, so that both
    // ends keep that meaning. rst_n may fall before or after the transfer is
    // posted.
    longest_lead = 9.4;
    if (reset_reach() + 0.08 > longest_lead)
      longest_lead = reset_reach() + 0.08;
    shortest_lead = 2.75;
    if (clk_period + hclk_period - 0.35 < shortest_lead)
      shortest_lead = clk_period + hclk_period - 0.35;
    leads = int'($ceil((longest_lead - shortest_lead) / 0.35 - 1.0e-6)) + 1;
    row = "";
    cycles_row = "";
    for (int step = 0; step < 2 * leads; step++) begin
      real edge_time;
      real take_time;
      real lead;
      longint edge_tick;
      int edges_ahead;
      int cycles;
      lead = shortest_lead + (leads - 1 - step / 2) * 0.35;
      is_write = step % 2;
      edges_ahead = int'($ceil((lead + 0.2) / hclk_period));
      if (edges_ahead < 4)
        edges_ahead = 4;
      wait_bus_idle();
      @(posedge hclk);
      edge_time = $realtime;
      #0.05;
      edge_tick = hclk_tick;
      take_time = edge_time + edges_ahead * hclk_period;
      core_pulse_at(take_time - lead, minimum_core_reset());
      wait_until(take_time - hclk_period + 0.05, "posting of the transfer");
      tag = is_write ? post_write(ADDR_CMA_RADIUS, 32'h3300 + step) : post_read(ADDR_CMA_RADIUS);
      ahb_wait(tag);
      wait_resets_done();
      row = {row, okay(tag) ? "O" : "E"};
      cycles = int'(result_done_hclk[tag % TAG_MAX] - result_accept_hclk[tag % TAG_MAX]);
      cycles_row = {cycles_row, cycles > 9 ? "+" : $sformatf("%0d", cycles)};
      if (result_accept_hclk[tag % TAG_MAX] != edge_tick + edges_ahead)
        fail($sformatf("transfer taken %0d hclk edges after the alignment edge, not %0d",
                       result_accept_hclk[tag % TAG_MAX] - edge_tick, edges_ahead));
      if (okay(tag))
        fail($sformatf("transfer taken %0.2f ns after rst_n fell ended OKAY", take_time - core_fall_time));
      wait_core_ready();
      if (is_write)
        expect_read(ADDR_CMA_RADIUS, 32'd2048, "CMA_RADIUS after a write refused in reset");
    end
    $display("reset_core: rst_n %0.2f ns to %0.2f ns before the address phase in 0.35 ns steps, a read then a write at each",
             shortest_lead + (leads - 1) * 0.35, shortest_lead);
    $display("  %s (O okay, E error)", row);
    $display("  %s (hclk cycles in the data phase)", cycles_row);

    // FIRST ACCESS AROUND THE RELEASE
    // rst_n rises 0.06 to 0.92 of an hclk period after hclk edge e = 4. A
    // transfer taken before the rise must end with ERROR, and one taken more
    // than 4 clk and 3 hclk periods after it, when the hclk side has surely
    // seen the release, must end OKAY (specification, Minimum reset lengths).
    row = "";
    for (int trial = 0; trial < 30; trial++) begin
      int k;
      real rise_time;
      real after_rise;
      k = trial / 2 - 4;
      is_write = trial % 2 == 0;
      value = 32'h5500 + trial;
      phase = 0.06 + trial * 0.244;
      while (phase > 0.92)
        phase = phase - 0.86;
      tag = -1;
      avoid_clk_edge();
      rst_n = 1'b0;
      wait_clk(17);
      @(posedge hclk);
      #0.05;
      for (int e = 0; e <= (k > 0 ? 4 + k : 4); e++) begin
        if (e == 4 + k)
          tag = is_write ? post_write(ADDR_CMA_RADIUS, value) : post_read(ADDR_CMA_RADIUS);
        if (e == 4) begin
          #(phase * hclk_period);
          avoid_clk_edge();
          rst_n = 1'b1;
          rise_time = $realtime;
        end
        if (e < (k > 0 ? 4 + k : 4)) begin
          @(posedge hclk);
          #0.05;
        end
      end
      ahb_wait(tag);
      wait_core_ready();
      row = {row, okay(tag) ? "O" : "E"};
      after_rise = result_accept_time[tag % TAG_MAX] - rise_time;
      if (is_write) begin
        reg_read(ADDR_CMA_RADIUS, data);
        if (okay(tag) && data !== value)
          fail($sformatf("write %0d hclk cycles after the release ended OKAY but reads 0x%08h", k, data));
        if (!okay(tag) && data !== 32'd2048)
          fail($sformatf("write %0d hclk cycles after the release ended with ERROR but landed", k));
      end else if (okay(tag) && result_rdata[tag % TAG_MAX] !== 32'd2048)
        fail($sformatf("read %0d hclk cycles after the release returned 0x%08h",
                       k, result_rdata[tag % TAG_MAX]));
      if (after_rise < 0.0 && okay(tag))
        fail($sformatf("transfer taken %0.2f ns before the release ended OKAY (k = %0d)", -after_rise, k));
      if (after_rise > release_reach() && !okay(tag))
        fail($sformatf("transfer taken %0.2f ns after the release ended with ERROR (k = %0d)", after_rise, k));
    end
    $display("reset_core: access at hclk edge k after the rst_n release, k = -4 .. 10, a write then a read at each");
    $display("  %s (O okay, E error)", row);

    // RESET DURING A REFUSED CAPTURE BUFFER READ
    // rst_n falls from two hclk cycles before the edge that takes the read to
    // two cycles after the read would have completed. The nominal step is
    // 0.19 ns so that the 0.06 ns kept off the clk edges leaves no gap wider
    // than 0.25 ns.
    source = SOURCE_IDLE;
    wait_clk(16);
    symbols_before = sym_cycles;
    id_value = {24'h435258, 8'(taps)};
    reg_write(ADDR_SYMCAP, 32'h1);
    expect_read(ADDR_STATUS, SYMCAP_BUSY, "STATUS with a symbol capture armed");
    watched_response = "";
    tag = post_read(ADDR_CAPTURE + 16'h420);
    watched_tag = tag;
    ahb_wait(tag);
    watched_tag = -1;
    refused_length = int'(result_done_hclk[tag % TAG_MAX] - result_accept_hclk[tag % TAG_MAX]);
    if (!two_cycle_error(watched_response))
      fail($sformatf("capture buffer read while armed ended with cycles %s, not a two-cycle ERROR",
                     watched_response));
    points = int'($ceil((refused_length + 4) * hclk_period / 0.19)) + 1;
    row = "";
    previous_offset = 0.0;
    widest_step = 0.0;
    for (int point = 0; point < points; point++) begin
      real edge_time;
      real address_edge;
      real fall_time;
      real fall_offset;
      string ending;
      string seen;
      longint edge_tick;

      wait_core_ready();
      reg_write(ADDR_SYMCAP, 32'h1);
      expect_read(ADDR_STATUS, SYMCAP_BUSY, $sformatf("STATUS before reset point %0d", point));
      expect_read(ADDR_ID, id_value, "ID before the refused read");

      @(posedge hclk);
      edge_time = $realtime;
      #0.05;
      edge_tick = hclk_tick;
      address_edge = edge_time + 3.0 * hclk_period;
      fall_time = address_edge - 2.0 * hclk_period + point * 0.19;
      core_pulse_at(fall_time, minimum_core_reset());
      wait_until(edge_time + 2.0 * hclk_period + 0.05, "posting of the refused read");
      watched_response = "";
      tag = post_read(ADDR_CAPTURE + 16'h420);
      watched_tag = tag;
      ahb_wait(tag);
      watched_tag = -1;
      wait_resets_done();

      fall_offset = core_fall_time - address_edge;
      if (point == 0)
        first_offset = fall_offset;
      else if (fall_offset - previous_offset > widest_step)
        widest_step = fall_offset - previous_offset;
      previous_offset = fall_offset;
      if (result_accept_hclk[tag % TAG_MAX] != edge_tick + 3)
        fail($sformatf("capture buffer read taken %0d hclk edges after the alignment edge, not 3",
                       result_accept_hclk[tag % TAG_MAX] - edge_tick));
      if (two_cycle_error(watched_response)) begin
        row = {row, "E"};
      end else begin
        if (okay(tag)) begin
          ending = "OKAY";
          row = {row, "O"};
        end else begin
          ending = "ERROR";
          row = {row, "?"};
        end
        seen = $sformatf("%s after %0d wait states with hrdata 0x%08h (cycles %s)", ending,
                         result_done_hclk[tag % TAG_MAX] - result_accept_hclk[tag % TAG_MAX] - 1,
                         result_rdata[tag % TAG_MAX], watched_response);
        fail($sformatf("rst_n fell %0.2f ns after the edge that took a refused capture buffer read, which ended %s",
                       fall_offset, seen));
      end
    end
    if (sym_cycles != symbols_before)
      fail("sym_valid rose with rx_valid held low");
    $display("reset_core: rst_n %0.2f ns to %0.2f ns from the edge that takes a refused capture buffer read",
             first_offset, previous_offset);
    $display("  %0d points, widest step %0.3f ns, the ID read before each", points, widest_step);
    $display("  %s (E two-cycle ERROR, O okay, ? other)", row);
    wait_edge(24);

    // THROUGHPUT AFTER THE RESETS
    set_random_source(1, 1, 1, 0);
    wait_clk(20);
    symbols_before = sym_cycles;
    wait_clk(300);
    if (sym_cycles - symbols_before != 300)
      fail($sformatf("%0d symbol cycles in 300 with rx_valid high", sym_cycles - symbols_before));
  endtask

  // RUN: RESET OF THE AHB PORT
  task automatic run_reset_ahb();
    int length;
    int tag;
    int write_tag;
    int read_tag;
    int first_tag;
    int save_tag;
    int held_tag;
    int iteration;
    bit is_write;
    bit completed;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] step_value;
    logic [31:0] data;
    longint release_tick;
    string row_read;
    string row_write;

    start_up(0.0);
    reg_write(ADDR_CARRIER_GAIN, 32'h305);
    reg_write(ADDR_PD_THRESHOLD, 32'h11);
    identity_check = 1'b1;
    set_random_source(4, 30, 1, 4);
    transfer_length(length);
    iteration = 0;
    row_read = "";
    row_write = "";
    step_value = 32'h4;

    // HRESETN IN EACH PHASE OF A TRANSFER
    for (int kind = 0; kind < 4; kind++)
      for (int c = 0; c <= length + 1; c++) begin
        is_write = kind % 2 == 0;
        old_value = 32'h2000 + iteration;
        new_value = 32'h6000 + iteration;
        reg_write(ADDR_CMA_RADIUS, old_value);
        wait_hclk(1);
        tag = is_write ? post_write(ADDR_CMA_RADIUS, new_value) : post_read(ADDR_CMA_RADIUS);
        wait_presented(tag);
        if (c > 0) begin
          repeat (c) @(posedge hclk);
          #0.05;
        end
        hresetn = 1'b0;
        repeat (kind < 2 ? 2 : 3) @(posedge hclk);
        step_value = (step_value + 5) % 16;
        if (iteration % 4 < 2) begin
          write_tag = post_write(ADDR_STEP, step_value);
          read_tag = post_read(ADDR_CMA_RADIUS);
          first_tag = write_tag;
        end else begin
          read_tag = post_read(ADDR_CMA_RADIUS);
          write_tag = post_write(ADDR_STEP, step_value);
          first_tag = read_tag;
        end
        #0.05;
        hresetn = 1'b1;
        release_tick = hclk_tick;
        ahb_wait(tag);
        ahb_wait(write_tag);
        ahb_wait(read_tag);
        completed = result_state[tag % TAG_MAX] == DONE;
        if (result_accept_hclk[first_tag % TAG_MAX] != release_tick + 1)
          fail("the access queued during hresetn was not taken in the first cycle after it");
        if (!okay(write_tag) || !okay(read_tag))
          fail($sformatf("access in the first cycle after hresetn did not end OKAY (phase %0d)", c));
        data = result_rdata[read_tag % TAG_MAX];
        if (completed && result_error[tag % TAG_MAX])
          fail("transfer completed before hresetn ended with ERROR");
        if (is_write) begin
          row_write = {row_write, completed ? "C" : (data === new_value ? "L" : "D")};
          if (c == 0 && data !== old_value)
            fail("write cut by hresetn in its address phase took effect");
          else if ((completed || c >= 3) && data !== new_value)
            fail($sformatf("write already sent before hresetn (phase %0d) did not take effect", c));
          else if (data !== old_value && data !== new_value)
            fail($sformatf("CMA_RADIUS reads 0x%08h after hresetn, neither old nor new value", data));
        end else begin
          row_read = {row_read, completed ? "C" : "A"};
          if (data !== old_value)
            fail($sformatf("CMA_RADIUS reads 0x%08h after a read was cut by hresetn", data));
          if (completed && result_rdata[tag % TAG_MAX] !== old_value)
            fail("read completed before hresetn returned a wrong value");
        end
        expect_read(ADDR_STEP, step_value, "STEP written in the first cycle after hresetn");
        reg_write(ADDR_CMA_RADIUS, 32'hA000 + iteration);
        wait_hclk(12);
        expect_read(ADDR_CMA_RADIUS, 32'hA000 + iteration, "CMA_RADIUS some cycles after hresetn");
        iteration++;
      end
    $display("reset_ahb: hresetn sampled low from hclk edge c = 0 .. %0d of the transfer, 2 then 3 cycles long", length + 1);
    $display("  writes %s (C completed, L landed, D dropped)", row_write);
    $display("  reads  %s (C completed, A abandoned)", row_read);

    // NO LATE OR REPEATED WRITE
    reg_write(ADDR_CMA_RADIUS, 32'hA5A5);
    wait_hclk(20);
    script_read(ADDR_CMA_RADIUS, 32'hA5A5);
    script_read(ADDR_STEP, step_value);
    script_read(ADDR_CTRL, 32'h0);
    script_read(ADDR_CARRIER_GAIN, 32'h305);
    script_read(ADDR_PD_THRESHOLD, threshold_readback(32'h11));
    script_run("registers after the hresetn pulses");

    // TRANSFER BEHIND A REQUEST STILL IN THE CORE
    // The save cut by the first pulse holds the store read cut by the second
    // one on clk, so the read taken after the second pulse waits for it.
    store_write(32 + center, 64'h1111_2222_3333_4444);
    wait_bus_idle();
    save_tag = post_write(ADDR_TAPSTORE, 32'h101);
    wait_presented(save_tag);
    repeat (2) @(posedge hclk);
    #0.05;
    hresetn = 1'b0;
    repeat (2) @(posedge hclk);
    held_tag = post_read(store_address(32 + center) + 16'd4);
    #0.05;
    hresetn = 1'b1;
    wait_presented(held_tag);
    repeat (2) @(posedge hclk);
    #0.05;
    hresetn = 1'b0;
    repeat (2) @(posedge hclk);
    tag = post_read(store_address(32 + center));
    #0.05;
    hresetn = 1'b1;
    release_tick = hclk_tick;
    ahb_wait(tag);
    if (result_state[save_tag % TAG_MAX] != ABANDONED || result_state[held_tag % TAG_MAX] != ABANDONED)
      fail("save or store read in flight at hresetn was not abandoned");
    if (result_accept_hclk[tag % TAG_MAX] != release_tick + 1)
      fail("the store read queued during hresetn was not taken in the first cycle after it");
    if (!okay(tag) || result_rdata[tag % TAG_MAX] !== 32'h0004_0000)
      fail($sformatf("store read behind a pending request read 0x%08h, expected the saved 0x00040000",
                     result_rdata[tag % TAG_MAX]));
    $display("reset_ahb: store read behind a pending request took %0d hclk cycles in its data phase",
             result_done_hclk[tag % TAG_MAX] - result_accept_hclk[tag % TAG_MAX]);
    script_read(ADDR_STATUS, 32'h0);
    script_read(store_address(32 + center) + 16'd4, 32'h0);
    script_run("tap store after the save cut by hresetn");

    // HRESETN ON AN IDLE BUS
    wait_bus_idle();
    @(posedge hclk);
    #0.05;
    ahb_pulse_cycles = 2;
    ahb_pulse_request = 1'b1;
    tag = post_read(ADDR_ID);
    wait_resets_done();
    ahb_wait(tag);
    if (!okay(tag) || result_rdata[tag % TAG_MAX] !== {24'h435258, 8'(taps)})
      fail("ID read queued during hresetn on an idle bus failed");
  endtask

  // RUN: BOTH RESETS
  task automatic run_reset_both();
    int length;
    int points;
    int tag;
    int kind;
    bit is_write;
    real address_edge;
    real assert_time;
    logic [31:0] prior_value;
    logic [31:0] value;
    logic [31:0] data;
    string rows [3];
    longint symbols_before;

    start_up(0.0);
    transfer_length(length);
    points = int'((length + 1) * hclk_period / clk_period) + 1;
    rows[0] = "";
    rows[1] = "";
    rows[2] = "";
    set_random_source(2, 30, 1, 4);
    script_write(ADDR_CTRL, 32'h3);
    script_write(ADDR_CARRIER_GAIN, 32'h0403);
    script_run("loops closed before the sweep");
    value = 32'd2048;
    for (int iteration = 0; iteration < 3 * points; iteration++) begin
      int point;
      point = iteration / 3;
      kind = iteration % 3;

      // RANDOM START STATE
      identity_check = 1'b0;
      case ($urandom_range(4, 0))
        0: script_write(ADDR_SYMCAP, 32'h1);
        1: script_write(ADDR_ACQ, 32'h0000_0101);
        2: script_write(ADDR_TAPSTORE, 32'h2 | ($urandom_range(3, 0) << 8));
        3: script_write(ADDR_CARRIER_GAIN, $urandom & 32'h0000_0707);
        default: script_write(ADDR_CTRL, $urandom_range(3, 0));
      endcase
      script_write(ADDR_PD_THRESHOLD, 32'(iteration * 7 % 64));
      script_run("random start state");
      wait_clk($urandom_range(12, 2));

      // TRANSFER AND RESET
      prior_value = value;
      is_write = 1'($urandom);
      value = 32'h8000 | iteration;
      tag = is_write ? post_write(ADDR_CMA_RADIUS, value) : post_read(ADDR_CMA_RADIUS);
      wait_presented(tag);
      address_edge = $realtime - 0.1 + hclk_period;
      assert_time = address_edge - hclk_period + point * clk_period + 0.21;
      wait_until(assert_time, "reset of the sweep");
      core_pulse_length = minimum_core_reset();
      ahb_pulse_cycles = 2;
      if (kind == 0) begin
        avoid_clk_edge();
        core_pulse_request = 1'b1;
      end else begin
        @(posedge hclk);
        #0.05;
        avoid_clk_edge();
        ahb_pulse_request = 1'b1;
        if (kind == 2)
          core_pulse_request = 1'b1;
      end
      ahb_wait(tag);
      wait_resets_done();
      rows[kind] = {rows[kind], result_state[tag % TAG_MAX] == ABANDONED ? "A" : (okay(tag) ? "O" : "E")};
      if (kind == 0 && okay(tag) && core_fall_time < result_done_time[tag % TAG_MAX] - late_assertion())
        fail($sformatf("rst_n asserted %0.1f ns before the transfer completed, which still ended OKAY",
                       result_done_time[tag % TAG_MAX] - core_fall_time));
      if (kind == 1 && result_state[tag % TAG_MAX] == DONE && result_error[tag % TAG_MAX])
        fail("transfer ended with ERROR although only hresetn was pulsed");
      if (!is_write && okay(tag) && result_rdata[tag % TAG_MAX] !== prior_value)
        fail($sformatf("read ended OKAY with 0x%08h, the value was 0x%08h",
                       result_rdata[tag % TAG_MAX], prior_value));

      // AFTER THE RESET
      value = $urandom & 32'hFFFF;
      if (kind != 1) begin
        identity_check = 1'b1;
        wait_core_ready();
        script_read(ADDR_STATUS, 32'h0);
        script_read(ADDR_PD_THRESHOLD, 32'h0);
      end else begin
        script_read(ADDR_PD_THRESHOLD, threshold_readback(32'(iteration * 7 % 64)));
        reg_read(ADDR_CMA_RADIUS, data);
        if (data !== prior_value && !(is_write && data === (32'h8000 | iteration)))
          fail($sformatf("CMA_RADIUS reads 0x%08h after hresetn", data));
      end
      script_write(ADDR_CMA_RADIUS, value);
      script_read(ADDR_CMA_RADIUS, value);
      symbols_before = sym_cycles;
      script_run("access after the reset");
      if (sym_cycles == symbols_before)
        fail("no symbols after the reset");
    end
    $display("reset_both: assertion at clk steps over a transfer (O okay, E error, A abandoned)");
    $display("  rst_n   %s", rows[0]);
    $display("  hresetn %s", rows[1]);
    $display("  both    %s", rows[2]);
  endtask

  // RUN: GAPS
  task automatic read_taps(input int set, output logic [63:0] values [32]);
    int tags [64];
    for (int word = 0; word < 32; word++) begin
      values[word] = 64'h0;
      if (word % 8 < taps) begin
        tags[2 * word] = post_read(store_address(32 * set + word));
        tags[2 * word + 1] = post_read(store_address(32 * set + word) + 16'd4);
      end
    end
    for (int word = 0; word < 32; word++)
      if (word % 8 < taps) begin
        ahb_wait(tags[2 * word + 1]);
        if (!okay(tags[2 * word]) || !okay(tags[2 * word + 1]))
          fail($sformatf("read of tap store word %0d did not end OKAY", 32 * set + word));
        values[word] = {result_rdata[tags[2 * word + 1] % TAG_MAX], result_rdata[tags[2 * word] % TAG_MAX]};
      end
  endtask

  task automatic run_gaps();
    logic [63:0] first_set [32];
    logic [63:0] second_set [32];
    logic [63:0] third_set [32];
    logic [63:0] reset_set [32];

    start_up(0.0);

    // GAPS WITH THE LOOPS OPEN
    identity_check = 1'b1;
    set_random_source(1, 6, 1, 6);
    wait_clk(500);
    set_random_source(1, 1, 1, 4);
    wait_clk(200);
    source = SOURCE_IDLE;
    wait_clk(60);
    set_random_source(2, 12, 1, 2);
    wait_clk(200);
    identity_check = 1'b0;

    // LOOPS RUNNING
    reg_write(ADDR_STEP, 32'h2);
    reg_write(ADDR_CARRIER_GAIN, 32'h604);
    reg_write(ADDR_CTRL, 32'h3);
    lo_freq_moved = 1'b0;
    set_random_source(1, 1, 1, 0);
    wait_clk(600);
    if (!lo_freq_moved)
      fail("lo_freq never moved with the carrier loop closed");

    // LONG GAP WITH NOISE
    source = SOURCE_IDLE;
    idle_noise = 1'b1;
    wait_clk(14);
    lo_freq_hold_value = lo_freq;
    lo_freq_hold_check = 1'b1;
    store_command(32'h101);
    read_taps(1, first_set);
    wait_clk(200);
    store_command(32'h201);
    read_taps(2, second_set);
    if (first_set != second_set)
      fail("taps moved during a gap in rx_valid");
    for (int word = 0; word < 32; word++)
      reset_set[word] = word % 8 < taps ? reset_tap(word / 8, word % 8) : 64'h0;
    if (first_set == reset_set)
      fail("taps never adapted before the gap");

    // SINGLE VALID CYCLES BETWEEN GAPS
    set_random_source(1, 1, 2, 8);
    wait_clk(400);
    source = SOURCE_IDLE;
    wait_clk(14);
    store_command(32'h301);
    read_taps(3, third_set);
    if (second_set != third_set)
      fail("taps moved on spliced windows");
    lo_freq_hold_check = 1'b0;

    // TRAFFIC RESUMES
    set_random_source(1, 1, 1, 0);
    wait_clk(100);
  endtask

  // RUN: SATURATION
  // Each case starts from reset, and the taps saved after its stream must equal the model's.
  task automatic check_adapt_case(input string name);
    bit loaded;
    logic [63:0] expected_taps [64];
    logic [63:0] saved [32];
    load_case(name, loaded);
    if (!loaded)
      return;
    if (!file_exists({case_folder, "/", name, ".taps.hex"})) begin
      fail($sformatf("case %s has no taps file", name));
      return;
    end
    foreach (expected_taps[i]) expected_taps[i] = '1;
    $readmemh({case_folder, "/", name, ".taps.hex"}, expected_taps);
    start_up(0.0);
    if (case_info[1] != taps) begin
      fail($sformatf("%s case was made for TAPS=%0d, the design has %0d", name, case_info[1], taps));
      return;
    end
    case_compared = 0;
    case_valid_cycles = 0;
    case_mismatches = 0;
    apply_case_config();
    stream_start = first_stream_edge();
    source = SOURCE_CASE;
    case_compare = 1'b1;
    wait_edge(stream_start + case_length + 8);
    case_compare = 1'b0;
    source = SOURCE_IDLE;
    if (case_compared != case_length || case_mismatches > 0)
      fail($sformatf("%0d of %0d compared output lines differ from %s.out.hex",
                     case_mismatches, case_compared, name));

    // taps after the stream against the model
    store_command(32'h001);
    read_taps(0, saved);
    for (int arm = 0; arm < 4; arm++)
      for (int tap = 0; tap < taps; tap++)
        if (saved[8 * arm + tap] !== expected_taps[arm * taps + tap])
          fail($sformatf("%s: saved arm %0d tap %0d is 0x%016h, expected 0x%016h",
                         name, arm, tap, saved[8 * arm + tap], expected_taps[arm * taps + tap]));
    $display("%s: %0d lines compared, %0d with sym_valid", name, case_compared, case_valid_cycles);
  endtask

  task automatic run_saturation();
    check_adapt_case("saturation");
    check_adapt_case("limits");
  endtask

  // FILTER REFERENCE
  int old_real [4][8];
  int old_imaginary [4][8];
  int new_real [4][8];
  int new_imaginary [4][8];
  bit set_check = 1'b0;
  int set_mixed = 0;
  bit [3:0] combination_seen [2];
  int set_checked = 0;

  function automatic int saturate(input int value, input int bits);
    int high;
    high = (1 << (bits - 1)) - 1;
    if (value > high)
      return high;
    if (value < -high - 1)
      return -high - 1;
    return value;
  endfunction

  function automatic int round_shift(input int value, input int shift);
    return (value + (1 << (shift - 1))) >>> shift;
  endfunction

  // Soft symbol of lane k, polarization p, with the carrier loop open. Bit 0
  // of the combination picks the new taps of the arm on wx, bit 1 that on wy.
  function automatic logic [11:0] filter_symbol(input int p, input int k, input int combination,
                                                input logic [191:0] current,
                                                input logic [191:0] previous);
    int sum_real;
    int sum_imaginary;
    int index;
    int arm;
    int tap_real;
    int tap_imaginary;
    int sample_real;
    int sample_imaginary;
    int y_real;
    int y_imaginary;
    logic [5:0] soft_i;
    logic [5:0] soft_q;
    sum_real = 0;
    sum_imaginary = 0;
    for (int side = 0; side < 2; side++) begin
      arm = 2 * p + side;
      for (int i = 0; i < taps; i++) begin
        index = 2 * k + 10 - taps + i;
        tap_real = combination[side] ? new_real[arm][i] : old_real[arm][i];
        tap_imaginary = combination[side] ? new_imaginary[arm][i] : old_imaginary[arm][i];
        sample_real = int'($signed(window_sample(current, previous, 2 * side, index)));
        sample_imaginary = int'($signed(window_sample(current, previous, 2 * side + 1, index)));
        sum_real += tap_real * sample_real - tap_imaginary * sample_imaginary;
        sum_imaginary += tap_real * sample_imaginary + tap_imaginary * sample_real;
      end
    end
    y_real = saturate(round_shift(sum_real, 7), 8);
    y_imaginary = saturate(round_shift(sum_imaginary, 7), 8);
    soft_i = 6'(saturate(round_shift(256 * y_real, 9), 6));
    soft_q = 6'(saturate(round_shift(256 * y_imaginary, 9), 6));
    return {soft_q, soft_i};
  endfunction

  // Every symbol cycle must match the old or the new taps of each arm, never a part of a set.
  always @(negedge clk) begin
    longint t;
    logic [191:0] current;
    logic [191:0] previous;
    bit matched;
    bit [3:0] found;
    t = clk_tick;
    if (set_check && sym_valid === 1'b1) begin
      current = rx_data_ring[(t - 8) % RING];
      previous = rx_data_ring[(t - 9) % RING];
      for (int p = 0; p < 2; p++) begin
        found = '0;
        for (int combination = 0; combination < 4; combination++) begin
          matched = 1'b1;
          for (int k = 0; k < 4; k++)
            if (sym_data[48*p+12*k +: 12] !== filter_symbol(p, k, combination, current, previous))
              matched = 1'b0;
          found[combination] = matched;
        end
        combination_seen[p] |= found;
        set_checked++;
        if (found == 0) begin
          set_mixed++;
          if (set_mixed <= 8)
            fail($sformatf("edge %0d polarization %0d: sym_data 0x%012h matches neither the old nor the new taps",
                           edge_count, p, sym_data[48*p +: 48]));
        end
      end
    end
  end

  // RUN: LOAD DURING TRAFFIC
  task automatic run_load_live();
    logic [63:0] word;
    start_up(0.0);

    // REFERENCE SETS
    foreach (old_real[arm, i]) begin
      old_real[arm][i] = (arm == 0 || arm == 3) && i == center ? 256 : 0;
      old_imaginary[arm][i] = 0;
      new_real[arm][i] = 0;
      new_imaginary[arm][i] = 0;
    end
    for (int i = 0; i < taps; i++)
      if (i != center) begin
        new_real[0][i] = i % 2 ? 384 : 511;
        new_imaginary[0][i] = i % 2 ? 97 : -203;
        new_real[3][i] = i % 2 ? -512 : -389;
        new_imaginary[3][i] = i % 2 ? 300 : 171;
      end
    new_imaginary[1][center] = 64;
    new_real[2][taps - 1] = -128;

    // Low accumulator bits are set to show that only bits 19:10 reach the lanes.
    for (int arm = 0; arm < 4; arm++)
      for (int i = 0; i < taps; i++) begin
        word[31:0] = sign_extend20(32'(new_real[arm][i] * 1024 + (arm * 37 + i * 101) % 1024));
        word[63:32] = sign_extend20(32'(new_imaginary[arm][i] * 1024 + (arm * 53 + i * 211) % 1024));
        store_write(64 + 8 * arm + i, word);
      end

    // LOAD WHILE SYMBOLS FLOW
    set_random_source(1, 1, 1, 0);
    wait_clk(30);
    combination_seen[0] = '0;
    combination_seen[1] = '0;
    set_check = 1'b1;
    wait_clk(40);
    store_command(32'h202);
    wait_clk(40);
    set_check = 1'b0;
    for (int p = 0; p < 2; p++)
      if (!combination_seen[p][0] || !combination_seen[p][3])
        fail($sformatf("polarization %0d never showed both the old and the new tap set (seen 0b%04b)",
                       p, combination_seen[p]));

    // LOADED SET STAYS
    set_check = 1'b1;
    for (int arm = 0; arm < 4; arm++)
      for (int i = 0; i < taps; i++) begin
        old_real[arm][i] = new_real[arm][i];
        old_imaginary[arm][i] = new_imaginary[arm][i];
      end
    combination_seen[0] = '0;
    combination_seen[1] = '0;
    wait_clk(200);
    set_check = 1'b0;
    if (combination_seen[0] == 0 || combination_seen[1] == 0)
      fail("no symbols checked against the loaded set");
    $display("load_live: %0d polarization cycles checked against the tap sets", set_checked);
  endtask

  // MAIN
  initial begin
    real stall_limit;
    longint progress_seen;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("offset=%d", offset));
    void'($value$plusargs("rev=%s", revision));
    if (revision != "A")
      case_folder = {"tests/cases/", revision};
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("period_ns=%f", clk_period));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    // The watchdog fires when the run stops making progress, not after a fixed
    // time, since the length of a sweep grows with the clock periods. Its
    // limit outlasts the guards of wait_edge and ahb_wait, so that their
    // messages come first.
    void'($value$plusargs("hclk_ns=%f", hclk_period));
    stall_limit = 45000.0 * clk_period + 4500.0 * hclk_period;
    fork
      forever begin
        progress_seen = progress;
        #(stall_limit);
        if (progress == progress_seen) begin
          fail($sformatf("watchdog expired, no progress in %0.0f ns", stall_limit));
          finish_run();
        end
      end
    join_none
    if (revision != "A" && revision != "B" && revision != "C") begin
      fail($sformatf("unknown revision %s", revision));
      finish_run();
    end
    case (test_name)
      "workload": run_workload();
      "tap_loop": run_tap_loop();
      "carrier_loop": begin
        run_carrier_loop();
        run_threshold_traffic();
        check_adapt_case("threshold");
        check_adapt_case("slip");
        run_integrator_reset();
      end
      "acquire": begin
        run_acquire("acquire");
        if (offset == 0)
          run_acquire("full_scale");
      end
      "regs": run_regs();
      "reset_core": run_reset_core();
      "reset_ahb": run_reset_ahb();
      "reset_both": run_reset_both();
      "gaps": run_gaps();
      "saturation": run_saturation();
      "load_live": run_load_live();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_clk(20);
    finish_run();
  end

endmodule
