// Unit testbench of the stream scheduler against a reference heap.
`timescale 1ns/1ps
module tb_stream_scheduler;
  import tgen_pkg::*;

  // CLOCK AND TIME BASE
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] cycle_core = 64'h0000_00FF_FFFF_0000;   // crosses 2^40 during the run
  longint      now = 0;

  always #8 clk = !clk;

  always @(posedge clk) begin
    cycle_core <= cycle_core + 64'd2;
    now        <= now + 1;
  end

  // DUT
  logic         bus_req = 1'b0, bus_write = 1'b0;
  logic [19:0]  bus_addr = '0;
  logic [31:0]  bus_wdata = '0;
  logic         bus_ack;
  logic [1:0]   bus_status;
  logic [31:0]  bus_rdata;
  logic         start_valid = 1'b0;
  logic [63:0]  start_cycle = '0;
  logic         stop = 1'b0;
  logic         table_ready = 1'b1;
  logic         rel_valid, rel_ready;
  logic [6:0]   rel_stream;
  logic [63:0]  rel_due;
  logic [31:0]  rel_seq;
  logic         rel_first, rel_run_first;
  logic [1:0]   rel_len_mode;
  logic [10:0]  rel_len, rel_len_max;
  logic         wb_done = 1'b0;
  logic [6:0]   wb_stream = '0;
  logic         running;
  logic [127:0] stream_drained;
  logic         port_drained;

  stream_scheduler #(.PORT(3)) dut (.*);

  // CHECKS
  int errors = 0;

  // Build bound of the specification, section Scheduling, counted from the edge that
  // takes the start to the edge that offers the first release: five cycles before the
  // walk, seven an enabled stream and one for each of the three later rows of the enable
  // copy, one cycle, four a tree node from node 64 on and five below, one cycle and five
  // for the fetch. A path replay under way adds twelve cycles and each of at most eight
  // write-backs one.
  localparam int WALK_CYCLES = 128 * 7 + 3;
  localparam int TREE_CYCLES = 64 * 4 + 63 * 5;
  localparam int BUILD_IDLE  = 5 + WALK_CYCLES + 1 + TREE_CYCLES + 1 + 5;
  localparam int BUILD_BOUND = BUILD_IDLE + 12 + 8;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", now, message);
    if (errors > 20 || $test$plusargs("first_error")) begin
      $display("FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endtask

  // REGISTER BUS
  int bus_wait_worst = 0;

  task automatic bus_access(input logic write, input logic [19:0] address, input logic [31:0] data,
                            output logic [1:0] status, output logic [31:0] read_data);
    int waited;
    @(negedge clk);
    bus_req   = 1'b1;
    bus_write = write;
    bus_addr  = address;
    bus_wdata = data;
    @(negedge clk);
    bus_req = 1'b0;
    waited  = 1;
    while (!bus_ack) begin
      @(negedge clk);
      waited++;
      if (waited > 32) begin
        fail($sformatf("no bus response at 0x%05h", address));
        status = 2'bxx;
        return;
      end
    end
    if (waited > bus_wait_worst) bus_wait_worst = waited;
    status    = bus_status;
    read_data = bus_rdata;
  endtask

  // Due reads of random streams, to meet the longest sifts of a build and of releases
  task automatic due_reads(input int count);
    logic [1:0]  status;
    logic [31:0] read_data;
    for (int i = 0; i < count; i++) begin
      bus_access(1'b0, word_address($urandom_range(127), 14 + $urandom_range(1)), 32'd0, status, read_data);
      if (status !== BUS_OK) fail($sformatf("due read status %0d", status));
    end
  endtask

  task automatic bus_write_expect(input logic [19:0] address, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0]  status;
    logic [31:0] read_data;
    bus_access(1'b1, address, data, status, read_data);
    if (status !== expected)
      fail($sformatf("write 0x%05h status %0d, expected %0d", address, status, expected));
  endtask

  task automatic bus_read_expect(input logic [19:0] address, input logic [31:0] expected, input logic [1:0] expected_status);
    logic [1:0]  status;
    logic [31:0] read_data;
    bus_access(1'b0, address, 32'd0, status, read_data);
    if (status !== expected_status || read_data !== expected)
      fail($sformatf("read 0x%05h gave %08h status %0d, expected %08h status %0d",
                     address, read_data, status, expected, expected_status));
  endtask

  function automatic logic [19:0] word_address(input int stream, input int word);
    return 20'h10000 + 20'(16 * stream + word);
  endfunction

  // STREAM CONFIGURATION
  logic [23:0] cfg_int [128];
  logic [15:0] cfg_frac [128];
  logic [31:0] cfg_offset [128];
  logic [10:0] cfg_min [128], cfg_max [128], cfg_step [128];
  logic [1:0]  cfg_mode [128];

  task automatic configure(input int s, input int interval, input int fraction, input int offset,
                           input int mode, input int min, input int max, input int step);
    cfg_int[s]    = 24'(interval);
    cfg_frac[s]   = 16'(fraction);
    cfg_offset[s] = 32'(offset);
    cfg_mode[s]   = 2'(mode);
    cfg_min[s]    = 11'(min);
    cfg_max[s]    = 11'(max);
    cfg_step[s]   = 11'(step);
    bus_write_expect(word_address(s, 4), {8'd0, cfg_int[s]}, BUS_OK);
    bus_write_expect(word_address(s, 5), {16'd0, cfg_frac[s]}, BUS_OK);
    bus_write_expect(word_address(s, 6), cfg_offset[s], BUS_OK);
    bus_write_expect(word_address(s, 7), {8'd0, cfg_mode[s], cfg_max[s], cfg_min[s]}, BUS_OK);
    bus_write_expect(word_address(s, 8), {21'd0, cfg_step[s]}, BUS_OK);
  endtask

  task automatic set_enables(input logic [127:0] mask);
    for (int i = 0; i < 4; i++) bus_write_expect(20'h00010 + 20'(i), mask[32*i +: 32], BUS_OK);
  endtask

  // REFERENCE HEAP
  // The reference keeps every stream's 64.16 due and picks the smallest (due, stream)
  // by a linear search, with no knowledge of the heap.
  logic [79:0] ref_acc [128];
  logic [63:0] ref_base [128];
  logic [31:0] ref_seq [128];
  logic [10:0] ref_len [128];
  logic        ref_live [128];
  logic        ref_run_first;
  int          released_total;
  int          released_of [128];
  longint      disable_time [128];

  task automatic reference_start(input logic [63:0] start_at, input logic [127:0] mask);
    for (int s = 0; s < 128; s++) begin
      ref_live[s]     = mask[s];
      ref_base[s]     = start_at + {32'd0, cfg_offset[s]};
      ref_acc[s]      = {ref_base[s], 16'd0};
      ref_seq[s]      = 0;
      ref_len[s]      = cfg_min[s];
      disable_time[s] = -1;
    end
    ref_run_first = 1'b1;
  endtask

  function automatic int reference_head();
    int best = -1;
    for (int s = 0; s < 128; s++)
      if (ref_live[s] && (best < 0 || ref_acc[s][79:16] < ref_acc[best][79:16])) best = s;
    return best;
  endfunction

  // ENGINE MODEL
  int     ready_period = 1;        // rel_ready once every ready_period cycles
  int     ready_phase = 0;
  bit     engine_hold = 1'b0;
  int     wb_delay_min = 20, wb_delay_span = 100;
  int     wb_stream_q [256];
  longint wb_time_q [256];
  int     wb_head = 0, wb_tail = 0;
  longint wb_last = 0;
  bit     check_releases = 1'b1;

  assign rel_ready = !engine_hold && ready_phase == 0;

  always @(posedge clk) begin
    ready_phase <= (ready_phase + 1 >= ready_period) ? 0 : ready_phase + 1;
  end

  // Write-backs come in release order after a random delay
  always @(posedge clk) begin
    wb_done <= 1'b0;
    if (wb_head != wb_tail && wb_time_q[wb_head % 256] <= now) begin
      wb_done   <= 1'b1;
      wb_stream <= 7'(wb_stream_q[wb_head % 256]);
      wb_head   <= wb_head + 1;
    end
  end

  // Release checks
  int     fire_count = 0;
  longint last_fire = -1;

  always @(posedge clk) begin
    if (rel_valid && rel_ready) begin
      int     expected;
      longint when;
      logic [127:0] product;
      logic [63:0]  direct_due;
      logic [10:0]  expected_len;
      fire_count++;
      last_fire = now;
      when = now + wb_delay_min + $urandom_range(wb_delay_span);
      if (when <= wb_last) when = wb_last + 1;
      wb_last = when;
      wb_stream_q[wb_tail % 256] = rel_stream;
      wb_time_q[wb_tail % 256]   = when;
      wb_tail = wb_tail + 1;

      if (check_releases) begin
        expected = reference_head();
        // A disable seen by the scheduler one cycle after its acknowledge may still
        // let that stream go once.
        while (expected >= 0 && disable_time[expected] >= 0 && expected != rel_stream) begin
          ref_live[expected] = 1'b0;
          expected = reference_head();
        end
        if (expected != rel_stream) begin
          fail($sformatf("released stream %0d, reference %0d", rel_stream, expected));
        end else begin
          if (disable_time[expected] >= 0 && now > disable_time[expected] + 2)
            fail($sformatf("stream %0d released %0d cycles after its disable", expected, now - disable_time[expected]));
          product    = 128'(ref_seq[expected]) * 128'({cfg_int[expected], cfg_frac[expected]});
          direct_due = ref_base[expected] + product[79:16];
          expected_len = (cfg_mode[expected] == LEN_STEPPED) ? ref_len[expected] : cfg_min[expected];
          if (rel_due !== ref_acc[expected][79:16] || rel_due !== direct_due)
            fail($sformatf("stream %0d due %0d, reference %0d, direct %0d", expected, rel_due,
                           ref_acc[expected][79:16], direct_due));
          if (rel_seq !== ref_seq[expected])
            fail($sformatf("stream %0d seq %0d, reference %0d", expected, rel_seq, ref_seq[expected]));
          if (rel_first !== (ref_seq[expected] == 0))
            fail($sformatf("stream %0d first flag %0b", expected, rel_first));
          if (rel_run_first !== ref_run_first)
            fail($sformatf("run first flag %0b", rel_run_first));
          if (rel_len_mode !== cfg_mode[expected] || rel_len !== expected_len || rel_len_max !== cfg_max[expected])
            fail($sformatf("stream %0d length %0d/%0d/%0d, reference %0d/%0d/%0d", expected, rel_len_mode,
                           rel_len, rel_len_max, cfg_mode[expected], expected_len, cfg_max[expected]));
          if ($signed(rel_due - (cycle_core + 64'(LEAD))) > 0)
            fail($sformatf("stream %0d released before due - LEAD", expected));
          ref_acc[expected] = ref_acc[expected] + {40'd0, cfg_int[expected], cfg_frac[expected]};
          ref_seq[expected] = ref_seq[expected] + 1;
          if (cfg_mode[expected] == LEN_STEPPED)
            ref_len[expected] = (12'(ref_len[expected]) + 12'(cfg_step[expected]) <= 12'(cfg_max[expected]))
                                ? ref_len[expected] + cfg_step[expected] : cfg_min[expected];
          ref_run_first = 1'b0;
          if (disable_time[expected] >= 0) ref_live[expected] = 1'b0;
        end
      end
      released_total++;
      released_of[rel_stream]++;
    end
  end

  // Release loop, fire to fire, while every head is already due
  int     loop_worst = 0, loop_count = 0;
  bit     loop_timing = 1'b0;
  longint loop_last = -1;

  always @(posedge clk)
    if (loop_timing && rel_valid && rel_ready) begin
      if (loop_last >= 0 && now - loop_last > loop_worst) loop_worst = int'(now - loop_last);
      loop_last = now;
      loop_count++;
    end

  // Drained bits against the frames in flight
  // A stream shown drained must have no frame between release and write-back.
  int outstanding [128];

  initial for (int s = 0; s < 128; s++) outstanding[s] = 0;

  always @(posedge clk) begin
    if (rst_n && port_drained !== &stream_drained)
      fail($sformatf("port drained %0b against %0d streams drained", port_drained, $countones(stream_drained)));
    for (int s = 0; s < 128; s++)
      if (rst_n && stream_drained[s] && outstanding[s] != 0)
        fail($sformatf("stream %0d drained with %0d frames in flight", s, outstanding[s]));
    if (rel_valid && rel_ready) begin
      outstanding[rel_stream]++;
      // The drain count holds 7, and the engine itself never holds more than two
      if (outstanding[rel_stream] > 7)
        fail($sformatf("stream %0d has %0d frames in flight", rel_stream, outstanding[rel_stream]));
    end
    if (wb_done) outstanding[wb_stream]--;
  end

  // Both copies of the drained bits in distributed RAM hold the bits, except while the
  // sweep after a reset rewrites them, when lookups read every stream as drained
  always @(posedge clk)
    if (rst_n && !dut.drain_clearing)
      for (int g = 0; g < 8; g++)
        if (dut.u_drain.host_copy[g] !== stream_drained[16*g +: 16] ||
            dut.u_drain.group_copy[g] !== stream_drained[16*g +: 16])
          fail($sformatf("drained copies of group %0d %h %h, bits %h", g, dut.u_drain.host_copy[g],
                         dut.u_drain.group_copy[g], stream_drained[16*g +: 16]));

  // The two table ports never share a row in a cycle with a write, because the block
  // RAM returns no defined data then
  always @(posedge clk)
    if (rst_n && dut.a_addr == dut.b_addr && (dut.a_we != 4'd0 || dut.b_we != 4'd0))
      fail($sformatf("both table ports on row %0d with a write", dut.a_addr));

  // A host write is carried out only on a drained stream, whose rows the sequencer
  // leaves alone
  int host_writes_done = 0;

  always @(posedge clk)
    if (rst_n && dut.bus_row_go && bus_write) begin
      host_writes_done++;
      if (!stream_drained[bus_addr[10:4]])
        fail($sformatf("host write carried out on stream %0d, which is not drained", bus_addr[10:4]));
    end

  // Ready cycles that found no release waiting
  int missed_ready = 0;
  bit count_missed = 1'b0;

  always @(posedge clk)
    if (count_missed && rel_ready && !rel_valid) missed_ready++;

  // START AND STOP
  task automatic timed_start(input longint ahead, input logic [127:0] mask);
    @(negedge clk);
    start_valid = 1'b1;
    start_cycle = cycle_core + 64'(ahead);
    reference_start(start_cycle, mask);
    @(negedge clk);
    start_valid = 1'b0;
  endtask

  // A start strobe that the scheduler must refuse, so the reference stays as it is
  task automatic refused_start(input longint ahead);
    @(negedge clk);
    start_valid = 1'b1;
    start_cycle = cycle_core + 64'(ahead);
    @(negedge clk);
    start_valid = 1'b0;
  endtask

  task automatic stop_strobe();
    @(negedge clk);
    stop = 1'b1;
    @(negedge clk);
    stop = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_drained(input int limit);
    int waited = 0;
    while (!port_drained && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!port_drained) fail("port did not drain");
  endtask

  // TESTS
  int           reads_done, build_reads_cycles, wait_before;
  bit           build_over;
  logic [31:0]  old_seq [128];
  logic [10:0]  old_len [128];

  // Start every stream while the host reads random state and configuration words
  // back to back, and count the cycles until the first release is offered
  task automatic build_with_reads(output int cycles, input bit writes = 1'b0);
    logic [1:0]  read_status;
    logic [31:0] read_data;
    longint      begun;
    for (int s = 0; s < 128; s++) begin
      old_seq[s] = ref_seq[s];
      old_len[s] = ref_len[s];
    end
    reads_done     = 0;
    build_over     = 1'b0;
    bus_wait_worst = 0;
    fork
      begin
        timed_start(LEAD + 2, '1);
        begun = now;
        while (!rel_valid && now < begun + 4000) @(negedge clk);
        cycles     = int'(now - begun);
        build_over = 1'b1;
      end
      begin
        while (!build_over) begin
          int          s, w;
          logic [63:0] placed;
          logic [31:0] held;
          s = $urandom_range(127);
          w = $urandom_range(8);
          w = (w < 5) ? 4 + w : 7 + w;
          if (writes && w <= 8 && $urandom_range(1) == 0) begin
            // The value that the word holds, so that the run is the same whether the
            // write is carried out or refused, mostly to the stream that the walk
            // reaches next
            if ($urandom_range(3) != 0) s = int'(dut.walk_index);
            case (w)
              4:       held = {8'd0, cfg_int[s]};
              5:       held = {16'd0, cfg_frac[s]};
              6:       held = cfg_offset[s];
              7:       held = {8'd0, cfg_mode[s], cfg_max[s], cfg_min[s]};
              default: held = {21'd0, cfg_step[s]};
            endcase
            bus_access(1'b1, word_address(s, w), held, read_status, read_data);
            if (read_status !== BUS_OK && read_status !== BUS_REFUSED)
              fail($sformatf("write during the build, status %0d", read_status));
            continue;
          end
          bus_access(1'b0, word_address(s, w), 32'd0, read_status, read_data);
          reads_done++;
          placed = start_cycle + {32'd0, cfg_offset[s]};
          if (read_status !== BUS_OK) fail($sformatf("read during the build, status %0d", read_status));
          else case (w)
            4:  if (read_data !== {8'd0, cfg_int[s]}) fail($sformatf("stream %0d INTERVAL_INT %08h during the build", s, read_data));
            5:  if (read_data !== {16'd0, cfg_frac[s]}) fail($sformatf("stream %0d INTERVAL_FRAC %08h during the build", s, read_data));
            6:  if (read_data !== cfg_offset[s]) fail($sformatf("stream %0d START_OFFSET %08h during the build", s, read_data));
            7:  if (read_data !== {8'd0, cfg_mode[s], cfg_max[s], cfg_min[s]}) fail($sformatf("stream %0d LENGTH %08h during the build", s, read_data));
            8:  if (read_data !== {21'd0, cfg_step[s]}) fail($sformatf("stream %0d LENGTH_STEP %08h during the build", s, read_data));
            12: if (read_data !== old_seq[s] && read_data !== 32'd0) fail($sformatf("stream %0d SEQ %08h during the build", s, read_data));
            13: if (read_data !== {21'd0, old_len[s]} && read_data !== {21'd0, cfg_min[s]}) fail($sformatf("stream %0d CUR_LENGTH %08h during the build", s, read_data));
            14: if (read_data !== 32'd0 && read_data !== placed[31:0]) fail($sformatf("stream %0d DUE_LO %08h during the build", s, read_data));
            default: if (read_data !== 32'd0 && read_data !== placed[63:32]) fail($sformatf("stream %0d DUE_HI %08h during the build", s, read_data));
          endcase
        end
      end
    join
  endtask

  logic [1:0]   status;
  logic [31:0]  data;
  longint       t0;
  int           build_cycles;
  logic [127:0] all_streams;
  int           seed;

  initial begin
    for (int s = 0; s < 128; s++) begin
      released_of[s] = 0;
      disable_time[s] = -1;
      ref_live[s] = 1'b0;
    end
    released_total = 0;
    all_streams = '1;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    wait_cycles(4);
    rst_n = 1'b1;

    // Reset state, holes and read-only registers
    bus_read_expect(20'h00000, 32'h0000_0006, BUS_OK);
    for (int i = 0; i < 4; i++) bus_read_expect(20'h00014 + 20'(i), 32'hFFFF_FFFF, BUS_OK);
    bus_read_expect(20'h00010, 32'd0, BUS_OK);
    bus_read_expect(20'h00019, 32'd0, BUS_UNMAPPED);
    bus_read_expect(20'h10800, 32'd0, BUS_UNMAPPED);
    bus_read_expect(word_address(7, 2), 32'd0, BUS_UNMAPPED);
    bus_write_expect(20'h00000, 32'd1, BUS_REFUSED);
    bus_write_expect(20'h00015, 32'd0, BUS_REFUSED);
    for (int w = 12; w < 16; w++) bus_write_expect(word_address(9, w), 32'd5, BUS_REFUSED);
    bus_write_expect(word_address(9, 10), 32'd5, BUS_OK);
    bus_read_expect(word_address(9, 10), 32'd0, BUS_OK);

    // Table words read back
    configure(9, 2000, 16'h8001, 12345, LEN_STEPPED, 64, 100, 10);
    bus_read_expect(word_address(9, 4), 32'd2000, BUS_OK);
    bus_read_expect(word_address(9, 5), 32'h8001, BUS_OK);
    bus_read_expect(word_address(9, 6), 32'd12345, BUS_OK);
    bus_read_expect(word_address(9, 7), {8'd0, 2'd1, 11'd100, 11'd64}, BUS_OK);
    bus_read_expect(word_address(9, 8), 32'd10, BUS_OK);
    bus_read_expect(word_address(9, 9), 32'd0, BUS_OK);

    // Words written with every bit set show only their fields, and the words that share
    // a row keep each other's bits
    for (int w = 4; w < 9; w++) bus_write_expect(word_address(10, w), 32'hFFFF_FFFF, BUS_OK);
    bus_read_expect(word_address(10, 4), 32'h00FF_FFFF, BUS_OK);
    bus_read_expect(word_address(10, 5), 32'h0000_FFFF, BUS_OK);
    bus_read_expect(word_address(10, 6), 32'hFFFF_FFFF, BUS_OK);
    bus_read_expect(word_address(10, 7), 32'h00FF_FFFF, BUS_OK);
    bus_read_expect(word_address(10, 8), 32'h0000_07FF, BUS_OK);
    bus_write_expect(word_address(10, 8), 32'h0000_0005, BUS_OK);
    bus_read_expect(word_address(10, 5), 32'h0000_FFFF, BUS_OK);
    bus_write_expect(word_address(10, 5), 32'hFFFF_0003, BUS_OK);
    bus_read_expect(word_address(10, 8), 32'h0000_0005, BUS_OK);
    bus_read_expect(word_address(10, 5), 32'h0000_0003, BUS_OK);
    bus_write_expect(word_address(10, 4), 32'hFF00_0000, BUS_OK);
    bus_read_expect(word_address(10, 4), 32'h0000_0000, BUS_OK);

    // ORDER WITH TIES
    $display("test: ties and fractions");
    configure(0, 300, 0, 100, LEN_FIXED, 64, 64, 0);
    configure(3, 300, 0, 100, LEN_FIXED, 70, 70, 0);
    configure(5, 300, 0, 100, LEN_RANDOM, 80, 1500, 0);
    configure(9, 450, 16'h8001, 100, LEN_STEPPED, 64, 94, 10);
    configure(12, 199, 16'hFFFF, 0, LEN_STEPPED, 58, 1522, 700);
    configure(20, 1, 16'h0001, 4000, LEN_FIXED, 58, 58, 0);
    set_enables((128'd1 << 0) | (128'd1 << 3) | (128'd1 << 5) | (128'd1 << 9) | (128'd1 << 12));
    timed_start(LEAD + 100, (128'd1 << 0) | (128'd1 << 3) | (128'd1 << 5) | (128'd1 << 9) | (128'd1 << 12));
    wait_cycles(3000);
    if (released_total < 60) fail($sformatf("only %0d releases", released_total));
    if (!running) fail("not running");

    // Registers of streams in the heap, with the engine held
    engine_hold = 1'b1;
    wait_cycles(40);
    for (int s = 0; s < 13; s++) begin
      if (ref_live[s]) begin
        bus_read_expect(word_address(s, 12), ref_seq[s], BUS_OK);
        bus_read_expect(word_address(s, 13), {21'd0, ref_len[s]}, BUS_OK);
        bus_read_expect(word_address(s, 14), ref_acc[s][47:16], BUS_OK);
        bus_read_expect(word_address(s, 15), ref_acc[s][79:48], BUS_OK);
      end
    end
    bus_read_expect(word_address(20, 14), 32'd0, BUS_OK);

    // Refused writes while running
    bus_write_expect(word_address(3, 4), 32'd10, BUS_REFUSED);
    bus_write_expect(word_address(3, 11), 32'd10, BUS_REFUSED);
    bus_write_expect(word_address(20, 4), 32'd1, BUS_OK);
    bus_read_expect(20'h00014, ~32'h0000_1229, BUS_OK);

    // No release while the table is incomplete
    table_ready = 1'b0;
    wait_cycles(2);
    engine_hold = 1'b0;
    t0 = fire_count;
    wait_cycles(500);
    if (fire_count != t0) fail("release while table_ready is low");
    table_ready = 1'b1;
    wait_cycles(200);
    if (fire_count == t0) fail("no release after table_ready");

    // DISABLE WHILE RUNNING
    $display("test: disable while running");
    bus_write_expect(20'h00010, 32'h0000_1221, BUS_OK);
    disable_time[3] = now;
    t0 = released_of[3];
    wait_cycles(400);
    if (released_of[3] > t0 + 1) fail("disabled stream kept releasing");
    if (!stream_drained[3]) fail("disabled stream not drained");
    if (stream_drained[0] || port_drained) fail("running streams shown drained");
    bus_write_expect(word_address(3, 4), 32'd300, BUS_OK);

    // STOP
    // The stop comes while a release waits on the engine, which must not take it after
    $display("test: stop");
    engine_hold = 1'b1;
    while (!rel_valid) @(negedge clk);
    stop_strobe();
    t0 = fire_count;
    engine_hold = 1'b0;
    wait_cycles(3);
    if (port_drained && wb_head != wb_tail) fail("port drained with frames in flight");
    wait_drained(400);
    if (running) fail("running after stop");
    if (fire_count != t0) fail("release after stop");
    if (stream_drained !== all_streams) fail("drained bits after stop");

    // START TOO LATE
    $display("test: late start");
    set_enables(128'd1);
    timed_start(LEAD, 128'd1);
    wait_cycles(2100);
    if (running || fire_count != t0) fail("start at C_core + LEAD was taken");
    timed_start(LEAD + 1, 128'd1);
    wait_cycles(4);
    if (!running) fail("start at C_core + LEAD + 1 was ignored");
    wait_cycles(2500);
    stop_strobe();
    wait_drained(400);

    // Late starts while a head waits for its due must neither restart the port nor
    // release the head early, since they share the horizon compare
    $display("test: late starts while running");
    configure(0, 20000, 0, 100, LEN_FIXED, 64, 64, 0);
    t0 = released_total;
    timed_start(LEAD + 2, 128'd1);
    wait_cycles(2200);
    if (released_total - t0 != 1) fail($sformatf("%0d releases before the late starts", released_total - t0));
    for (int i = 0; i < 2000; i++) begin
      refused_start((i % 2 == 0) ? LEAD : -64'sd5000);
      wait_cycles(i % 5);
    end
    if (released_total - t0 < 2) fail($sformatf("%0d releases during the late starts", released_total - t0));
    if (!running) fail("late starts stopped the port");
    stop_strobe();
    wait_drained(400);

    // FAR OFFSETS
    // Dues up to 2^32 cycles apart share the heap with near ones, which must go first
    $display("test: far offsets");
    configure(40, 300, 0, 32'hFFFF_FFFF, LEN_FIXED, 64, 64, 0);
    configure(41, 300, 0, 32'h8000_0001, LEN_FIXED, 64, 64, 0);
    configure(42, 300, 0, 32'h4000_0000, LEN_FIXED, 64, 64, 0);
    configure(43, 2000, 0, 100, LEN_FIXED, 64, 64, 0);
    configure(44, 2100, 0, 0, LEN_FIXED, 64, 64, 0);
    set_enables(128'h1F << 40);
    t0 = released_total;
    timed_start(LEAD + 2, 128'h1F << 40);
    wait_cycles(3000);
    if (released_total - t0 < 4) fail($sformatf("%0d releases with far offsets", released_total - t0));
    if (released_of[40] + released_of[41] + released_of[42] != 0) fail("far stream released");
    stop_strobe();
    wait_drained(400);

    // LAST STREAM IN A SMALL HEAP
    // Stream 127 closes the walk with two nodes below the head, which still need a heapify
    $display("test: last stream in a small heap");
    configure(1, 5000, 0, 300, LEN_FIXED, 64, 64, 0);
    configure(2, 5000, 0, 200, LEN_FIXED, 64, 64, 0);
    configure(127, 5000, 0, 100, LEN_FIXED, 64, 64, 0);
    set_enables((128'd1 << 1) | (128'd1 << 2) | (128'd1 << 127));
    t0 = released_total;
    timed_start(LEAD + 2, (128'd1 << 1) | (128'd1 << 2) | (128'd1 << 127));
    wait_cycles(3000);
    if (released_total - t0 < 6) fail($sformatf("%0d releases from three streams", released_total - t0));
    stop_strobe();
    wait_drained(400);

    // 128 STREAMS DUE AT ONE START
    $display("test: 128 streams at one start");
    for (int s = 0; s < 128; s++)
      configure(s, 6000 + 37 * s, (s * 7919) % 65536, 0, (s % 3 == 1) ? LEN_STEPPED : LEN_FIXED,
                58 + s, 200 + 9 * s, 3 + s);
    set_enables(all_streams);
    timed_start(LEAD + 2, all_streams);
    t0 = now;
    while (!rel_valid && now < t0 + 4000) @(negedge clk);
    build_cycles = int'(now - t0);
    $display("heap of 128 built and first release raised after %0d core cycles", build_cycles);
    if (build_cycles > 2048) fail("build of 128 streams too slow");
    // Every stream is due at once, so the first 128 releases follow each other at the loop time
    loop_timing = 1'b1;
    while (loop_count < 128 && now < t0 + 12000) @(negedge clk);
    loop_timing = 1'b0;
    $display("release loop with every head due: %0d core cycles", loop_worst);
    if (loop_count < 128) fail($sformatf("only %0d of 128 due releases", loop_count));
    if (loop_worst > 28) fail("release loop above 28 cycles");
    // LENGTH rows 1 to 3 hold the winners of the nodes that every release rewrites
    for (int i = 0; i < 600; i++)
      bus_read_expect(word_address(1 + i % 3, 7), {8'd0, cfg_mode[1 + i % 3], cfg_max[1 + i % 3], cfg_min[1 + i % 3]}, BUS_OK);
    wait_cycles(40000);
    if (released_total < 1000) fail("too few releases with 128 streams");
    // Reads between releases, which the pop time above leaves out
    due_reads(2000);

    // RESTART OF A RUNNING PORT
    $display("test: restart");
    set_enables(all_streams ^ (128'd1 << 64));
    engine_hold = 1'b1;
    wait_cycles(2);
    timed_start(LEAD + 5000, all_streams ^ (128'd1 << 64));
    engine_hold = 1'b0;
    wait_cycles(10);
    if (stream_drained[10] || !running) fail("restart state");
    // Reads during the build, whose heapify sifts reach eight levels
    due_reads(400);
    wait_cycles(20000);
    if (!stream_drained[64] || stream_drained[63]) fail("drained bits after the restart");
    for (int i = 0; i < 4; i++) bus_read_expect(20'h00014 + 20'(i), (i == 2) ? 32'd1 : 32'd0, BUS_OK);

    // BUILD UNDER HOST READS
    // A host that reads the stream table in every cycle it can must neither slow the
    // build nor see a wrong word. A word of a stream is its configuration, or for the
    // state words the value before the start or the value of the start.
    $display("test: build under host reads");
    stop_strobe();
    wait_drained(400);
    set_enables(all_streams);
    wait_before = bus_wait_worst;
    build_with_reads(build_reads_cycles);
    $display("build under %0d host reads: %0d core cycles (without reads %0d, bound %0d), longest answer %0d",
             reads_done, build_reads_cycles, build_cycles, BUILD_BOUND, bus_wait_worst);
    if (build_reads_cycles > BUILD_BOUND) fail("build under host reads above its bound");
    if (build_reads_cycles != build_cycles) fail("host reads changed the build time");
    if (reads_done < build_reads_cycles / 12) fail($sformatf("only %0d reads during the build", reads_done));
    if (build_cycles > BUILD_IDLE) fail("build of an idle port above its part of the bound");
    if (bus_wait_worst < wait_before) bus_wait_worst = wait_before;
    engine_hold = 1'b1;
    wait_cycles(40);
    for (int s = 0; s < 128; s++) begin
      bus_read_expect(word_address(s, 14), ref_acc[s][47:16], BUS_OK);
      bus_read_expect(word_address(s, 15), ref_acc[s][79:48], BUS_OK);
    end
    engine_hold = 1'b0;

    // A restart of a running port with the engine held, whose frames in flight write back
    // during the walk
    $display("test: restart under host reads");
    engine_hold = 1'b1;
    wait_cycles(2);
    wait_before = bus_wait_worst;
    build_with_reads(build_reads_cycles);
    $display("restart under %0d host reads: %0d core cycles, bound %0d, longest answer %0d",
             reads_done, build_reads_cycles, BUILD_BOUND, bus_wait_worst);
    if (build_reads_cycles > BUILD_BOUND) fail("restart under host reads above its bound");
    if (bus_wait_worst < wait_before) bus_wait_worst = wait_before;
    engine_hold = 1'b0;
    wait_cycles(3000);

    // A build from a stopped port while the host also rewrites configuration words,
    // which are refused once the walk has marked their stream
    $display("test: build under host reads and writes");
    stop_strobe();
    wait_drained(400);
    t0 = host_writes_done;
    wait_before = bus_wait_worst;
    build_with_reads(build_reads_cycles, 1'b1);
    if (bus_wait_worst < wait_before) bus_wait_worst = wait_before;
    $display("build under %0d host reads and %0d carried-out writes: %0d core cycles", reads_done,
             host_writes_done - t0, build_reads_cycles);
    if (build_reads_cycles != build_cycles) fail("host writes changed the build time");
    if (host_writes_done - t0 < 4) fail("too few host writes carried out during the build");
    wait_cycles(3000);

    // OVERSUBSCRIPTION
    $display("test: oversubscription");
    stop_strobe();
    wait_drained(400);
    for (int s = 0; s < 6; s++) configure(s, 100 + s, 16'h4000, 50 * s, LEN_FIXED, 64, 64, 0);
    set_enables(128'h3F);
    ready_period = 40;
    t0 = released_total;
    timed_start(LEAD + 300, 128'h3F);
    wait_cycles(1000);
    count_missed = 1'b1;
    wait_cycles(11000);
    count_missed = 1'b0;
    if (released_total - t0 < 250 || released_total - t0 > 310)
      fail($sformatf("%0d releases at one per 40 cycles", released_total - t0));
    if (missed_ready > 0) fail($sformatf("engine found no release waiting %0d times", missed_ready));

    // STOP REGISTER
    bus_write_expect(20'h00018, 32'd0, BUS_OK);
    ready_period = 1;
    wait_drained(400);
    if (running) fail("running after the STOP register");

    // RESET WHILE RUNNING
    // The drained copies in distributed RAM keep their contents through a reset, with
    // streams 120 to 125 shown busy in the last group, which the sweep after the reset
    // rewrites last. Words read at once and the bits after the sweep must show every
    // stream drained, and a later run must not bring the old contents back.
    $display("test: reset while running");
    set_enables(128'h3F << 120);
    t0 = released_total;
    timed_start(LEAD + 2, 128'h3F << 120);
    wait_cycles(3000);
    if (released_total - t0 < 6) fail($sformatf("%0d releases before the reset", released_total - t0));
    if (stream_drained[125:120] != 6'd0) fail("running streams shown drained before the reset");
    @(negedge clk);
    rst_n = 1'b0;
    wb_head = wb_tail;
    for (int s = 0; s < 128; s++) outstanding[s] = 0;
    wait_cycles(2);
    rst_n = 1'b1;
    bus_write_expect(word_address(122, 4), {8'd0, cfg_int[122]}, BUS_OK);
    for (int i = 3; i >= 0; i--) bus_read_expect(20'h00014 + 20'(i), 32'hFFFF_FFFF, BUS_OK);
    wait_cycles(10);
    if (stream_drained !== all_streams || !port_drained) fail("drained bits after the reset");
    for (int i = 0; i < 4; i++) bus_read_expect(20'h00014 + 20'(i), 32'hFFFF_FFFF, BUS_OK);
    set_enables(128'h3 << 120);
    timed_start(LEAD + 2, 128'h3 << 120);
    wait_cycles(3000);
    if (stream_drained !== ~(128'h3 << 120)) fail("drained bits of a run after the reset");
    bus_read_expect(20'h00017, 32'hFCFF_FFFF, BUS_OK);
    bus_write_expect(20'h00018, 32'd0, BUS_OK);
    wait_drained(400);
    if (stream_drained !== all_streams) fail("drained bits after the last stop");

    $display("releases checked: %0d", released_total);
    $display("longest register answer: %0d core cycles", bus_wait_worst);
    if (errors == 0) $display("PASS");
    else $display("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
