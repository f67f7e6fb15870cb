// AHB-Lite slave on hclk with the request side of the clock-crossing handshake.
module crx_ahb (
  input  wire        hclk,
  input  wire        hresetn,
  input  wire        ahb_hsel,
  input  wire [15:0] ahb_haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [1:0]  ahb_htrans,      // SEQ and NONSEQ are handled alike
  // verilator lint_on UNUSEDSIGNAL
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [31:0] ahb_hwdata,
  input  wire        ahb_hready,
  output reg         ahb_hreadyout,
  output reg         ahb_hresp,
  output reg  [31:0] ahb_hrdata,
  input  wire        core_reset,
  input  wire        acknowledge,
  input  wire [31:0] read_data,
  input  wire        read_error,
  output reg         request,
  output reg  [11:0] held_address,    // byte address bits 13:2
  output reg         held_write,
  output reg  [31:0] held_data
);

  localparam [2:0] IDLE = 3'd0;       // ready for an address phase
  localparam [2:0] START = 3'd1;      // write data present, previous request pending
  localparam [2:0] WAIT = 3'd2;       // request sent
  localparam [2:0] CHECK = 3'd3;      // acknowledge seen
  localparam [2:0] FAULT = 3'd4;      // first cycle of an ERROR response

  // SYNCHRONIZERS

  wire acknowledge_sync;
  wire core_reset_sync;

  crx_sync u_acknowledge_sync (
    .clk     (hclk),
    .data_in (acknowledge),
    .data_out(acknowledge_sync)
  );

  crx_sync u_reset_sync (
    .clk     (hclk),
    .data_in (core_reset),
    .data_out(core_reset_sync)
  );

  // ADDRESS DECODE

  wire take = ahb_hsel & ahb_htrans[1] & ahb_hready;
  wire register_hit = (ahb_haddr[15:6] == 10'd0) & (ahb_haddr[5:2] <= 4'd10);
  wire store_hit = (ahb_haddr[15:10] == 6'b000100);
  wire capture_hit = (ahb_haddr[15:12] == 4'd2) & ~ahb_hwrite;
  wire transfer_error = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0) | ~(register_hit | store_hit | capture_hit);

  reg [11:0] phase_address;
  reg        phase_write;

  always @(posedge hclk) begin
    if (take) begin
      phase_address <= ahb_haddr[13:2];
      phase_write <= ahb_hwrite;
    end
  end

  // TRANSFER STATE

  reg [2:0] state;
  reg [2:0] state_next;

  wire settled = (acknowledge_sync == request);
  wire launch = (state == START) & settled & ~core_reset_sync & hresetn;

  always @(*) begin
    case (state)
      IDLE: begin
        if (take && (transfer_error || core_reset_sync)) begin
          state_next = FAULT;
        end else if (take) begin
          state_next = START;
        end else begin
          state_next = IDLE;
        end
      end
      START: begin
        if (core_reset_sync) begin
          state_next = FAULT;
        end else if (settled) begin
          state_next = WAIT;
        end else begin
          state_next = START;
        end
      end
      WAIT: state_next = settled ? CHECK : WAIT;
      CHECK: state_next = (core_reset_sync || read_error) ? FAULT : IDLE;
      default: state_next = IDLE;
    endcase
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      state <= state_next;
      ahb_hreadyout <= (state_next == IDLE);
      ahb_hresp <= (state_next == FAULT) | (state == FAULT);
    end
  end

  // REQUEST AND HELD TRANSFER

  // The request ignores hresetn because a request already sent must still complete.
  always @(posedge hclk) begin
    if (core_reset_sync) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= ~request;
    end
  end

  always @(posedge hclk) begin
    if (launch) begin
      held_address <= phase_address;
      held_write <= phase_write;
      held_data <= ahb_hwdata;
    end
  end

  always @(posedge hclk) begin
    if (state == CHECK) begin
      ahb_hrdata <= read_data;
    end
  end

endmodule
