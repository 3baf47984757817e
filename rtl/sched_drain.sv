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
  output logic         clearing,      // the sweep after a reset
  input  logic [2:0]   lookup_group,
  output logic [15:0]  lookup_word,   // streams 16 x lookup_group + 0 to 15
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
  // sequencer reads a stream's rows only after its mark, and the host's writes are held
  // off for as long as its copy of the bits may lag a mark, so the two never cross.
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

  // GROUP WORDS
  // The drained bits are written sixteen at a time, the subject's group read from a
  // copy in distributed RAM with the subject's bit replaced, so no bit needs a select of
  // its own. The write follows the decision by a cycle, which keeps the queue's compares
  // and the group's update in separate cycles. The copy is not reset, so the sweep
  // after a reset writes whole groups of ones, one a cycle.
  logic        update_bit, update_value, update_clear;
  logic [6:0]  update_subject;
  logic [15:0] group_copy [8];
  logic [15:0] host_copy [8];
  logic [15:0] group_old, group_new;
  logic [7:0]  group_drained;   // all sixteen bits of the group set

`ifndef SYNTHESIS
  initial
    for (int g = 0; g < 8; g++) begin
      group_copy[g] = '1;
      host_copy[g]  = '1;
    end
`endif

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      update_bit     <= 1'b0;
      update_value   <= 1'b0;
      update_clear   <= 1'b0;
      update_subject <= '0;
    end else begin
      update_bit     <= write_bit;
      update_value   <= write_value;
      update_clear   <= sweep_clear;
      update_subject <= subject;
    end

  assign group_old = group_copy[update_subject[6:4]];

  always_comb
    for (int j = 0; j < 16; j++)
      group_new[j] = (update_subject[3:0] == 4'(j)) ? update_value : group_old[j] || update_clear;

  always_ff @(posedge clk)
    if (update_bit) begin
      group_copy[update_subject[6:4]] <= group_new;
      host_copy[update_subject[6:4]]  <= group_new;
    end

  assign lookup_word = host_copy[lookup_group];
  assign clearing    = sweep_clear || update_clear;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      drained       <= '1;
      group_drained <= '1;
    end else begin
      for (int g = 0; g < 8; g++)
        if (update_bit && update_subject[6:4] == 3'(g)) begin
          drained[16*g +: 16] <= group_new;
          group_drained[g]    <= &group_new;
        end
    end

  assign all_drained = &group_drained;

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
        sweep_index <= sweep_index + (sweep_clear ? 7'd16 : 7'd1);
        if (sweep_index == 7'd127 || sweep_clear && sweep_index[6:4] == 3'd7) begin
          sweeping    <= 1'b0;
          sweep_clear <= 1'b0;
        end
      end
    end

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
