// Sixteen-entry commit queue from the frame stage to the MAC, Gray pointers.
module tx_commit_queue #(
  parameter int WIDTH = 59
) (
  input  logic             clk_write, rst_write_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,

  input  logic             clk_read, rst_read_n,
  input  logic             clear,          // read side flush, pointer back to 0
  output logic             valid,
  output logic [WIDTH-1:0] head,
  input  logic             pop
);
  logic [WIDTH-1:0] entries [16];
  logic [4:0]       write_pointer, write_gray;
  logic [4:0]       read_pointer, read_gray;

  // The pointers count in gates, because the placer adds four cells to
  // every carry chain.
  function automatic logic [4:0] increment(logic [4:0] value);
    logic carry;
    carry = 1'b1;
    for (int i = 0; i < 5; i++) begin
      increment[i] = value[i] ^ carry;
      carry        = carry && value[i];
    end
  endfunction

  // WRITE SIDE
  logic [4:0] read_gray_sync;
  (* async_reg = "true" *) logic [1:0][4:0] read_gray_stage;

  always_ff @(posedge clk_write)
    if (push) entries[write_pointer[3:0]] <= push_data;

  always_ff @(posedge clk_write or negedge rst_write_n)
    if (!rst_write_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (push) begin
      write_pointer <= increment(write_pointer);
      write_gray    <= increment(write_pointer) ^ (increment(write_pointer) >> 1);
    end

  always_ff @(posedge clk_write or negedge rst_write_n)
    if (!rst_write_n) read_gray_stage <= '0;
    else              read_gray_stage <= {read_gray_stage[0], read_gray};

  assign read_gray_sync = read_gray_stage[1];
  assign full = write_gray == {~read_gray_sync[4:3], read_gray_sync[2:0]};

  // READ SIDE
  // The write pointer takes one stage more than the flush request from the
  // core, counting the valid flag. A core reset zeroes the pointer in the same
  // instant as it raises the request, so the request is always seen first and
  // the jump is ignored.
  (* async_reg = "true" *) logic [1:0][4:0] write_gray_stage;

  always_ff @(posedge clk_read or negedge rst_read_n)
    if (!rst_read_n) write_gray_stage <= '0;
    else             write_gray_stage <= {write_gray_stage[0], write_gray};

  always_ff @(posedge clk_read or negedge rst_read_n)
    if (!rst_read_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (clear) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (pop) begin
      read_pointer <= increment(read_pointer);
      read_gray    <= increment(read_pointer) ^ (increment(read_pointer) >> 1);
    end

  // The valid flag lags a pop or a clear by one cycle. The MAC pops at most
  // once in four cycles and never in the cycle after a clear, so it never
  // acts on the stale cycle.
  always_ff @(posedge clk_read or negedge rst_read_n)
    if (!rst_read_n) valid <= 1'b0;
    else             valid <= write_gray_stage[1] != read_gray;

  assign head = entries[read_pointer[3:0]];

`ifndef SYNTHESIS
  logic moved;

  always_ff @(posedge clk_read or negedge rst_read_n)
    if (!rst_read_n) moved <= 1'b0;
    else begin
      moved <= pop || clear;
      if (pop && moved) $error("tx_commit_queue: pop in the cycle after a pop or a clear");
    end
`endif
endmodule
