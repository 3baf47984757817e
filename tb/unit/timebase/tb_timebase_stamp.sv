// Directed testbench of the stamp arithmetic and the loop error flags at their boundaries.
`timescale 1ns/1ps
module tb_timebase_stamp;
  import tgen_pkg::*;

  // The steering runs at 0.53125 ns a cycle, so stamps near a boundary fall on
  // every half nanosecond and carry a fraction. One instance starts 80 ns before
  // the second wraps and the other 80 ns before the half second.
  localparam logic [35:0] RATE       = 36'h0_8800_0000;
  localparam int          INSTANCES  = 2;
  localparam logic [62:0] SECOND     = 63'd1_000_000_000 << 32;
  localparam logic [62:0] HALF       = 63'd500_000_000 << 32;
  localparam logic [62:0] EDGE_DELAY = 63'd12 << 32;
  localparam logic [39:0] PERIOD     = 40'd100 << 32;

  logic clk = 1'b0, por_n = 1'b0;
  logic ref_edge = 1'b0, pps_edge = 1'b0;

  always #4 clk = !clk;

  int errors = 0, checked = 0, wrapped = 0, beside = 0, late = 0, pulses = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  // Reference arithmetic on full-width values
  function automatic logic [62:0] second_of(input logic [62:0] raw);
    logic [63:0] value;
    value = {1'b0, raw} + {1'b0, SECOND} - {1'b0, EDGE_DELAY};
    if (value >= {1'b0, SECOND}) value = value - {1'b0, SECOND};
    return value[62:0];
  endfunction

  function automatic logic signed [63:0] grid_of(input logic [39:0] phase);
    logic signed [63:0] value;
    value = $signed({24'd0, phase}) - $signed({1'b0, EDGE_DELAY});
    if (value >= $signed({24'd0, PERIOD >> 1})) value = value - $signed({24'd0, PERIOD});
    return value;
  endfunction

  for (genvar index = 0; index < INSTANCES; index++) begin : lane
    logic [35:0] rate_new;
    logic [29:0] step_ns;
    logic        step_new, step_pending, locked, holdover;

    timebase_steer #(.CYCLE_PRESET(index == 0 ? 64'd124_999_990 : 64'd62_499_990)) dut (
      .clk, .por_n, .ref_edge, .pps_edge,
      .ref_lost(1'b0), .pps_lost(1'b0), .ref_control(2'b00), .rate_following(RATE),
      .epoch_end(1'b0), .step_allowed(1'b0),
      .rate_new, .step_ns, .step_new, .step_pending, .locked, .holdover
    );

    // PPS CHECK
    int                 worked = 0;
    logic [62:0]        raw, second;
    logic [39:0]        phase;
    logic signed [63:0] error, grid;
    logic [61:0]        step;
    logic [23:0]        remain;

    // The hundreds of a pulse are read a cycle late, and must be those of the cycle
    // of the pulse with any wrap of the phase taken
    logic [23:0] hundreds_at_pulse;

    always @(posedge clk)
      if (pps_edge && por_n)
        hundreds_at_pulse = 24'((64'(dut.hundreds) + 64'(dut.hundreds_carry)) % 64'd10_000_000);

    always @(posedge clk)
      if (dut.pps_done && dut.pps_hundreds !== hundreds_at_pulse)
        fail($sformatf("lane %0d: hundreds %0d at the pulse, %0d taken", index, hundreds_at_pulse, dut.pps_hundreds));

    // The stamp modulo one second is the phase and the whole 100 ns with the steps
    always @(posedge clk) begin
      if (dut.pps_done) begin
        phase  = dut.pps_phase;
        raw    = {31'((64'(dut.pps_hundreds) + 64'(dut.pps_offset)) % 64'd10_000_000 * 64'd100
                      + 64'(phase[38:32])), phase[31:0]};
        remain = 24'(64'd10_000_000 - 64'(dut.pps_hundreds) - (phase[38:32] >= 7'd62 ? 64'd1 : 64'd0));
      end
      if (dut.pps_done) begin
        second = second_of(raw);
        error  = second >= HALF ? $signed({1'b0, second}) - $signed({1'b0, SECOND})
                                : $signed({1'b0, second});
        grid   = grid_of(phase);
        step   = 62'($signed({1'b0, SECOND}) - ($signed({1'b0, second}) - grid));
        if (raw < EDGE_DELAY) wrapped++;
        if (raw >= (63'd11 << 32) && raw < (63'd13 << 32)) beside++;
        if (second >= HALF && second < HALF + (63'd100 << 32)) late++;
        worked++;
        if (dut.pps_error !== error)
          fail($sformatf("lane %0d stamp %h: error %h, expected %h", index, raw, dut.pps_error, error));
        checked++;
      end
      if (dut.pps_done) #1 begin
        if ({dut.step_ns, 32'd0} !== step)
          fail($sformatf("lane %0d stamp %h: step %h, expected %h", index, raw, {dut.step_ns, 32'd0}, step));
        if (dut.step_hundreds_next !== remain)
          fail($sformatf("lane %0d stamp %h: steps after a step %0d, expected %0d", index, raw,
                         dut.step_hundreds_next, remain));
      end
    end

    // 10 MHZ CHECK
    logic [39:0] edge_phase;
    always @(posedge clk) begin
      if (dut.edge_stage[0]) edge_phase = dut.edge_phase;
      // In FREE every change is taken against the grid, which starts the unwrap
      if (dut.edge_stage[3]) begin
        if (!dut.delta_init || $signed({{24{dut.phase_delta[39]}}, dut.phase_delta}) !== grid_of(edge_phase))
          fail($sformatf("lane %0d edge %h: start phase %h", index, edge_phase, dut.phase_delta));
        checked++;
      end
    end
  end

  // ERROR FLAGS
  // A window average and an integral are forced into a third instance. The range
  // flags, the saturated proportional term, the candidate integral and the rate word
  // are compared with full-width arithmetic.
  logic [35:0] range_rate;
  logic [29:0] range_step;
  logic        range_new, range_pending, range_locked, range_holdover;
  logic signed [63:0] average;
  int          ranges = 0;

  function automatic logic signed [63:0] bound_of(input int index);
    case (index)
      0:       return 64'sd0;
      1:       return 64'sd100 <<< 32;
      2:       return 64'sd1000 <<< 32;
      3:       return 64'sd1 <<< 39;
      4:       return 64'sd1 <<< 42;
      5:       return 64'sd1 <<< 44;
      default: return 64'sh7fff_ffff_ffff_ffff;
    endcase
  endfunction

  timebase_steer range_dut (
    .clk, .por_n, .ref_edge(1'b0), .pps_edge(1'b0),
    .ref_lost(1'b0), .pps_lost(1'b0), .ref_control(2'b00), .rate_following(tgen_pkg::RATE_NOMINAL),
    .epoch_end(1'b0), .step_allowed(1'b0),
    .rate_new(range_rate), .step_ns(range_step), .step_new(range_new), .step_pending(range_pending),
    .locked(range_locked), .holdover(range_holdover)
  );

  localparam longint LIMIT = 6_871_947;
  int          loops = 0;

  task automatic range_check(input logic signed [63:0] value, input longint integral_value);
    logic signed [43:0] scaled;
    logic signed [24:0] proportional, integral_step, integral_sum;
    logic               within_micro, within_lock;
    longint             candidate, rate_sum, offset;
    logic [35:0]        rate_word;
    int                 waited;
    average = value;
    force range_dut.integral = 25'(integral_value);
    force range_dut.window_average = average;
    force range_dut.window_done = 1'b1;
    @(negedge clk) force range_dut.window_done = 1'b0;
    repeat (2) @(negedge clk);
    within_micro = value < (64'sd1000 <<< 32) && value > -(64'sd1000 <<< 32);
    within_lock  = value < (64'sd100 <<< 32) && value > -(64'sd100 <<< 32);
    scaled       = value[63:20];
    proportional = (scaled[43:24] == '0 || scaled[43:24] == '1) ? scaled[24:0] : {scaled[43], {24{!scaled[43]}}};
    if (range_dut.error_small !== within_micro || range_dut.error_inside !== within_lock
        || range_dut.saturate !== !(scaled[43:24] == '0 || scaled[43:24] == '1))
      fail($sformatf("average %h: small %b inside %b saturated %b", value, range_dut.error_small,
                     range_dut.error_inside, range_dut.saturate));
    ranges++;

    // Loop candidates
    integral_step = value[48:24];
    integral_sum  = 25'(integral_value) - integral_step;
    if (!within_micro)                      candidate = integral_value;
    else if (longint'(integral_sum) > LIMIT)  candidate = LIMIT;
    else if (longint'(integral_sum) < -LIMIT) candidate = -LIMIT;
    else                                    candidate = longint'(integral_sum);
    rate_sum = candidate - longint'(proportional);
    offset   = rate_sum > LIMIT ? LIMIT : rate_sum < -LIMIT ? -LIMIT : rate_sum;
    rate_word = 36'(longint'(RATE_NOMINAL) + offset);
    waited = 0;
    while (range_dut.loop_pass != 2'd0 && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (waited == 0 || waited >= 200) fail($sformatf("loop took %0d cycles", waited));
    if (range_dut.integral_candidate !== 25'(candidate) || range_dut.rate_steered !== 25'(offset)
        || {!range_dut.rate_steered[24], {10{range_dut.rate_steered[24]}}, range_dut.rate_steered} !== rate_word)
      fail($sformatf("average %h integral %0d: candidate %0d rate %h, expected %0d and %h", value,
                     integral_value, $signed(range_dut.integral_candidate), range_dut.rate_steered,
                     candidate, rate_word));
    release range_dut.integral;
    loops++;
  endtask

  // STIMULUS
  // A pulse is worked out over 135 cycles, so pulses come 160 cycles apart and edges
  // every 8. Starting each sweep one cycle later moves the first pulse of a sweep
  // through every half nanosecond around the boundary. The sweep is made once with
  // no steps so far and once with a whole second of them, which must come to the
  // same stamps, and then with steps that move the stamps anywhere in the second.
  initial begin
    #20 por_n = 1'b1;
    for (int sweep = 0; sweep < 272; sweep++) begin
      @(negedge clk) por_n = 1'b0;
      @(negedge clk) por_n = 1'b1;
      if (sweep < 224) begin
        force lane[0].dut.step_hundreds = sweep < 112 ? 24'd0 : 24'd10_000_000;
        force lane[1].dut.step_hundreds = sweep < 112 ? 24'd10_000_000 : 24'd0;
      end else begin
        force lane[0].dut.step_hundreds = sweep % 2 ? 24'd9_999_999 : 24'($urandom % 10_000_001);
        force lane[1].dut.step_hundreds = sweep % 2 ? 24'd1 : 24'($urandom % 10_000_001);
      end
      repeat (120 + sweep % 112) @(negedge clk);
      for (int edge_count = 0; edge_count < 40; edge_count++) begin
        pps_edge = edge_count % 20 == 0;
        if (pps_edge) pulses++;
        ref_edge = 1'b1;
        @(negedge clk);
        pps_edge = 1'b0;
        ref_edge = 1'b0;
        repeat (7) @(negedge clk);
      end
      repeat (120) @(negedge clk);
    end
    release lane[0].dut.step_hundreds;
    release lane[1].dut.step_hundreds;

    for (int step = -1; step <= 1; step++)
      for (int bound = 0; bound < 7; bound++)
        for (int side = -1; side <= 1; side++) begin
          range_check(bound_of(bound) + 64'(step), side * (LIMIT - 3));
          range_check(-bound_of(bound) + 64'(step), side * (LIMIT - 3));
        end
    repeat (2000) begin
      average = {$urandom, $urandom};
      range_check(average >>> ($urandom % 60), longint'($urandom % (2 * LIMIT + 1)) - LIMIT);
    end
    release range_dut.window_average;
    release range_dut.window_done;

    $display("%0d error averages, %0d loop candidates", ranges, loops);
    $display("%0d checks, %0d wrapped stamps, %0d within 11 to 13 ns, %0d after the half second",
             checked, wrapped, beside, late);
    if (wrapped < 14 || beside < 3 || late < 14) fail("boundaries not covered");
    if (lane[0].worked != pulses || lane[1].worked != pulses)
      fail($sformatf("%0d pulses, %0d and %0d worked out", pulses, lane[0].worked, lane[1].worked));
    if (errors == 0) $display("PASS");
    else $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
