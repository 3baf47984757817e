// Stamp converter against a cycle model of its epoch table, receive conversions and stamps.
`timescale 1ns/1ps
module tb_stamp_converter;
  import tgen_pkg::*;

  localparam logic [63:0] EPOCH   = 64'd1 << EPOCH_BITS;
  localparam int WRITE_GAP        = 24;     // core cycles between entries sent by the time base
  localparam int RESEND_DELAY     = 30;     // core cycles from a reset release to the first resent entry
  localparam int RECEIVE_BOUND    = 16;     // core cycles from a request, or its entry, to time_ack
  localparam int WINDOW           = 4000;   // core cycles run on each side of an epoch end in the random run
  localparam int REGION_EPOCHS    = 256;

  // stamp judgements
  localparam int OWN = 0, AHEAD = 1, LATE_FAR = 2, LATE_ABSENT = 3;

  // CLOCK
  logic clk = 1'b0;

  always #8 clk = !clk;

  // DUT
  logic        rst_n = 1'b0, rst_stamp_n = 1'b0;
  logic        epoch_wr = 1'b0;
  logic [46:0] epoch_index = '0;
  logic [95:0] epoch_base = '0;
  logic [35:0] epoch_rate = '0;
  logic [63:0] cycle_core = '0;
  logic        table_ready, stamp_open, stamp_valid, time_ack;
  logic        convert = 1'b0;
  logic [63:0] launch = '0;
  logic [31:0] stamp, time_ns;
  logic        time_req = 1'b0;
  logic [18:0] time_cycle = '0;

`ifdef ONE_RESET
  // The committed slice drives the converter's only reset low on rst_tx as
  // well as on rst_core.
  wire converter_rst_n = rst_n && rst_stamp_n;

  tx_stamp_converter dut (
    .clk, .rst_n(converter_rst_n),
    .epoch_wr, .epoch_index, .epoch_base, .epoch_rate,
    .cycle_core, .table_ready,
    .stamp_open, .convert, .launch, .stamp_valid, .stamp,
    .time_req, .time_cycle, .time_ack, .time_ns
  );
