// Symbol capture into the capture buffer and its read port.
module crx_capture (
  input  wire        clk,
  input  wire        core_reset,
  input  wire        scan_en,
  input  wire [95:0] sym_data,
  input  wire        sym_valid,
  input  wire        arm,
  input  wire        read_valid,
  input  wire [7:0]  read_address,
  output reg         busy,
  output reg         done,
  output reg         memory_enable,
  output reg         memory_write,
  output reg  [7:0]  memory_address,
  output reg  [95:0] memory_write_data
);

  // CAPTURE SEQUENCER

  reg [7:0] word;

  wire capture_write = busy & sym_valid;

  always @(posedge clk) begin
    if (core_reset) begin
      busy <= 1'b0;
      done <= 1'b0;
      word <= 8'd0;
    end else if (arm) begin
      busy <= 1'b1;
      done <= 1'b0;
      word <= 8'd0;
    end else if (capture_write) begin
      word <= word + 8'd1;
      if (word == 8'd255) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // MEMORY PORT

  wire issue = capture_write | read_valid;
  wire path_clock;

  crx_clock_gate u_path_gate (
    .clk    (clk),
    .enable (core_reset | issue),
    .scan_en(scan_en),
    .gclk   (path_clock)
  );

  // Reads are refused while a capture is armed and never meet a capture write.
  always @(posedge path_clock) begin
    memory_write <= capture_write;
    memory_address <= capture_write ? word : read_address;
    memory_write_data <= sym_data;
  end

  always @(posedge clk) begin
    if (core_reset) begin
      memory_enable <= 1'b0;
    end else begin
      memory_enable <= issue;
    end
  end

endmodule
