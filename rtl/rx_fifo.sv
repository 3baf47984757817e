// Receive FIFO from rx_clk to clk_core: 64 words of 33 bits in distributed RAM, Gray pointers.
module rx_fifo (
  input  logic        clk_write,
  input  logic        rst_write_n,      // rst_rx, release synchronous to clk_write
  input  logic        write,
  input  logic [32:0] write_data,
  output logic        space_two,        // at least two entries free
  output logic        space_one,        // at least one entry free

  input  logic        clk_read,
  input  logic        rst_read_n,       // rst_core, release synchronous to clk_read
  output logic        read_flush,       // read side in reset
  output logic        read_valid,
  input  logic        read_ready,
  output logic [32:0] read_data
);
  (* ram_style = "block" *) logic [32:0] entries [64];   // one EBR, the pointers cross in Gray code

  // The pointers count in gates, because the placer adds four cells to
  // every carry chain.
  function automatic logic [6:0] step(logic [6:0] value);
    logic carry;
    carry = 1'b1;
    for (int i = 0; i < 7; i++) begin
      step[i] = value[i] ^ carry;
      carry        = carry && value[i];
    end
  endfunction

  function automatic logic [6:0] gray(logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] decode(logic [6:0] code);
    decode[6] = code[6];
    for (int i = 5; i >= 0; i--) decode[i] = decode[i + 1] ^ code[i];
  endfunction

  // RESETS
  // Either reset clears both sides at once, and each side leaves it through
  // two flops of its own clock. The write side also waits for the read
  // side's release, so no word is written while the reader is in reset.
  logic both_n, write_reset_n, read_reset_n, read_running, read_running_sync;

  assign both_n = rst_write_n && rst_read_n;

  reset_sync #(.STAGES(2)) u_write_reset (.clk(clk_write), .arst_n(both_n), .rst_n(write_reset_n));
  reset_sync #(.STAGES(2)) u_read_reset  (.clk(clk_read),  .arst_n(both_n), .rst_n(read_reset_n));

  always_ff @(posedge clk_read or negedge read_reset_n)
    if (!read_reset_n) read_running <= 1'b0;
    else               read_running <= 1'b1;

  sync_bit u_read_running_sync (.clk(clk_write), .rst_n(write_reset_n), .d(read_running), .q(read_running_sync));

  assign read_flush = !read_reset_n;

  // WRITE SIDE
  // Both space flags stay low while either side is in reset. They are
  // registered, so they miss a write of the cycle before. The MAC writes
  // two words in a row only as a status word after a data word, and the
  // data word's rule of two free entries leaves the status word its entry.
  logic [6:0] write_pointer, write_gray;
  logic [6:0] read_pointer, read_gray, read_gray_sync, read_pointer_sync;
  logic [6:0] used;

  always_ff @(posedge clk_write)
    if (write) entries[write_pointer[5:0]] <= write_data;

  always_ff @(posedge clk_write or negedge write_reset_n)
    if (!write_reset_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write) begin
      write_pointer <= step(write_pointer);
      write_gray    <= gray(step(write_pointer));
    end

  sync_vector #(.WIDTH(7)) u_read_gray_sync (
    .clk(clk_write), .rst_n(write_reset_n), .d(read_gray), .q(read_gray_sync)
  );

  assign used = write_pointer - read_pointer_sync;

  always_ff @(posedge clk_write or negedge write_reset_n)
    if (!write_reset_n) begin
      read_pointer_sync <= '0;
      space_two         <= 1'b0;
      space_one         <= 1'b0;
    end else begin
      read_pointer_sync <= decode(read_gray_sync);
      space_one         <= read_running_sync && !used[6];
      space_two         <= read_running_sync && !used[6] && used[5:0] != 6'd63;
    end

`ifndef SYNTHESIS
  // Two writes in a row are safe only as a data word and then a status word.
  logic written, data_written;

  always_ff @(posedge clk_write or negedge write_reset_n)
    if (!write_reset_n) begin
      written      <= 1'b0;
      data_written <= 1'b0;
    end else begin
      written      <= write;
      data_written <= write && !write_data[32];
      if (write && 7'(write_pointer - read_pointer) == 7'd64) $error("rx_fifo: write into a full FIFO");
      if (write && !read_running) $error("rx_fifo: write while the read side is in reset");
      if (write && !write_data[32] && !space_two) $error("rx_fifo: data word with fewer than two free entries");
      if (write && write_data[32] && !space_one) $error("rx_fifo: status word without a free entry");
      if (write && written && !(write_data[32] && data_written)) $error("rx_fifo: two writes in a row other than data then status");
    end
`endif

  // READ SIDE
  // One output register, loaded whenever it is empty or being taken, gives
  // at most one word per cycle.
  logic [6:0] write_gray_sync;
  logic       empty, load;

  sync_vector #(.WIDTH(7)) u_write_gray_sync (
    .clk(clk_read), .rst_n(read_reset_n), .d(write_gray), .q(write_gray_sync)
  );

  assign empty = read_gray == write_gray_sync;
  assign load  = !empty && (!read_valid || read_ready);

  always_ff @(posedge clk_read or negedge read_reset_n)
    if (!read_reset_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
      read_valid   <= 1'b0;
    end else if (load) begin
      read_pointer <= step(read_pointer);
      read_gray    <= gray(step(read_pointer));
      read_valid   <= 1'b1;
    end else if (read_ready) begin
      read_valid   <= 1'b0;
    end

  always_ff @(posedge clk_read)
    if (load) read_data <= entries[read_pointer[5:0]];
endmodule
