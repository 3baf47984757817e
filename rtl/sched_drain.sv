// Frames in flight and drained bits of the streams of one port.
module sched_drain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         push,          // strobe at each release
  input  logic [6:0]   push_stream,
  output logic         full,
  input  logic         wb_done,
  input  logic [6:0]   wb_stream,
  input  logic         mark_valid,    // held until mark_ready
  input  logic         mark_in,       // the stream joins the heap, else it leaves it
  input  logic [6:0]   mark_stream,
  output logic         mark_ready,
  input  logic         sweep,         // strobe, every stream leaves the heap
  output logic         sweeping,
  input  logic [3:0]   copy_address,
  output logic [7:0]   copy_drained,  // streams 16k + copy_address
  output logic         all_drained,
  output logic [127:0] drained
);

  // FLIGHT QUEUE
  // Releases enter in order and write-backs leave in the same order. An entry is an
  // orphan once its stream has left the heap, so its write-back may drain the stream.
  logic [6:0] entry_stream [8];
  logic [7:0] entry_valid, entry_orphan;
  logic [3:0] write_pointer, read_pointer;

  assign full = (write_pointer - read_pointer) == 4'd8;

  // ONE UPDATE A CYCLE
  // A write-back goes first, because it is a strobe, and a mark waits for it. The
  // sequencer reads a stream's rows only after its mark, and a host write checks the
  // drained bit in the cycle it is carried out, so the two never cross.
  logic       sweep_clear;           // the sweep after a reset
  logic [6:0] sweep_index;
  logic       do_mark, do_sweep;
  logic [6:0] subject;
  logic [7:0] match, others;
  logic [2:0] oldest;
  logic       write_bit, write_value;

  assign oldest     = read_pointer[2:0];
  assign mark_ready = !wb_done;
  assign do_mark    = mark_valid && !wb_done;
  assign do_sweep   = sweeping && !wb_done && !mark_valid;

  always_comb begin
    if (wb_done)         subject = wb_stream;
    else if (mark_valid) subject = mark_stream;
    else                 subject = sweep_index;
    for (int k = 0; k < 8; k++) match[k] = entry_valid[k] && entry_stream[k] == subject;
    others = match & ~(8'd1 << oldest);

    write_bit   = 1'b0;
    write_value = 1'b1;
    if (wb_done) begin
      write_bit = entry_orphan[oldest] && others == 8'd0;
    end else if (do_mark) begin
      write_bit   = 1'b1;
      write_value = !mark_in && match == 8'd0;
    end else if (do_sweep) begin
      write_bit   = 1'b1;
      write_value = match == 8'd0;
    end
  end

  // Bits are written through a two-level select of the subject
  logic [15:0] low_select;
  logic [7:0]  high_select;

  assign low_select  = write_bit ? 16'd1 << subject[3:0] : 16'd0;
  assign high_select = 8'd1 << subject[6:4];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) drained <= '1;
    else
      for (int s = 0; s < 128; s++)
        if (low_select[s % 16] && high_select[s / 16]) drained[s] <= write_value;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) entry_stream[k] <= '0;
      entry_valid   <= '0;
      entry_orphan  <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
      sweeping      <= 1'b1;
      sweep_clear   <= 1'b1;
      sweep_index   <= '0;
    end else begin
      if (do_mark || do_sweep)
        for (int k = 0; k < 8; k++)
          if (match[k]) entry_orphan[k] <= !(do_mark && mark_in);

      if (wb_done) begin
        entry_valid[oldest] <= 1'b0;
        read_pointer        <= read_pointer + 4'd1;
      end

      if (push) begin
        entry_stream[write_pointer[2:0]] <= push_stream;
        entry_valid[write_pointer[2:0]]  <= 1'b1;
        entry_orphan[write_pointer[2:0]] <= 1'b0;
        write_pointer                    <= write_pointer + 4'd1;
      end

      if (sweep) begin
        sweeping    <= 1'b1;
        sweep_index <= '0;
      end else if (do_sweep) begin
        sweep_index <= sweep_index + 7'd1;
        if (sweep_index == 7'd127) begin
          sweeping    <= 1'b0;
          sweep_clear <= 1'b0;
        end
      end
    end

  // COPY FOR LOOKUPS
  // A copy of the drained bits in distributed RAM, in eight RAMs of sixteen streams,
  // answers one stream or sixteen pairs of a word without a 128-way select. It is
  // written in the same cycle as the register. A reset leaves the copy as it was, so
  // it shows every stream drained until the sweep after the reset has rewritten it.
  for (genvar k = 0; k < 8; k++) begin : g_copy
    logic copy [16];

`ifndef SYNTHESIS
    initial
      for (int a = 0; a < 16; a++)
        copy[a] = 1'b1;
`endif

    always_ff @(posedge clk)
      if (write_bit && subject[6:4] == 3'(k)) copy[subject[3:0]] <= write_value;

    assign copy_drained[k] = sweep_clear || copy[copy_address];
  end

  assign all_drained    = &drained;

`ifndef SYNTHESIS
  // Write-backs leave in release order, and the queue never overflows
  always @(posedge clk or negedge rst_n)
    if (rst_n) begin
      if (push && full && !wb_done)
        $error("sched_drain: release with eight frames in flight");
      if (wb_done && !entry_valid[oldest])
        $error("sched_drain: write-back of stream %0d with no frame in flight", wb_stream);
      else if (wb_done && entry_stream[oldest] !== wb_stream)
        $error("sched_drain: write-back of stream %0d out of release order", wb_stream);
    end
`endif

endmodule
