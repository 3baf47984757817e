// Unit testbench of the time base at the nominal rate.
`timescale 1ns/1ps
module tb_time_base;
  import tgen_pkg::*;

  // The preset puts the first epoch boundary 3,000 cycles after power-up, just below the
  // 48-bit wrap of the MAC's compare.
  localparam logic [63:0] PRESET = 64'h0000_FFFF_FFFC_0000 - 64'd3000;

  // CLOCKS
  // clk_core runs slightly slow and out of phase, so the crossings see every alignment
  logic clk_tx = 1'b0, clk_core = 1'b0;
  logic por_tx_n = 1'b0, por_core_n = 1'b0, rst_tx_n = 1'b0, rst_core_n = 1'b0;

  always #4     clk_tx = !clk_tx;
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

  time_base #(.CYCLE_PRESET(PRESET)) dut (.*);

  // CHECKS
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

  task automatic write_expect(input logic [23:0] address, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0]  status;
    logic [31:0] read_data;
    bus_access(1'b1, address, data, status, read_data);
    if (status !== expected)
      fail($sformatf("write 0x%06h status %0d, expected %0d", address, status, expected));
  endtask

  task automatic read_value(input logic [23:0] address, output logic [31:0] value);
    logic [1:0] status;
    bus_access(1'b0, address, 32'd0, status, value);
    if (status !== BUS_OK) fail($sformatf("read 0x%06h status %0d", address, status));
  endtask

  task automatic read_expect(input logic [23:0] address, input logic [31:0] expected, input logic [1:0] expected_status);
    logic [1:0]  status;
    logic [31:0] read_data;
    bus_access(1'b0, address, 32'd0, status, read_data);
    if (status !== expected_status || read_data !== expected)
      fail($sformatf("read 0x%06h gave %08h status %0d, expected %08h status %0d",
                     address, read_data, status, expected, expected_status));
  endtask

  // COUNTER AND GRAY CROSSING
  // C must hold the preset while the time base retimes the release of por through
  // its two flops, and count by one from then on. The core copy must never lead C nor lag
  // it by more than eight cycles, which also catches a torn Gray word. Seen at a
  // core edge, the copy is C before the edge three core cycles back, less one for
  // the Gray register, and three core cycles hold six or seven transmit edges.
  // The check starts once the three core registers hold values taken after reset,
  // which the time base's own release of por delays by two core cycles.
  localparam int   RELEASE = 2;               // clk_tx edges before the time base leaves por
  longint unsigned tx_cycles = 0;
  int              core_cycles = 0;
  int              lag_worst = 0;
  logic [63:0]     core_last = '0;

  always @(posedge clk_tx)
    if (por_tx_n) begin
      if (cycle_tx !== PRESET + 64'(tx_cycles > RELEASE ? tx_cycles - RELEASE : 0))
        fail($sformatf("C is %0h after %0d cycles", cycle_tx, tx_cycles));
      if (cycle_tx_ahead !== cycle_tx[47:0] + 48'(CYCLE_HOPS))
        fail($sformatf("C + %0d is %0h with C at %0h", CYCLE_HOPS, cycle_tx_ahead, cycle_tx));
      tx_cycles <= tx_cycles + 1;
    end

  always @(posedge clk_core)
    if (por_core_n) core_cycles <= core_cycles + 1;

  // SERIAL REGISTERS
  // The next epoch number and the high words of the times plus one are stepped
  // digit-serially after the cycle that loads from them. Whenever they are at rest
  // they must be right, and at the nominal rate the time of C is 8C ns and the time
  // of C + K is 8 (C + K) ns in every cycle.
  int serial_checks = 0, high_steps = 0;
  localparam logic [63:0] PRESET_NS = PRESET * 64'd8;
  logic [31:0] high_last = PRESET_NS[63:32];

  always @(posedge clk_tx)
    if (dut.tx_por_n) begin
      logic [63:0] lead_ns;
      lead_ns = (cycle_tx + 64'(START_LEAD)) * 64'd8;
      if ({dut.lead_ns_high, dut.lead_low} !== lead_ns)
        fail($sformatf("time of C + K is %0h with C at %0h", {dut.lead_ns_high, dut.lead_low}, cycle_tx));
      if ({dut.now_high, dut.now_low} !== cycle_tx * 64'd8)
        fail($sformatf("time of C is %0h with C at %0h", {dut.now_high, dut.now_low}, cycle_tx));
      if (!dut.u_now_plus.busy && !dut.now_wrap && dut.now_plus !== dut.now_high + 32'd1)
        fail($sformatf("now_plus %0h with the high word at %0h", dut.now_plus, dut.now_high));
      if (!dut.u_lead_plus.busy && !dut.lead_wrap && dut.lead_plus !== dut.lead_ns_high + 32'd1)
        fail($sformatf("lead_plus %0h with the high word at %0h", dut.lead_plus, dut.lead_ns_high));
      if (!dut.table_due && !(dut.pass_active && dut.pass_table)) begin
        serial_checks++;
        if (dut.epoch_plus !== {1'b0, dut.cycle_high + 47'd1})
          fail($sformatf("epoch_plus %0h in epoch %0h", dut.epoch_plus, dut.cycle_high));
      end
      if (dut.now_high != high_last) high_steps++;
      high_last <= dut.now_high;
    end

  // The core copy carries its bits above the Gray code on from their successor
  int core_wraps = 0;

  always @(posedge clk_core)
    if (dut.core_por_n) begin
      if (!dut.u_core_plus.busy && !dut.core_wrap && dut.core_plus[45:0] !== cycle_core[63:18] + 46'd1)
        fail($sformatf("core_plus %0h with cycle_core at %0h", dut.core_plus, cycle_core));
      if (dut.core_wrap) core_wraps++;
    end

  always @(posedge clk_core)
    if (por_core_n && por_tx_n && tx_cycles > 8 && core_cycles > 3 + RELEASE) begin
      longint lag;
      lag = longint'(cycle_tx - cycle_core);
      if (lag < 0 || lag > 8) fail($sformatf("cycle_core %0h against C %0h", cycle_core, cycle_tx));
      if (cycle_core < core_last) fail("cycle_core went back");
      if (int'(lag) > lag_worst) lag_worst = int'(lag);
      core_last <= cycle_core;
    end

  // EPOCH ENTRIES
  // At the nominal rate every entry must be T_k = k * 2^52 and R_k = 8 ns.
  int          entries = 0;
  logic        seen [4];

  logic rst_core_sampled = 1'b0;

  always @(posedge clk_core) rst_core_sampled <= rst_core_n;

  // Publication delay: transmit cycles from the start of an epoch to the entry of
  // the next one at the core side
  int publish_worst = 0, publish_best = 1000;

  always @(posedge clk_core)
    if (epoch_wr && epoch_index == cycle_tx[63:EPOCH_BITS] + 47'd1 && cycle_tx[EPOCH_BITS-1:0] < 17'd1000) begin
      if (int'(cycle_tx[EPOCH_BITS-1:0]) > publish_worst) publish_worst = int'(cycle_tx[EPOCH_BITS-1:0]);
      if (int'(cycle_tx[EPOCH_BITS-1:0]) < publish_best)  publish_best  = int'(cycle_tx[EPOCH_BITS-1:0]);
    end

  always @(posedge clk_core)
    if (epoch_wr) begin
      entries++;
      if (!rst_core_sampled) fail("epoch entry during rst_core");
      if (epoch_base !== 96'({epoch_index, 52'd0}) || epoch_rate !== RATE_NOMINAL)
        fail($sformatf("entry %0h has base %0h rate %0h", epoch_index, epoch_base, epoch_rate));
      if (epoch_index > cycle_core[63:EPOCH_BITS] + 1 || epoch_index + 1 < cycle_core[63:EPOCH_BITS])
        fail($sformatf("entry %0h outside k-1..k+1 of cycle %0h", epoch_index, cycle_core));
      seen[epoch_index[1:0]] = 1'b1;
    end

  // A resend sends three entries, each in a pass of 45 transmit cycles and a crossing
  localparam int TABLE_WAIT = 120;           // core cycles

  task automatic clear_seen();
    for (int i = 0; i < 4; i++) seen[i] = 1'b0;
  endtask

  task automatic expect_table(input string when);
    logic [46:0] k;
    k = cycle_core[63:EPOCH_BITS];
    if (!seen[2'(k - 1)] || !seen[2'(k)] || !seen[2'(k + 1)])
      fail($sformatf("table incomplete %s", when));
  endtask

  // START AND STOP STROBES
  int          starts = 0, stops = 0;
  logic [63:0] last_start;
  logic [7:0]  last_start_mask, last_stop_mask;
  logic [63:0] start_seen_at;

  always @(posedge clk_core) begin
    if (start_valid) begin
      starts++;
      last_start      = start_cycle;
      last_start_mask = start_mask;
      start_seen_at   = cycle_tx;
    end
    if (stop_valid) begin
      stops++;
      last_stop_mask = stop_mask;
    end
  end

  task automatic wait_core(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  function automatic logic [63:0] ceil_div8(input logic [63:0] value);
    return (value + 64'd7) >> 3;
  endfunction

  // 10 MHZ SOURCE
  bit ref_on = 1'b1;

  always begin
    #50;
    if (ref_on) ref_10m = !ref_10m;
  end

  // TESTS
  logic [31:0] low, high, fraction;
  logic [63:0] s_time, snap_c, cycle_before, cycle_after, ahead;
  int          count;
  time         t0;

  initial begin
    clear_seen();
    #20 por_tx_n = 1'b1;
    #37 por_core_n = 1'b1;
    #40 rst_tx_n = 1'b1;
    #50 rst_core_n = 1'b1;

    // Table after power-up
    wait_core(TABLE_WAIT);
    expect_table("after power-up");
    if (entries != 3) fail($sformatf("%0d entries after power-up", entries));

    // Registers
    $display("test: registers");
    read_expect(24'h000110, 32'd8, BUS_OK);
    read_expect(24'h000111, 32'd0, BUS_OK);
    read_expect(24'h00010B, 32'd0, BUS_OK);
    read_expect(24'h000115, 32'd0, BUS_OK);
    read_expect(24'h0001FF, 32'd0, BUS_UNMAPPED);
    read_expect(24'h000106, 32'd0, BUS_UNMAPPED);
    write_expect(24'h000110, 32'd9, BUS_REFUSED);
    write_expect(24'h000101, 32'd9, BUS_REFUSED);
    write_expect(24'h000114, 32'd3, BUS_OK);
    read_expect(24'h000114, 32'd3, BUS_OK);
    write_expect(24'h000114, 32'd0, BUS_OK);

    // Snapshot
    $display("test: snapshot");
    cycle_before = cycle_tx;
    write_expect(24'h000100, 32'd0, BUS_OK);
    cycle_after = cycle_tx;
    read_value(24'h000101, low);
    read_value(24'h000102, high);
    snap_c = {high, low};
    if (snap_c < cycle_before || snap_c > cycle_after) fail($sformatf("snapshot %0h outside %0h..%0h", snap_c, cycle_before, cycle_after));
    read_value(24'h000103, low);
    read_value(24'h000104, high);
    read_value(24'h000105, fraction);
    if ({high, low} !== snap_c * 8 || fraction !== 32'd0)
      fail($sformatf("snapshot time %0h.%08h for cycle %0h", {high, low}, fraction, snap_c));

    // Epoch boundary and the entry of the next epoch
    $display("test: epoch entries");
    clear_seen();
    while (cycle_core[EPOCH_BITS-1:0] > 17'd100) @(negedge clk_core);
    wait_core(40);
    if (!seen[2'(cycle_core[63:EPOCH_BITS] + 1)]) fail("entry of the next epoch not published");

    // Timed start at the nominal rate
    $display("test: timed start");
    s_time = (cycle_tx + 64'd20000) * 8 + 64'd3;
    write_expect(24'h000108, s_time[31:0], BUS_OK);
    write_expect(24'h000109, s_time[63:32], BUS_OK);
    write_expect(24'h00010A, 32'h0000_00A5, BUS_OK);
    read_expect(24'h00010B, 32'd1, BUS_OK);
    write_expect(24'h00010A, 32'h0000_0001, BUS_REFUSED);
    count = starts;
    while (starts == count && cycle_tx < ceil_div8(s_time)) @(negedge clk_core);
    wait_core(20);
    if (starts != count + 1) fail("start not delivered once");
    if (last_start !== ceil_div8(s_time))
      fail($sformatf("start_cycle %0d, expected ceil(S/8) = %0d", last_start, ceil_div8(s_time)));
    if (last_start_mask !== 8'hA5) fail("start mask");
    if (last_start - start_seen_at < 64'(START_LEAD - 16))
      fail($sformatf("start delivered only %0d cycles ahead", last_start - start_seen_at));
    read_expect(24'h00010B, 32'd0, BUS_OK);

    // Start across an epoch boundary, S a multiple of 8
    while (cycle_tx[EPOCH_BITS-1:0] < 17'h1A000 || cycle_tx[EPOCH_BITS-1:0] > 17'h1A100) @(negedge clk_core);
    s_time = (cycle_tx + 64'd28672) * 8;
    write_expect(24'h000108, s_time[31:0], BUS_OK);
    write_expect(24'h000109, s_time[63:32], BUS_OK);
    write_expect(24'h00010A, 32'h0000_0001, BUS_OK);
    count = starts;
    wait_core(16000);
    if (starts != count + 1 || last_start !== s_time / 8)
      fail($sformatf("start across an epoch: %0d, expected %0d", last_start, s_time / 8));

    // A start in the past goes out at once with C + K
    s_time = 64'd8;
    write_expect(24'h000108, s_time[31:0], BUS_OK);
    write_expect(24'h000109, s_time[63:32], BUS_OK);
    cycle_before = cycle_tx;
    write_expect(24'h00010A, 32'h0000_0002, BUS_OK);
    wait_core(20);
    if (last_start < cycle_before + START_LEAD || last_start > cycle_before + START_LEAD + 64)
      fail("start in the past");

    // Stop cancels an armed start for the named ports
    $display("test: stop");
    s_time = (cycle_tx + 64'd100000) * 8;
    write_expect(24'h000108, s_time[31:0], BUS_OK);
    write_expect(24'h000109, s_time[63:32], BUS_OK);
    write_expect(24'h00010A, 32'h0000_000F, BUS_OK);
    count = stops;
    write_expect(24'h00010C, 32'h0000_0003, BUS_OK);
    wait_core(2);
    if (stops != count + 1 || last_stop_mask !== 8'h03) fail("stop strobe");
    read_expect(24'h00010B, 32'd1, BUS_OK);
    write_expect(24'h00010C, 32'h0000_000C, BUS_OK);
    read_expect(24'h00010B, 32'd0, BUS_OK);
    count = starts;
    while (cycle_tx < s_time / 8 + 100) @(negedge clk_core);
    if (starts != count) fail("cancelled start was delivered");

    // The high word of S is compared in two halves. A start whose high word is
    // ahead in only one half, with its low word already reached, must wait.
    $display("test: start compare halves");
    ahead = (cycle_tx + 64'(START_LEAD)) * 8;
    while (ahead[47:32] == 16'hFFFF) begin
      @(negedge clk_core);
      ahead = (cycle_tx + 64'(START_LEAD)) * 8;
    end
    for (int half = 0; half < 2; half++) begin
      s_time = (half == 0) ? {ahead[63:48], 16'hFFFF, 32'd0} : {ahead[63:48] + 16'd1, ahead[47:32], 32'd0};
      write_expect(24'h000108, s_time[31:0], BUS_OK);
      write_expect(24'h000109, s_time[63:32], BUS_OK);
      count = starts;
      write_expect(24'h00010A, 32'h0000_0001, BUS_OK);
      wait_core(200);
      if (starts != count) fail($sformatf("start at %h went out at %h", s_time, (cycle_tx + 64'(START_LEAD)) * 8));
      write_expect(24'h00010C, 32'h0000_0001, BUS_OK);
      read_expect(24'h00010B, 32'd0, BUS_OK);
    end

    // Core reset in the middle of a table broadcast, then an access in its first cycle
    $display("test: core reset during the table");
    wait_core(10);
    clear_seen();
    @(negedge clk_core) rst_core_n = 1'b0;
    wait_core(20);
    @(negedge clk_core) rst_core_n = 1'b1;
    wait_core(4);
    @(negedge clk_core) rst_core_n = 1'b0;
    wait_core(5);
    clear_seen();
    rst_core_n = 1'b1;
    read_expect(24'h000110, 32'd8, BUS_OK);
    wait_core(TABLE_WAIT);
    expect_table("after a core reset in the broadcast");

    // Core resets that cut a resend short after its first entry, so that the next
    // resend is asked for while the last is still sending. The kept entries must
    // then still be k-1, k and k+1 two publications later.
    for (int length = 1; length <= 4; length++) begin
      wait_core(10);
      @(negedge clk_core) rst_core_n = 1'b0;
      wait_core(8);
      @(negedge clk_core) rst_core_n = 1'b1;
      count = entries;
      while (entries == count) @(negedge clk_core);
      rst_core_n = 1'b0;
      wait_core(length);
      clear_seen();
      rst_core_n = 1'b1;
      wait_core(TABLE_WAIT);
      expect_table($sformatf("after a core reset of %0d cycles that cut a resend short", length));
    end
    for (int boundary = 0; boundary < 2; boundary++) begin
      count = entries;
      while (entries == count) @(negedge clk_core);
    end
    wait_core(10);
    clear_seen();
    @(negedge clk_core) rst_core_n = 1'b0;
    wait_core(8);
    @(negedge clk_core) rst_core_n = 1'b1;
    wait_core(TABLE_WAIT);
    expect_table("after a later core reset");

    // Transmit reset drops an armed start and leaves C alone
    s_time = (cycle_tx + 64'd30000) * 8;
    write_expect(24'h000108, s_time[31:0], BUS_OK);
    write_expect(24'h000109, s_time[63:32], BUS_OK);
    write_expect(24'h00010A, 32'h0000_0001, BUS_OK);
    @(negedge clk_tx) rst_tx_n = 1'b0;
    repeat (16) @(negedge clk_tx);
    rst_tx_n = 1'b1;
    read_expect(24'h00010B, 32'd0, BUS_OK);

    // Reference loss
    $display("test: reference loss");
    read_expect(24'h000115, 32'd0, BUS_OK);
    ref_on = 1'b0;
    #1.2us;
    read_expect(24'h000115, 32'd0, BUS_OK);
    #1us;
    read_expect(24'h000115, 32'd2, BUS_OK);
    ref_on = 1'b1;
    #1us;
    read_expect(24'h000115, 32'd0, BUS_OK);

    // PPS lost 0.5 ms after the pulse was due, not before
    @(negedge clk_tx) pps_in = 1'b1;
    t0 = $time;
    #1us pps_in = 1'b0;
    #(1000.49ms - 1us);
    read_expect(24'h000115, 32'd0, BUS_OK);
    #0.03ms;
    read_expect(24'h000115, 32'd4, BUS_OK);

    $display("worst cycle_core lag: %0d transmit cycles", lag_worst);
    $display("entry of the next epoch %0d to %0d transmit cycles into the epoch", publish_best, publish_worst);
    // The preset puts the wrap of the low time word 2.1 ms after power-up
    if (high_steps < 1 || serial_checks < 1000 || core_wraps < 100)
      fail($sformatf("high word stepped %0d times, %0d serial checks, %0d wraps of the Gray code",
                     high_steps, serial_checks, core_wraps));
    if (errors == 0) $display("PASS");
    else $display("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #1100ms;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
