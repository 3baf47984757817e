// RGMII transmit MAC: launch gate, preamble, frame ring read-out, FCS and frame counters.
module rgmii_tx_mac (
  input  logic         clk, rst_n,
  input  logic [47:0]  cycle,            // low bits of C
  input  logic         flush_request,    // synchronized, core side in reset
  output logic         flushed,

  input  logic         queue_valid,
  input  logic [10:0]  queue_length,
  input  logic [47:0]  queue_launch,
  output logic         queue_pop,
  output logic         queue_clear,

  output logic [10:0]  ring_pointer,     // next word to load, with wrap bit
  output logic [9:0]   ring_address,
  input  logic [31:0]  ring_data,        // word at the ring address of two cycles before

  output logic [7:0]   tx_byte,          // [3:0] rising edge, [7:4] falling edge
  output logic         tx_enable,

  input  logic         snapshot_request, // toggle, synchronized
  input  logic         snapshot_late,    // held by the requester, LATE_FRAMES wanted
  output logic         snapshot_acknowledge,
  output logic [63:0]  snapshot          // TX_FRAMES, or LATE_FRAMES in [31:0]
);
  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++)
      value = (value >> 1) ^ ((value[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    return value;
  endfunction

  // The ring pointer counts in gates, because the placer adds four cells to
  // every carry chain. Its next value is held in a register of its own, so a
  // load only selects it.
  function automatic logic [10:0] increment(logic [10:0] value);
    logic carry;
    carry = 1'b1;
    for (int i = 0; i < 11; i++) begin
      increment[i] = value[i] ^ carry;
      carry        = carry && value[i];
    end
  endfunction

  // LAUNCH GATE
  // The difference launch - C is registered every cycle, one cycle ahead of
  // the due and late flags that are registered from it, so the start comes
  // straight from flags. A head loaded less than three cycles before its
  // launch goes out late.
  logic        head_valid;
  logic [1:0]  head_age;
  logic [10:0] head_length;
  logic [47:0] head_launch, head_ahead;
  logic        head_close;
  logic        due_now, overdue;
  logic        start, busy;

  assign queue_pop   = queue_valid && !head_valid && !flush_request;
  assign queue_clear = flush_request && !busy && !flushed;
  assign head_close  = head_ahead[47:2] == '0;
  assign start       = head_valid && head_age == 2'd2 && !busy && !flush_request && (due_now || overdue);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_age   <= '0;
      due_now    <= 1'b0;
      overdue    <= 1'b0;
    end else begin
      if (flush_request || start) begin
        head_valid <= 1'b0;
        head_age   <= '0;
      end else if (queue_pop) begin
        head_valid <= 1'b1;
        head_age   <= '0;
      end else if (head_valid && head_age != 2'd2) begin
        head_age   <= head_age + 2'd1;
      end
      due_now <= head_close && head_ahead[1:0] == 2'd2;
      overdue <= head_ahead[47] || (head_close && !head_ahead[1]);
    end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      head_length <= queue_length;
      head_launch <= queue_launch;
    end
    head_ahead <= head_launch - cycle;
  end

  // SEQUENCER
  // remaining counts down from L + 11 after the preamble: data while it is
  // 16 or more, FCS from 15 to 12 and the gap down to 1. The frame stage
  // stores the signature in three whole words after the pad that follows
  // byte L-17, so the shift register takes the first signature word right
  // after that byte. The flag for byte L-17 is registered a cycle ahead to
  // keep the compare off the ring address path.
  logic        preamble;
  logic [2:0]  preamble_count;
  logic [10:0] remaining;
  logic [1:0]  lane;
  logic        main_end;                     // byte L-17
  logic [31:0] shift, crc;
  logic        data, fcs, load;
  logic        data_next, load_next;
  logic [1:0]  lane_next;
  logic [7:0]  next_byte;
  logic        next_enable;
  logic [10:0] pointer_ahead;               // ring_pointer + 1

  assign fcs   = remaining[10:2] == 9'd3;
  assign busy  = preamble || remaining != '0;

  // LOAD DECISION
  // data and load are registers worked out from the sequencer's next state,
  // because load selects the shift register, the prefetch read and the ring
  // pointer, and a decision from the counters would share its gates with the
  // prefetch queue near the ring. data is !preamble && remaining >= 16 and
  // load is (preamble && preamble_count == 0) || (data && ((lane == 3 &&
  // remaining != 16) || main_end)), both one cycle early. remaining holds
  // L + 11 when the preamble ends, so data always follows it.
  assign data_next = (preamble && preamble_count == '0) || (data && remaining != 11'd16);
  assign lane_next = (load || main_end) ? 2'd0 : data ? lane + 2'd1 : lane;
  assign load_next = (preamble && preamble_count == 3'd1)
                  || (data_next && ((lane_next == 2'd3 && !(data && remaining == 11'd17)) || (data && remaining == 11'd29)));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      data <= 1'b0;
      load <= 1'b0;
    end else begin
      data <= data_next;
      load <= load_next;
    end

  // RING READ-OUT
  // Reads run up to four words ahead of the sequencer into a prefetch queue,
  // so the ring address leaves a register and the ring's data arrives in one,
  // and the ring may sit far from the MAC. Every start restarts the reads at
  // the frame's first word, which drops any word read past the end of the
  // frame before the next frame was written.
  logic [9:0]  fetch_pointer;
  logic        fetch_issue;              // a read address is on the ring this cycle
  logic [2:0]  fetch_stage;              // its data in the ring's two read registers and ring_word
  logic [31:0] ring_word;
  logic [2:0]  fetch_outstanding;        // issued and not yet loaded
  logic [31:0] prefetch [4];
  logic [1:0]  prefetch_head, prefetch_tail;
  logic        fetch_next;

  assign fetch_next = fetch_outstanding < 3'd4;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fetch_pointer     <= '0;
      fetch_issue       <= 1'b0;
      fetch_stage       <= '0;
      fetch_outstanding <= '0;
      prefetch_head     <= '0;
      prefetch_tail     <= '0;
      ring_address      <= '0;
    end else if (start) begin
      ring_address      <= ring_pointer[9:0];
      fetch_pointer     <= pointer_ahead[9:0];
      fetch_issue       <= 1'b1;
      fetch_stage       <= '0;
      fetch_outstanding <= 3'd1;
      prefetch_head     <= '0;
      prefetch_tail     <= '0;
    end else begin
      fetch_issue <= fetch_next;
      fetch_stage <= {fetch_stage[1:0], fetch_issue};
      if (fetch_next) begin
        ring_address  <= fetch_pointer;
        fetch_pointer <= fetch_pointer + 10'd1;
      end
      fetch_outstanding <= fetch_outstanding + 3'(fetch_next) - 3'(load);
      if (fetch_stage[2]) prefetch_tail <= prefetch_tail + 2'd1;
      if (load)           prefetch_head <= prefetch_head + 2'd1;
    end

  // ring_word takes the ring's output next to the RAM, so the queue may sit
  // by the sequencer.
  always_ff @(posedge clk) begin
    ring_word <= ring_data;
    if (fetch_stage[2]) prefetch[prefetch_tail] <= ring_word;
  end

`ifndef SYNTHESIS
  // The sequencer loads at most twice in a row and then every fourth cycle,
  // and its first load ends the preamble, so the queue never runs dry.
  logic [2:0] prefetch_count;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)     prefetch_count <= '0;
    else if (start) prefetch_count <= '0;
    else begin
      prefetch_count <= prefetch_count + 3'(fetch_stage[2]) - 3'(load);
      if (load && prefetch_count == '0) $error("rgmii_tx_mac: load from an empty prefetch queue");
    end
`endif

  always_comb begin
    next_enable = preamble || remaining >= 11'd12;
    if (preamble)  next_byte = preamble_count == '0 ? 8'hD5 : 8'h55;
    else if (data) next_byte = shift[31:24];
    else if (fcs)  next_byte = ~crc[7:0];
    else           next_byte = 8'h00;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      preamble       <= 1'b0;
      preamble_count <= '0;
      remaining      <= '0;
      ring_pointer   <= '0;
      pointer_ahead  <= 11'd1;
      flushed        <= 1'b0;
    end else begin
      if (!flush_request)   flushed <= 1'b0;
      else if (queue_clear) flushed <= 1'b1;
      if (queue_clear) begin
        ring_pointer  <= '0;
        pointer_ahead <= 11'd1;
      end else if (load) begin
        ring_pointer  <= pointer_ahead;
        pointer_ahead <= increment(pointer_ahead);
      end

      if (start) begin
        preamble       <= 1'b1;
        preamble_count <= 3'd7;
        remaining      <= head_length + 11'd11;
      end else if (preamble) begin
        preamble_count <= preamble_count - 3'd1;
        if (preamble_count == '0) preamble <= 1'b0;
      end else if (remaining != '0) begin
        remaining <= remaining - 11'd1;
      end
    end

  always_ff @(posedge clk) begin
    main_end <= data && remaining == 11'd29;
    lane     <= lane_next;

    if (load)      shift <= prefetch[prefetch_head];
    else if (data) shift <= {shift[23:0], shift[31:24]};

    if (!busy)     crc <= '1;
    else if (data) crc <= crc_byte(crc, shift[31:24]);
    else if (fcs)  crc <= {8'h00, crc[31:8]};
  end

  // FRAME COUNTERS
  // TX_FRAMES (bytes 0 to 7) and LATE_FRAMES (bytes 8 to 11) live in a
  // 16-byte distributed RAM and are updated a byte per cycle in a pass of 16
  // cycles, far less than the shortest frame. A snapshot is taken in a pass
  // as well, so it never tears. The first pass after reset clears the RAM.
  logic [7:0] counters [16];
  logic [7:0] counter_byte, counter_next;
  logic [8:0] counter_sum;
  logic       pass_active, pass_clear, pass_late, pass_snapshot, pass_snapshot_late;
  logic [3:0] pass_index;
  logic       carry;                    // into the byte at pass_index
  logic       clear_pending, count_pending, late_pending;
  logic       snapshot_wanted;

  assign counter_byte    = counters[pass_index];
  assign counter_sum     = 9'(counter_byte) + 9'(carry);
  assign counter_next    = pass_clear ? 8'h00 : counter_sum[7:0];
  assign snapshot_wanted = snapshot_request != snapshot_acknowledge;

  always_ff @(posedge clk)
    if (pass_active) counters[pass_index] <= counter_next;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pass_active          <= 1'b0;
      pass_index           <= '0;
      pass_clear           <= 1'b0;
      pass_late            <= 1'b0;
      pass_snapshot        <= 1'b0;
      pass_snapshot_late   <= 1'b0;
      carry                <= 1'b0;
      clear_pending        <= 1'b1;
      count_pending        <= 1'b0;
      late_pending         <= 1'b0;
      snapshot_acknowledge <= 1'b0;
    end else begin
      if (start) begin
        count_pending <= 1'b1;
        late_pending  <= overdue;
      end

      if (!pass_active) begin
        if (clear_pending || count_pending || snapshot_wanted) begin
          pass_active        <= 1'b1;
          pass_clear         <= clear_pending;
          carry              <= count_pending;
          pass_late          <= late_pending;
          pass_snapshot      <= snapshot_wanted;
          pass_snapshot_late <= snapshot_late;
          clear_pending      <= 1'b0;
          if (!start) begin
            count_pending <= 1'b0;
            late_pending  <= 1'b0;
          end
        end
      end else begin
        carry      <= pass_index == 4'd7 ? pass_late : counter_sum[8];
        pass_index <= pass_index + 4'd1;
        if (pass_index == 4'd15) begin
          pass_active <= 1'b0;
          if (pass_snapshot) snapshot_acknowledge <= !snapshot_acknowledge;
        end
      end
    end

  always_ff @(posedge clk)
    if (pass_active && pass_snapshot && pass_index[3] == pass_snapshot_late)
      snapshot <= {counter_next, snapshot[63:8]};

  // OUTPUT STAGES
  // Two registers here and the ODDRX1F make the four cycles from launch to
  // the pins, with the sequencer's first cycle counted.
  logic [7:0] stage_byte;
  logic       stage_enable;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stage_byte   <= '0;
      stage_enable <= 1'b0;
      tx_byte      <= '0;
      tx_enable    <= 1'b0;
    end else begin
      stage_byte   <= next_byte;
      stage_enable <= next_enable;
      tx_byte      <= stage_byte;
      tx_enable    <= stage_enable;
    end
endmodule
