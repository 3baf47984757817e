// PRBS-31 payload bits, x^31 + x^28 + 1, taken sixteen at a time from bit 31.
module tx_prbs31 (
  input  logic        clk,
  input  logic        restart,         // back to the first word after all ones
  input  logic        advance,         // take the current half
  output logic [15:0] half
);
  // The register holds the next 32 sequence bits, which include the 31-bit
  // generator state, so the next half is a function of it alone. It has no
  // reset, because every start restarts it with its first frame, and the
  // restart then maps onto the flops' own set and reset.
  localparam logic [31:0] FIRST_WORD = 32'h0000_000E;

  logic [31:0] word;

  function automatic logic [31:0] following(logic [31:0] current);
    logic [47:0] bits;                   // bits[k] is sequence bit n + k
    for (int k = 0; k < 32; k++)
      bits[k] = current[31 - k];
    for (int k = 32; k < 48; k++)
      bits[k] = bits[k - 31] ^ bits[k - 28];
    for (int k = 0; k < 32; k++)
      following[31 - k] = bits[16 + k];
  endfunction

  always_ff @(posedge clk)
    if (restart)      word <= FIRST_WORD;
    else if (advance) word <= following(word);

  assign half = word[31:16];
endmodule
