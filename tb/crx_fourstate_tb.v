`timescale 1ps/1ps

module crx_fourstate_tb;

  // PORTS
  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg rst_n = 1'b0;
  reg hresetn = 1'b0;
  reg [191:0] rx_data = 192'd0;
  reg rx_valid = 1'b0;
  wire [95:0] sym_data;
  wire sym_valid;
  wire [15:0] lo_freq;
  reg ahb_hsel = 1'b0;
  reg [15:0] ahb_haddr = 16'd0;
  reg [1:0] ahb_htrans = 2'b00;
  reg ahb_hwrite = 1'b0;
  reg [2:0] ahb_hsize = 3'd2;
  reg [31:0] ahb_hwdata = 32'd0;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire [19:0] scan_out;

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
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // CLOCKS
  always begin
    #455 clk = 1'b1;
    #454 clk = 1'b0;
  end

  initial begin
    #300;
    forever #1250 hclk = ~hclk;
  end

  // UNKNOWN OUTPUT CHECKS
  integer errors = 0;
  integer clk_reset_edges = 0;
  integer hclk_reset_edges = 0;
  reg clk_checking = 1'b0;
  reg hclk_checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      clk_reset_edges = clk_reset_edges + 1;
    if (clk_reset_edges >= 8)
      clk_checking = 1'b1;
  end

  always @(posedge hclk) begin
    if (!hresetn)
      hclk_reset_edges = hclk_reset_edges + 1;
    if (hclk_reset_edges >= 1)
      hclk_checking = 1'b1;
  end

  always @(negedge clk)
    if (clk_checking && (^{sym_valid, lo_freq, scan_out} === 1'bx)) begin
      errors = errors + 1;
      if (errors <= 10)
        $display("unknown clk output at %0t ps: sym_valid %b lo_freq %b scan_out %b",
                 $time, sym_valid, lo_freq, scan_out);
    end

  always @(negedge hclk)
    if (hclk_checking && (^{ahb_hreadyout, ahb_hresp} === 1'bx)) begin
      errors = errors + 1;
      if (errors <= 10)
        $display("unknown AHB output at %0t ps: hreadyout %b hresp %b", $time, ahb_hreadyout, ahb_hresp);
    end

  // SAMPLES
  reg traffic = 1'b0;
  integer i;

  always @(posedge clk) begin
    #100;
    if (traffic) begin
      for (i = 0; i < 6; i = i + 1)
        rx_data[32*i +: 32] = $random;
      rx_valid = ($random & 7) != 0;
    end else begin
      rx_data = 192'd0;
      rx_valid = 1'b0;
    end
  end

  // AHB MASTER
  reg [31:0] read_data;
  reg read_error;

  task ahb_transfer;
    input write;
    input [15:0] address;
    input [31:0] data;
    integer wait_cycles;
    begin
      @(posedge hclk);
      #100;
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_hwrite = write;
      ahb_haddr = address;
      ahb_hsize = 3'd2;
      @(posedge hclk);
      #100;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwdata = data;
      wait_cycles = 0;
      @(negedge hclk);
      while (ahb_hreadyout !== 1'b1 && wait_cycles < 400) begin
        @(negedge hclk);
        wait_cycles = wait_cycles + 1;
      end
      read_data = ahb_hrdata;
      read_error = ahb_hresp;
      if (wait_cycles >= 400) begin
        errors = errors + 1;
        $display("AHB transfer to 0x%04h never completed", address);
      end else if (read_error !== 1'b0) begin
        errors = errors + 1;
        $display("AHB transfer to 0x%04h ended with hresp %b", address, read_error);
      end else if (!write && (^read_data === 1'bx)) begin
        errors = errors + 1;
        $display("read of 0x%04h returned 0x%08h", address, read_data);
      end
    end
  endtask

  // SEQUENCE
  initial begin
    repeat (4) @(posedge hclk);
    #50;
    hresetn = 1'b1;
    repeat (20) @(posedge clk);
    #300;
    rst_n = 1'b1;
    repeat (30) @(posedge clk);

    traffic = 1'b1;
    ahb_transfer(1'b0, 16'h0000, 32'h0);
    ahb_transfer(1'b1, 16'h0010, 32'h0000_0404);
    ahb_transfer(1'b1, 16'h000C, 32'h0000_0002);
    ahb_transfer(1'b1, 16'h0004, 32'h0000_0003);
    ahb_transfer(1'b1, 16'h001C, 32'h0000_0001);
    repeat (100) @(posedge clk);
    ahb_transfer(1'b1, 16'h0018, 32'h0000_0001);
    ahb_transfer(1'b0, 16'h0020, 32'h0);
    ahb_transfer(1'b0, 16'h1000, 32'h0);
    ahb_transfer(1'b0, 16'h0024, 32'h0);
    repeat (150) @(posedge clk);
    ahb_transfer(1'b0, 16'h0004, 32'h0);
    ahb_transfer(1'b0, 16'h0020, 32'h0);

    if (errors == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL %0d unknown or failed outputs", errors);
    $finish;
  end

endmodule
