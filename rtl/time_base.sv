// Time base: cycle counter, epoch table, timed start, snapshot and reference steering.
module time_base #(
  parameter logic [63:0] CYCLE_PRESET = 64'd0
) (
  input  logic         clk_tx,
  input  logic         por_tx_n,
  input  logic         rst_tx_n,
  input  logic         clk_core,
  input  logic         por_core_n,
  input  logic         rst_core_n,
  input  logic         slices_ready,        // clk_core, the slices' core side out of reset
  input  logic         bus_req,
  input  logic         bus_write,
  input  logic [23:0]  bus_addr,
  input  logic [31:0]  bus_wdata,
  output logic         bus_ack,
  output logic [1:0]   bus_status,
  output logic [31:0]  bus_rdata,
  input  logic         ref_10m,
  input  logic         pps_in,
  input  logic [7:0]   port_running,
  output logic [63:0]  cycle_tx,
  output logic [47:0]  cycle_tx_ahead,      // C + CYCLE_HOPS, for the slices' own copies of C
  output logic [63:0]  cycle_core,
  output logic         epoch_wr,
  output logic [46:0]  epoch_index,
  output logic [95:0]  epoch_base,
  output logic [35:0]  epoch_rate,
  output logic         start_valid,
  output logic [63:0]  start_cycle,
  output logic [7:0]   start_mask,
  output logic         stop_valid,
  output logic [7:0]   stop_mask
);
  import tgen_pkg::*;

  // REGISTER OFFSETS
  localparam int REG_SNAPSHOT          = 'h00;
  localparam int REG_SNAP_CYCLE        = 'h01;
  localparam int REG_SNAP_CYCLE1       = 'h02;
  localparam int REG_SNAP_TIME         = 'h03;
  localparam int REG_SNAP_TIME1        = 'h04;
  localparam int REG_SNAP_FRAC         = 'h05;
  localparam int REG_START_TIME        = 'h08;
  localparam int REG_START_TIME1       = 'h09;
  localparam int REG_START             = 'h0A;
  localparam int REG_START_STATE       = 'h0B;
  localparam int REG_STOP              = 'h0C;
  localparam int REG_RATE              = 'h10;
  localparam int REG_RATE_FRAC         = 'h11;
  localparam int REG_REF_CONTROL       = 'h14;
  localparam int REG_REF_STATUS        = 'h15;

  localparam int          EPOCH_CYCLES  = 1 << EPOCH_BITS;
  localparam int          REF_LOSS      = 250;           // 2 us without a 10 MHz edge
  localparam int unsigned PPS_LOSS      = 125_062_500;   // 0.5 ms after the pulse was due
  localparam logic [63:0] AHEAD_PRESET  = CYCLE_PRESET + 64'(START_LEAD);
  localparam int          LEAD_BITS     = $clog2(START_LEAD);   // K is a power of two
  localparam logic [46:0] EPOCH_PRESET  = CYCLE_PRESET[63:EPOCH_BITS];

  // ======================================================================
  // TRANSMIT CLOCK DOMAIN
  // ======================================================================

  // CYCLE COUNTER
  // The epoch flags are decoded a cycle early and registered, because they steer the
  // wide adders. epoch_soon is high two cycles before the last one of an epoch,
  // epoch_end in the last one, and ahead_end in the last one of C + K.
  localparam logic [EPOCH_BITS-1:0] LAST       = EPOCH_BITS'(EPOCH_CYCLES - 1);

  logic [63:0] cycle;                         // C
  logic        epoch_soon, epoch_near, epoch_end, ahead_end;

  assign cycle_tx = cycle;

  // A second counter runs CYCLE_HOPS ahead of C. Each slice passes it through
  // that many registers, which gives it C itself with only wires between the
  // flops on the way across the device.
  always_ff @(posedge clk_tx or negedge por_tx_n)
    if (!por_tx_n) cycle_tx_ahead <= CYCLE_PRESET[47:0] + 48'(CYCLE_HOPS);
    else           cycle_tx_ahead <= cycle_tx_ahead + 48'd1;

  always_ff @(posedge clk_tx or negedge por_tx_n)
    if (!por_tx_n) begin
      cycle         <= CYCLE_PRESET;
      epoch_soon    <= CYCLE_PRESET[EPOCH_BITS-1:0] == LAST - EPOCH_BITS'(2);
      epoch_near    <= CYCLE_PRESET[EPOCH_BITS-1:0] == LAST - EPOCH_BITS'(1);
      epoch_end     <= CYCLE_PRESET[EPOCH_BITS-1:0] == LAST;
      ahead_end     <= AHEAD_PRESET[EPOCH_BITS-1:0] == LAST;
    end else begin
      cycle         <= cycle + 64'd1;
      epoch_soon    <= cycle[EPOCH_BITS-1:0] == LAST - EPOCH_BITS'(3);
      epoch_near    <= epoch_soon;
      epoch_end     <= cycle[EPOCH_BITS-1:0] == LAST - EPOCH_BITS'(1);
      ahead_end     <= cycle[EPOCH_BITS-1:0] == LAST - EPOCH_BITS'(START_LEAD + 1);
    end

  // EPOCH TABLE
  // At an epoch end the rates move down by one, and the new base of k+1 is the old one
  // plus 2^17 cycles at its rate plus any published step. Both sums are made in place, 16 bits per cycle while
  // base_next rotates through the digit adder, in the twelve cycles after the epoch
  // end. Publication and resends wait for them. The addend of each step is picked a
  // cycle ahead.
  logic [95:0] base_next;
  logic [35:0] rate_current, rate_next;
  logic [35:0] rate_new;
  logic [61:0] step_new, step_taken;
  logic        table_busy, table_carry;
  logic [3:0]  table_step, addend_step;       // 0 to 5 add the rate, 6 to 11 the step
  logic [15:0] table_addend, addend_next;
  logic [16:0] table_sum;
  logic [47:0] rate_span;                     // 2^17 cycles at rate_current, bits 16 and up

  assign rate_span = {11'd0, rate_current, 1'd0};
  assign table_sum = {1'b0, base_next[15:0]} + {1'b0, table_addend} + {16'd0, table_carry};

  always_comb
    case (addend_step)
      4'd1:    addend_next = rate_span[15:0];
      4'd2:    addend_next = rate_span[31:16];
      4'd3:    addend_next = rate_span[47:32];
      4'd6:    addend_next = step_taken[15:0];
      4'd7:    addend_next = step_taken[31:16];
      4'd8:    addend_next = step_taken[47:32];
      4'd9:    addend_next = {2'd0, step_taken[61:48]};
      default: addend_next = 16'd0;
    endcase

  always_ff @(posedge clk_tx or negedge por_tx_n)
    if (!por_tx_n) begin
      base_next     <= 96'({EPOCH_PRESET + 47'd1, 52'd0});
      step_taken    <= '0;
      table_busy    <= 1'b0;
      table_carry   <= 1'b0;
      table_step    <= '0;
      addend_step   <= '0;
      table_addend  <= '0;
      rate_current  <= RATE_NOMINAL;
      rate_next     <= RATE_NOMINAL;
    end else begin
      if (epoch_end) begin
        rate_current  <= rate_next;
        rate_next     <= rate_new;
        step_taken    <= step_new;
        table_busy    <= 1'b1;
        table_carry   <= 1'b0;
        table_step    <= '0;
        addend_step   <= 4'd1;
        table_addend  <= '0;
      end else if (table_busy) begin
        base_next    <= {table_sum[15:0], base_next[95:16]};
        table_carry  <= table_sum[16] && table_step != 4'd5;
        table_step   <= table_step + 4'd1;
        addend_step  <= addend_step + 4'd1;
        table_addend <= addend_next;
        if (table_step == 4'd11) table_busy <= 1'b0;
      end
    end

  // TIME
  // The now halves hold time(C) and the ahead halves time(C + K), in 2^-32 ns. Each
  // time is a low half, a high half and the carry that the high half has not taken yet.
  // Across an epoch end both go on by the rate and the published step, which is
  // exactly the next base. The step and the integer ns of the rate are summed once
  // per epoch, and C + K ends its epoch in the cycle that loads its next rate.
  logic [15:0] now_low;                       // integer ns, the fraction is the steering's
  logic [47:0] now_high, ahead_low, ahead_high;
  logic        now_carry, ahead_carry;
  logic [31:0] time_fraction;                 // fraction of time(C)
  logic        fraction_carry;                // its carry into the next cycle
  logic [35:0] ahead_rate;                    // rate of the epoch that holds C + K
  logic [29:0] step_rate_ns;                  // step and integer ns of rate_current
  logic [15:0] now_addend;
  logic [47:0] ahead_addend;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] now_sum;                       // bit 0 only brings the carry in
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDSIGNAL */
  logic [48:0] now_high_sum, ahead_high_sum;  // bit 0 only brings the carry in
  /* verilator lint_on UNUSEDSIGNAL */

  assign now_addend   = epoch_end ? step_rate_ns[15:0] : {12'd0, rate_current[35:32]};
  assign now_sum      = {1'b0, now_low, 1'b1} + {1'b0, now_addend, fraction_carry};
  assign ahead_addend = ahead_end ? {step_rate_ns[15:0], ahead_rate[31:0]} : {12'd0, ahead_rate};
  assign now_high_sum   = {now_high, 1'b1} + {34'd0, epoch_end ? step_rate_ns[29:16] : 14'd0, now_carry};
  assign ahead_high_sum = {ahead_high, 1'b1} + {34'd0, ahead_end ? step_rate_ns[29:16] : 14'd0, ahead_carry};

  always_ff @(posedge clk_tx or negedge por_tx_n)
    if (!por_tx_n) begin
      {now_high, now_low}     <= {CYCLE_PRESET[60:0], 3'd0};
      {ahead_high, ahead_low} <= {AHEAD_PRESET[60:0], 35'd0};
      now_carry               <= 1'b0;
      ahead_carry             <= 1'b0;
      ahead_rate              <= RATE_NOMINAL;
      step_rate_ns            <= 30'(RATE_NOMINAL[35:32]);
    end else begin
      step_rate_ns <= step_taken[61:32] + 30'(rate_current[35:32]);
      if (ahead_end) ahead_rate <= rate_next;

      {now_carry, now_low} <= now_sum[17:1];
      now_high             <= now_high_sum[48:1];

      {ahead_carry, ahead_low} <= {1'b0, ahead_low} + {1'b0, ahead_addend};
      ahead_high               <= ahead_high_sum[48:1];
    end

  // TABLE PUBLICATION
  // The entry of epoch k+1 goes out at the start of epoch k. The last three entries
  // sent, k+1, k and k-1, are kept in a chain for the resend after a core reset. A
  // publication shifts its entry into the chain, and each send of a resend shifts in
  // the oldest entry, so a resend sends k-1, k and k+1 in that order and leaves the
  // chain as it found it. A resend asked for again in the middle sends three more
  // and then turns the chain back into order. An entry is picked in one cycle and
  // handed over in the next. No pick is made in an epoch's last cycle, so the table
  // cannot move between the two.
  localparam int ENTRY_BITS = 47 + 96 + 36;

  localparam logic [ENTRY_BITS-1:0] SENT_PRESET  = {EPOCH_PRESET + 47'd1, 96'({EPOCH_PRESET + 47'd1, 52'd0}), RATE_NOMINAL};
  localparam logic [ENTRY_BITS-1:0] KEPT_PRESET  = {EPOCH_PRESET, 96'({EPOCH_PRESET, 52'd0}), RATE_NOMINAL};
  localparam logic [ENTRY_BITS-1:0] OLDER_PRESET = {EPOCH_PRESET - 47'd1, 96'({EPOCH_PRESET - 47'd1, 52'd0}), RATE_NOMINAL};

  logic        epoch_busy, epoch_pick, epoch_send, publish_pending;
  logic [1:0]  resend_left;                 // sends still owed to the last resend request
  logic [1:0]  chain_turn;                  // resend sends since the chain was in order, modulo 3
  logic        resend_active;
  logic        resend_toggle, resend_sync, resend_seen;
  logic        entry_resent;
  logic [46:0] entry_index;
  logic [ENTRY_BITS-1:0] entry_word, sent_word, kept_word, older_word;

  sync_bit u_resend_sync (
    .clk  (clk_tx),
    .rst_n(por_tx_n),
    .d    (resend_toggle),
    .q    (resend_sync)
  );

  assign resend_active = resend_left != 2'd0 || chain_turn != 2'd0;
  assign epoch_pick    = !epoch_busy && !epoch_send && !table_busy && !epoch_end
                         && (resend_active || publish_pending);
  assign entry_word = entry_resent ? older_word : {entry_index, base_next, rate_next};

  always_ff @(posedge clk_tx or negedge por_tx_n)
    if (!por_tx_n) begin
      publish_pending <= 1'b0;
      resend_left     <= 2'd0;
      chain_turn      <= 2'd0;
      resend_seen     <= 1'b0;
      epoch_send      <= 1'b0;
      entry_resent    <= 1'b0;
      entry_index     <= '0;
      sent_word       <= SENT_PRESET;
      kept_word       <= KEPT_PRESET;
      older_word      <= OLDER_PRESET;
    end else begin
      epoch_send <= epoch_pick;

      // The index of k+1 is taken at the pick, away from the wide select
      if (epoch_pick) begin
        entry_resent <= resend_active;
        entry_index  <= cycle[63:EPOCH_BITS] + 47'd1;
      end

      if (epoch_send) begin
        sent_word  <= entry_word;
        kept_word  <= sent_word;
        older_word <= kept_word;
      end

      if (epoch_pick && resend_active) begin
        if (resend_left != 2'd0) resend_left <= resend_left - 2'd1;
        chain_turn <= (chain_turn == 2'd2) ? 2'd0 : chain_turn + 2'd1;
      end else if (epoch_pick) begin
        publish_pending <= 1'b0;
      end

      if (table_busy && table_step == 4'd11) publish_pending <= 1'b1;

      if (resend_sync != resend_seen) begin
        resend_seen <= resend_sync;
        resend_left <= 2'd3;
      end
    end

  timebase_handshake #(.WIDTH(47 + 96 + 36)) u_epoch (
    .source_clk  (clk_tx),
    .source_por_n(por_tx_n),
    .source_send (epoch_send),
    .source_data (entry_word),
    .source_busy (epoch_busy),
    .target_clk  (clk_core),
    .target_por_n(por_core_n),
    .target_rst_n(rst_core_n),
    .target_valid(epoch_wr),
    .target_data ({epoch_index, epoch_base, epoch_rate})
  );

  // REGISTER REQUESTS
  logic        request_valid, response_send;
  logic [42:0] request_word;
  logic        request_pending;
  logic        request_tag, request_write;
  logic        request_in_window;
  logic [31:0] request_data;

  // One bit per offset, decoded when a request arrives
  localparam int              OFFSETS   = 22;
  localparam logic [OFFSETS-1:0] WRITABLE  = 22'h10_1701;   // 0x00, 0x08 to 0x0A, 0x0C, 0x14
  localparam logic [OFFSETS-1:0] READ_ONLY = 22'h23_083E;   // 0x01 to 0x05, 0x0B, 0x10, 0x11, 0x15
  logic [OFFSETS-1:0] hit;

  // Start and snapshot state
  logic [63:0] start_time;
  logic        armed, start_busy, start_send, start_delivery;
  logic [7:0]  armed_mask;
  logic [63:0] snap_cycle;
  logic [95:0] snap_time;
  logic        snap_pending;
  logic [1:0]  ref_control;
  logic        ref_lost, pps_lost;
  logic        locked, holdover, step_pending;
  logic        armed_seen, start_busy_seen;          // one cycle late, for the answers

  // A request waits three cycles while its offset is decoded, its read word is taken
  // and its answer is formed, and is carried out in the cycle after it is taken. The
  // answer and the write action come from the same registered inputs, so a write is
  // carried out exactly when it is answered OK. A stop waits for a start in delivery,
  // so that the stop reaches the slices after it.
  typedef enum logic [2:0] {
    DO_NONE, DO_SNAPSHOT, DO_START_LOW, DO_START_HIGH, DO_START, DO_STOP, DO_REF_CONTROL
  } write_action_t;

  logic          request_ready, request_go, response_busy;
  logic [1:0]    request_age;
  logic [31:0]   read_word, read_snapshot, read_control;
  logic          held_seen;
  write_action_t offset_action;
  (* fsm_encoding = "none" *) write_action_t write_action;
  logic [1:0]    offset_status, answer_status;
  logic          start_write, start_refused, stop_empties;
  logic [31:0]   answer_data;

  assign request_ready = request_pending && request_age == 2'd3 && !response_busy
                         && !(request_write && hit[REG_STOP] && start_delivery);
  assign response_send = request_go;
  assign start_refused = start_write && (armed_seen || start_busy_seen);

  always_ff @(posedge clk_tx or negedge por_tx_n)
    if (!por_tx_n) begin
      request_age     <= '0;
      armed_seen      <= 1'b0;
      start_busy_seen <= 1'b0;
      held_seen       <= 1'b0;
      read_snapshot   <= '0;
      read_control    <= '0;
      read_word       <= '0;
      offset_action   <= DO_NONE;
      offset_status   <= BUS_OK;
      start_write     <= 1'b0;
      write_action    <= DO_NONE;
      answer_status   <= BUS_OK;
      answer_data     <= '0;
      stop_empties    <= 1'b0;
    end else begin
      if (!request_pending || request_ready) request_age <= '0;
      else if (request_age != 2'd3)          request_age <= request_age + 2'd1;

      armed_seen      <= armed;
      start_busy_seen <= start_delivery;
      held_seen       <= armed && step_pending;

      // Read words
      read_snapshot <= ({32{hit[REG_SNAP_CYCLE]}}  & snap_cycle[31:0])
                     | ({32{hit[REG_SNAP_CYCLE1]}} & snap_cycle[63:32])
                     | ({32{hit[REG_SNAP_TIME]}}   & snap_time[63:32])
                     | ({32{hit[REG_SNAP_TIME1]}}  & snap_time[95:64])
                     | ({32{hit[REG_SNAP_FRAC]}}   & snap_time[31:0]);
      read_control  <= ({32{hit[REG_START_TIME]}}  & start_time[31:0])
                     | ({32{hit[REG_START_TIME1]}} & start_time[63:32])
                     | ({32{hit[REG_START_STATE]}} & {29'd0, held_seen, start_busy_seen, armed_seen})
                     | ({32{hit[REG_RATE]}}        & {28'd0, rate_current[35:32]})
                     | ({32{hit[REG_RATE_FRAC]}}   & rate_current[31:0])
                     | ({32{hit[REG_REF_CONTROL]}} & {30'd0, ref_control})
                     | ({32{hit[REG_REF_STATUS]}}  & {28'd0, holdover, pps_lost, ref_lost, locked});
      read_word     <= (request_write || !request_in_window) ? 32'd0 : read_snapshot | read_control;

      // Offset decode
      start_write <= request_write && hit[REG_START];
      if (!request_in_window)                                offset_status <= BUS_UNMAPPED;
      else if (request_write && |(hit & WRITABLE))           offset_status <= BUS_OK;
      else if (request_write && |(hit & READ_ONLY))          offset_status <= BUS_REFUSED;
      else if (!request_write && |(hit & (WRITABLE | READ_ONLY))) offset_status <= BUS_OK;
      else                                                   offset_status <= BUS_UNMAPPED;

      offset_action <= DO_NONE;
      if (request_write) begin
        if (hit[REG_SNAPSHOT])    offset_action <= DO_SNAPSHOT;
        if (hit[REG_START_TIME])  offset_action <= DO_START_LOW;
        if (hit[REG_START_TIME1]) offset_action <= DO_START_HIGH;
        if (hit[REG_START])       offset_action <= DO_START;
        if (hit[REG_STOP])        offset_action <= DO_STOP;
        if (hit[REG_REF_CONTROL]) offset_action <= DO_REF_CONTROL;
      end

      // Answer and action
      answer_status <= start_refused ? BUS_REFUSED : offset_status;
      if (start_refused || offset_status != BUS_OK) write_action <= DO_NONE;
      else                                          write_action <= offset_action;
      answer_data   <= read_word;
      stop_empties  <= (armed_mask & ~request_data[7:0]) == 8'd0;
    end

  // Transmit side register file
  always_ff @(posedge clk_tx or negedge por_tx_n)
    if (!por_tx_n) begin
      request_pending   <= 1'b0;
      request_go        <= 1'b0;
      request_tag       <= 1'b0;
      request_write     <= 1'b0;
      request_in_window <= 1'b0;
      request_data      <= '0;
      hit               <= '0;
      start_time        <= '0;
      armed             <= 1'b0;
      armed_mask        <= '0;
      snap_cycle        <= '0;
      snap_time         <= '0;
      snap_pending      <= 1'b0;
      ref_control       <= '0;
    end else begin
      if (request_valid) begin
        request_pending <= 1'b1;
        {request_tag, request_in_window, request_write} <= request_word[42:40];
        request_data <= request_word[31:0];
        hit <= (request_word[39:32] < 8'(OFFSETS)) ? OFFSETS'(1) << request_word[39:32] : '0;
      end

      if (start_send) armed <= 1'b0;

      request_go <= 1'b0;
      if (request_ready) begin
        request_pending <= 1'b0;
        request_go      <= 1'b1;
      end

      if (request_go)
        case (write_action)
          DO_SNAPSHOT: snap_pending <= 1'b1;
          DO_START_LOW:  start_time[31:0]  <= request_data;
          DO_START_HIGH: start_time[63:32] <= request_data;
          DO_START: begin
            armed      <= 1'b1;
            armed_mask <= request_data[7:0];
          end
          DO_STOP: begin
            armed_mask <= armed_mask & ~request_data[7:0];
            if (stop_empties) armed <= 1'b0;
          end
          DO_REF_CONTROL: ref_control <= request_data[1:0];
          default: ;
        endcase

      // The copy waits a cycle while the high half of the time has a carry to take,
      // which is never two cycles in a row
      if (snap_pending && !now_carry) begin
        snap_cycle   <= cycle;
        snap_time    <= {now_high, now_low, time_fraction};
        snap_pending <= 1'b0;
      end

      // A transmit reset stops every port, so an armed start is dropped with it
      if (!rst_tx_n) armed <= 1'b0;
    end

  // START TRIGGER
  // The time of C + K is its high half, the carry that half has not taken and the
  // low half, and only whole nanoseconds are compared. The first stage subtracts the
  // high half from the high 48 bits of S, so the second can tell with the carry
  // whether the high part is past S or equal to it, and the third decides. The
  // compared C + K and the hold flag move along with it, so start_word carries C + K
  // of the cycle that was compared. A cycle before the start of a published step's
  // epoch never triggers.
  logic [48:0] high_difference;               // S[63:16] less the high half, borrow on top
  logic [15:0] ahead_low_ns;
  logic        ahead_carry_seen;
  logic [63:0] ahead_cycle_seen, compare_cycle;
  logic        ahead_held, compare_held;
  logic        high_past, high_level, low_reached;
  logic        difference_upper_zero;
  logic [71:0] start_word;

  assign difference_upper_zero = high_difference[47:1] == '0;

  always_ff @(posedge clk_tx or negedge por_tx_n)
    if (!por_tx_n) begin
      high_difference  <= '0;
      ahead_low_ns     <= '0;
      ahead_carry_seen <= 1'b0;
      ahead_cycle_seen <= '0;
      ahead_held       <= 1'b1;
      high_past        <= 1'b0;
      high_level       <= 1'b0;
      low_reached      <= 1'b0;
      compare_cycle    <= '0;
      compare_held     <= 1'b1;
      start_send       <= 1'b0;
      start_word       <= '0;
    end else begin
      high_difference  <= {1'b0, start_time[63:16]} - {1'b0, ahead_high};
      ahead_low_ns     <= ahead_low[47:32];
      ahead_carry_seen <= ahead_carry;
      ahead_cycle_seen <= {cycle[63:LEAD_BITS] + (64 - LEAD_BITS)'(1), cycle[LEAD_BITS-1:0]};
      ahead_held       <= step_pending;

      // With the carry taken the high half is past S when it was at least level, and
      // level when it was one below
      if (ahead_carry_seen) begin
        high_past  <= high_difference[48] || difference_upper_zero && !high_difference[0];
        high_level <= !high_difference[48] && difference_upper_zero && high_difference[0];
      end else begin
        high_past  <= high_difference[48];
        high_level <= !high_difference[48] && difference_upper_zero && !high_difference[0];
      end
      low_reached   <= ahead_low_ns >= start_time[15:0];
      compare_cycle <= ahead_cycle_seen;
      compare_held  <= ahead_held;

      start_send <= armed && (high_past || high_level && low_reached) && !compare_held
                    && !start_busy && !start_send && rst_tx_n;
      start_word <= {compare_cycle, armed_mask};
    end

  assign start_delivery = start_send || start_busy;

  timebase_handshake #(.WIDTH(72)) u_start (
    .source_clk  (clk_tx),
    .source_por_n(por_tx_n),
    .source_send (start_send),
    .source_data (start_word),
    .source_busy (start_busy),
    .target_clk  (clk_core),
    .target_por_n(por_core_n),
    .target_rst_n(rst_core_n),
    .target_valid(start_valid),
    .target_data ({start_cycle, start_mask})
  );

  // REFERENCE MONITORS
  // Each edge sets the low bits of C at which its input counts as lost. A loss flag
  // is set then and holds until the next edge, so it reaches the loop without a
  // compare in front of it. The wide PPS compare is made in two registered halves, so
  // its due count is one less, and the cycle after an edge ignores it, because it
  // was made against the count before the edge.
  logic        ref_sync, ref_last, pps_sync, pps_last;
  logic [7:0]  ref_due;
  logic [26:0] pps_due;
  logic        pps_due_upper, pps_due_lower, pps_edge_last;

  sync_bit u_ref_sync (.clk(clk_tx), .rst_n(por_tx_n), .d(ref_10m), .q(ref_sync));
  sync_bit u_pps_sync (.clk(clk_tx), .rst_n(por_tx_n), .d(pps_in),  .q(pps_sync));

  always_ff @(posedge clk_tx or negedge por_tx_n)
    if (!por_tx_n) begin
      ref_last      <= 1'b0;
      pps_last      <= 1'b0;
      ref_due       <= 8'(CYCLE_PRESET + 64'(REF_LOSS - 1));
      pps_due       <= 27'(CYCLE_PRESET + 64'(PPS_LOSS - 2));
      pps_due_upper <= 1'b0;
      pps_due_lower <= 1'b0;
      pps_edge_last <= 1'b0;
      ref_lost      <= 1'b0;
      pps_lost      <= 1'b0;
    end else begin
      ref_last <= ref_sync;
      pps_last <= pps_sync;

      if (ref_sync && !ref_last) begin
        ref_due  <= cycle[7:0] + 8'(REF_LOSS);
        ref_lost <= 1'b0;
      end else if (cycle[7:0] == ref_due) begin
        ref_lost <= 1'b1;
      end

      pps_due_upper <= cycle[26:13] == pps_due[26:13];
      pps_due_lower <= cycle[12:0] == pps_due[12:0];
      pps_edge_last <= pps_sync && !pps_last;
      if (pps_sync && !pps_last) begin
        pps_due  <= cycle[26:0] + 27'(PPS_LOSS - 1);
        pps_lost <= 1'b0;
      end else if (pps_due_upper && pps_due_lower && !pps_edge_last) begin
        pps_lost <= 1'b1;
      end
    end

  // STEERING
  // Steps are kept out of running traffic. The port flags come from clk_core and are
  // synchronized as one level, and a guard of 256 cycles after each start delivery
  // covers the time until the started ports show as running.
  logic        running_any_core, running_any_tx, step_allowed;
  logic [35:0] rate_following;
  logic [8:0]  start_guard;

  sync_bit u_running_sync (.clk(clk_tx), .rst_n(por_tx_n), .d(running_any_core), .q(running_any_tx));

  always_ff @(posedge clk_tx or negedge por_tx_n)
    if (!por_tx_n) begin
      start_guard    <= '0;
      step_allowed   <= 1'b0;
      rate_following <= RATE_NOMINAL;
    end else begin
      // The rate of the next cycle is rate_next from the last cycle of an epoch on,
      // and it stays so as rate_next moves into rate_current.
      if (epoch_near) rate_following <= rate_next;

      if (start_delivery)           start_guard <= 9'd256;
      else if (start_guard != 9'd0) start_guard <= start_guard - 9'd1;
      step_allowed <= !running_any_tx && !armed && !start_delivery && start_guard == 9'd0;
    end

  timebase_steer #(.CYCLE_PRESET(CYCLE_PRESET)) u_steer (
    .clk           (clk_tx),
    .por_n         (por_tx_n),
    .ref_edge      (ref_sync && !ref_last),
    .pps_edge      (pps_sync && !pps_last),
    .ref_lost      (ref_lost),
    .pps_lost      (pps_lost),
    .ref_control   (ref_control),
    .rate_following(rate_following),
    .epoch_end     (epoch_end),
    .step_allowed  (step_allowed),
    .rate_new      (rate_new),
    .step_new      (step_new),
    .step_pending  (step_pending),
    .time_fraction (time_fraction),
    .fraction_carry(fraction_carry),
    .locked        (locked),
    .holdover      (holdover)
  );


  // GRAY CODE OF C
  logic [63:0] cycle_gray;

  always_ff @(posedge clk_tx or negedge por_tx_n)
    if (!por_tx_n) cycle_gray <= CYCLE_PRESET ^ (CYCLE_PRESET >> 1);
    else           cycle_gray <= cycle ^ (cycle >> 1);

  // ======================================================================
  // CORE CLOCK DOMAIN
  // ======================================================================

  // CYCLE COUNTER COPY
  // Every bit of the Gray bus has its own two flops. The decode, a suffix XOR
  // of five levels, is registered before it fans out to the eight slices.
  (* async_reg = "true" *) logic [63:0] gray_meta, gray_core;
  logic [63:0] cycle_decoded;

  always_ff @(posedge clk_core or negedge por_core_n)
    if (!por_core_n) begin
      gray_meta <= CYCLE_PRESET ^ (CYCLE_PRESET >> 1);
      gray_core <= CYCLE_PRESET ^ (CYCLE_PRESET >> 1);
    end else begin
      gray_meta <= cycle_gray;
      gray_core <= gray_meta;
    end

  // Parities of four-bit blocks and their suffixes are shared between the bits
  logic [15:0] block_parity;
  logic [16:0] block_suffix;
  logic [3:0]  quad_parity;
  logic [4:0]  quad_suffix;

  always_comb begin
    for (int j = 0; j < 16; j++) block_parity[j] = ^gray_core[4 * j +: 4];
    for (int q = 0; q < 4; q++)  quad_parity[q]  = ^block_parity[4 * q +: 4];

    quad_suffix[4] = 1'b0;
    for (int q = 0; q < 4; q++) begin
      quad_suffix[q] = 1'b0;
      for (int p = 0; p < 4; p++)
        if (p >= q) quad_suffix[q] = quad_suffix[q] ^ quad_parity[p];
    end

    block_suffix[16] = 1'b0;
    for (int j = 0; j < 16; j++) begin
      block_suffix[j] = quad_suffix[j / 4 + 1];
      for (int r = 0; r < 4; r++)
        if (r >= j % 4) block_suffix[j] = block_suffix[j] ^ block_parity[4 * (j / 4) + r];
    end

    for (int i = 0; i < 64; i++) begin
      cycle_decoded[i] = block_suffix[i / 4 + 1];
      for (int r = 0; r < 4; r++)
        if (r >= i % 4) cycle_decoded[i] = cycle_decoded[i] ^ gray_core[4 * (i / 4) + r];
    end
  end

  always_ff @(posedge clk_core or negedge por_core_n)
    if (!por_core_n) cycle_core <= CYCLE_PRESET;
    else             cycle_core <= cycle_decoded;

  // PORTS RUNNING
  always_ff @(posedge clk_core or negedge por_core_n)
    if (!por_core_n) running_any_core <= 1'b0;
    else             running_any_core <= |port_running;

  // TABLE RESEND
  // The slices clear their tables while rst_core or rst_tx holds them, so the
  // table is sent again whenever they become ready, after either reset.
  logic slices_in_reset;

  always_ff @(posedge clk_core or negedge por_core_n)
    if (!por_core_n) begin
      slices_in_reset <= 1'b1;
      resend_toggle   <= 1'b0;
    end else begin
      slices_in_reset <= !slices_ready;
      if (slices_in_reset && slices_ready) resend_toggle <= !resend_toggle;
    end

  // BUS REQUESTS
  // Every register lives in the transmit domain. A request crosses with a tag that
  // the response echoes, so a response left over from before a core reset is ignored.
  logic        core_pending, core_waiting, core_tag;
  logic        core_write;
  logic [8:0]  core_offset;                 // window hit and offset
  logic [31:0] core_data;
  logic        request_busy, response_valid;
  logic [34:0] response_word;

  timebase_handshake #(.WIDTH(43)) u_request (
    .source_clk  (clk_core),
    .source_por_n(por_core_n),
    .source_send (core_pending),
    .source_data ({core_tag, core_offset[8], core_write, core_offset[7:0], core_data}),
    .source_busy (request_busy),
    .target_clk  (clk_tx),
    .target_por_n(por_tx_n),
    .target_rst_n(1'b1),
    .target_valid(request_valid),
    .target_data (request_word)
  );

  timebase_handshake #(.WIDTH(35)) u_response (
    .source_clk  (clk_tx),
    .source_por_n(por_tx_n),
    .source_send (response_send),
    .source_data ({request_tag, answer_status, answer_data}),
    .source_busy (response_busy),
    .target_clk  (clk_core),
    .target_por_n(por_core_n),
    .target_rst_n(rst_core_n),
    .target_valid(response_valid),
    .target_data (response_word)
  );

  // The tag is a toggle sender, so it is reset by por only
  always_ff @(posedge clk_core or negedge por_core_n)
    if (!por_core_n) core_tag <= 1'b0;
    else if (bus_req) core_tag <= !core_tag;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      core_pending <= 1'b0;
      core_waiting <= 1'b0;
      core_write   <= 1'b0;
      core_offset  <= '0;
      core_data    <= '0;
      bus_ack      <= 1'b0;
      bus_status   <= BUS_OK;
      bus_rdata    <= '0;
      stop_valid   <= 1'b0;
      stop_mask    <= '0;
    end else begin
      bus_ack    <= 1'b0;
      stop_valid <= 1'b0;

      if (bus_req) begin
        core_pending <= 1'b1;
        core_write   <= bus_write;
        core_offset  <= {bus_addr[23:8] == 16'h0001, bus_addr[7:0]};
        core_data    <= bus_wdata;
      end else if (core_pending && !request_busy) begin
        core_pending <= 1'b0;
        core_waiting <= 1'b1;
      end

      if (core_waiting && response_valid && response_word[34] == core_tag) begin
        core_waiting <= 1'b0;
        bus_ack      <= 1'b1;
        bus_status   <= response_word[33:32];
        bus_rdata    <= response_word[31:0];
        if (core_write && core_offset == {1'b1, 8'(REG_STOP)} && response_word[33:32] == BUS_OK) begin
          stop_valid <= 1'b1;
          stop_mask  <= core_data[7:0];
        end
      end
    end

endmodule
