// Dual-clock frame ring of 1,024 words between the frame stage and the MAC.
module tx_ring (
  input  logic        clk_write,
  input  logic [1:0]  write,             // [1] bits [31:16], [0] bits [15:0]
  input  logic [9:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        clk_read,
  input  logic [9:0]  read_address,
  output logic [31:0] read_data          // two cycles after its address
);
  logic [31:0] words [1024];
  logic [31:0] read_word;

  always_ff @(posedge clk_write) begin
    if (write[1]) words[write_address][31:16] <= write_data[31:16];
    if (write[0]) words[write_address][15:0]  <= write_data[15:0];
  end

  // The block RAM's output is slow, so a register follows it.
  always_ff @(posedge clk_read) begin
    read_word <= words[read_address];
    read_data <= read_word;
  end
endmodule
