// Steering testbench of the time base against an ideal 10 MHz and PPS.
`timescale 1ns/1fs
module tb_time_base_steer;
  import tgen_pkg::*;

  // The oscillator runs OFFSET_PPM fast against the reference, which keeps true time.
  // +mode=lock covers lock, holdover and retake; +mode=pps covers the second alignment.
  real   offset_ppm = 40.0;
  real   half_period;
  string mode = "lock";

  logic clk_tx = 1'b0, clk_core = 1'b0;
  logic por_tx_n = 1'b0, por_core_n = 1'b0, rst_tx_n = 1'b0, rst_core_n = 1'b0;

  initial begin
    if (!$value$plusargs("ppm=%f", offset_ppm)) offset_ppm = 40.0;
    if (!$value$plusargs("mode=%s", mode)) mode = "lock";
    half_period = 4.0 / (1.0 + offset_ppm * 1.0e-6);
    forever #(half_period) clk_tx = !clk_tx;
  end

  initial begin
    #3;
    forever #8.001 clk_core = !clk_core;
  end

  // DUT
  logic         bus_req = 1'b0, bus_write = 1'b0;
  logic [23:0]  bus_addr = '0;
  logic [31:0]  bus_wdata = '0;
  logic         bus_ack;
  logic [1:0]   bus_status;
  logic [31:0]  bus_rdata;
  logic         ref_10m = 1'b0, pps_in = 1'b0;
  logic [7:0]   port_running = '0;
  logic [63:0]  cycle_tx, cycle_core;
  logic [47:0]  cycle_tx_ahead;
  logic         slices_ready;

  // The slices leave reset with the core in this testbench.
  assign slices_ready = rst_core_n;
  logic         epoch_wr;
  logic [46:0]  epoch_index;
  logic [95:0]  epoch_base;
  logic [35:0]  epoch_rate;
  logic         start_valid;
  logic [63:0]  start_cycle;
  logic [7:0]   start_mask;
  logic         stop_valid;
  logic [7:0]   stop_mask;

  time_base dut (.*);

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
    if (errors > 20 || $test$plusargs("first_error")) begin
      $display("FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endtask

  // REGISTER BUS
  task automatic bus_access(input logic write, input logic [23:0] address, input logic [31:0] data,
                            output logic [1:0] status, output logic [31:0] read_data);
    int waited;
    @(negedge clk_core);
    bus_req   = 1'b1;
    bus_write = write;
    bus_addr  = address;
    bus_wdata = data;
    @(negedge clk_core);
    bus_req = 1'b0;
    waited  = 1;
    while (!bus_ack) begin
      @(negedge clk_core);
      waited++;
      if (waited > 32) begin
        fail($sformatf("no bus response at 0x%06h", address));
        status = 2'bxx;
        return;
      end
    end
    status    = bus_status;
    read_data = bus_rdata;
  endtask

  task automatic write_ok(input logic [23:0] address, input logic [31:0] data);
    logic [1:0]  status;
    logic [31:0] read_data;
    bus_access(1'b1, address, data, status, read_data);
    if (status !== BUS_OK) fail($sformatf("write 0x%06h status %0d", address, status));
  endtask

  task automatic read_word(input logic [23:0] address, output logic [31:0] value);
    logic [1:0] status;
    bus_access(1'b0, address, 32'd0, status, value);
    if (status !== BUS_OK) fail($sformatf("read 0x%06h status %0d", address, status));
  endtask

  // REFERENCE
  // True time is simulation time. The 10 MHz has its rising edges on multiples of
  // 100 ns and the PPS marks the second at SECOND_MARK.
  bit        ref_on = 1'b1;
  realtime   second_mark = 150.0ms;

  initial begin
    #100;
    forever begin
      ref_10m = ref_on;
      #50 ref_10m = 1'b0;
      #50;
    end
  end

  task automatic pulse_at(input realtime when);
    #(when - $realtime);
    pps_in = 1'b1;
    #1us pps_in = 1'b0;
  endtask

  // PHASE OF THE TIME BASE
  // At every 10 MHz edge the time base time is taken from the DUT and carried on to
  // the edge itself, then compared against true time modulo 100 ns and modulo 1 s.
  realtime last_tx_edge = 0;
  real     phase_10m = 0.0, second_error = 0.0, phase_worst = 0.0;
  bit      track_phase = 1'b0;

  always @(posedge clk_tx) last_tx_edge = $realtime;

  // time(C) from the time base's integer words and the steering's fraction
  function automatic logic [95:0] time_now();
    return {dut.now_high, dut.now_low, dut.time_fraction};
  endfunction

  function automatic real time_ns();
    logic [95:0] now;
    now = time_now();
    return real'(now[95:32]) + real'(now[31:0]) / 4294967296.0 + ($realtime - last_tx_edge);
  endfunction

  function automatic real wrap(input real value, input real period);
    real folded;
    folded = value - period * $floor(value / period);
    return (folded >= period / 2.0) ? folded - period : folded;
  endfunction

  always @(posedge ref_10m) begin
    phase_10m    = wrap(time_ns(), 100.0);
    second_error = wrap(time_ns() - ($realtime - second_mark), 1.0e9);
    if (track_phase && (phase_10m > phase_worst || -phase_10m > phase_worst))
      phase_worst = phase_10m > 0.0 ? phase_10m : -phase_10m;
  end

  // RATE AND MONOTONIC TIME
  // Every published rate lies within 200 ppm, and time never goes back or jumps
  // by more than one fast cycle except at a published step.
  localparam logic [35:0] RATE_LIMIT = 36'd6_871_947;
  logic [95:0] last_time = '0;
  bit          steps_expected = 1'b0;
  int          steps_seen = 0;

  always @(posedge epoch_wr)
    if (epoch_rate > RATE_NOMINAL + RATE_LIMIT || epoch_rate < RATE_NOMINAL - RATE_LIMIT)
      fail($sformatf("rate %0h outside 200 ppm", epoch_rate));

  always @(posedge clk_tx)
    if (por_tx_n) begin
      if (last_time != '0) begin
        if (time_now() < last_time) fail("time went back");
        if (time_now() - last_time > 96'(RATE_NOMINAL + RATE_LIMIT)) begin
          steps_seen++;
          if (!steps_expected) fail("time stepped");
        end
      end
      last_time <= time_now();
    end

  // TIME AGAINST THE TABLE
  // In every cycle whose epoch entry has been published, time(C) must be
  // T_k + (C mod 2^17) * R_k exactly.
  logic [95:0]     table_base [longint unsigned];
  logic [35:0]     table_rate [longint unsigned];
  longint unsigned table_cycles = 0;
  int              table_errors = 0;

  always @(posedge clk_core)
    if (epoch_wr) begin
      table_base[epoch_index] = epoch_base;
      table_rate[epoch_index] = epoch_rate;
    end

  always @(posedge clk_tx)
    if (por_tx_n) begin
      longint unsigned k;
      logic [95:0]     expected;
      k = longint'(cycle_tx[63:EPOCH_BITS]);
      if (table_base.exists(k)) begin
        expected = table_base[k] + 96'(cycle_tx[EPOCH_BITS-1:0]) * 96'(table_rate[k]);
        table_cycles++;
        if (time_now() !== expected) begin
          table_errors++;
          if (table_errors <= 3)
            fail($sformatf("cycle %0h: time %h, table gives %h", cycle_tx, time_now(), expected));
        end
      end
    end

  // TIME OF C + K
  // The start trigger compares the whole ns of time(C + K), which the time base
  // keeps apart from time(C). It must follow the table exactly as well.
  int lead_errors = 0;

  always @(posedge clk_tx)
    if (por_tx_n) begin
      longint unsigned j;
      logic [63:0]     lead;
      logic [95:0]     expected;
      lead = cycle_tx + 64'(START_LEAD);
      j    = longint'(lead[63:EPOCH_BITS]);
      if (table_base.exists(j)) begin
        expected = table_base[j] + 96'(lead[EPOCH_BITS-1:0]) * 96'(table_rate[j]);
        if ({dut.lead_ns_high, dut.lead_low} !== expected[95:32]) begin
          lead_errors++;
          if (lead_errors <= 3)
            fail($sformatf("cycle %0h: time of C + K %h, table gives %h", cycle_tx,
                           {dut.lead_ns_high, dut.lead_low}, expected[95:32]));
        end
      end
    end

  // TIME MODULO 100 NS AND 1 S
  // The steering's fraction, phase and whole 100 ns with the steps must follow
  // time(C) exactly in every cycle, steps included.
  int counter_errors = 0;

  always @(posedge clk_tx)
    if (por_tx_n) begin
      logic [95:0]     now;
      longint unsigned ns, second;
      now    = time_now();
      ns     = now[95:32];
      second = (64'(dut.u_steer.hundreds) + 64'(dut.u_steer.hundreds_carry) + 64'(dut.u_steer.step_hundreds))
               % 64'd10_000_000 * 64'd100 + 64'(dut.u_steer.phase_ns);
      if (dut.u_steer.fraction !== now[31:0] || 64'(dut.u_steer.phase_ns) !== ns % 64'd100
          || second !== ns % 64'd1_000_000_000) begin
        counter_errors++;
        if (counter_errors <= 3)
          fail($sformatf("time %0d.%08h ns, steering has %0d ns modulo 1 s and fraction %08h", ns, now[31:0],
                         second, dut.u_steer.fraction));
      end
    end

  function automatic real rate_ppm();
    return (real'(dut.rate_current) / real'(RATE_NOMINAL) - 1.0) * 1.0e6;
  endfunction

  // TESTS
  logic [31:0] value;
  real         expected_ppm;
  int          start_count = 0;
  logic [63:0] boundary;

  always @(posedge clk_core) if (start_valid) start_count++;

  initial begin
    #20 por_tx_n = 1'b1;
    #37 por_core_n = 1'b1;
    #40 rst_tx_n = 1'b1;
    #50 rst_core_n = 1'b1;
    #1us;
    expected_ppm = 1.0e6 / (1.0 + offset_ppm * 1.0e-6) - 1.0e6;

    if (mode == "lock") begin
      // LOCK TO THE 10 MHZ
      $display("test: lock with the oscillator %0.1f ppm fast", offset_ppm);
      write_ok(24'h000114, 32'd1);
      #200ms;
      read_word(24'h000115, value);
      if (value !== 32'd1) fail($sformatf("REF_STATUS %0h after 200 ms, expected locked", value));
      $display("rate %0.3f ppm, expected %0.3f ppm", rate_ppm(), expected_ppm);
      if (rate_ppm() - expected_ppm > 0.2 || expected_ppm - rate_ppm() > 0.2) fail("rate not locked");
      track_phase = 1'b1;
      #20ms;
      $display("10 MHz phase within %0.2f ns over 20 ms", phase_worst);
      if (phase_worst > 12.0) fail("phase not locked");

      // HOLDOVER
      $display("test: holdover");
      ref_on = 1'b0;
      track_phase = 1'b0;
      #1ms;
      read_word(24'h000115, value);
      if (value !== 32'hA) fail($sformatf("REF_STATUS %0h in holdover, expected lost and holdover", value));
      #20ms;
      $display("holdover rate %0.3f ppm", rate_ppm());
      if (rate_ppm() - expected_ppm > 0.2 || expected_ppm - rate_ppm() > 0.2) fail("holdover rate");

      // RETAKE AFTER ONE STABLE SECOND
      $display("test: retake");
      ref_on = 1'b1;
      #900ms;
      // No PPS is connected in this run, so bit 2 is set from one second on
      read_word(24'h000115, value);
      if (value !== 32'hC) fail($sformatf("REF_STATUS %0h before one stable second, expected holdover", value));
      #150ms;
      read_word(24'h000115, value);
      if (value !== 32'h5) fail($sformatf("REF_STATUS %0h after the retake, expected locked", value));
      phase_worst = 0.0;
      track_phase = 1'b1;
      #10ms;
      $display("10 MHz phase within %0.2f ns after the retake", phase_worst);
      if (phase_worst > 12.0) fail("phase after the retake");
    end else begin
      // SECOND ALIGNMENT
      // A port runs when the pulse comes, so the time is only slewed. When the port
      // stops, a step is published and a start armed meanwhile waits for it.
      $display("test: second alignment");
      write_ok(24'h000114, 32'd3);
      port_running = 8'h04;
      pulse_at(second_mark);
      #5ms;
      $display("second error %0.1f ns while a port runs, rate %0.1f ppm", second_error, rate_ppm());
      if (rate_ppm() > -199.0 && rate_ppm() < 199.0) fail("not slewing at the limit");
      port_running = 8'h00;
      pulse_at(second_mark + 1s);
      steps_expected = 1'b1;
      while (!dut.step_pending) @(negedge clk_core);
      boundary = {cycle_tx[63:EPOCH_BITS] + 47'd1, 17'd0};
      write_ok(24'h000108, 32'd8);
      write_ok(24'h000109, 32'd0);
      write_ok(24'h00010A, 32'd1);
      read_word(24'h00010B, value);
      if (value !== 32'd5) fail($sformatf("START_STATUS %0h while a step is published", value));
      while (start_count == 0) @(negedge clk_core);
      if (start_cycle < boundary + START_LEAD) fail("start went out before the step began");
      // Up to two epochs of slew at 200 ppm pass between the pulse and the step
      #2ms;
      $display("second error %0.1f ns after the step", second_error);
      if (steps_seen != 1) fail($sformatf("%0d steps", steps_seen));
      if (second_error > 450.0 || second_error < -450.0) fail("step missed the second");
      #60ms;
      $display("second error %0.1f ns 60 ms later", second_error);
      if (second_error > 15.0 || second_error < -15.0) fail("second not held");
    end

    if (counter_errors != 0) fail($sformatf("%0d cycles with the steering off time(C)", counter_errors));
    if (table_errors != 0) fail($sformatf("%0d cycles with the time off the table", table_errors));
    if (lead_errors != 0) fail($sformatf("%0d cycles with the time of C + K off the table", lead_errors));
    $display("time checked against the table in %0d cycles", table_cycles);
    if (table_cycles < 64'd100_000_000) fail("time checked in too few cycles");
    if (errors == 0) $display("PASS");
    else $display("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #1400ms;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
