// Rate and phase steering of the time base to the 10 MHz reference and PPS.
module timebase_steer #(
  parameter logic [63:0] CYCLE_PRESET = 64'd0
) (
  input  logic        clk,
  input  logic        por_n,
  input  logic        ref_edge,          // rising edges after the two-flop synchronizers
  input  logic        pps_edge,
  input  logic        ref_lost,
  input  logic        pps_lost,
  input  logic [1:0]  ref_control,
  input  logic [35:0] rate_following,    // rate of the next cycle
  input  logic        epoch_end,
  input  logic        step_allowed,      // no port runs and no start is armed or in delivery
  output logic [35:0] rate_new,          // both taken at epoch_end for the epoch after next
  output logic [29:0] step_ns,           // the last step worked out, whole ns
  output logic        step_new,          // the next epoch end publishes step_ns
  output logic        step_pending,      // a published step has not begun yet
  output logic [31:0] time_fraction,     // fraction of time(C)
  output logic        fraction_carry,    // its carry from this cycle to the next
  output logic        locked,
  output logic        holdover
);
  import tgen_pkg::*;

  // CONSTANTS (2^-32 ns)
  localparam logic [39:0] PERIOD       = 40'd100 << 32;              // 10 MHz period
  localparam logic [7:0]  PERIOD_NS    = 8'd100;
  localparam logic [35:0] RATE_LIMIT   = 36'd6_871_947;              // 200 ppm of 8 ns
  localparam logic [6:0]  LOCK_NS      = 7'd100;
  localparam logic [9:0]  MICRO_NS     = 10'd1000;
  localparam int          STABLE       = 125_000_000;                // one second of cycles
  localparam int          KP           = 3;                          // 1/8 of the phase per epoch
  localparam int          KI           = 7;
  localparam int          WINDOW_BITS  = 13;                         // 8,192 edges per average

  // An edge is stamped with the time of the second clock edge after it, 12 ns late on
  // average, and the measured phases are reduced by that much.
  localparam int          EDGE_NS      = 12;

  localparam logic [6:0]  PHASE_PRESET    = 7'((CYCLE_PRESET % 64'd25) * 64'd8 % 64'd100);
  localparam logic [23:0] HUNDREDS_PRESET = 24'((CYCLE_PRESET % 64'd125_000_000) * 64'd8 / 64'd100);

  localparam logic signed [63:0] LIMIT_HIGH = $signed({28'd0, RATE_LIMIT});
  localparam logic signed [63:0] LIMIT_LOW  = -$signed({28'd0, RATE_LIMIT});

  // ======================================================================
  // TIME MODULO 100 NS AND MODULO 1 S
  // ======================================================================
  // Both follow time(C) exactly and share its fraction, because 100 ns and 1 s are
  // whole nanoseconds. The fraction runs a cycle ahead, so its carry reaches the
  // nanosecond counter from a flop. The time modulo 1 s is kept in units of 100 ns
  // above the phase, and the steps, which are multiples of 100 ns, are kept apart
  // in the same unit and added only when a pulse is worked out.
  localparam logic [23:0] HUNDREDS = 24'd10_000_000;               // 100 ns in a second

  logic [31:0] fraction_ahead, fraction;          // time(C + 1) and time(C)
  logic [3:0]  rate_ns;                           // integer ns of this cycle's rate
  logic [6:0]  phase_ns;                          // time modulo 100 ns, whole ns
  logic [6:0]  phase_count;                       // phase_ns plus 28, which wraps at 128
  logic [6:0]  rate_wrap_ns;                      // rate_ns plus 28
  logic [23:0] hundreds;                          // whole 100 ns of the second, less the steps
  logic        hundreds_carry;                    // the phase wrapped, and hundreds takes it next
  logic        hundreds_last;                     // hundreds is at its last value
  logic [23:0] step_hundreds;                     // the steps so far, modulo one second
  logic [23:0] step_hundreds_next;                // the same with the published step
  logic [39:0] phase;
  logic [32:0] fraction_sum;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0]  phase_sum;                         // bit 0 only brings the carry in
  logic [7:0]  phase_wrap_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        phase_wrap;

  assign phase         = {1'b0, phase_ns, fraction};
  assign time_fraction = fraction;
  assign fraction_sum  = {1'b0, fraction_ahead} + {1'b0, rate_following[31:0]};
  // The phase is counted 28 above itself, so the carry out of bit 6 is the wrap at
  // 100 ns, and the sum that wraps is made beside the one that does not
  assign phase_sum      = {1'b0, phase_count, 1'b1} + {4'd0, rate_ns, fraction_carry};
  assign phase_wrap_sum = {phase_count, 1'b1} + {rate_wrap_ns, fraction_carry};
  assign phase_wrap     = phase_sum[8];
  assign phase_ns       = phase_count - 7'(128 - PERIOD_NS);

  always_ff @(posedge clk or negedge por_n)
    if (!por_n) begin
      fraction_ahead <= '0;
      fraction_carry <= 1'b0;
      fraction       <= '0;
      rate_ns        <= RATE_NOMINAL[35:32];
      phase_count    <= PHASE_PRESET + 7'(128 - PERIOD_NS);
      rate_wrap_ns   <= 7'(RATE_NOMINAL[35:32]) + 7'(128 - PERIOD_NS);
      hundreds       <= HUNDREDS_PRESET;
      hundreds_carry <= 1'b0;
      hundreds_last  <= HUNDREDS_PRESET == HUNDREDS - 24'd1;
      step_hundreds  <= '0;
    end else begin
      {fraction_carry, fraction_ahead} <= fraction_sum;
      fraction      <= fraction_ahead;
      rate_ns       <= rate_following[35:32];
      rate_wrap_ns  <= 7'(rate_following[35:32]) + 7'(128 - PERIOD_NS);
      phase_count   <= phase_wrap ? phase_wrap_sum[7:1] : phase_sum[7:1];
      // The hundreds take the wrap of the phase a cycle late, which keeps the phase
      // adder out of their carry chain. A pulse reads them a cycle late to match.
      hundreds_carry <= phase_wrap;
      hundreds       <= hundreds + (!hundreds_carry ? 24'd0 : hundreds_last ? 24'd1 - HUNDREDS : 24'd1);
      if (hundreds_carry) hundreds_last <= hundreds == HUNDREDS - 24'd2;
      if (epoch_end && step_pending) step_hundreds <= step_hundreds_next;
    end

  // ======================================================================
  // 10 MHZ PHASE
  // ======================================================================
  // The phase of every edge is unwrapped against the one before, so a frequency error
  // shows as a growing phase instead of slipping by 100 ns. Edges are at least 12
  // cycles apart. The change and the grid offset take one add per stage, and the
  // unwrapped phase and the window sum are then added 16 bits a cycle.
  typedef enum logic [1:0] {FREE, TRACK, HOLD} mode_t;

  mode_t       mode;
  logic        unwrap_init;
  logic [3:0]  edge_stage;
  logic [39:0] edge_phase, last_phase, delta_raw, phase_delta;
  logic        delta_above, delta_below;
  logic        delta_init;                        // phase_delta was taken against the grid
  logic        grid_held;                         // last_phase holds the grid's offset
  logic [63:0] window_average;
  logic        window_done;

  // PPS stamp and error
  logic [3:0]  pps_stage;
  logic [23:0] pps_hundreds, pps_offset;          // hundreds and step_hundreds at the pulse
  logic [39:0] pps_phase, grid_raw;
  logic [7:0]  grid_error;                        // nanoseconds
  logic        grid_above;
  logic        pps_negative, pps_late_half, pps_near_start, pps_near_end, pps_far;
  logic        pps_held;                          // the pulse came while a step was published
  logic [63:0] pps_error;
  logic        pps_valid, pps_rebase, pps_reinit, pps_done;

  assign pps_far = !pps_near_start && !pps_near_end;

  always_ff @(posedge clk or negedge por_n)
    if (!por_n) begin
      edge_stage   <= '0;
      edge_phase   <= '0;
      grid_held    <= 1'b0;
      delta_raw    <= '0;
      delta_above  <= 1'b0;
      delta_below  <= 1'b0;
      phase_delta  <= '0;
    end else begin
      edge_stage <= {edge_stage[2:0], ref_edge};
      grid_held  <= unwrap_init && !delta_init && !edge_stage[0];

      // Stamp, then the change against the last edge, or against the grid's offset
      // when the unwrap starts again
      if (ref_edge)      edge_phase <= phase;
      if (edge_stage[0]) delta_raw  <= edge_phase - last_phase;

      // Moved into half a period either way. The period is a whole number of
      // nanoseconds, so only the nanosecond byte is corrected.
      if (edge_stage[1]) begin
        delta_above <= $signed(delta_raw) >= $signed(PERIOD >> 1);
        delta_below <= $signed(delta_raw) < -$signed(PERIOD >> 1);
      end
      if (edge_stage[2])
        phase_delta <= {delta_raw[39:32] + (delta_above ? -PERIOD_NS : delta_below ? PERIOD_NS : 8'd0), delta_raw[31:0]};
    end

  // While the unwrap waits to start again, last_phase holds the grid's offset of
  // 12 ns, so the change of the next edge is its offset from the grid. A synchronous
  // reset to that value stands in for a select, and por holds unwrap_init.
  always_ff @(posedge clk)
    if (unwrap_init && !delta_init && !edge_stage[0]) last_phase <= {8'(EDGE_NS), 32'd0};
    else if (edge_stage[0])                            last_phase <= edge_phase;

  // Accumulate, or start again from this edge. A PPS rebase puts the second error
  // in its place. A step is a multiple of 100 ns and leaves the phase alone, so
  // what was unwrapped since its pulse is then the error against the second.
  // After a first cycle that picks the operand, a pass adds four digits of the
  // unwrapped phase and, a cycle behind, five of the 80-bit window sum, and both
  // registers rotate by a digit each cycle. A start or a rebase masks the old digits,
  // so a pass cut short by a rebase or a restart leaves nothing behind. An edge that
  // comes while a pass or an average is still under way waits for it.
  typedef enum logic [1:0] {PASS_ADD, PASS_INIT, PASS_REBASE} pass_t;

  logic [63:0] unwrapped;
  logic [79:0] window_sum;
  logic [WINDOW_BITS-1:0] window_count;
  pass_t       pass_kind;
  logic [5:0]  pass_stage;                        // one-hot, a first cycle and the four digits
  logic [4:0]  sum_stage;                         // one-hot, digit of the window sum
  logic        sum_kept, sum_adds, sum_restart, sum_clear, average_due, edge_waiting, pass_busy;
  logic [15:0] pass_operand, pass_operand_next, pass_digit, sum_addend;
  logic        pass_carry, sum_carry, digit_sign;
  logic [16:0] pass_total, sum_total;
  logic [3:0]  select_error, select_change;       // one-hot, the next digit of each source
  assign pass_busy = pass_stage != '0 || sum_stage != '0 || average_due;

  // The operand of each digit is picked in the cycle before it, by one-hot selects
  // that run a cycle ahead of the pass
  always_comb begin
    pass_operand_next = '0;
    for (int digit = 0; digit < 4; digit++) begin
      if (select_error[digit]) pass_operand_next |= pps_error[16 * digit +: 16];
    end
    if (select_change[0]) pass_operand_next |= phase_delta[15:0];
    if (select_change[1]) pass_operand_next |= phase_delta[31:16];
    if (select_change[2]) pass_operand_next |= {{8{phase_delta[39]}}, phase_delta[39:32]};
    if (select_change[3]) pass_operand_next |= {16{phase_delta[39]}};
  end

  assign sum_addend = sum_stage[4] ? {16{digit_sign}} : pass_digit;
  assign pass_total = {1'b0, (pass_kind == PASS_ADD) ? unwrapped[15:0] : 16'd0} + {1'b0, pass_operand}
                      + {16'd0, pass_carry && !pass_stage[1]};
  assign sum_total  = {1'b0, sum_kept ? window_sum[15:0] : 16'd0} + {1'b0, sum_adds ? sum_addend : 16'd0}
                      + {16'd0, sum_carry && !sum_stage[0]};

  always_ff @(posedge clk or negedge por_n)
    if (!por_n) begin
      unwrapped      <= '0;
      window_sum     <= '0;
      window_count   <= '0;
      window_average <= '0;
      window_done    <= 1'b0;
      pass_kind      <= PASS_ADD;
      pass_stage     <= '0;
      pass_operand   <= '0;
      select_error   <= '0;
      delta_init     <= 1'b0;
      select_change  <= '0;
      sum_stage      <= '0;
      pass_carry     <= 1'b0;
      sum_carry      <= 1'b0;
      pass_digit     <= '0;
      digit_sign     <= 1'b0;
      sum_kept       <= 1'b0;
      sum_adds       <= 1'b0;
      sum_restart    <= 1'b0;
      sum_clear      <= 1'b0;
      average_due    <= 1'b0;
      edge_waiting   <= 1'b0;
      unwrap_init    <= 1'b1;
    end else begin
      window_done <= 1'b0;
      average_due <= 1'b0;

      // Unwrapped digits
      pass_stage    <= {pass_stage[4:0], 1'b0};
      pass_operand  <= pass_operand_next;
      select_error  <= {select_error[2:0], 1'b0};
      select_change <= {select_change[2:0], 1'b0};
      if (pass_stage[4:1] != '0) begin
        unwrapped  <= {pass_total[15:0], unwrapped[63:16]};
        pass_carry <= pass_total[16];
        pass_digit <= pass_total[15:0];
        digit_sign <= pass_total[15];
      end

      // Window sum digits, one cycle behind
      sum_stage <= {sum_stage[3:0], pass_stage[1]};
      if (pass_stage[1]) begin
        sum_kept    <= pass_kind == PASS_ADD && !sum_clear;
        sum_adds    <= pass_kind != PASS_REBASE;
        sum_restart <= pass_kind != PASS_ADD;
        sum_clear   <= 1'b0;
      end
      if (sum_stage != '0) begin
        window_sum <= {sum_total[15:0], window_sum[79:16]};
        sum_carry  <= sum_total[16];
      end
      if (sum_stage[4]) begin
        if (sum_restart) window_count <= WINDOW_BITS'(sum_adds);
        else             window_count <= window_count + 1'b1;
        average_due <= sum_adds && !sum_restart && &window_count;
      end

      // Average of a full window, and the sum starts again
      if (average_due) begin
        window_average <= 64'(window_sum[76:WINDOW_BITS]);
        window_done    <= 1'b1;
        sum_clear      <= 1'b1;
      end

      // Pass start
      if (pps_reinit) begin
        unwrap_init   <= 1'b1;
        edge_waiting  <= 1'b0;
        pass_stage    <= '0;
        select_error  <= '0;
        select_change <= '0;
        sum_stage     <= '0;
        average_due   <= 1'b0;
        window_done   <= 1'b0;
      end else if (pps_rebase) begin
        pass_kind     <= PASS_REBASE;
        pass_stage    <= 6'd1;
        select_error  <= 4'd1;
        select_change <= '0;
        delta_init    <= 1'b0;
        sum_stage     <= '0;
        average_due   <= 1'b0;
        window_done   <= 1'b0;
        edge_waiting  <= 1'b0;
      end else if ((edge_stage[3] || edge_waiting) && pass_busy) begin
        edge_waiting  <= 1'b1;
      end else if (edge_stage[3] || edge_waiting) begin
        edge_waiting  <= 1'b0;
        delta_init    <= 1'b0;
        // A change taken against the last edge is dropped when the unwrap is to
        // start again
        if (delta_init || !unwrap_init) begin
          pass_kind     <= pass_t'(delta_init ? PASS_INIT : PASS_ADD);
          pass_stage    <= 6'd1;
          select_error  <= '0;
          select_change <= 4'd1;
          unwrap_init   <= 1'b0;
        end
      end
      if (mode != TRACK) unwrap_init <= 1'b1;
      if (edge_stage[0]) delta_init <= grid_held;
    end

  // A pulse seen while a step is published describes the time before the step. A
  // pulse that will be stepped onto starts the phase again from the 10 MHz, which ends
  // any slew within two epochs. The step leaves out the pulse's offset from the
  // nearest 10 MHz edge, and the loop removes that and the slew since the pulse.
  // The stamp and the grid offset carry the same fraction of time(C), so the
  // difference and the step are whole nanoseconds. They are worked out a bit a cycle,
  // low bit first, in four passes of 32 cycles. The first adds the steps to the
  // hundreds and forms what the steps will be after a step onto this pulse, the
  // second forms the stamp in ns, the third its offset from the second with the
  // compares, the error past the half second and the step, and the fourth picks the
  // error.
  localparam logic [31:0] WRAP_ADD   = 32'(1_000_000_000 - EDGE_NS);
  localparam logic [31:0] EDGE_ADD   = -32'(EDGE_NS);
  localparam logic [31:0] HALF_NS    = 32'd500_000_000;
  localparam logic [31:0] START_NS   = 32'd1_000;
  localparam logic [31:0] END_NS     = 32'd999_999_000;
  localparam logic [31:0] SECOND_32  = 32'd1_000_000_000;
  localparam logic [31:0] HUNDREDS_32 = 32'(HUNDREDS);

  logic [3:0]  pps_pass;                          // one-hot, passes 1 to 4
  logic [4:0]  pps_bit, pps_bit_ahead;             // the bit, and the one after it
  logic [4:0]  pps_look;                          // the bit whose constants are looked up
  logic        bit_hundreds, bit_wrap, bit_edge, bit_half, bit_start, bit_end, bit_second;
  logic [23:0] hundreds_bits, offset_in_bits;      // the hundreds and steps, shifted out
  logic [7:0]  grid_bits;                          // the grid offset, shifted out
  logic        pps_grid_high;                     // the pulse is 50 ns or more past its 10 MHz edge
  logic        hundreds_bit, offset_bit_in, total_bit, total_low_bit, remain_bit;
  logic        total_carry, total_borrow, remain_borrow, total_seen, total_full_missed;
  logic        total_wraps, total_is_zero;
  logic [31:0] total_bits, total_low_bits, remain_bits;
  logic        whole_bit;
  logic [5:0]  whole_history;                     // the last six bits of the whole hundreds
  logic [1:0]  raw_carry;
  logic [2:0]  raw_sum;
  logic [6:0]  phase_bits;                        // the phase's ns, low bit first
  logic [31:0] raw_bits;                          // the stamp in ns
  logic        raw_bit, offset_add, offset_bit, grid_bit, difference_bit, low_bit;
  logic        offset_carry, half_borrow, start_borrow, end_borrow, low_borrow;
  logic        difference_borrow, step_borrow;
  logic [31:0] offset_bits, low_bits, step_bits, error_bits;

  function automatic logic borrow_of(input logic a, input logic b, input logic borrow);
    return (!a && b) || (!(a ^ b) && borrow);
  endfunction

  // The words are shifted out of copies rather than picked by the bit number, and
  // the constants' bits are looked up a cycle ahead, which keeps both out of the bit
  // chains
  assign pps_look      = pps_stage[3] ? 5'd0 : pps_bit_ahead;

  // First pass: hundreds plus steps, and one second less the hundreds for a step
  assign hundreds_bit  = hundreds_bits[0];
  assign offset_bit_in = offset_in_bits[0];
  assign total_bit     = hundreds_bit ^ offset_bit_in ^ total_carry;
  assign total_low_bit = total_bit ^ bit_hundreds ^ total_borrow;
  assign remain_bit    = bit_hundreds ^ hundreds_bit ^ remain_borrow;
  assign total_is_zero = !(total_seen || total_bit) || !(total_full_missed || (total_bit != bit_hundreds));

  // Second pass: the stamp is 100 times the whole hundreds plus the phase
  assign whole_bit     = total_wraps ? total_low_bits[0] : total_bits[0];
  assign raw_sum       = 3'(whole_history[1]) + 3'(whole_history[4]) + 3'(whole_history[5])
                         + 3'(phase_bits[0]) + 3'(raw_carry);

  // Third pass: offset from the second, error past the half second and step
  assign raw_bit        = raw_bits[0];
  assign offset_add     = pps_negative ? bit_wrap : bit_edge;
  assign offset_bit     = raw_bit ^ offset_add ^ offset_carry;
  assign grid_bit       = grid_bits[0];
  assign difference_bit = offset_bit ^ grid_bit ^ difference_borrow;
  assign low_bit        = offset_bit ^ bit_second ^ low_borrow;
  assign step_ns        = step_bits[29:0];
  assign pps_error      = {error_bits, pps_phase[31:0]};

  always_ff @(posedge clk or negedge por_n)
    if (!por_n) begin
      pps_stage          <= '0;
      pps_hundreds       <= '0;
      pps_offset         <= '0;
      pps_phase          <= '0;
      pps_held           <= 1'b0;
      pps_grid_high      <= 1'b0;
      grid_raw           <= '0;
      grid_above         <= 1'b0;
      grid_error         <= '0;
      pps_negative       <= 1'b0;
      pps_pass           <= '0;
      phase_bits         <= '0;
      raw_bits           <= '0;
      pps_bit            <= '0;
      pps_bit_ahead      <= 5'd1;
      bit_hundreds       <= 1'b0;
      bit_wrap           <= 1'b0;
      bit_edge           <= 1'b0;
      bit_half           <= 1'b0;
      bit_start          <= 1'b0;
      bit_end            <= 1'b0;
      bit_second         <= 1'b0;
      hundreds_bits      <= '0;
      offset_in_bits     <= '0;
      grid_bits          <= '0;
      total_carry        <= 1'b0;
      total_borrow       <= 1'b0;
      remain_borrow      <= 1'b0;
      total_seen         <= 1'b0;
      total_full_missed  <= 1'b0;
      total_wraps        <= 1'b0;
      total_bits         <= '0;
      total_low_bits     <= '0;
      remain_bits        <= '0;
      whole_history      <= '0;
      raw_carry          <= '0;
      offset_carry       <= 1'b0;
      half_borrow        <= 1'b0;
      start_borrow       <= 1'b0;
      end_borrow         <= 1'b0;
      low_borrow         <= 1'b0;
      difference_borrow  <= 1'b0;
      step_borrow        <= 1'b0;
      offset_bits        <= '0;
      low_bits           <= '0;
      step_bits          <= '0;
      error_bits         <= '0;
      pps_late_half      <= 1'b0;
      pps_near_start     <= 1'b0;
      pps_near_end       <= 1'b0;
      step_hundreds_next <= '0;
      pps_done           <= 1'b0;
      pps_rebase         <= 1'b0;
      pps_reinit         <= 1'b0;
    end else begin
      pps_stage <= {pps_stage[2:0], pps_edge};

      if (pps_edge) begin
        pps_offset   <= step_hundreds;
        pps_phase    <= phase;
        pps_held     <= step_pending;
      end
      if (pps_stage[0]) begin
        pps_hundreds  <= hundreds;
        grid_raw      <= {pps_phase[39:32] - 8'(EDGE_NS), pps_phase[31:0]};
        pps_grid_high <= pps_phase[38:32] >= 7'd62;
      end
      if (pps_stage[1]) grid_above <= $signed(grid_raw) >= $signed(PERIOD >> 1);
      if (pps_stage[2]) grid_error <= grid_raw[39:32] - (grid_above ? PERIOD_NS : 8'd0);

      // Constants of the next bit
      bit_hundreds <= HUNDREDS_32[pps_look];
      bit_wrap     <= WRAP_ADD[pps_look];
      bit_edge     <= EDGE_ADD[pps_look];
      bit_half     <= HALF_NS[pps_look];
      bit_start    <= START_NS[pps_look];
      bit_end      <= END_NS[pps_look];
      bit_second   <= SECOND_32[pps_look];

      // Passes
      if (pps_stage[3]) begin
        pps_bit_ahead     <= 5'd1;
        hundreds_bits     <= pps_hundreds;
        offset_in_bits    <= pps_offset;
        grid_bits         <= grid_error;
        pps_pass          <= 4'd1;
        pps_bit           <= '0;
        total_carry       <= 1'b0;
        total_borrow      <= 1'b0;
        remain_borrow     <= pps_grid_high;
        total_seen        <= 1'b0;
        total_full_missed <= 1'b0;
      end else if (pps_pass != '0) begin
        pps_bit       <= pps_bit + 5'd1;
        pps_bit_ahead <= pps_bit_ahead + 5'd1;
        if (pps_bit == 5'd31) pps_pass <= {pps_pass[2:0], 1'b0};
      end

      if (pps_pass[0]) begin
        hundreds_bits     <= {1'b0, hundreds_bits[23:1]};
        offset_in_bits    <= {1'b0, offset_in_bits[23:1]};
        total_carry       <= (hundreds_bit && offset_bit_in) || ((hundreds_bit ^ offset_bit_in) && total_carry);
        total_borrow      <= borrow_of(total_bit, bit_hundreds, total_borrow);
        remain_borrow     <= borrow_of(bit_hundreds, hundreds_bit, remain_borrow);
        total_seen        <= total_seen || total_bit;
        total_full_missed <= total_full_missed || (total_bit != bit_hundreds);
        total_bits        <= {total_bit, total_bits[31:1]};
        total_low_bits    <= {total_low_bit, total_low_bits[31:1]};
        remain_bits       <= {remain_bit, remain_bits[31:1]};
      end
      if (pps_pass[0] && pps_bit == 5'd31) begin
        total_wraps       <= !borrow_of(total_bit, bit_hundreds, total_borrow);
        pps_negative      <= total_is_zero && pps_phase[38:32] < 7'(EDGE_NS);
        phase_bits        <= pps_phase[38:32];
        whole_history     <= '0;
        raw_carry         <= '0;
      end

      if (pps_pass[1]) begin
        total_bits     <= {1'b0, total_bits[31:1]};
        total_low_bits <= {1'b0, total_low_bits[31:1]};
        phase_bits     <= {1'b0, phase_bits[6:1]};
        whole_history  <= {whole_history[4:0], whole_bit};
        raw_carry      <= raw_sum[2:1];
        raw_bits       <= {raw_sum[0], raw_bits[31:1]};
      end
      if (pps_pass[1] && pps_bit == 5'd31) begin
        offset_carry      <= 1'b0;
        half_borrow       <= 1'b0;
        start_borrow      <= 1'b0;
        end_borrow        <= 1'b0;
        low_borrow        <= 1'b0;
        difference_borrow <= 1'b0;
        step_borrow       <= 1'b0;
      end

      if (pps_pass[2]) begin
        raw_bits          <= {1'b0, raw_bits[31:1]};
        grid_bits         <= {grid_bits[7], grid_bits[7:1]};
        offset_carry      <= (raw_bit && offset_add) || ((raw_bit ^ offset_add) && offset_carry);
        half_borrow       <= borrow_of(offset_bit, bit_half, half_borrow);
        start_borrow      <= borrow_of(offset_bit, bit_start, start_borrow);
        end_borrow        <= borrow_of(offset_bit, bit_end, end_borrow);
        low_borrow        <= borrow_of(offset_bit, bit_second, low_borrow);
        difference_borrow <= borrow_of(offset_bit, grid_bit, difference_borrow);
        step_borrow       <= borrow_of(bit_second, difference_bit, step_borrow);
        offset_bits       <= {offset_bit, offset_bits[31:1]};
        low_bits          <= {low_bit, low_bits[31:1]};
        step_bits         <= {bit_second ^ difference_bit ^ step_borrow, step_bits[31:1]};
      end
      if (pps_pass[2] && pps_bit == 5'd31) begin
        pps_late_half  <= !borrow_of(offset_bit, bit_half, half_borrow);
        pps_near_start <= borrow_of(offset_bit, bit_start, start_borrow);
        pps_near_end   <= !borrow_of(offset_bit, bit_end, end_borrow);
      end
      if (pps_pass[3]) begin
        offset_bits <= {1'b0, offset_bits[31:1]};
        low_bits    <= {1'b0, low_bits[31:1]};
        error_bits  <= {pps_late_half ? low_bits[0] : offset_bits[0], error_bits[31:1]};
      end

      // Decision. The steps after a step onto this pulse are kept for the epoch end
      // that begins it, unless a step is already published.
      pps_done   <= pps_pass[3] && pps_bit == 5'd31;
      pps_rebase <= 1'b0;
      pps_reinit <= 1'b0;
      if (pps_done) begin
        pps_rebase <= ref_control[1] && mode == TRACK && !pps_lost && !pps_held
                      && !(step_allowed && pps_far);
        pps_reinit <= ref_control[1] && !pps_lost && !pps_held && step_allowed && pps_far;
        if (!pps_held && !step_pending) step_hundreds_next <= remain_bits[23:0];
      end
    end

  // ======================================================================
  // PI LOOP
  // ======================================================================
  // After each window the candidates are computed and taken at the next epoch end.
  // The integral and the rate are held within 200 ppm, and the integral only moves
  // while the error is below 1 us, so slewing a large error cannot wind it up.
  // The integral never leaves 200 ppm (below 2^23), so the loop runs on 25 to 27 bits.
  // The proportional term is saturated at 2^24, where the rate clamps to the same
  // side as it would unsaturated, and the integral step is only used below 1 us,
  // where it is below 2^18.
  localparam int LOOP_BITS = 25;

  localparam logic signed [LOOP_BITS-1:0] LOOP_HIGH = LOOP_BITS'(LIMIT_HIGH);
  localparam logic signed [LOOP_BITS-1:0] LOOP_LOW  = LOOP_BITS'(LIMIT_LOW);

  logic signed [63:0]          error_now;
  logic signed [LOOP_BITS-1:0] integral, integral_candidate;
  logic               saturate, saturate_sign;    // the proportional term is saturated, and its sign
  logic               error_small, error_inside;
  // Rates within 200 ppm are kept as their offset from 8 ns, whose sign also gives
  // the integer ns of the rate word, 7 or 8
  logic signed [LOOP_BITS-1:0] rate_steered, rate_average, rate_offset;
  logic signed [LOOP_BITS:0]   average_change;
  logic [1:0]         settle;
  logic               window_fresh;
  logic [26:0]        stable_count;
  logic               stable_done;                // stable_count reaches one second next
  logic               ever_locked;

  // Error range flags
  // The average is valid in the cycle of window_done, so the wide zero and one
  // checks are registered there and the nanosecond compares finish at settle[0].
  // A negative error is in range when the nanoseconds below the checked bits exceed
  // the negated limit in their own width (24 for 1 us, 28 for 100 ns).
  logic upper_zero, upper_ones, micro_zero, micro_ones, lock_zero, lock_ones, fraction_zero;
  logic below_micro, below_lock;

  assign error_now       = $signed(window_average);
  assign below_micro     = micro_zero && error_now[41:32] < MICRO_NS;
  assign below_lock      = lock_zero && error_now[38:32] < LOCK_NS;

  always_ff @(posedge clk or negedge por_n)
    if (!por_n) begin
      upper_zero    <= 1'b0;
      upper_ones    <= 1'b0;
      micro_zero    <= 1'b0;
      micro_ones    <= 1'b0;
      lock_zero     <= 1'b0;
      lock_ones     <= 1'b0;
      fraction_zero <= 1'b0;
    end else if (window_done) begin
      upper_zero    <= error_now[63:EPOCH_BITS + KP + LOOP_BITS - 1] == '0;
      upper_ones    <= error_now[63:EPOCH_BITS + KP + LOOP_BITS - 1] == '1;
      micro_zero    <= error_now[63:42] == '0;
      micro_ones    <= error_now[63:42] == '1;
      lock_zero     <= error_now[63:39] == '0;
      lock_ones     <= error_now[63:39] == '1;
      fraction_zero <= error_now[31:0] == '0;
    end

  // The candidates are worked out a bit a cycle, low bit first, on 27 bits, which
  // hold every value that is used. The first pass forms the integral sum and its
  // compares, the second the candidate integral, the third the rate sum and its
  // compares, and the fourth the rate word. The integral is copied at the start,
  // because an epoch end may move it meanwhile.
  localparam int PASS_BITS = LOOP_BITS + 2;

  logic [3:0]  loop_pass;                         // one-hot, passes 1 to 4
  logic [4:0]  loop_bit;
  logic        loop_pass_end;
  logic        bit_limit_high, bit_limit_low;
  logic [PASS_BITS-1:0] seen_bits;                // the integral, turned through twice
  logic [PASS_BITS-1:0] high_ring, low_ring;      // the limits, turned with every pass
  logic [31:0] limit_high_ring, limit_low_ring;
  logic [LOOP_BITS-1:0] step_bits_in, proportional_bits;
  logic        seen_bit, step_bit, proportional_bit, high_bit, low_bit_limit;
  logic        sum_bit, candidate_bit, rate_bit, rate_word_bit;
  logic        sum_borrow, sum_high_borrow, sum_low_borrow;
  logic        rate_borrow, rate_high_borrow, rate_low_borrow;
  logic        integral_above, integral_below, rate_above, rate_below;
  logic [PASS_BITS-1:0] sum_bits, candidate_bits, rate_bits;
  logic [31:0] rate_word_bits;

  // As in the pulse passes, the words are shifted out of copies. The integral's copy
  // is a ring, sign extended to 27 bits, which the first two passes turn once each.
  assign loop_pass_end    = loop_pass[3] ? loop_bit == 5'd31 : loop_bit == 5'(PASS_BITS - 1);
  assign seen_bit         = seen_bits[0];
  assign step_bit         = step_bits_in[0];
  // A saturated proportional term is 2^24 less one or -2^24, put in as it is
  // shifted out
  assign proportional_bit = !saturate ? proportional_bits[0] : loop_bit >= 5'(LOOP_BITS - 1) ? saturate_sign
                          : !saturate_sign;
  assign high_bit         = high_ring[0];
  assign low_bit_limit    = low_ring[0];
  assign bit_limit_high   = limit_high_ring[0];
  assign bit_limit_low    = limit_low_ring[0];
  assign sum_bit          = seen_bit ^ step_bit ^ sum_borrow;
  assign candidate_bit    = !error_small ? seen_bit : integral_above ? high_bit
                          : integral_below ? low_bit_limit : sum_bits[0];
  assign rate_bit         = candidate_bits[0] ^ proportional_bit ^ rate_borrow;
  assign rate_word_bit    = rate_above ? bit_limit_high : rate_below ? bit_limit_low : rate_bits[0];
  assign integral_candidate = candidate_bits[LOOP_BITS-1:0];
  assign rate_steered       = rate_word_bits[LOOP_BITS-1:0];

  always_ff @(posedge clk or negedge por_n)
    if (!por_n) begin
      settle           <= '0;
      error_small      <= 1'b0;
      error_inside     <= 1'b0;
      saturate         <= 1'b0;
      saturate_sign    <= 1'b0;
      seen_bits        <= '0;
      high_ring        <= PASS_BITS'(LOOP_HIGH);
      low_ring         <= PASS_BITS'(LOOP_LOW);
      limit_high_ring  <= LIMIT_HIGH[31:0];
      limit_low_ring   <= LIMIT_LOW[31:0];
      step_bits_in     <= '0;
      proportional_bits <= '0;
      loop_pass        <= '0;
      loop_bit         <= '0;
      sum_borrow       <= 1'b0;
      sum_high_borrow  <= 1'b0;
      sum_low_borrow   <= 1'b0;
      rate_borrow      <= 1'b0;
      rate_high_borrow <= 1'b0;
      rate_low_borrow  <= 1'b0;
      integral_above   <= 1'b0;
      integral_below   <= 1'b0;
      rate_above       <= 1'b0;
      rate_below       <= 1'b0;
      sum_bits         <= '0;
      candidate_bits   <= '0;
      rate_bits        <= '0;
      rate_word_bits   <= '0;
      window_fresh     <= 1'b0;
    end else begin
      settle <= {settle[0], window_done};

      if (settle[0]) begin
        error_small   <= below_micro || micro_ones && (error_now[41:32] > -MICRO_NS
                                                        || error_now[41:32] == -MICRO_NS && !fraction_zero);
        error_inside  <= below_lock || lock_ones && (error_now[38:32] > -LOCK_NS
                                                     || error_now[38:32] == -LOCK_NS && !fraction_zero);
        saturate      <= !upper_zero && !upper_ones;
        saturate_sign <= error_now[63];
      end

      // Pass control
      if (settle[1]) begin
        seen_bits         <= PASS_BITS'(integral);
        step_bits_in      <= error_now[EPOCH_BITS + KI +: LOOP_BITS];
        proportional_bits <= error_now[EPOCH_BITS + KP +: LOOP_BITS];
        loop_pass        <= 4'd1;
        loop_bit         <= '0;
        sum_borrow       <= 1'b0;
        sum_high_borrow  <= 1'b0;
        sum_low_borrow   <= 1'b0;
        rate_borrow      <= 1'b0;
        rate_high_borrow <= 1'b0;
        rate_low_borrow  <= 1'b0;
      end else if (loop_pass != '0) begin
        if (loop_pass_end) begin
          loop_bit  <= '0;
          loop_pass <= {loop_pass[2:0], 1'b0};
        end else begin
          loop_bit <= loop_bit + 5'd1;
        end
      end

      // Integral sum, above the high limit when the high limit less it is negative
      if (loop_pass[0] || loop_pass[1]) seen_bits <= {seen_bits[0], seen_bits[PASS_BITS-1:1]};
      if (loop_pass[2:0] != '0) begin
        high_ring <= {high_ring[0], high_ring[PASS_BITS-1:1]};
        low_ring  <= {low_ring[0], low_ring[PASS_BITS-1:1]};
      end
      if (loop_pass[3]) begin
        limit_high_ring <= {limit_high_ring[0], limit_high_ring[31:1]};
        limit_low_ring  <= {limit_low_ring[0], limit_low_ring[31:1]};
      end
      if (loop_pass[0]) step_bits_in <= {step_bits_in[LOOP_BITS-1], step_bits_in[LOOP_BITS-1:1]};
      if (loop_pass[2]) proportional_bits <= {proportional_bits[LOOP_BITS-1], proportional_bits[LOOP_BITS-1:1]};

      if (loop_pass[0]) begin
        sum_borrow      <= borrow_of(seen_bit, step_bit, sum_borrow);
        sum_high_borrow <= borrow_of(high_bit, sum_bit, sum_high_borrow);
        sum_low_borrow  <= borrow_of(sum_bit, low_bit_limit, sum_low_borrow);
        sum_bits        <= {sum_bit, sum_bits[PASS_BITS-1:1]};
        if (loop_bit == 5'(PASS_BITS - 1)) begin
          integral_above <= high_bit ^ sum_bit ^ sum_high_borrow;
          integral_below <= sum_bit ^ low_bit_limit ^ sum_low_borrow;
        end
      end

      // Candidate, then the rate sum from it
      if (loop_pass[1]) begin
        sum_bits       <= {1'b0, sum_bits[PASS_BITS-1:1]};
        candidate_bits <= {candidate_bit, candidate_bits[PASS_BITS-1:1]};
      end
      if (loop_pass[2]) begin
        rate_borrow      <= borrow_of(candidate_bits[0], proportional_bit, rate_borrow);
        rate_high_borrow <= borrow_of(high_bit, rate_bit, rate_high_borrow);
        rate_low_borrow  <= borrow_of(rate_bit, low_bit_limit, rate_low_borrow);
        candidate_bits   <= {candidate_bits[0], candidate_bits[PASS_BITS-1:1]};
        rate_bits        <= {rate_bit, rate_bits[PASS_BITS-1:1]};
        if (loop_bit == 5'(PASS_BITS - 1)) begin
          rate_above <= high_bit ^ rate_bit ^ rate_high_borrow;
          rate_below <= rate_bit ^ low_bit_limit ^ rate_low_borrow;
        end
      end

      // Rate word, 8 ns plus the clamped offset
      if (loop_pass[3]) begin
        rate_bits      <= {rate_bits[PASS_BITS-1], rate_bits[PASS_BITS-1:1]};
        rate_word_bits <= {rate_word_bit, rate_word_bits[31:1]};
      end

      // The candidates of the last window are taken no more once the passes have
      // begun, because the rings hold partial words until the end
      if (loop_pass[3] && loop_bit == 5'd31) window_fresh <= 1'b1;
      else if (epoch_end || settle[1])             window_fresh <= 1'b0;
    end

  // NEXT EPOCH AND MODE
  // rate_new and step_new always hold what the next epoch end publishes, and that
  // epoch end commits the state they were computed from.
  logic                        rate_from_window;
  logic signed [LOOP_BITS-1:0] integral_used;

  always_ff @(posedge clk or negedge por_n)
    if (!por_n) begin
      mode             <= FREE;
      integral_used    <= '0;
      rate_from_window <= 1'b0;
      rate_average     <= '0;
      average_change   <= '0;
      stable_done      <= 1'b0;
      ever_locked      <= 1'b0;
      locked           <= 1'b0;
    end else begin
      if (mode != TRACK)  locked <= 1'b0;
      else if (settle[1]) locked <= error_inside;

      average_change <= {rate_offset[LOOP_BITS-1], rate_offset} - {rate_average[LOOP_BITS-1], rate_average};
      stable_done    <= stable_count == 27'(STABLE - 2) && !ref_lost;

      if (epoch_end) rate_from_window <= 1'b0;
      case (mode)
        // Bit 0 written during a loss enters holdover, as a loss while tracking does
        FREE:
          if (ref_control[0] && ref_lost) mode <= HOLD;
          else if (ref_control[0])        mode <= TRACK;

        TRACK: begin
          if (window_fresh && !epoch_end) begin
            rate_from_window <= 1'b1;
            integral_used    <= integral_candidate;
          end
          if (epoch_end && rate_from_window && locked) begin
            rate_average <= rate_average + LOOP_BITS'(average_change >>> 4);
            ever_locked  <= 1'b1;
          end
          if (!ref_control[0])  mode <= FREE;
          else if (ref_lost)    mode <= HOLD;
        end

        // Holdover keeps the last locked average. The reference is taken up again
        // after one second without a loss, starting from that average.
        default:
          if (!ref_control[0])                mode <= FREE;
          else if (!ref_lost && stable_done) mode <= TRACK;
      endcase
    end

  // The integral, the published rate and the count of stable cycles have no por
  // reset. Their synchronous clears stand in for it, so they need no select in
  // front, and por holds the loop in FREE for several cycles of the running clock.
  always_ff @(posedge clk)
    if (mode == FREE) begin
      integral    <= '0;
      rate_offset <= '0;
    end else if (mode == TRACK) begin
      if (window_fresh && !epoch_end)          rate_offset <= rate_steered;
      if (epoch_end && rate_from_window)       integral    <= integral_used;
    end else begin
      rate_offset <= rate_average;
      if (ref_control[0] && !ref_lost && stable_done) integral <= rate_average;
    end

  always_ff @(posedge clk)
    if (mode != HOLD || ref_lost) stable_count <= '0;
    else                          stable_count <= stable_count + 27'd1;

  // The mode enters HOLD a cycle after the loss or after a write of bit 0 during
  // one, and leaves it a cycle after a write of 0, so the status bit takes the loss
  // and REF_CONTROL directly and follows both in the same cycle.
  assign holdover = ever_locked && ref_control[0] && (mode == HOLD || ref_lost);
  assign rate_new = {!rate_offset[LOOP_BITS-1], {(36 - LOOP_BITS - 1){rate_offset[LOOP_BITS-1]}}, rate_offset};

  // ======================================================================
  // PHASE STEP
  // ======================================================================
  // A pulse more than 1 us off the second moves the time forward onto it, by a
  // multiple of 100 ns so that the 10 MHz phase is kept. The step is only published
  // while no port runs and no start is armed or in delivery, and only at the first
  // epoch end after its pulse.
  logic step_wanted;

  always_ff @(posedge clk or negedge por_n)
    if (!por_n) begin
      pps_valid    <= 1'b0;
      step_wanted  <= 1'b0;
      step_new     <= 1'b0;
      step_pending <= 1'b0;
    end else begin
      step_wanted <= ref_control[1] && pps_valid && pps_far && !pps_lost && step_allowed && !step_pending;
      step_new    <= step_wanted;

      // A step onto a pulse more than 1 us off the second is never zero
      if (epoch_end) begin
        step_pending <= step_new;
        pps_valid    <= 1'b0;
      end
      // A pulse is not valid while the next one is worked out, because the step
      // then holds a partial word
      if (pps_stage[3])                                pps_valid <= 1'b0;
      else if (pps_done && !pps_held && !step_pending) pps_valid <= 1'b1;
    end

endmodule
