// Register reads of the time base around a loss of the 10 MHz and across epoch ends.
`timescale 1ns/1ps
module tb_time_base_reads;
  import tgen_pkg::*;

  // +case=loss reads REF_STATUS around a loss of the 10 MHz, +case=holdover around
  // losses after the loop has locked and tracks again, +case=rate reads the rate
  // word across epoch ends at which its integer ns changes, and +case=rewrite and
  // +case=unlocked write REF_CONTROL while the 10 MHz is lost.
  string test_case = "loss";

  // CLOCKS
  // clk_core is clk_tx divided by two at a fixed phase, as both come from one PLL, so
  // a series of reads strides over the transmit cycles in a fixed pattern.
  logic clk_tx = 1'b0, clk_core = 1'b0;
  logic por_tx_n = 1'b0, por_core_n = 1'b0, rst_tx_n = 1'b0, rst_core_n = 1'b0;

  always #4 clk_tx = !clk_tx;
  initial begin
    #2;
    forever #8 clk_core = !clk_core;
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
  logic         epoch_wr;
  logic [46:0]  epoch_index;
  logic [95:0]  epoch_base;
  logic [35:0]  epoch_rate;
  logic         start_valid;
  logic [63:0]  start_cycle;
  logic [7:0]   start_mask;
  logic         stop_valid;
  logic [7:0]   stop_mask;

  assign slices_ready = rst_core_n;

  time_base dut (.*);

  localparam logic [23:0] RATE        = 24'h000110;
  localparam logic [23:0] RATE_FRAC   = 24'h000111;
  localparam logic [23:0] REF_CONTROL = 24'h000114;
  localparam logic [23:0] REF_STATUS  = 24'h000115;

  // CHECKS
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
    if (errors > 40 || $test$plusargs("first_error")) begin
      $display("FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endtask

  // POWER-UP
  // Every step is taken from a core clock edge, so that each power-up puts the same
  // cycle numbers on the same clock edges.
  task automatic power_up();
    @(posedge clk_core);
    {por_tx_n, por_core_n, rst_tx_n, rst_core_n} = '0;
    repeat (4) @(posedge clk_core);
    #20 por_tx_n = 1'b1;
    #37 por_core_n = 1'b1;
    #40 rst_tx_n = 1'b1;
    #50 rst_core_n = 1'b1;
    repeat (8) @(posedge clk_core);
  endtask

  // REGISTER BUS
  // C is taken when a request is placed and when its answer arrives.
  logic [63:0] issued, answered;

  task automatic bus_access(input logic write, input logic [23:0] address, input logic [31:0] data,
                            output logic [1:0] status, output logic [31:0] read_data);
    int waited;
    @(negedge clk_core);
    bus_req   = 1'b1;
    bus_write = write;
    bus_addr  = address;
    bus_wdata = data;
    issued    = cycle_tx;
    @(negedge clk_core);
    bus_req = 1'b0;
    waited  = 1;
    while (!bus_ack) begin
      @(negedge clk_core);
      waited++;
      if (waited > 32) begin
        fail($sformatf("no bus response at 0x%06h", address));
        status    = 2'bxx;
        read_data = 'x;
        return;
      end
    end
    answered  = cycle_tx;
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

  task automatic wait_cycle(input logic [63:0] target);
    while (cycle_tx < target) @(negedge clk_core);
  endtask

  // REFERENCE
  // Edges are placed from their count, so a period off the time step is not rounded
  // away. C is taken at every rising edge.
  logic [63:0] edge_cycle;

  task automatic send_reference(input realtime first, input realtime period, input int edges);
    for (int n = 0; n < edges; n++) begin
      #(first + n * period - $realtime);
      ref_10m    = 1'b1;
      edge_cycle = cycle_tx;
      #(period / 2.0);
      ref_10m = 1'b0;
    end
  endtask

  // ======================================================================
  // REF_STATUS AROUND A LOSS
  // ======================================================================
  // Each trial powers up, locks to a clean 10 MHz and stops it after the first epoch
  // end that follows the lock, so that holdover shows. The trials move the loss one
  // transmit cycle later each, and every read is placed by its offset from the cycle
  // of the last edge. Together the trials must then place the loss on one cycle, and
  // every offset around it must have been read.
  localparam int  TRIALS    = 32;
  localparam int  EDGES     = 11_500;          // 1.15 ms of 10 MHz
  localparam int  AROUND    = 8;               // cycles read on each side of the loss
  localparam real LEAD_NS   = 501.3;           // first edge after the trial's power-up

  int status_reads = 0, lost_reads = 0;
  int clear_last = -1_000_000, lost_first = 1_000_000;
  bit offset_read [int];

  task automatic status_read(input int shift, output logic [31:0] value);
    int offset;
    read_word(REF_STATUS, value);
    offset = int'($signed(issued - edge_cycle));
    status_reads++;
    offset_read[offset] = 1'b1;
    if (value[0] && (value[1] || value[3]))
      fail($sformatf("REF_STATUS %02h in trial %0d, read from %0d cycles after the last edge: locked with the loss or holdover",
                     value, shift, offset));
    if (value[1]) begin
      lost_reads++;
      if (offset < lost_first) lost_first = offset;
    end else if (offset > clear_last) begin
      clear_last = offset;
    end
  endtask

  task automatic loss_trial(input int shift);
    realtime     unshifted, first_edge, last_edge;
    logic [31:0] value;
    int          clear_count = 0, lost_count = 0;

    power_up();
    write_ok(REF_CONTROL, 32'd1);
    unshifted  = $realtime + LEAD_NS + (EDGES - 1) * 100.0;
    first_edge = $realtime + LEAD_NS + 8.0 * shift;
    last_edge  = first_edge + (EDGES - 1) * 100.0;
    fork
      send_reference(first_edge, 100.0, EDGES);
    join_none

    #(last_edge - 20us - $realtime);
    read_word(REF_STATUS, value);
    if (value !== 32'h1) fail($sformatf("REF_STATUS %02h before the loss in trial %0d, expected locked", value, shift));

    // Back-to-back reads through the moment the loss is flagged, 250 cycles after the
    // last edge. They keep their place while the loss moves.
    #(unshifted + 1.7us - $realtime);
    while ($realtime < unshifted + 2.5us + 8.0 * TRIALS) begin
      status_read(shift, value);
      if (value[1]) lost_count++;
      else          clear_count++;
    end
    if (clear_count == 0 || lost_count == 0)
      fail($sformatf("trial %0d: %0d reads before the loss and %0d with it, expected some of each", shift,
                     clear_count, lost_count));

    #2us;
    read_word(REF_STATUS, value);
    if (value !== 32'hA) fail($sformatf("REF_STATUS %02h after the loss in trial %0d, expected lost and holdover", value, shift));
  endtask

  // Placement over all trials
  task automatic placement_check();
    int missed = 0;
    $display("%0d trials, %0d status reads, %0d showing the loss", TRIALS, status_reads, lost_reads);
    $display("last read without the loss from %0d cycles after the last edge, first with it from %0d",
             clear_last, lost_first);
    if (clear_last + 1 != lost_first)
      fail("the reads do not place the loss on one cycle, so they did not sample every cycle around it");
    for (int offset = lost_first - AROUND; offset <= lost_first + AROUND; offset++)
      if (!offset_read.exists(offset)) missed++;
    if (missed != 0)
      fail($sformatf("%0d of the cycles from %0d to %0d after the last edge were read by no trial",
                     missed, lost_first - AROUND, lost_first + AROUND));
  endtask

  task automatic loss_case();
    for (int shift = 0; shift < TRIALS; shift++) loss_trial(shift);
    placement_check();
  endtask

  // ======================================================================
  // REF_STATUS AROUND A LOSS IN HOLDOVER
  // ======================================================================
  // One power-up locks to a clean 10 MHz and lets the locked window move the rate
  // average at the next epoch end. Each trial then sends a short burst of 10 MHz,
  // writes REF_CONTROL to 0 and back to 1 during it, so that the loop tracks again,
  // and lets the burst end. As in the loss case the bursts move one transmit cycle
  // later in each trial against reads that keep their place. Every read that shows
  // the loss must show holdover as well. No PPS is connected, and PPS counts as
  // present for the first second after por.
  localparam int  BURST_EDGES = 40;            // 4 us of 10 MHz per trial
  localparam real WRITE_NS    = 1100.0;        // REF_CONTROL writes, after every first edge

  task automatic holdover_lock(input realtime period);
    realtime     last_edge;
    logic [31:0] value;
    logic [63:0] boundary;
    int          polls = 0;

    power_up();
    write_ok(REF_CONTROL, 32'd1);
    last_edge = $realtime + LEAD_NS + (EDGES - 1) * period;
    fork
      send_reference($realtime + LEAD_NS, period, EDGES);
    join_none

    // Lock after the first window
    #800us;
    read_word(REF_STATUS, value);
    while (value !== 32'h1 && polls < 40) begin
      #5us;
      read_word(REF_STATUS, value);
      polls++;
    end
    if (value !== 32'h1) fail($sformatf("REF_STATUS %02h at cycle %0d, expected locked", value, cycle_tx));

    // Epoch end with the locked window, before the 10 MHz stops
    boundary = {cycle_tx[63:EPOCH_BITS] + 47'd1, 17'd0};
    wait_cycle(boundary + 64'd256);
    read_word(REF_STATUS, value);
    if (value !== 32'h1)
      fail($sformatf("REF_STATUS %02h after the epoch end at cycle %0d, expected locked", value, boundary));

    #(last_edge + 3us - $realtime);
    read_word(REF_STATUS, value);
    if (value !== 32'hA)
      fail($sformatf("REF_STATUS %02h once the lock has moved the average and the 10 MHz stopped, expected lost and holdover",
                     value));
  endtask

  task automatic holdover_trial(input int shift);
    realtime     base, unshifted, first_edge;
    logic [31:0] value;
    int          offset, clear_count = 0, lost_count = 0;

    // Every trial starts on a core clock edge, so that its reads fall on the same
    // cycles while the burst moves
    @(posedge clk_core);
    base       = $realtime;
    unshifted  = base + LEAD_NS + (BURST_EDGES - 1) * 100.0;
    first_edge = base + LEAD_NS + 8.0 * shift;
    fork
      send_reference(first_edge, 100.0, BURST_EDGES);
    join_none

    // Track again
    #(base + WRITE_NS - $realtime);
    write_ok(REF_CONTROL, 32'd0);
    write_ok(REF_CONTROL, 32'd1);
    if ($realtime > unshifted - 1us) fail($sformatf("trial %0d: REF_CONTROL was written too close to the loss", shift));

    // Back-to-back reads through the loss
    #(unshifted + 1.7us - $realtime);
    while ($realtime < unshifted + 2.5us + 8.0 * TRIALS) begin
      status_read(shift, value);
      offset = int'($signed(issued - edge_cycle));
      if (value[1]) begin
        lost_count++;
        if (value !== 32'hA)
          fail($sformatf("REF_STATUS %02h in trial %0d, read from %0d cycles after the last edge: lost without holdover, expected 0a",
                         value, shift, offset));
      end else begin
        clear_count++;
        if (value !== 32'h0 && value !== 32'h1)
          fail($sformatf("REF_STATUS %02h in trial %0d, read from %0d cycles after the last edge: expected 00 or 01 before the loss",
                         value, shift, offset));
      end
    end
    if (clear_count == 0 || lost_count == 0)
      fail($sformatf("trial %0d: %0d reads before the loss and %0d with it, expected some of each", shift,
                     clear_count, lost_count));

    #2us;
    read_word(REF_STATUS, value);
    if (value !== 32'hA) fail($sformatf("REF_STATUS %02h after the loss in trial %0d, expected lost and holdover", value, shift));
  endtask

  task automatic holdover_case();
    holdover_lock(100.0);
    for (int shift = 0; shift < TRIALS; shift++) holdover_trial(shift);
    placement_check();
  endtask

  // ======================================================================
  // RATE WORD ACROSS EPOCH ENDS
  // ======================================================================
  // The 10 MHz runs 150 ppm slow, so the steered rate drops below 8 ns. The published
  // table gives R_k of every epoch, from which the epoch ends at which the integer ns
  // changes are found a whole epoch ahead. A read of RATE followed by a read of
  // RATE_FRAC must return R_k of an epoch that the pair spans.
  localparam real SLOW_PERIOD = 100.0 / (1.0 - 150.0e-6);

  logic [35:0] table_rate [longint];
  int          pairs = 0, pairs_across = 0;

  always @(posedge clk_core)
    if (epoch_wr) table_rate[longint'(epoch_index)] = epoch_rate;

  function automatic longint epoch_of(input logic [63:0] cycle);
    return longint'(cycle >> EPOCH_BITS);
  endfunction

  function automatic string rate_text(input logic [35:0] rate);
    return $sformatf("%0d.%08h", rate[35:32], rate[31:0]);
  endfunction

  // The next epoch end at which the integer ns changes, as its first cycle, or zero
  // if the table shows none within twelve epochs
  task automatic next_change(output logic [63:0] boundary);
    longint k, limit;
    limit = epoch_of(cycle_tx) + 12;
    boundary = '0;
    k = epoch_of(cycle_tx) + 1;
    while (k <= limit) begin
      while (!table_rate.exists(k) && epoch_of(cycle_tx) < limit) @(negedge clk_core);
      if (!table_rate.exists(k) || !table_rate.exists(k - 1)) break;
      if (table_rate[k][35:32] != table_rate[k - 1][35:32]) begin
        boundary = 64'(k) << EPOCH_BITS;
        $display("integer ns changes at cycle %0d: R %s to %s", boundary, rate_text(table_rate[k - 1]),
                 rate_text(table_rate[k]));
        return;
      end
      k++;
    end
    fail("no epoch end within twelve epochs changes the integer ns of the rate");
  endtask

  task automatic check_pair(input logic [31:0] integer_word, input logic [31:0] fraction_word,
                            input logic [63:0] first, input logic [63:0] last, input logic [63:0] boundary,
                            input string when);
    logic [35:0] word;
    string       spanned = "";
    bit          found = 1'b0;
    pairs++;
    if (integer_word[31:4] != '0) fail($sformatf("RATE %08h has bits above [3:0] set", integer_word));
    word = {integer_word[3:0], fraction_word};
    for (longint k = epoch_of(first); k <= epoch_of(last); k++) begin
      if (table_rate.exists(k)) begin
        spanned = {spanned, " ", rate_text(table_rate[k])};
        if (table_rate[k] == word) found = 1'b1;
      end
    end
    if (!found)
      fail($sformatf("RATE and RATE_FRAC %s give %s, placed from %0d to %0d cycles from the epoch end, which the epochs spanned (%s) never had",
                     when, rate_text(word), $signed(first - boundary), $signed(last - boundary), spanned.substr(1, spanned.len() - 1)));
  endtask

  // RATE carried out well before the epoch end and RATE_FRAC well after it
  task automatic pair_apart(input logic [63:0] boundary);
    logic [31:0] integer_word, fraction_word;
    logic [63:0] first, rate_answered;
    wait_cycle(boundary - 64'd64);
    read_word(RATE, integer_word);
    first = issued;
    rate_answered = answered;
    wait_cycle(boundary + 64'd30);
    read_word(RATE_FRAC, fraction_word);
    if (rate_answered >= boundary || issued < boundary)
      fail($sformatf("the reads of RATE and RATE_FRAC were meant to lie on either side of cycle %0d", boundary));
    else pairs_across++;
    check_pair(integer_word, fraction_word, first, answered, boundary, "read apart");
  endtask

  // Back-to-back pairs from 300 cycles before the epoch end to 300 after it.
  // The start is moved by one read between two calls, so that the epoch end falls
  // inside a pair in one of them and between two pairs in the other.
  task automatic pairs_through(input logic [63:0] boundary, input int late_reads);
    logic [31:0] integer_word, fraction_word, unused;
    logic [63:0] first;
    wait_cycle(boundary - 64'd300);
    repeat (late_reads) read_word(RATE_FRAC, unused);
    while (cycle_tx < boundary + 64'd300) begin
      read_word(RATE, integer_word);
      first = issued;
      read_word(RATE_FRAC, fraction_word);
      if (first < boundary && answered >= boundary) pairs_across++;
      check_pair(integer_word, fraction_word, first, answered, boundary, "back to back");
    end
  endtask

  task automatic rate_case();
    logic [63:0] boundary;

    power_up();
    write_ok(REF_CONTROL, 32'd1);
    fork
      send_reference($realtime + 301.3, SLOW_PERIOD, 100_000);
    join_none

    // First steered word, then back to the nominal rate
    next_change(boundary);
    if (boundary != '0) pair_apart(boundary);
    write_ok(REF_CONTROL, 32'd0);
    next_change(boundary);
    if (boundary != '0) pair_apart(boundary);

    // Steered again, then nominal again, read back to back
    write_ok(REF_CONTROL, 32'd1);
    next_change(boundary);
    if (boundary != '0) pairs_through(boundary, 0);
    write_ok(REF_CONTROL, 32'd0);
    next_change(boundary);
    if (boundary != '0) pairs_through(boundary, 1);

    $display("%0d pairs read, %0d of them across an epoch end", pairs, pairs_across);
    if (pairs_across < 3) fail("too few pairs were read across an epoch end");
  endtask

  // ======================================================================
  // REF_CONTROL WRITTEN DURING A LOSS
  // ======================================================================
  // The rewrite case locks as the holdover case does, to a 10 MHz 20 ppm slow, so
  // that the locked average is off 8 ns, and the 10 MHz then stays away. REF_CONTROL
  // is written to 0, which gives 8 ns, and back to 1, after which the loop must be in
  // holdover from the first read on and return to the held average. The unlocked case
  // sets bit 0 during a loss on a loop that has never locked since por, once with no
  // 10 MHz at all and once after a 10 MHz that ran with REF_CONTROL at 0.
  localparam real         OFF_PERIOD   = 100.0 * (1.0 + 20.0e-6);
  localparam int          STATUS_READS = 8;
  localparam logic [35:0] NOMINAL_RATE = 36'h8_0000_0000;

  task automatic epoch_ends(input int count);
    wait_cycle({cycle_tx[63:EPOCH_BITS] + 47'(count), 17'd0} + 64'd256);
  endtask

  task automatic read_rate_word(output logic [35:0] word);
    logic [31:0] integer_word, fraction_word;
    read_word(RATE, integer_word);
    read_word(RATE_FRAC, fraction_word);
    if (integer_word[31:4] != '0) fail($sformatf("RATE %08h has bits above [3:0] set", integer_word));
    word = {integer_word[3:0], fraction_word};
  endtask

  task automatic expect_rate(input logic [35:0] expected, input string when);
    logic [35:0] word;
    read_rate_word(word);
    if (word !== expected) fail($sformatf("rate word %s %s, expected %s", rate_text(word), when, rate_text(expected)));
  endtask

  task automatic expect_status(input logic [31:0] expected, input string when);
    logic [31:0] value;
    read_word(REF_STATUS, value);
    if (value !== expected) fail($sformatf("REF_STATUS %02h %s, expected %02h", value, when, expected));
  endtask

  // Reads back to back from the first cycle after the write's answer
  task automatic status_after_write(input logic [31:0] control, input logic [31:0] expected, input string when);
    logic [31:0] value;
    logic [63:0] written;
    write_ok(REF_CONTROL, control);
    written = answered;
    for (int n = 0; n < STATUS_READS; n++) begin
      read_word(REF_STATUS, value);
      if (value !== expected)
        fail($sformatf("REF_STATUS %02h %s, read %0d placed %0d cycles after the answer to REF_CONTROL = %0d, expected %02h",
                       value, when, n, $signed(issued - written), control, expected));
    end
  endtask

  // Bit 0 set during a loss, then the status and rate three epoch ends later
  task automatic set_in_loss(input logic [31:0] expected, input logic [35:0] rate, input string when);
    status_after_write(32'd1, expected, when);
    epoch_ends(3);
    expect_rate(rate, {"three epoch ends after REF_CONTROL = 1 ", when});
    expect_status(expected, {"three epoch ends after REF_CONTROL = 1 ", when});
  endtask

  task automatic rewrite_case();
    logic [35:0] held;

    // Locked average held in the loss
    holdover_lock(OFF_PERIOD);
    epoch_ends(3);
    read_rate_word(held);
    $display("rate word %s three epoch ends into holdover", rate_text(held));
    if (held == NOMINAL_RATE) fail("the held average is 8 ns, so it cannot be told from the nominal rate");
    expect_status(32'hA, "three epoch ends into holdover");

    // Bit 0 cleared during the loss
    write_ok(REF_CONTROL, 32'd0);
    epoch_ends(3);
    expect_rate(NOMINAL_RATE, "three epoch ends after REF_CONTROL = 0 in the loss");
    expect_status(32'h2, "with REF_CONTROL at 0 in the loss");

    // Bit 0 set again with the 10 MHz still lost
    set_in_loss(32'hA, held, "in the loss");
  endtask

  task automatic unlocked_case();
    realtime last_edge;

    // No 10 MHz since por
    power_up();
    #3us;
    expect_status(32'h2, "with no 10 MHz since por");
    set_in_loss(32'h2, NOMINAL_RATE, "with no 10 MHz since por");

    // A window and an epoch end of 10 MHz with REF_CONTROL at 0, then the loss
    power_up();
    last_edge = $realtime + LEAD_NS + (EDGES - 1) * OFF_PERIOD;
    fork
      send_reference($realtime + LEAD_NS, OFF_PERIOD, EDGES);
    join_none
    epoch_ends(1);
    expect_status(32'h0, "with a 10 MHz and REF_CONTROL at 0");
    #(last_edge + 3us - $realtime);
    expect_status(32'h2, "once the untracked 10 MHz stopped");
    set_in_loss(32'h2, NOMINAL_RATE, "after an untracked 10 MHz");
  endtask

  // TESTS
  initial begin
    if (!$value$plusargs("case=%s", test_case)) test_case = "loss";
    if (test_case == "loss")          loss_case();
    else if (test_case == "holdover") holdover_case();
    else if (test_case == "rate")     rate_case();
    else if (test_case == "rewrite")  rewrite_case();
    else if (test_case == "unlocked") unlocked_case();
    else fail($sformatf("unknown case %s", test_case));

    if (errors == 0) $display("PASS");
    else $display("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #80ms;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