`else
  tx_stamp_converter dut (
    .clk, .rst_n, .rst_stamp_n,
    .epoch_wr, .epoch_index, .epoch_base, .epoch_rate,
    .cycle_core, .table_ready,
    .stamp_open, .convert, .launch, .stamp_valid, .stamp,
    .time_req, .time_cycle, .time_ack, .time_ns
  );
`endif

  // RESULTS
  longint cycle = 0;                       // cycles ended so far
  int    case_number = 0;
  string case_name = "start";
  int    case_errors = 0, failed_cases = 0, errors = 0;
  int    print_limit = 12;                 // failures printed per case

  task automatic fail(input string message);
    errors++;
    case_errors++;
    if (case_errors <= print_limit)
      $display("FAIL case %0d cycle %0d: %s", case_number, cycle, message);
    else if (case_errors == print_limit + 1)
      $display("FAIL case %0d: further failures of this case are counted only", case_number);
  endtask

  function automatic logic [63:0] epoch_start(input logic [46:0] epoch);
    return {epoch, 17'd0};
  endfunction

  // TRUE ENTRIES
  // Each case draws the entries of a run of epochs as the time base forms
  // them, with rates within 200 ppm of 8 ns and an occasional forward step.
  logic [46:0] region_first = '0;
  logic [63:0] region_base [REGION_EPOCHS];
  logic [35:0] region_rate [REGION_EPOCHS];
  int          nonzero_fractions = 0;

  function automatic logic [35:0] random_rate();
    logic [35:0] rate;
    case ($urandom_range(0, 15))
      0:       rate = RATE_NOMINAL;
      1:       rate = RATE_NOMINAL - 36'd1;
      2:       rate = RATE_NOMINAL + 36'd1;
      3:       rate = RATE_NOMINAL - 36'd6871947;
      default: rate = RATE_NOMINAL + 36'($urandom_range(0, 13743894)) - 36'd6871947;
    endcase
    return rate;
  endfunction

  task automatic new_region(input logic [46:0] first);
    logic [63:0] base;
    region_first = first;
    base = {$urandom, $urandom};
    for (int i = 0; i < REGION_EPOCHS; i++) begin
      region_rate[i] = random_rate();
      region_base[i] = base;
      if (region_rate[i][31:0] != 0) nonzero_fractions++;
      base = base + ({28'd0, region_rate[i]} << EPOCH_BITS);
      if ($urandom_range(0, 7) == 0) base = base + ({32'd0, 32'($urandom_range(1, 9999) * 100)} << 32);
    end
  endtask

  function automatic int region_offset(input logic [46:0] epoch);
    logic [46:0] offset;
    offset = epoch - region_first;
    return offset < REGION_EPOCHS ? int'(offset) : -1;
  endfunction

  // MODEL TABLE
  // An entry is held from the cycle after its write until rst_n.
  bit          slot_present [4];
  logic [46:0] slot_epoch   [4];
  logic [63:0] slot_base    [4];
  logic [35:0] slot_rate    [4];
  longint      slot_since   [4];

  function automatic bit held(input logic [46:0] epoch);
    return slot_present[epoch[1:0]] && slot_epoch[epoch[1:0]] == epoch;
  endfunction

  function automatic string slot_text(input logic [46:0] epoch);
    int s;
    s = epoch[1:0];
    if (!slot_present[s]) return "nothing";
    return $sformatf("the entry of epoch %0d", slot_epoch[s]);
  endfunction

  function automatic logic [31:0] time_high(input logic [63:0] base, input logic [35:0] rate,
                                            input logic [16:0] offset);
    logic [63:0] product;
    product = {47'd0, offset} * {28'd0, rate};
    return 32'((base + product) >> 32);
  endfunction

  // Counts how often the fraction and the low 18 bits of the rate change a
  // result, so a multiply that drops them cannot pass unseen.
  int low_bits_matter = 0, fraction_matters = 0;

  task automatic note_rate(input logic [63:0] base, input logic [35:0] rate, input logic [16:0] offset);
    logic [31:0] exact;
    exact = time_high(base, rate, offset);
    if (time_high(base, rate & ~36'h3_FFFF, offset) != exact) low_bits_matter++;
    if (time_high(base, rate & 36'hF_0000_0000, offset) != exact) fraction_matters++;
  endtask

  // STAMP JUDGEMENT
  task automatic judge(input logic [63:0] launch_value, input logic [63:0] core_value,
                       output bit open, output logic [31:0] value, output int kind, output logic [46:0] epoch);
    logic [64:0] due;
    logic [46:0] current;
    due     = {1'b0, launch_value} + 65'(STAMP_OFFSET);
    epoch   = due[63:17];
    current = core_value[63:17];
    if (epoch > current)                          kind = AHEAD;
    else if (current - epoch <= 2 && held(epoch)) kind = OWN;
    else if (current - epoch <= 2)                kind = LATE_ABSENT;
    else                                          kind = LATE_FAR;
    if (kind == OWN || kind == AHEAD) begin
      open  = held(epoch);
      value = time_high(slot_base[epoch[1:0]], slot_rate[epoch[1:0]], due[16:0]);
    end else begin
      open  = held(current);
      value = slot_base[current[1:0]][63:32];
    end
  endtask

  function automatic string needed_text(input int kind, input logic [46:0] epoch, input logic [46:0] current);
    if (kind == OWN || kind == AHEAD) return slot_text(epoch);
    return slot_text(current);
  endfunction

  function automatic string kind_text(input int kind);
    case (kind)
      OWN:         return "own entry";
      AHEAD:       return "ahead";
      LATE_FAR:    return "late, three or more epochs";
      default:     return "late, entry absent";
    endcase
  endfunction

  // MONITOR
  // Samples every input and output at the clock edge that ends each cycle.
  int          request_serial = 0;         // driven with time_req
  logic [63:0] request_ext = '0;

  bit          receive_open = 1'b0;
  int          serial_seen = 0;
  logic [63:0] receive_ext;
  longint      receive_start;
  bit          receive_waits, receive_late_told;
  int          receive_checked = 0, receive_waited = 0;

  bit          stamp_busy = 1'b0, stamp_known, stamp_late_told;
  longint      stamp_at;
  logic [31:0] stamp_expected;
  int          stamp_kind;
  logic [63:0] stamp_launch;
  int          stamps_seen = 0, last_kind = -1;
  int          kind_count [4];

  bit          judged_open, previous_open = 1'b0;
  logic [31:0] judged_value, previous_value;
  int          judged_kind, previous_kind;
  logic [46:0] judged_epoch, previous_epoch;
  logic [63:0] previous_launch = '0;
  logic [4:1]  open_history = '0;
  bit          live_told = 1'b0, open_told = 1'b0;
  int          stamp_quiet = 0;            // cycles since rst_stamp_n was low
  logic [6:1]  ready_history = '0;

  always @(posedge clk) begin : monitor
    logic [46:0] epoch, current;
    logic [31:0] expected;
    bit          held_now;
    int          s;

    cycle++;

    if (!rst_n) begin
      for (int i = 0; i < 4; i++) slot_present[i] = 1'b0;
      receive_open = 1'b0;
      stamp_busy   = 1'b0;
    end
    stamp_quiet = rst_stamp_n && rst_n ? stamp_quiet + 1 : 0;

    // receive conversions
    if (rst_n && time_req && request_serial != serial_seen) begin
      if (receive_open) fail("time_req moved to a new cycle before time_ack");
      serial_seen       = request_serial;
      receive_open      = 1'b1;
      receive_ext       = request_ext;
      receive_start     = cycle;
      receive_waits     = !held(request_ext[63:17]);
      receive_late_told = 1'b0;
    end
    if (rst_n && time_req !== 1'b0 && time_cycle !== receive_ext[18:0])
      fail("bench: time_cycle is not the low bits of the extended cycle");

    if (rst_n && time_ack === 1'b1) begin
      epoch = receive_ext[63:17];
      s     = epoch[1:0];
      if (!receive_open || !time_req) fail("time_ack without a request");
      else begin
        if (cycle - receive_start < 3)
          fail($sformatf("time_ack %0d cycles after the request", cycle - receive_start));
        if (!held(epoch) || slot_since[s] > cycle - 3)
          fail($sformatf("time_ack for cycle %h of epoch %0d while its slot holds %s (time_ns %h)",
                         receive_ext, epoch, slot_text(epoch), time_ns));
        else begin
          expected = time_high(slot_base[s], slot_rate[s], receive_ext[16:0]);
          note_rate(slot_base[s], slot_rate[s], receive_ext[16:0]);
          if (time_ns !== expected)
            fail($sformatf("time_ns %h for cycle %h of epoch %0d, expected %h", time_ns, receive_ext, epoch,
                           expected));
          receive_checked++;
          if (receive_waits) receive_waited++;
        end
        receive_open = 1'b0;
      end
    end else if (rst_n && time_ack !== 1'b0) fail("time_ack unknown");

    if (receive_open && !receive_late_told && held(receive_ext[63:17])) begin
      s = receive_ext[18:17];
      if (cycle - (receive_start > slot_since[s] ? receive_start : slot_since[s]) > RECEIVE_BOUND) begin
        fail($sformatf("no time_ack %0d cycles after the request for cycle %h, whose entry is held",
                       RECEIVE_BOUND, receive_ext));
        receive_late_told = 1'b1;
      end
    end

    // stamps
    judge(launch, cycle_core, judged_open, judged_value, judged_kind, judged_epoch);
    current = cycle_core[63:17];

    if (launch !== previous_launch) begin
      live_told = 1'b0;
      open_told = 1'b0;
    end
    if (rst_n && stamp_open === 1'b1 && !previous_open && !open_told) begin
      open_told = 1'b1;
      fail($sformatf("stamp_open 1 for launch %h (epoch %0d, %s) with C_core in epoch %0d while the slot needed holds %s",
                     previous_launch, previous_epoch, kind_text(previous_kind), current,
                     needed_text(previous_kind, previous_epoch, current)));
    end
    if (rst_n && rst_stamp_n && stamp_open !== 1'b0 && stamp_open !== 1'b1) fail("stamp_open unknown");

    if (rst_n && stamp_valid === 1'b1) begin
      if (!stamp_busy) fail("stamp_valid without convert");
      else begin
        if (cycle - stamp_at < 5 || cycle - stamp_at > 7)
          fail($sformatf("stamp_valid %0d cycles after convert", cycle - stamp_at));
        if (!stamp_known)
          fail($sformatf("stamp %h of launch %h converted while its entry was absent", stamp, stamp_launch));
        else if (stamp !== stamp_expected)
          fail($sformatf("stamp %h for launch %h (%s), expected %h", stamp, stamp_launch, kind_text(stamp_kind),
                         stamp_expected));
        kind_count[stamp_kind]++;
        last_kind = stamp_kind;
        stamps_seen++;
        stamp_busy = 1'b0;
      end
    end else if (rst_n && rst_stamp_n && stamp_valid !== 1'b0) fail("stamp_valid unknown");

    if (stamp_busy && !stamp_late_told && cycle - stamp_at > 7) begin
      fail($sformatf("no stamp_valid 7 cycles after convert of launch %h", stamp_launch));
      stamp_late_told = 1'b1;
    end

    if (convert) begin
      if (stamp_busy) fail("bench: convert while a stamp is under way");
      if (stamp_open !== 1'b1) fail("bench: convert without stamp_open");
      if (launch !== previous_launch) fail("bench: launch not held for a cycle before convert");
      stamp_busy      = 1'b1;
      stamp_late_told = 1'b0;
      stamp_at        = cycle;
      stamp_launch    = launch;
      stamp_known     = previous_open;
      stamp_expected  = previous_value;
      stamp_kind      = previous_kind;
      if (previous_open && (previous_kind == OWN || previous_kind == AHEAD))
        note_rate(slot_base[previous_epoch[1:0]], slot_rate[previous_epoch[1:0]], 17'(launch + STAMP_OFFSET));
    end

    // A launch that may be converted must be offered within four cycles.
    if (!stamp_busy && !live_told && stamp_quiet > 4 && &open_history && previous_open && stamp_open === 1'b0) begin
      fail($sformatf("stamp_open 0 for launch %h (epoch %0d, %s) although the slot needed holds %s", launch,
                     previous_epoch, kind_text(previous_kind), needed_text(previous_kind, previous_epoch, current)));
      live_told = 1'b1;
    end

    open_history    = {open_history[3:1], previous_open};
    previous_open   = judged_open && rst_n;
    previous_value  = judged_value;
    previous_kind   = judged_kind;
    previous_epoch  = judged_epoch;
    previous_launch = launch;

    // The table is complete when it holds the current and the next epoch.
    // table_ready may lag by up to six cycles.
    held_now = held(current) && held(current + 47'd1);
    if (rst_n && stamp_quiet > 8) begin
      if (table_ready === 1'b1 && ready_history == '0)
        fail($sformatf("table_ready 1 in epoch %0d while the two slots hold %s and %s", current,
                       slot_text(current), slot_text(current + 47'd1)));
      else if (table_ready === 1'b0 && &ready_history)
        fail($sformatf("table_ready 0 in epoch %0d although the table holds its entry and the next", current));
      else if (table_ready !== 1'b0 && table_ready !== 1'b1) fail("table_ready unknown");
    end
    ready_history = {ready_history[5:1], held_now && rst_n};

    // table writes, held from the next cycle unless the entry is written again
    if (rst_n && epoch_wr) begin
      s = epoch_index[1:0];
      if (!(slot_present[s] && slot_epoch[s] == epoch_index && slot_base[s] == epoch_base[63:0]
            && slot_rate[s] == epoch_rate))
        slot_since[s] = cycle + 1;
      slot_present[s] = 1'b1;
      slot_epoch[s]   = epoch_index;
      slot_base[s]    = epoch_base[63:0];
      slot_rate[s]    = epoch_rate;
    end
  end

  // TIME BASE
  // Publishes the entry of k + 1 a fixed number of core cycles into epoch
  // k, and resends k - 1, k and k + 1, oldest first, after a reset ends. A
  // resend asked for during another owes all three entries again.
  longint      now = 0;
  bit          publish_on = 1'b1;
  int          publish_delay = 30;
  logic [46:0] seen_epoch = '0;
  int          epoch_age = 0;
  bit          publish_due = 1'b0;
  int          resend_owed = 0;
  logic [46:0] resend_epoch;
  longint      resend_at = 0, write_at = 0;
  logic [46:0] manual_epoch [8];
  bit          manual_wrong [8];
  int          manual_count = 0;

  task automatic request_resend();
    if (resend_owed == 0) resend_at = now + RESEND_DELAY;
    resend_epoch = cycle_core[63:17];
    resend_owed  = 3;
  endtask

  task automatic write_entry(input logic [46:0] epoch, input bit wrong);
    manual_epoch[manual_count] = epoch;
    manual_wrong[manual_count] = wrong;
    manual_count++;
  endtask

  task automatic send(input logic [46:0] epoch, input bit wrong);
    int offset;
    offset = region_offset(epoch);
    if (offset < 0) begin
      fail($sformatf("bench: epoch %0d outside the drawn entries", epoch));
      return;
    end
    epoch_wr    = 1'b1;
    epoch_index = epoch;
    epoch_base  = {$urandom, region_base[offset]};
    epoch_rate  = region_rate[offset];
    if (wrong) begin
      epoch_base[63:0] = epoch_base[63:0] ^ {$urandom | 32'h100, $urandom};
      epoch_rate       = epoch_rate ^ 36'h0_0F0F_0F0F;
    end
  endtask

  task automatic time_base_step();
    logic [46:0] current;
    epoch_wr = 1'b0;
    current  = cycle_core[63:17];
    if (!rst_n) begin
      publish_due  = 1'b0;
      resend_owed  = 0;
      manual_count = 0;
      seen_epoch   = current;
      return;
    end

    if (current != seen_epoch) begin
      seen_epoch  = current;
      epoch_age   = 0;
      publish_due = publish_on;
    end else epoch_age++;

    if (manual_count > 0) begin
      send(manual_epoch[0], manual_wrong[0]);
      for (int i = 1; i < manual_count; i++) begin
        manual_epoch[i - 1] = manual_epoch[i];
        manual_wrong[i - 1] = manual_wrong[i];
      end
      manual_count--;
      write_at = now + WRITE_GAP;
    end else if (now >= write_at && publish_due && epoch_age >= publish_delay) begin
      send(current + 47'd1, 1'b0);
      publish_due = 1'b0;
      write_at    = now + WRITE_GAP;
    end else if (now >= write_at && resend_owed > 0 && now >= resend_at) begin
      send(resend_epoch + 47'd2 - 47'(resend_owed), 1'b0);
      resend_owed--;
      write_at = now + WRITE_GAP;
    end
  endtask

  // RECEIVE REQUESTS
  // In automatic mode a new request follows each time_ack in the next cycle.
  bit receive_auto = 1'b0, receive_answered = 1'b0;
  int receive_gap_max = 0, receive_idle = 0, receive_distance = 60000;
  int acks = 0;

  task automatic request(input logic [63:0] ext);
    time_req    = 1'b1;
    time_cycle  = ext[18:0];
    request_ext = ext;
    request_serial++;
  endtask

  task automatic receive_step();
    if (receive_answered) begin
      receive_answered = 1'b0;
      time_req         = 1'b0;
      receive_idle     = receive_gap_max > 0 && $urandom_range(0, 3) == 0 ? $urandom_range(1, receive_gap_max) : 0;
    end
    if (receive_auto && !time_req && rst_n) begin
      if (receive_idle > 0) receive_idle--;
      else if ($urandom_range(0, 19) == 0) request(cycle_core - 64'($urandom_range(0, 3)));
      else request(cycle_core - 64'($urandom_range(0, receive_distance)));
    end
    if (time_req && time_ack === 1'b1) begin
      receive_answered = 1'b1;
      acks++;
    end
  endtask

  // STAMP REQUESTS
  // A launch is presented, converted in the first later cycle with
  // stamp_open, and the next one is presented after its stamp.
  bit          stamp_auto = 1'b0, stamp_request = 1'b0, stamp_flight = 1'b0, presented = 1'b0;
  logic [63:0] stamp_next;
  longint      presented_at = 0, converted_at = 0;
  int          stamp_gap = 0;
  int          stamp_patience = 3000;      // core cycles, the random run's longest wait is about 1,600

  function automatic logic [63:0] random_launch();
    logic [63:0] core, candidate, back;
    logic [46:0] current;
    logic [64:0] due;
    logic [47:0] target;                   // an epoch number that must not wrap
    logic [17:0] to_end;
    int          pick;
    core      = cycle_core;
    current   = core[63:17];
    to_end    = 18'(EPOCH - {47'd0, core[16:0]});
    pick      = $urandom_range(0, 99);
    candidate = core + 64'($urandom_range(0, 8192));
    back      = 64'd0;
    target    = 48'd0;
    if (pick < 10) back = 64'($urandom_range(0, 65535));
    else if (pick < 22) begin
      target    = {1'b0, current} + 48'd1;
      candidate = {target[46:0], 17'd0} + 64'($urandom_range(0, 131071)) - 64'd12;
    end else if (pick < 30) begin
      // two epochs ahead only shortly before an epoch end, so the wait stays inside the window
      if (to_end < 3000) begin
        target    = {1'b0, current} + 48'd2;
        candidate = {target[46:0], 17'd0} + 64'($urandom_range(0, 131071)) - 64'd12;
      end
    end
    else if (pick < 48) back = 64'($urandom_range(131072, 5 * 131072));
    else if (pick < 53) back = (64'($urandom_range(60, 68)) << 17) + 64'($urandom_range(0, 131071));
    else if (pick < 56) back = {2'b00, $urandom % 32'h4000_0000, $urandom} % core;   // below 2^62, see case 7
    else if (pick < 64) begin
      target    = {1'b0, current} + 48'd1 - 48'($urandom_range(0, 4));
      candidate = {target[46:0], 17'd0} - 64'd15 + 64'($urandom_range(0, 6));
    end
    if (back != 0) candidate = back < core ? core - back : core;
    due = {1'b0, candidate} + 65'(STAMP_OFFSET);
    if (target[47] || due[64] || {1'b0, due[63:17]} > {1'b0, current} + 48'd2) candidate = core;
    return candidate;
  endfunction

  task automatic stamp_step();
    bit was_flying;
    if (convert) convert = 1'b0;
    was_flying = stamp_flight;
    if (stamp_flight && (stamp_valid === 1'b1 || now - converted_at > 16)) stamp_flight = 1'b0;

    if (!presented) begin
      if (stamp_request) begin
        launch        = stamp_next;
        stamp_request = 1'b0;
        presented     = 1'b1;
        presented_at  = now;
      end else if (stamp_auto && rst_stamp_n) begin
        if (stamp_gap > 0) stamp_gap--;
        else begin
          launch       = random_launch();
          presented    = 1'b1;
          presented_at = now;
        end
      end
    end else if (now > presented_at && !was_flying && rst_n && rst_stamp_n && stamp_open === 1'b1) begin
      convert      = 1'b1;
      converted_at = now;
      stamp_flight = 1'b1;
      presented    = 1'b0;
      stamp_gap    = $urandom_range(0, 3) == 0 ? $urandom_range(1, 8) : 0;
    end else if (now - presented_at > stamp_patience) begin
      fail($sformatf("launch %h not offered within %0d cycles, dropped", launch, stamp_patience));
      presented = 1'b0;
    end
  endtask

  // RESET PULSES
  bit pulse_on = 1'b0;
  int pulse_left = 0, pulses = 0;

  task automatic pulse_step();
    if (pulse_left > 0) pulse_left--;
    else if (!rst_stamp_n) begin
      rst_stamp_n = 1'b1;
      request_resend();
      pulse_left = $urandom_range(2, 10);
    end else if (pulse_on) begin
      rst_stamp_n = 1'b0;
      pulses++;
      pulse_left = $urandom_range(0, 3);
    end
  endtask

  // CYCLES
  // Every input changes at the falling edge, and C_core advances by two
  // transmit cycles per core cycle. A reset pulse is asserted before the
  // outputs are looked at, so the drivers see what the monitor sees at the
  // next rising edge.
  task automatic tick(input int count = 1);
    repeat (count) begin
      @(negedge clk);
      now++;
      cycle_core = cycle_core + 64'd2;
      if (rst_n) pulse_step();
      #1;
      time_base_step();
      receive_step();
      stamp_step();
    end
  endtask

  task automatic reset_core(input logic [63:0] core_value, input bit resend);
    rst_n            = 1'b0;
    rst_stamp_n      = 1'b0;
    time_req         = 1'b0;
    receive_answered = 1'b0;
    convert          = 1'b0;
    presented        = 1'b0;
    stamp_request    = 1'b0;
    stamp_flight     = 1'b0;
    cycle_core       = core_value;
    launch           = core_value;
    tick(4);
    rst_n       = 1'b1;
    rst_stamp_n = 1'b1;
    if (resend) request_resend();
  endtask

  task automatic wait_ack(input int timeout, input string label);
    int start;
    start = acks;
    for (int i = 0; i < timeout && acks == start; i++) tick();
    if (acks == start) begin
      fail($sformatf("no time_ack for %s within %0d cycles", label, timeout));
      time_req = 1'b0;
    end
    tick();
  endtask

  // Holds a request for a number of cycles, and stops early on time_ack.
  task automatic hold_request(input int cycles, output bit answered);
    int start;
    start = acks;
    for (int i = 0; i < cycles && acks == start; i++) tick();
    answered = acks != start;
  endtask

  // A write_delay of zero or more writes the entry of write_epoch that many
  // cycles after the launch is handed over.
  task automatic stamp_once(input logic [63:0] launch_value, input int kind, input int least_wait,
                            input string label, input int write_delay = -1, input logic [46:0] write_epoch = '0);
    int start;
    start         = stamps_seen;
    stamp_next    = launch_value;
    stamp_request = 1'b1;
    for (int i = 0; i < 2000 && stamps_seen == start; i++) begin
      if (i == write_delay) write_entry(write_epoch, 1'b0);
      tick();
    end
    if (stamps_seen == start) begin
      fail($sformatf("no stamp for %s (launch %h)", label, launch_value));
      presented = 1'b0;
      tick(12);
      return;
    end
    if (last_kind != kind)
      fail($sformatf("%s converted as %s, expected %s", label, kind_text(last_kind), kind_text(kind)));
    if (converted_at - presented_at < least_wait)
      fail($sformatf("%s converted %0d cycles after its launch was presented, expected a wait of at least %0d",
                     label, converted_at - presented_at, least_wait));
    tick(2);
  endtask

  task automatic jump(input logic [63:0] core_value);
    cycle_core = core_value;
  endtask

  task automatic quiesce();
    receive_auto = 1'b0;
    stamp_auto   = 1'b0;
    for (int i = 0; i < 5000 && (time_req || presented || stamp_flight || convert); i++) tick();
    if (time_req || presented || stamp_flight) fail("bench: requests still open after 5,000 cycles");
    tick(10);
  endtask

  // CASES
  int case_receive, case_stamps;

  task automatic begin_case(input int number, input string name);
    case_number  = number;
    case_name    = name;
    case_errors  = 0;
    case_receive = receive_checked;
    case_stamps  = stamps_seen;
  endtask

  task automatic end_case(input string note);
    string counts;
    counts = $sformatf("%0d time_ns and %0d stamps checked%s", receive_checked - case_receive,
                       stamps_seen - case_stamps, note);
    if (case_errors == 0) $display("case %0d %s: PASS (%s)", case_number, case_name, counts);
    else begin
      $display("case %0d %s: FAIL (%0d failures, %s)", case_number, case_name, case_errors, counts);
      failed_cases++;
    end
  endtask

  // Case 1: a receive conversion asked for before any entry is written.
  task automatic receive_before_entries();
    logic [46:0] k;
    int waited;
    begin_case(1, "receive_before_entries");
    k = 47'd40;
    new_region(k - 47'd8);
    waited = receive_waited;

    // the first entries of the simulation, so the table RAM starts unknown
    reset_core(epoch_start(k) + 64'd40000, 1'b1);
    request(cycle_core - 64'd1000);
    wait_ack(400, "a cycle of the current epoch");
    request(cycle_core - 64'd60000);
    wait_ack(100, "a cycle of the epoch before");
    tick(100);

    // entries with the right epoch numbers and wrong values, cleared by rst_n
    for (int i = -1; i <= 2; i++) write_entry(k + 47'(i), 1'b1);
    tick(20);
    reset_core(epoch_start(k) + 64'd60000, 1'b1);
    request(cycle_core - 64'd2000);
    wait_ack(400, "a cycle of the current epoch after rst_n");
    request(cycle_core - 64'd62000);
    wait_ack(100, "a cycle of the epoch before after rst_n");

    if (receive_waited - waited < 2)
      fail($sformatf("%0d correct conversions waited for their entry, expected 2", receive_waited - waited));
    end_case($sformatf(", %0d of them waited", receive_waited - waited));
  endtask

  // Case 2: the slot holds the entry of four epochs before the cycle's own.
  task automatic receive_stale_slot();
    logic [46:0] k;
    int waited;
    bit answered;
    begin_case(2, "receive_stale_slot");
    k = 47'd203;
    new_region(k - 47'd10);
    waited = receive_waited;

    reset_core(epoch_start(k - 47'd4) + 64'd2000, 1'b1);
    tick(200);
    publish_on = 1'b0;
    jump(epoch_start(k) + 64'd20);
    tick(2);

    request(epoch_start(k) - 64'd100);
    hold_request(120, answered);
    if (!answered) begin
      write_entry(k - 47'd1, 1'b0);
      wait_ack(60, "a cycle of epoch k - 1 over the entry of k - 5");
    end else tick();

    request(cycle_core - 64'd4);
    hold_request(120, answered);
    if (!answered) begin
      write_entry(k, 1'b0);
      wait_ack(60, "a cycle of epoch k over the entry of k - 4");
    end else tick();

    request(cycle_core - 64'd8);
    wait_ack(60, "a cycle of epoch k with its entry");
    publish_on = 1'b1;

    if (receive_waited - waited < 2)
      fail($sformatf("%0d correct conversions waited for their entry, expected 2", receive_waited - waited));
    end_case($sformatf(", %0d of them waited", receive_waited - waited));
  endtask

  // Case 3: rst_stamp_n pulsed back to back across an epoch end, with table
  // writes and receive conversions in every cycle they can take.
  task automatic stamp_reset_pulses();
    logic [46:0] k;
    int checked;
    begin_case(3, "stamp_reset_pulses");
    k = 47'd1001;
    new_region(k - 47'd10);

    reset_core(epoch_start(k) - 64'd800, 1'b1);
    tick(120);
    receive_auto    = 1'b1;
    receive_gap_max = 0;
    tick(20);

    checked  = receive_checked;
    pulses   = 0;
    pulse_on = 1'b1;
    tick(900);
    pulse_on = 1'b0;
    while (!rst_stamp_n || pulse_left > 0) tick();
    if (pulses < 60) fail($sformatf("bench: only %0d pulses", pulses));
    if (cycle_core[63:17] != k) fail("bench: the pulses did not cross the epoch end");
    if (receive_checked - checked < 100)
      fail($sformatf("%0d receive conversions during %0d pulses, expected at least 100", receive_checked - checked,
                     pulses));

    // every entry must have been kept
    stamp_once(epoch_start(k + 47'd1) + 64'd1000, AHEAD, 0, "a launch in k + 1");
    stamp_once(epoch_start(k) + 64'd77000, OWN, 0, "a launch in k");
    stamp_once(epoch_start(k - 47'd1) + 64'd5000, OWN, 0, "a launch in k - 1");
    stamp_once(epoch_start(k - 47'd2) + 64'd99000, OWN, 0, "a launch in k - 2");
    stamp_once(epoch_start(k - 47'd3) + 64'd3000, LATE_FAR, 0, "a launch in k - 3");
    tick(200);
    quiesce();
    end_case($sformatf(", %0d pulses", pulses));
  endtask

  // Case 4: launches behind C_core.
  task automatic stamp_behind();
    logic [46:0] k;
    begin_case(4, "stamp_behind");
    k = 47'd3003;
    new_region(k - 47'd10);

    // k - 3 to k held, the entry of k + 1 not yet published
    reset_core(epoch_start(k - 47'd2) + 64'd2000, 1'b1);
    tick(150);
    jump(epoch_start(k - 47'd1) + 64'd4);
    tick(100);
    publish_delay = 400;
    jump(epoch_start(k) + 64'd4);
    tick(1);
    stamp_once(epoch_start(k - 47'd3) + 64'd60000, LATE_FAR, 0, "a launch three epochs behind, entry held");
    stamp_once(epoch_start(k - 47'd2) - 64'd13, LATE_FAR, 0, "the last launch of k - 3");
    stamp_once(epoch_start(k - 47'd2) - 64'd12, OWN, 0, "a launch whose stamp cycle starts k - 2");
    stamp_once(epoch_start(k - 47'd2) + 64'd100, OWN, 0, "a launch two epochs behind");
    stamp_once(epoch_start(k - 47'd1) + 64'd130000, OWN, 0, "a launch one epoch behind");
    stamp_once(epoch_start(k - 47'd4) + 64'd7, LATE_FAR, 0, "a launch four epochs behind");
    stamp_once(epoch_start(k - 47'd64) + 64'd50, LATE_FAR, 0, "a launch 64 epochs behind");
    if (cycle_core[63:17] != k || held(k + 47'd1)) fail("bench: the entry of k + 1 arrived during the case");
    publish_delay = 30;
    tick(500);

    // nothing held after rst_n, so the stamp waits for the entry of C_core
    k = 47'd5007;
    new_region(k - 47'd10);
    reset_core(epoch_start(k) + 64'd60000, 1'b1);
    stamp_once(epoch_start(k - 47'd2) + 64'd500, LATE_ABSENT, 50, "a launch two behind after rst_n");
    tick(100);
    reset_core(epoch_start(k) + 64'd62000, 1'b1);
    stamp_once(epoch_start(k - 47'd1) + 64'd500, OWN, 25, "a launch one behind after rst_n");
    tick(100);

    // the entry of C_core written alone
    reset_core(epoch_start(k) + 64'd64000, 1'b0);
    tick(10);
    stamp_once(epoch_start(k - 47'd1) + 64'd900, LATE_ABSENT, 40, "a launch one behind without its entry", 40, k);
    write_entry(k - 47'd1, 1'b0);
    tick(4);
    stamp_once(epoch_start(k - 47'd1) + 64'd901, OWN, 0, "a launch one behind once its entry is held");
    end_case("");
  endtask

  // Case 5: launches one and two epochs ahead.
  task automatic stamp_ahead();
    logic [46:0] k;
    begin_case(5, "stamp_ahead");
    k = 47'd7009;
    new_region(k - 47'd10);

    reset_core(epoch_start(k) + 64'd120000, 1'b1);
    stamp_once(epoch_start(k + 47'd1) + 64'd400, AHEAD, 60, "a launch one ahead after rst_n");
    tick(100);

    jump(epoch_start(k + 47'd1) - 64'd80);
    stamp_once(epoch_start(k + 47'd2) + 64'd300, AHEAD, 60, "a launch two ahead");
    tick(100);

    jump(epoch_start(k + 47'd2) - 64'd10);
    stamp_once(epoch_start(k + 47'd3) - 64'd12, AHEAD, 30, "a launch two ahead whose epoch then comes next");
    tick(100);

    jump(epoch_start(k + 47'd3) - 64'd4);
    tick(3);
    stamp_once(epoch_start(k + 47'd4) - 64'd6, AHEAD, 20, "a launch whose stamp cycle lies in the next epoch");
    tick(100);

    // an entry of k + 2 written early is used at once
    write_entry(k + 47'd5, 1'b0);
    tick(4);
    stamp_once(epoch_start(k + 47'd5) + 64'd131000, AHEAD, 0, "a launch two ahead with its entry");
    end_case("");
  endtask

  // Case 6: random conversions of both kinds around epoch ends.
  int crossings = 0;

  task automatic random_region(input logic [46:0] start, input int ends);
    new_region(start - 47'd8);
    reset_core(epoch_start(start + 47'd1) - 64'(2 * WINDOW), 1'b1);
    receive_gap_max  = 12;
    receive_distance = 65000;
    for (int b = 1; b <= ends; b++) begin
      receive_auto = 1'b1;
      stamp_auto   = 1'b1;
      while (cycle_core < epoch_start(start + 47'(b)) + 64'(2 * WINDOW)) tick();
      quiesce();
      crossings++;
      if (b < ends) jump(epoch_start(start + 47'(b + 1)) - 64'(2 * WINDOW));
    end
    receive_distance = 60000;
    receive_gap_max  = 0;
  endtask

  task automatic random_run();
    int conversions, fraction_start, low_start;
    int kinds [4];
    begin_case(6, "random_run");
    fraction_start = fraction_matters;
    low_start      = low_bits_matter;
    for (int i = 0; i < 4; i++) kinds[i] = kind_count[i];

    random_region(47'd9, 3);
    random_region(47'h7FFF_FFFE, 3);              // C_core across 2^48
    random_region(47'h7FFF_FFFF_FFFC, 3);         // the last epochs before 2^64

    conversions = receive_checked - case_receive + stamps_seen - case_stamps;
    if (conversions < 10000) fail($sformatf("only %0d conversions", conversions));
    for (int i = 0; i < 4; i++) kinds[i] = kind_count[i] - kinds[i];
    if (kinds[OWN] < 500 || kinds[AHEAD] < 200 || kinds[LATE_FAR] < 200)
      fail($sformatf("bench: too few stamps of a kind (own %0d, ahead %0d, late %0d)", kinds[OWN], kinds[AHEAD],
                     kinds[LATE_FAR]));
    if (fraction_matters - fraction_start < 1000 || low_bits_matter - low_start < 1000)
      fail("bench: the rate's fraction changed too few results");
    end_case($sformatf(", %0d epoch ends; stamps own %0d, ahead %0d, late %0d, late without entry %0d; fraction changed %0d results, rate bits 17:0 %0d",
                       crossings, kinds[OWN], kinds[AHEAD], kinds[LATE_FAR], kinds[LATE_ABSENT],
                       fraction_matters - fraction_start, low_bits_matter - low_start));
  endtask

  // Case 7: launches that lie 2^46 epochs or more behind C_core.
  task automatic stamp_far_behind();
    logic [46:0] k;
    begin_case(7, "stamp_far_behind");
    k = 47'h7FFF_FFFF_FFF0;
    new_region(k - 47'd10);
    reset_core(epoch_start(k) + 64'd1000, 1'b1);
    tick(120);
    stamp_once(epoch_start(k - 47'h3FFF_FFFF_FFF0) + 64'd50, LATE_FAR, 0, "a launch 2^46 - 16 epochs behind");
    stamp_once(epoch_start(k - 47'h4000_0000_0010) + 64'd50, LATE_FAR, 0, "a launch 2^46 + 16 epochs behind");
    stamp_once(64'd256, LATE_FAR, 0, "a launch at cycle 256");
    end_case("");
  endtask

  // Case 8: a cycle of a new epoch asked for in the first cycle of that
  // epoch, while its slot still holds the entry of four epochs before.
  task automatic receive_at_epoch_start();
    logic [46:0] k;
    int waited;
    bit answered;
    begin_case(8, "receive_at_epoch_start");
    k = 47'd307;
    new_region(k - 47'd10);
    waited = receive_waited;

    reset_core(epoch_start(k - 47'd4) + 64'd2000, 1'b1);
    tick(200);
    publish_on = 1'b0;
    jump(epoch_start(k - 47'd1) + 64'd1000);
    write_entry(k - 47'd1, 1'b0);
    tick(100);
    jump(epoch_start(k) - 64'd2);
    tick();
    request(cycle_core);
    hold_request(120, answered);
    if (!answered) begin
      write_entry(k, 1'b0);
      wait_ack(60, "the first cycle of epoch k over the entry of k - 4");
    end else tick();
    publish_on = 1'b1;

    if (receive_waited - waited < 1)
      fail($sformatf("%0d correct conversions waited for their entry, expected 1", receive_waited - waited));
    end_case("");
  endtask

  // SEQUENCE
  initial begin
    int seed, state;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("print=%d", print_limit));
`ifdef ONE_RESET
    $display("tb_stamp_converter: seed %0d, one reset", seed);
`else
    $display("tb_stamp_converter: seed %0d", seed);
`endif
    state = seed;
    void'($urandom(state));

    receive_before_entries();
    receive_stale_slot();
    stamp_reset_pulses();
    stamp_behind();
    stamp_ahead();
    random_run();
    stamp_far_behind();
    receive_at_epoch_start();

    if (nonzero_fractions == 0) $display("FAIL no rate with a fraction was drawn");
    if (failed_cases == 0 && errors == 0 && nonzero_fractions > 0) $display("PASS");
    else $display("FAIL %0d of 8 cases, %0d failures", failed_cases, errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL time limit in case %0d %s", case_number, case_name);
    $finish;
  end
endmodule
