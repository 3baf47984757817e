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
  input  logic         slices_ready,        // clk_core, the slices' epoch tables out of rst_core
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

  localparam int          REF_LOSS      = 250;           // 2 us without a 10 MHz edge
  localparam int unsigned PPS_LOSS      = 125_062_500;   // 0.5 ms after the pulse was due
  localparam logic [16:0] LAST          = 17'h1_FFFF;    // last cycle of an epoch
  localparam logic [63:0] AHEAD_PRESET  = CYCLE_PRESET + 64'(START_LEAD);
  localparam logic [63:0] HOP_PRESET    = CYCLE_PRESET + 64'(CYCLE_HOPS);
  localparam logic [46:0] EPOCH_PRESET  = CYCLE_PRESET[63:EPOCH_BITS];
  localparam logic [63:0] NOW_NS_PRESET = CYCLE_PRESET << 3;
  localparam logic [63:0] LEAD_NS_PRESET = AHEAD_PRESET << 3;

  // LOCAL RESETS
  // por reaches the time base on one net from the clock and reset unit. Its release
  // is retimed here through two flops of each clock, so the nets that fan out to
  // the registers stay inside the time base. Assertion stays asynchronous.
  logic [1:0] tx_release, core_release;
  logic       tx_por_n, core_por_n;

  // keep stops synthesis from merging these with other release stages of por.
  (* keep *)
  always_ff @(posedge clk_tx or negedge por_tx_n)
    if (!por_tx_n) tx_release <= '0;
    else           tx_release <= {tx_release[0], 1'b1};

  (* keep *)
  always_ff @(posedge clk_core or negedge por_core_n)
    if (!por_core_n) core_release <= '0;
    else             core_release <= {core_release[0], 1'b1};

  assign tx_por_n   = tx_release[1];
  assign core_por_n = core_release[1];

  // ======================================================================
  // TRANSMIT CLOCK DOMAIN
  // ======================================================================

  // CYCLE COUNTER
  // Only the low 17 bits count. The counter runs CYCLE_HOPS ahead of C, and C's low
  // bits are its delayed copy. The epoch numbers are loaded at their epoch ends from
  // epoch_plus, which holds the epoch after the current one and is stepped
  // digit-serially by the table pass early in each epoch. The epoch flags are
  // registered decodes that are high while C holds the named value.
  logic [16:0] hop_low;                        // low bits of C + CYCLE_HOPS
  logic [16:0] hop_delay [CYCLE_HOPS];         // the last is C's low bits
  logic [16:0] cycle_low;
  logic [46:0] cycle_high, lead_high;
  logic [30:0] hop_high;
  logic [47:0] epoch_plus;                     // epoch of C plus one, a digit ring
  logic [CYCLE_HOPS:0] end_chain;              // C at LAST - CYCLE_HOPS + i
  logic        epoch_near, epoch_end;
  logic        lead_near, lead_end;            // C + K at LAST - 1 and LAST

  assign cycle_low  = hop_delay[CYCLE_HOPS-1];
  assign epoch_near = end_chain[CYCLE_HOPS-1];
  assign epoch_end  = end_chain[CYCLE_HOPS];
  assign cycle_tx   = {cycle_high, cycle_low};
  assign cycle_tx_ahead = {hop_high, hop_low};

  always_ff @(posedge clk_tx or negedge tx_por_n)
    if (!tx_por_n) begin
      hop_low     <= HOP_PRESET[16:0];
      for (int i = 0; i < CYCLE_HOPS; i++) hop_delay[i] <= 17'(HOP_PRESET - 64'(i + 1));
      cycle_high  <= EPOCH_PRESET;
      hop_high    <= HOP_PRESET[47:EPOCH_BITS];
      lead_high   <= AHEAD_PRESET[63:EPOCH_BITS];
      for (int i = 0; i <= CYCLE_HOPS; i++) end_chain[i] <= 17'(HOP_PRESET - 64'(i)) == LAST;
      lead_near   <= 17'(AHEAD_PRESET) == LAST - 17'd1;
      lead_end    <= 17'(AHEAD_PRESET) == LAST;
    end else begin
      hop_low      <= hop_low + 17'd1;
      hop_delay[0] <= hop_low;
      for (int i = 1; i < CYCLE_HOPS; i++) hop_delay[i] <= hop_delay[i-1];

      end_chain   <= {end_chain[CYCLE_HOPS-1:0], hop_low == LAST - 17'd1};
      lead_near   <= hop_low == LAST - 17'(START_LEAD) - 17'd2 + 17'(CYCLE_HOPS);
      lead_end    <= lead_near;

      if (end_chain[0]) hop_high   <= epoch_plus[30:0];
      if (lead_end)     lead_high  <= epoch_plus[46:0];
      if (epoch_end)    cycle_high <= epoch_plus[46:0];
    end

  // RATES AND STEP
  // At an epoch end the rates move down by one. The step taken there is added to the
  // base of the epoch after next, and to the time when that epoch begins.
  logic [35:0] rate_current, rate_next, rate_following;
  logic [35:0] rate_new;
  logic [29:0] step_ns;                        // the steering's last step, whole ns
  logic        step_new;                       // and whether the epoch end publishes it
  logic [29:0] step_taken;                     // zero unless a step was published
  logic [31:0] step_rate_ns;                   // step_taken plus the integer ns of rate_current

  always_ff @(posedge clk_tx or negedge tx_por_n)
    if (!tx_por_n) begin
      rate_current   <= RATE_NOMINAL;
      rate_next      <= RATE_NOMINAL;
      rate_following <= RATE_NOMINAL;
    end else begin
      if (epoch_end) begin
        rate_current <= rate_next;
        rate_next    <= rate_new;
      end
      // The rate of the next cycle is rate_next from the last cycle of an epoch on,
      // and it stays so as rate_next moves into rate_current
      if (epoch_near) rate_following <= rate_next;
    end

  // A synchronous clear keeps the gate out of the data path
  always_ff @(posedge clk_tx)
    if (epoch_end) begin
      if (!step_new) step_taken <= '0;
      else           step_taken <= step_ns;
    end

  // TIME OF C
  // time(C) is the integer ns in now_low and now_high and the steering's fraction.
  // The high word only ever takes one, so it is loaded from now_plus, which is
  // stepped digit-serially afterwards, long before the low word can wrap again.
  logic [31:0] now_low, now_high, now_plus;
  logic [31:0] time_fraction;
  logic        fraction_carry;
  logic [27:0] now_step;                       // step_rate_ns[31:4] in the epoch's last cycle
  logic [3:0]  now_nibble;                     // the rest of this cycle's addend
  logic [32:0] now_sum;
  logic        now_wrap;

  assign now_sum = {1'b0, now_low} + {1'b0, now_step, now_nibble} + {32'd0, fraction_carry};

  // The addend is registered a cycle ahead. Its upper bits come from a register that
  // its synchronous reset holds at zero outside the epoch's last cycle, which leaves
  // no logic in front of the adder.
  always_ff @(posedge clk_tx)
    if (!epoch_near) now_step <= '0;
    else             now_step <= step_rate_ns[31:4];

  always_ff @(posedge clk_tx or negedge tx_por_n)
    if (!tx_por_n) now_nibble <= RATE_NOMINAL[35:32];
    else           now_nibble <= epoch_near ? step_rate_ns[3:0] : rate_following[35:32];

  always_ff @(posedge clk_tx or negedge tx_por_n)
    if (!tx_por_n) begin
      now_low  <= NOW_NS_PRESET[31:0];
      now_high <= NOW_NS_PRESET[63:32];
      now_wrap <= 1'b0;
    end else begin
      now_low  <= now_sum[31:0];
      now_wrap <= now_sum[32];
      if (now_sum[32]) now_high <= now_plus;
    end

  timebase_increment #(.WIDTH(32), .PRESET(NOW_NS_PRESET[63:32] + 32'd1)) u_now_plus (
    .clk  (clk_tx),
    .por_n(tx_por_n),
    .start(now_wrap),
    .value(now_plus)
  );

  // TIME OF C + K
  // The same for C + K, whose fraction runs a cycle ahead so that its carry comes
  // from a flop. Across its epoch end it goes on by the rate and the published step.
  logic [31:0] lead_fraction;                  // fraction of time(C + K + 1)
  logic        lead_carry;
  logic [35:0] lead_following;                 // rate of the cycle after C + K
  logic [31:0] lead_low, lead_ns_high, lead_plus;
  logic [27:0] lead_step;
  logic [3:0]  lead_nibble;
  logic [32:0] lead_sum;
  logic        lead_wrap;

  assign lead_sum = {1'b0, lead_low} + {1'b0, lead_step, lead_nibble} + {32'd0, lead_carry};

  always_ff @(posedge clk_tx)
    if (!lead_near) lead_step <= '0;
    else            lead_step <= step_rate_ns[31:4];

  always_ff @(posedge clk_tx or negedge tx_por_n)
    if (!tx_por_n) begin
      lead_fraction  <= '0;
      lead_carry     <= 1'b0;
      lead_following <= RATE_NOMINAL;
      lead_nibble    <= RATE_NOMINAL[35:32];
      lead_low       <= LEAD_NS_PRESET[31:0];
      lead_ns_high   <= LEAD_NS_PRESET[63:32];
      lead_wrap      <= 1'b0;
    end else begin
      if (lead_near) lead_following <= rate_next;
      lead_nibble <= lead_near ? step_rate_ns[3:0] : lead_following[35:32];
      {lead_carry, lead_fraction} <= {1'b0, lead_fraction} + {1'b0, lead_following[31:0]};
      lead_low  <= lead_sum[31:0];
      lead_wrap <= lead_sum[32];
      if (lead_sum[32]) lead_ns_high <= lead_plus;
    end

  timebase_increment #(.WIDTH(32), .PRESET(LEAD_NS_PRESET[63:32] + 32'd1)) u_lead_plus (
    .clk  (clk_tx),
    .por_n(tx_por_n),
    .start(lead_wrap),
    .value(lead_plus)
  );

  // EPOCH TABLE
  // The entries of k-1, k and k+1 are kept in three rings of 45 digits of four bits,
  // the rate first, then the base and the index. All rings turn by a digit per cycle
  // during a pass, which visits every digit once and leaves them in place. After an
  // epoch end a table pass writes the entry of the new next epoch over the oldest
  // one, and a send pass shifts one entry into entry_word, which the handshake then
  // carries across as it is. The new base is the old plus 2^17 cycles at the old rate
  // and the step, and the span digits are the old rate's digits 13 digits later,
  // shifted by one bit.
  localparam int DIGITS     = 45;
  localparam int RATE_END   = 9;               // digits 0 to 8 rate, 9 to 32 base, 33 to 44 index
  localparam int BASE_END   = 33;
  localparam int STEP_FIRST = RATE_END + 8;    // digit of base bit 32, the first of the step

  function automatic logic [179:0] entry_preset(input logic [46:0] k);
    return {1'b0, k, 96'({k, 52'd0}), RATE_NOMINAL};
  endfunction

  logic [179:0] ring [3];
  logic [179:0] entry_word;
  logic [1:0]   newest;                        // ring of k+1
  logic [1:0]   oldest, middle;
  logic [2:0]   pending;                       // sends owed, oldest, middle and newest entry
  logic         pass_active, pass_table, pass_send, table_due, entry_send, entry_busy;
  logic [5:0]   pass_digit;
  logic [1:0]   send_ring;
  logic [2:0]   write_ring;                    // the ring that takes the new entry
  logic [3:0]   new_digit, ring_input [3];
  logic [24:0]  digit_hot;                     // one-hot digit, up to the last of the step
  logic [3:0]   span_delay [13];               // the old rate's digits on their way to the span
  logic [5:0]   digit_sum;
  logic [1:0]   digit_carry;
  logic [4:0]   step_rate_sum;
  logic         step_rate_carry;
  logic         resend_toggle, resend_sync, resend_seen;
  logic [3:0]   epoch_digit;
  logic         epoch_carry;

  // Every pass takes its operands from registers loaded a digit ahead. A send pass
  // adds nothing to its digits, so every new digit comes out of the adder.
  logic [3:0]   source_ahead, old_ahead, step_ahead, step_early;
  logic [4:0]   addend_ahead;                  // span and step
  logic         rate_field, base_field, base_last;
  logic         epoch_stepping, step_summing;  // digits 0 to 11, and the step's digits, of a table pass
  logic [3:0]   rate_pick, step_pick, span_pick;
  logic [1:0]   send_pick;

  assign oldest = (newest == 2'd2) ? 2'd0 : newest + 2'd1;
  assign middle = (newest == 2'd0) ? 2'd2 : newest - 2'd1;

  sync_bit u_resend_sync (
    .clk  (clk_tx),
    .rst_n(tx_por_n),
    .d    (resend_toggle),
    .q    (resend_sync)
  );

  // Digits of the rate and the step for the next digit of the pass
  always_comb begin
    send_pick  = pending[0] ? oldest : pending[1] ? middle : newest;
    span_pick  = {span_delay[11][2:0], span_delay[12][3]};
    rate_pick  = '0;
    step_pick  = '0;
    for (int d = 1; d < RATE_END; d++) rate_pick |= {4{digit_hot[d-1]}} & rate_next[4 * d +: 4];
    for (int d = 0; d < 8; d++) step_pick |= {4{digit_hot[STEP_FIRST + d - 2]}} & 4'(step_taken >> (4 * d));
  end

  assign digit_sum = {2'd0, source_ahead} + {1'd0, addend_ahead} + {4'd0, digit_carry};
  assign new_digit = digit_sum[3:0];

  // Each ring takes its own digit back, except the oldest in a table pass
  always_comb
    for (int r = 0; r < 3; r++)
      ring_input[r] = write_ring[r] ? new_digit : ring[r][3:0];

  // The epoch after next is stepped in the first twelve digits
  assign epoch_digit = epoch_plus[3:0] + {3'd0, epoch_carry};

  always_ff @(posedge clk_tx or negedge tx_por_n)
    if (!tx_por_n) begin
      ring[0]         <= entry_preset(EPOCH_PRESET + 47'd1);
      ring[1]         <= entry_preset(EPOCH_PRESET - 47'd1);
      ring[2]         <= entry_preset(EPOCH_PRESET);
      newest          <= 2'd0;
      pending         <= '0;
      pass_active     <= 1'b0;
      pass_table      <= 1'b0;
      pass_send       <= 1'b0;
      pass_digit      <= '0;
      digit_hot       <= '0;
      send_ring       <= '0;
      write_ring      <= '0;
      table_due       <= 1'b0;
      entry_send      <= 1'b0;
      entry_word      <= '0;
      resend_seen     <= 1'b0;
      digit_carry     <= '0;
      for (int i = 0; i < 13; i++) span_delay[i] <= '0;
      source_ahead    <= '0;
      old_ahead       <= '0;
      step_ahead      <= '0;
      step_early      <= '0;
      addend_ahead    <= '0;
      rate_field      <= 1'b0;
      base_field      <= 1'b0;
      base_last       <= 1'b0;
      epoch_stepping  <= 1'b0;
      step_summing    <= 1'b0;
      step_rate_ns    <= 32'(RATE_NOMINAL[35:32]);
      step_rate_carry <= 1'b0;
      epoch_plus      <= 48'(EPOCH_PRESET + 47'd1);
      epoch_carry     <= 1'b0;
    end else begin
      entry_send <= 1'b0;
      if (epoch_end) table_due <= 1'b1;

      // Pass start. A table pass goes first, and sends its new entry along when the
      // last entry has been taken. A send pass waits for that.
      if (!pass_active) begin
        pass_send <= !entry_busy && !entry_send;
        if (table_due) begin
          pass_active <= 1'b1;
          pass_table  <= 1'b1;
          write_ring  <= 3'(1) << oldest;
          table_due   <= 1'b0;
        end else if (pending != '0 && !entry_busy && !entry_send) begin
          pass_active <= 1'b1;
          pass_table  <= 1'b0;
          send_ring   <= send_pick;
          if (pending[0])      pending[0] <= 1'b0;
          else if (pending[1]) pending[1] <= 1'b0;
          else                 pending[2] <= 1'b0;
        end
        pass_digit   <= '0;
        digit_hot    <= 25'd1;
        digit_carry  <= '0;
        source_ahead <= table_due ? rate_next[3:0] : ring[send_pick][3:0];
        old_ahead    <= ring[newest][3:0];
        step_ahead   <= '0;
        step_early   <= '0;
        addend_ahead <= '0;
        rate_field   <= 1'b1;
        base_field   <= 1'b0;
        base_last    <= 1'b0;
        epoch_stepping <= table_due;
        step_summing <= 1'b0;
        epoch_carry  <= 1'b1;
        step_rate_carry <= 1'b0;
      end else begin
        for (int r = 0; r < 3; r++) ring[r] <= {ring_input[r], ring[r][179:4]};
        pass_digit <= pass_digit + 6'd1;
        digit_hot  <= {digit_hot[23:0], 1'b0};
        if (pass_digit == 6'(DIGITS - 1)) begin
          pass_active <= 1'b0;
          write_ring  <= '0;
          entry_send  <= pass_send;
          // The new entry becomes the newest, and what was owed moves with the rings
          if (pass_table) begin
            newest  <= oldest;
            pending <= {!pass_send, pending[2:1]};
          end
        end

        if (pass_send) entry_word <= {new_digit, entry_word[179:4]};

        // Operands of the next digit. A ring that is read is never written, so its
        // next digit is already in place.
        old_ahead <= ring[newest][7:4];
        if (!pass_table) begin
          source_ahead <= ring[send_ring][7:4];
          step_ahead   <= '0;
          addend_ahead <= '0;
        end else begin
          source_ahead <= (pass_digit < 6'(RATE_END - 1)) ? rate_pick : ring[newest][7:4];
          step_early   <= step_pick;
          step_ahead   <= step_early;
          addend_ahead <= {1'b0, span_pick} + {1'b0, step_early};
        end
        rate_field   <= pass_digit < 6'(RATE_END - 1);
        base_field   <= pass_digit >= 6'(RATE_END - 1) && pass_digit < 6'(BASE_END - 1);
        base_last    <= pass_digit == 6'(BASE_END - 2);
        if (digit_hot[11])             epoch_stepping <= 1'b0;
        if (digit_hot[STEP_FIRST - 1]) step_summing   <= pass_table;
        if (digit_hot[STEP_FIRST + 7]) step_summing   <= 1'b0;

        // The carry runs through the base, and the index takes one
        if (base_last && pass_table) digit_carry <= 2'd1;
        else if (base_field) digit_carry <= digit_sum[5:4];
        else                 digit_carry <= {1'b0, digit_sum[4]};

        for (int i = 1; i < 13; i++) span_delay[i] <= span_delay[i-1];
        span_delay[0] <= (pass_table && rate_field) ? old_ahead : 4'd0;

        if (pass_table) begin
          // Step plus the integer ns of the rate, as the step's digits go by
          if (step_summing) begin
            step_rate_ns    <= {step_rate_sum[3:0], step_rate_ns[31:4]};
            step_rate_carry <= step_rate_sum[4];
          end

          if (epoch_stepping) begin
            epoch_plus  <= {epoch_digit, epoch_plus[47:4]};
            epoch_carry <= epoch_carry && epoch_plus[3:0] == 4'hF;
          end
        end
      end

      // A resend sends all three, and it is taken last, so that nothing in this cycle
      // can clear what it asks for
      if (resend_sync != resend_seen) begin
        resend_seen <= resend_sync;
        pending     <= 3'b111;
      end
    end

  assign step_rate_sum = {1'b0, step_ahead} + {1'b0, digit_hot[STEP_FIRST] ? rate_current[35:32] : 4'd0}
                         + {4'd0, step_rate_carry};

  timebase_handshake #(.WIDTH(47 + 96 + 36), .HOLD(0)) u_epoch (
    .source_clk  (clk_tx),
    .source_por_n(tx_por_n),
    .source_send (entry_send),
    .source_data (entry_word[178:0]),
    .source_busy (entry_busy),
    .target_clk  (clk_core),
    .target_por_n(core_por_n),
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
  logic        locked_shown;                 // locked, clear from the cycle of a loss
  logic [35:0] rate_read;                    // rate word taken by a read of RATE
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
  logic [31:0]   read_word;
  logic [31:0]   read_part [9];                // each source, or zero unless hit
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

  always_ff @(posedge clk_tx or negedge tx_por_n)
    if (!tx_por_n) begin
      request_age     <= '0;
      armed_seen      <= 1'b0;
      start_busy_seen <= 1'b0;
      held_seen       <= 1'b0;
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

  // The steering clears locked a cycle or two after a loss or a write of
  // REF_CONTROL, so the status word masks it in the same cycle.
  assign locked_shown = locked && !ref_lost && ref_control[0];

  // Read words
  // Each source passes through a register whose synchronous reset holds it at zero
  // unless its offset is hit, so no select stands in front of the registers and the
  // read word is an OR of them. None of them needs por.
  always_ff @(posedge clk_tx) begin
    read_part[0] <= hit[REG_SNAP_CYCLE]  ? snap_cycle[31:0]  : '0;
    read_part[1] <= hit[REG_SNAP_CYCLE1] ? snap_cycle[63:32] : '0;
    read_part[2] <= hit[REG_SNAP_TIME]   ? snap_time[63:32]  : '0;
    read_part[3] <= hit[REG_SNAP_TIME1]  ? snap_time[95:64]  : '0;
    read_part[4] <= hit[REG_SNAP_FRAC]   ? snap_time[31:0]   : '0;
    read_part[5] <= hit[REG_START_TIME]  ? start_time[31:0]  : '0;
    read_part[6] <= hit[REG_START_TIME1] ? start_time[63:32] : '0;
    read_part[7] <= hit[REG_RATE_FRAC]   ? rate_read[31:0] : '0;
    read_part[8] <= ({32{hit[REG_START_STATE]}} & {29'd0, held_seen, start_busy_seen, armed_seen})
                  | ({32{hit[REG_RATE]}}        & {28'd0, rate_read[35:32]})
                  | ({32{hit[REG_REF_CONTROL]}} & {30'd0, ref_control})
                  | ({32{hit[REG_REF_STATUS]}}  & {28'd0, holdover, pps_lost, ref_lost, locked_shown});

    if (request_write || !request_in_window) read_word <= '0;
    else read_word <= read_part[0] | read_part[1] | read_part[2] | read_part[3] | read_part[4]
                    | read_part[5] | read_part[6] | read_part[7] | read_part[8];
  end

  // Transmit side register file
  always_ff @(posedge clk_tx or negedge tx_por_n)
    if (!tx_por_n) begin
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
      rate_read         <= RATE_NOMINAL;
    end else begin
      if (request_valid) begin
        request_pending <= 1'b1;
        {request_tag, request_in_window, request_write} <= request_word[42:40];
        request_data <= request_word[31:0];
        hit <= (request_word[39:32] < 8'(OFFSETS)) ? OFFSETS'(1) << request_word[39:32] : '0;
      end

      // A read of RATE takes the whole word, so that RATE_FRAC read after it
      // belongs to the same epoch even across an epoch end.
      if (request_valid && request_word[41:40] == 2'b10 && request_word[39:32] == 8'(REG_RATE))
        rate_read <= rate_current;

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

      if (snap_pending) begin
        snap_cycle   <= cycle_tx;
        snap_time    <= {now_high, now_low, time_fraction};
        snap_pending <= 1'b0;
      end

      // A transmit reset stops every port, so an armed start is dropped with it
      if (!rst_tx_n) armed <= 1'b0;
    end

  // START TRIGGER
  // Only whole nanoseconds of time(C + K) are compared with S, and the trigger
  // decides a cycle later on the registered compare. The cycle
  // C + K and the hold flag move along with them, so start_word carries the C + K
  // that was compared. A cycle before the start of a published step's epoch never
  // triggers.
  localparam int LEAD_BITS = $clog2(START_LEAD);   // K is a power of two

  logic        start_reached, compare_held;
  logic [63:0] compare_cycle;
  logic [71:0] start_word;
  logic        start_fires;
  logic [EPOCH_BITS-LEAD_BITS-1:0] lead_digits;

  assign lead_digits = cycle_low[EPOCH_BITS-1:LEAD_BITS] + (EPOCH_BITS - LEAD_BITS)'(1);

  always_ff @(posedge clk_tx or negedge tx_por_n)
    if (!tx_por_n) begin
      start_reached <= 1'b0;
      compare_cycle <= '0;
      compare_held  <= 1'b1;
      start_send    <= 1'b0;
      start_word    <= '0;
    end else begin
      start_reached <= {lead_ns_high, lead_low} >= start_time;
      compare_cycle <= {lead_high, lead_digits, cycle_low[LEAD_BITS-1:0]};
      compare_held  <= step_pending;

      start_send <= start_fires;
      start_word <= {compare_cycle, armed_mask};
    end

  assign start_delivery = start_send || start_busy;
  assign start_fires    = armed && start_reached && !compare_held && !start_busy && !start_send && rst_tx_n;

  timebase_handshake #(.WIDTH(72)) u_start (
    .source_clk  (clk_tx),
    .source_por_n(tx_por_n),
    .source_send (start_send),
    .source_data (start_word),
    .source_busy (start_busy),
    .target_clk  (clk_core),
    .target_por_n(core_por_n),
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

  sync_bit u_ref_sync (.clk(clk_tx), .rst_n(tx_por_n), .d(ref_10m), .q(ref_sync));
  sync_bit u_pps_sync (.clk(clk_tx), .rst_n(tx_por_n), .d(pps_in),  .q(pps_sync));

  always_ff @(posedge clk_tx or negedge tx_por_n)
    if (!tx_por_n) begin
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
        ref_due  <= cycle_tx[7:0] + 8'(REF_LOSS);
        ref_lost <= 1'b0;
      end else if (cycle_tx[7:0] == ref_due) begin
        ref_lost <= 1'b1;
      end

      pps_due_upper <= cycle_tx[26:13] == pps_due[26:13];
      pps_due_lower <= cycle_tx[12:0] == pps_due[12:0];
      pps_edge_last <= pps_sync && !pps_last;
      if (pps_sync && !pps_last) begin
        pps_due  <= cycle_tx[26:0] + 27'(PPS_LOSS - 1);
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
  logic [8:0]  start_guard;

  sync_bit u_running_sync (.clk(clk_tx), .rst_n(tx_por_n), .d(running_any_core), .q(running_any_tx));

  always_ff @(posedge clk_tx or negedge tx_por_n)
    if (!tx_por_n) begin
      start_guard  <= '0;
      step_allowed <= 1'b0;
    end else begin
      if (start_delivery)           start_guard <= 9'd256;
      else if (start_guard != 9'd0) start_guard <= start_guard - 9'd1;
      step_allowed <= !running_any_tx && !armed && !start_delivery && start_guard == 9'd0;
    end

  timebase_steer #(.CYCLE_PRESET(CYCLE_PRESET)) u_steer (
    .clk           (clk_tx),
    .por_n         (tx_por_n),
    .ref_edge      (ref_sync && !ref_last),
    .pps_edge      (pps_sync && !pps_last),
    .ref_lost      (ref_lost),
    .pps_lost      (pps_lost),
    .ref_control   (ref_control),
    .rate_following(rate_following),
    .epoch_end     (epoch_end),
    .step_allowed  (step_allowed),
    .rate_new      (rate_new),
    .step_ns       (step_ns),
    .step_new      (step_new),
    .step_pending  (step_pending),
    .time_fraction (time_fraction),
    .fraction_carry(fraction_carry),
    .locked        (locked),
    .holdover      (holdover)
  );

  // GRAY CODE OF C
  // Only the low 18 bits of C cross in Gray code. The core side carries the bits
  // above on by one whenever the crossed bits wrap, which is once every 2^18 cycles,
  // so it needs no decode of them. Both sides leave por within a few cycles of
  // each other, far less than a wrap.
  localparam int GRAY_BITS = EPOCH_BITS + 1;

  logic [GRAY_BITS-1:0] cycle_gray;
  logic [GRAY_BITS-1:0] cycle_crossed;

  assign cycle_crossed = {cycle_high[0], cycle_low};

  always_ff @(posedge clk_tx or negedge tx_por_n)
    if (!tx_por_n) cycle_gray <= CYCLE_PRESET[GRAY_BITS-1:0] ^ (CYCLE_PRESET[GRAY_BITS-1:0] >> 1);
    else           cycle_gray <= cycle_crossed ^ (cycle_crossed >> 1);

  // ======================================================================
  // CORE CLOCK DOMAIN
  // ======================================================================

  // CYCLE COUNTER COPY
  // Every bit of the Gray bus has its own two flops. The decode is registered
  // before it fans out to the eight slices, and the upper bits are loaded from
  // their successor, which steps itself up again after each wrap.
  localparam logic [63:0] WRAP_PRESET = (CYCLE_PRESET >> GRAY_BITS) + 64'd1;

  (* async_reg = "true" *) logic [GRAY_BITS-1:0] gray_meta, gray_core;
  logic [GRAY_BITS-1:0] cycle_decoded;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0]          core_plus;          // cycle_core[63:18] plus one, two bits of padding
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 core_wrap;

  always_ff @(posedge clk_core or negedge core_por_n)
    if (!core_por_n) begin
      gray_meta <= CYCLE_PRESET[GRAY_BITS-1:0] ^ (CYCLE_PRESET[GRAY_BITS-1:0] >> 1);
      gray_core <= CYCLE_PRESET[GRAY_BITS-1:0] ^ (CYCLE_PRESET[GRAY_BITS-1:0] >> 1);
    end else begin
      gray_meta <= cycle_gray;
      gray_core <= gray_meta;
    end

  always_comb
    for (int i = 0; i < GRAY_BITS; i++) cycle_decoded[i] = ^(gray_core >> i);

  assign core_wrap = cycle_core[GRAY_BITS-1] && !cycle_decoded[GRAY_BITS-1];

  always_ff @(posedge clk_core or negedge core_por_n)
    if (!core_por_n) cycle_core <= CYCLE_PRESET;
    else begin
      cycle_core[GRAY_BITS-1:0] <= cycle_decoded;
      if (core_wrap) cycle_core[63:GRAY_BITS] <= core_plus[63-GRAY_BITS:0];
    end

  timebase_increment #(.WIDTH(48), .PRESET(WRAP_PRESET[47:0])) u_core_plus (
    .clk  (clk_core),
    .por_n(core_por_n),
    .start(core_wrap),
    .value(core_plus)
  );

  // PORTS RUNNING
  always_ff @(posedge clk_core or negedge core_por_n)
    if (!core_por_n) running_any_core <= 1'b0;
    else             running_any_core <= |port_running;

  // TABLE RESEND
  // The slices clear their tables while rst_core holds them, so the table is
  // sent again whenever they become ready. rst_tx keeps the tables.
  logic slices_in_reset;

  always_ff @(posedge clk_core or negedge core_por_n)
    if (!core_por_n) begin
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
    .source_por_n(core_por_n),
    .source_send (core_pending),
    .source_data ({core_tag, core_offset[8], core_write, core_offset[7:0], core_data}),
    .source_busy (request_busy),
    .target_clk  (clk_tx),
    .target_por_n(tx_por_n),
    .target_rst_n(1'b1),
    .target_valid(request_valid),
    .target_data (request_word)
  );

  timebase_handshake #(.WIDTH(35)) u_response (
    .source_clk  (clk_tx),
    .source_por_n(tx_por_n),
    .source_send (response_send),
    .source_data ({request_tag, answer_status, answer_data}),
    .source_busy (response_busy),
    .target_clk  (clk_core),
    .target_por_n(core_por_n),
    .target_rst_n(rst_core_n),
    .target_valid(response_valid),
    .target_data (response_word)
  );

  // The tag is a toggle sender, so it is reset by por only
  always_ff @(posedge clk_core or negedge core_por_n)
    if (!core_por_n) core_tag <= 1'b0;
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
