// Toggles in flight along the request and acknowledge handshake of the AHB slave.
module handshake_check (
  input  wire       enable,
  input  wire       core_reset,
  input  wire [5:0] chain         // request, its synchronizer, acknowledge, its synchronizer
);

  // A launch toggles the request only when the synchronized acknowledge
  // equals it, and every other flop of the chain copies the one before it
  // or holds. Outside a core reset the new value therefore fills the chain
  // from the request end, and the chain changes value at most once.
  wire [4:0] changes = chain[5:1] ^ chain[4:0];
  wire [2:0] count = changes[0] + changes[1] + changes[2] + changes[3] + changes[4];

  always @(*) begin
    if (enable && !core_reset)
      assert(count <= 3'd1);
  end

endmodule
