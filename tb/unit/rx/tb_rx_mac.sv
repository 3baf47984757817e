// Receive MAC and FIFO driven at the RGMII pins, with every status word checked.
`timescale 1ns / 1fs

module tb_rx_mac;

  // CLOCKS
  real ppm = 100.0;
  real rx_period, rx_quarter;
  logic rx_clk = 1'b0, clk_tx = 1'b0, clk_core = 1'b0;

  initial begin
    if (!$value$plusargs("ppm=%f", ppm)) ppm = 100.0;
    rx_period = 8.0 / (1.0 + ppm * 1.0e-6);
    rx_quarter = rx_period / 4.0;
    #1.37;  // rx_clk starts out of phase with the transmit clock
    forever #(rx_period / 2.0) rx_clk = ~rx_clk;
  end
  always #4 clk_tx = ~clk_tx;
  always #8 clk_core = ~clk_core;

  // TRANSMIT CYCLE
  // C counts clk_tx edges from C_START; the first edge is at 4 ns and makes C = C_START + 1.
  localparam longint C_START = 64'd65536 - 64'd3000;  // the low 16 bits wrap early in the run
  longint c = C_START;
  logic [15:0] cycle_gray = 16'h0;

  always @(posedge clk_tx) begin
    cycle_gray <= c[15:0] ^ (c[15:0] >> 1);
    c <= c + 1;
  end

  function automatic longint cycle_at(real t);
    return C_START + longint'($floor((t - 4.0) / 8.0)) + 1;
  endfunction

  // C as a flop clocked at t sees it: an edge of clk_tx at the same instant has not yet counted
  function automatic longint cycle_seen(real t);
    return C_START + longint'($ceil((t - 4.0) / 8.0));
  endfunction

  // DUT
  logic [3:0] rgmii_rxd = 4'h0;
  logic rgmii_rx_ctl = 1'b0;
  logic rst_rx_n = 1'b0, rst_core_n = 1'b0;
  logic rxf_flush, rxf_valid, rxf_ready = 1'b1, rxf_status;
  logic [31:0] rxf_data;

  rx_mac dut (
    .rx_clk, .rst_rx_n, .rgmii_rxd, .rgmii_rx_ctl, .cycle_gray,
    .clk_core, .rst_core_n, .rxf_flush, .rxf_valid, .rxf_ready, .rxf_data, .rxf_status
  );

  // FRAMES SENT
  typedef struct {
    byte unsigned bytes[$];
    int length;
    bit fcs_bad;
    bit er;
    bit no_sfd;
    bit stamped;         // first octet after the SFD seen at the pins
    longint pin_cycle;   // transmit cycle of its first nibble at the pins
    longint stamp;       // the receive cycle that the MAC's definition predicts
    bit counted;         // must show in a status word or in a lost count
    bit optional;        // near a reset: may vanish, be lost or be dropped
  } frame_t;

  frame_t frames[$];
  int outstanding[$];    // frame numbers not yet matched to a status word
  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("FAIL %0t: %s", $realtime, message);
  endtask

  function automatic bit [31:0] crc32(byte unsigned data[$], int count);
    bit [31:0] crc = 32'hFFFFFFFF;
    for (int i = 0; i < count; i++) begin
      crc ^= 32'(data[i]);
      for (int k = 0; k < 8; k++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic bit fcs_bad_of(byte unsigned data[$]);
    bit [31:0] crc;
    int n = data.size();
    if (n < 4) return 1'b1;
    crc = crc32(data, n - 4);
    return {data[n-1], data[n-2], data[n-3], data[n-4]} != crc;
  endfunction

  // PIN DRIVER
  // One entry per rx_clk cycle. The low nibble and RX_DV are set a quarter period
  // before the rising edge, the high nibble and RX_DV xor RX_ER a quarter before the falling one.
  typedef struct {
    byte unsigned data;
    bit dv;
    bit er;
    int mark;            // frame number whose first octet after the SFD this is, else -1
  } octet_t;

  octet_t line[$];

  // The receive cycle is C - 1 as seen at E1, the rx_clk edge after E0, the
  // edge that samples the first nibble after the SFD (the MAC's definition).
  initial begin
    octet_t now;
    int after_mark = -1;
    @(posedge rx_clk);
    forever begin
      @(negedge rx_clk);
      #(rx_quarter);
      if (line.size() != 0) now = line.pop_front();
      else now = '{data: 8'h00, dv: 1'b0, er: 1'b0, mark: -1};
      rgmii_rxd = now.data[3:0];
      rgmii_rx_ctl = now.dv;
      @(posedge rx_clk);
      if (after_mark >= 0) frames[after_mark].stamp = cycle_seen($realtime) - 1;
      after_mark = now.mark;
      if (now.mark >= 0) begin
        frames[now.mark].stamped = 1'b1;
        frames[now.mark].pin_cycle = cycle_at($realtime);
      end
      #(rx_quarter);
      rgmii_rxd = now.data[7:4];
      rgmii_rx_ctl = now.dv ^ now.er;
    end
  end

  task automatic idle(int octets, bit false_carrier = 1'b0);
    for (int i = 0; i < octets; i++)
      line.push_back('{data: false_carrier ? 8'h0E : 8'h00, dv: 1'b0, er: false_carrier, mark: -1});
  endtask

  // Queue one frame: preamble of 0x55, the SFD (or another byte), the bytes, then the gap.
  // er_at puts RX_ER on that octet of the frame, -1 for none.
  task automatic send(byte unsigned data[$], int preamble = 7, int gap = 12, int er_at = -1,
                      byte unsigned sfd = 8'hD5, bit optional = 1'b0, int preamble_er = -1);
    frame_t f;
    int number = frames.size();
    f.bytes = data;
    f.no_sfd = sfd != 8'hD5;
    f.length = f.no_sfd ? 0 : data.size();
    f.fcs_bad = f.no_sfd || fcs_bad_of(data);
    f.er = er_at >= 0 && er_at < data.size() || preamble_er >= 0;
    f.stamped = 1'b0;
    f.pin_cycle = 0;
    f.counted = 1'b1;
    f.optional = optional;
    frames.push_back(f);
    outstanding.push_back(number);
    for (int i = 0; i < preamble; i++) line.push_back('{data: 8'h55, dv: 1'b1, er: i == preamble_er, mark: -1});
    line.push_back('{data: sfd, dv: 1'b1, er: preamble_er == preamble, mark: -1});
    for (int i = 0; i < data.size(); i++)
      line.push_back('{data: data[i], dv: 1'b1, er: i == er_at, mark: (i == 0 && !f.no_sfd) ? number : -1});
    idle(gap);
  endtask

  // preamble alone, RX_DV falling before any other byte
  task automatic send_preamble_only(int preamble, int gap = 12);
    frame_t f;
    f.bytes = {};
    f.no_sfd = 1'b1;
    f.length = 0;
    f.fcs_bad = 1'b1;
    f.er = 1'b0;
    f.stamped = 1'b0;
    f.counted = 1'b1;
    f.optional = 1'b0;
    outstanding.push_back(frames.size());
    frames.push_back(f);
    for (int i = 0; i < preamble; i++) line.push_back('{data: 8'h55, dv: 1'b1, er: 1'b0, mark: -1});
    idle(gap);
  endtask

  function automatic void random_bytes(int length, output byte unsigned data[$]);
    data = {};
    for (int i = 0; i < length; i++) data.push_back(8'($urandom));
  endfunction

  // bytes of length L with a good FCS
  function automatic void good_bytes(int length, output byte unsigned data[$]);
    bit [31:0] crc;
    random_bytes(length - 4, data);
    crc = crc32(data, length - 4);
    for (int i = 0; i < 4; i++) data.push_back(crc[8*i +: 8]);
  endfunction

  task automatic wait_line_empty();
    while (line.size() != 0) @(posedge rx_clk);
  endtask

  // FIFO READER
  logic [31:0] words[$];
  int status_words = 0;
  int dropped_words = 0;
  int lost_total = 0;
  int matched = 0;
  bit lossy = 1'b0;      // losses and drops allowed in this part of the run
  int offsets[3] = '{0, 0, 0};  // receive cycle less the pin cycle, -1 to 1
  int short_stalls[4] = '{1, 2, 4, 5};
  bit verbose = 1'b0;
  bit exact_stamp = 1'b1;
  initial begin
    verbose = $test$plusargs("verbose");
    exact_stamp = !$test$plusargs("within_one");
  end

  function automatic int diff16(longint a, longint b);
    int d = int'(a[15:0]) - int'(b[15:0]);
    if (d > 32767) d -= 65536;
    if (d < -32768) d += 65536;
    return d;
  endfunction

  task automatic check_frame(int number, logic [31:0] status);
    frame_t f = frames[number];
    int stored = f.length > 1526 ? 1526 : f.length;
    int full_words = (stored + 3) / 4;
    int want_length = f.length > 2047 ? 2047 : f.length;
    string name = $sformatf("frame %0d (L %0d)", number, f.length);

    if (status[26:16] != 11'(want_length))
      fail($sformatf("%s: status L %0d", name, status[26:16]));
    if (status[27] != f.fcs_bad) fail($sformatf("%s: FCS bit %0d, want %0d", name, status[27], f.fcs_bad));
    if (status[28] != f.er) fail($sformatf("%s: RX_ER bit %0d, want %0d", name, status[28], f.er));
    if (f.stamped && diff16(status[15:0], f.pin_cycle) >= -1 && diff16(status[15:0], f.pin_cycle) <= 1)
      offsets[diff16(status[15:0], f.pin_cycle) + 1]++;
    if (verbose)
      $display("%0t frame %0d L %0d status %08x lost %0d dropped %0d", $realtime, number, f.length, status,
               status[30:29], status[31]);
    if (f.stamped && diff16(status[15:0], f.pin_cycle) > 1 || f.stamped && diff16(status[15:0], f.pin_cycle) < -1)
      fail($sformatf("%s: receive cycle %0d, first nibble at the pins in cycle %0d", name, status[15:0],
                     f.pin_cycle[15:0]));
    if (exact_stamp && f.stamped && status[15:0] != f.stamp[15:0])
      fail($sformatf("%s: receive cycle %0d, the edge-by-edge definition gives %0d", name, status[15:0],
                     f.stamp[15:0]));
    if (f.no_sfd && words.size() != 0) fail($sformatf("%s: %0d data words without an SFD", name, words.size()));

    if (status[31]) begin
      if (!lossy && !f.optional) fail($sformatf("%s: dropped without a full FIFO", name));
      if (words.size() >= full_words && f.length <= 1526)
        fail($sformatf("%s: dropped with all %0d words", name, words.size()));
      dropped_words++;
    end else if (f.length > 1526) begin
      if (words.size() != 382)
        fail($sformatf("%s: %0d data words of an oversize frame, want the 382 that hold byte 1,525", name,
                       words.size()));
    end else if (words.size() != full_words) begin
      fail($sformatf("%s: %0d data words, want %0d", name, words.size(), full_words));
    end

    // words big-endian, the last padded with zero bytes
    for (int w = 0; w < words.size(); w++)
      for (int b = 0; b < 4; b++) begin
        int at = 4 * w + b;
        logic [7:0] got = words[w][31 - 8*b -: 8];
        if (at < stored && got != f.bytes[at])
          fail($sformatf("%s: byte %0d is %02x, want %02x", name, at, got, f.bytes[at]));
        if (at >= f.length && got != 8'h00)
          fail($sformatf("%s: padding byte %0d is %02x", name, at, got));
      end
  endtask

  // Match a status word to the oldest frame it can belong to. Skipped frames were
  // lost whole (or, near a reset, may have vanished).
  task automatic take_status(logic [31:0] status);
    int skipped_sure = 0, skipped_maybe = 0;
    int lost = status[30:29];
    int found = -1;
    status_words++;
    lost_total += lost;

    for (int i = 0; i < outstanding.size() && i < 64; i++) begin
      frame_t f = frames[outstanding[i]];
      bit cycle_fits = f.stamped && diff16(status[15:0], f.pin_cycle) <= 1 && diff16(status[15:0], f.pin_cycle) >= -1;
      if (!lossy || cycle_fits || (!f.stamped && i == 0)) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("status %08x matches no frame sent", status));
      words = {};
      return;
    end
    for (int i = 0; i < found; i++) begin
      frame_t f = frames[outstanding[0]];
      if (f.optional) skipped_maybe++;
      else if (f.counted) skipped_sure++;
      outstanding.pop_front();
    end
    if (!lossy && found != 0) fail("a frame went missing without a full FIFO");
    if (lost < (skipped_sure > 3 ? 3 : skipped_sure) ||
        lost > (skipped_sure + skipped_maybe > 3 ? 3 : skipped_sure + skipped_maybe))
      fail($sformatf("status %08x: %0d lost, but %0d frames missing (%0d near a reset)", status, lost,
                     skipped_sure + skipped_maybe, skipped_maybe));
    if (!lossy && lost != 0) fail($sformatf("status %08x reports %0d lost without a full FIFO", status, lost));

    check_frame(outstanding[0], status);
    outstanding.pop_front();
    matched++;
    words = {};
  endtask

  int flush_cycles = 0;
  always @(posedge clk_core) begin
    if (rxf_flush) flush_cycles++;
    if (rxf_flush) begin
      if (rxf_valid) fail("rxf_valid while the read side is in reset");
      words = {};
    end else if (rxf_valid && rxf_ready) begin
      if ($isunknown({rxf_data, rxf_status})) fail("unknown word from the FIFO");
      else if (rxf_status) take_status(rxf_data);
      else begin
        words.push_back(rxf_data);
        if (words.size() > 400) begin
          fail("more than 400 data words without a status word");
          words = {};
        end
      end
    end
  end

  // STALL PATTERNS OF THE CORE SIDE
  int ready_mode = 0;  // 0 always, 1 two cycles in three, 2 stalled
  always @(posedge clk_core) begin
    case (ready_mode)
      0: rxf_ready <= 1'b1;
      1: rxf_ready <= ($urandom % 3) != 0;
      default: rxf_ready <= 1'b0;
    endcase
  end

  task automatic drain(string part);
    int waited = 0;
    wait_line_empty();
    while (outstanding.size() != 0 && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    if (outstanding.size() != 0 && !lossy)
      fail($sformatf("%s: %0d frames never reached the core side", part, outstanding.size()));
    repeat (40) @(posedge clk_core);
    outstanding = {};
  endtask

  // RESETS
  // Both resets assert at once and release on an edge of their own clock.
  task automatic release_resets();
    @(posedge rx_clk) rst_rx_n = 1'b1;
    @(posedge clk_core) rst_core_n = 1'b1;
    repeat (10) @(posedge clk_core);
  endtask

  // TEST SEQUENCE
  initial begin
    byte unsigned data[$];
    int first;

    repeat (20) @(posedge clk_core);
    release_resets();

    // Good frames from 64 to 1,522 bytes, back to back at the standard gap
    for (int length = 64; length <= 80; length++) begin
      good_bytes(length, data);
      send(data);
    end
    for (int n = 0; n < 40; n++) begin
      good_bytes(64 + $urandom % (1522 - 64 + 1), data);
      send(data);
    end
    good_bytes(1522, data);
    send(data);
    good_bytes(1521, data);
    send(data);
    drain("standard gap");
    $display("standard gap: %0d frames", matched);

    // Shortest gap: 8 idle octets, preamble of one byte or none
    first = matched;
    for (int n = 0; n < 60; n++) begin
      good_bytes(64, data);
      send(data, n % 2, 8);
    end
    for (int n = 0; n < 10; n++) begin
      good_bytes(64 + $urandom % 200, data);
      send(data, 1, 8);
    end
    for (int n = 0; n < 10; n++) begin
      good_bytes(64 + $urandom % (1522 - 64 + 1), data);
      send(data, 1, 8);
    end
    drain("shortest gap");
    $display("shortest gap: %0d frames", matched - first);

    // Core side taking two words in three on average, frames at the standard gap
    first = matched;
    ready_mode = 1;
    for (int n = 0; n < 30; n++) begin
      good_bytes(64 + $urandom % 100, data);
      send(data);
    end
    drain("slow reader");
    ready_mode = 0;
    $display("slow reader: %0d frames", matched - first);

    // Preambles of 0 to 15 bytes
    first = matched;
    for (int p = 0; p <= 15; p++) begin
      good_bytes(64, data);
      send(data, p);
    end
    drain("preambles");
    $display("preambles: %0d frames", matched - first);

    // Frame classes and the status bits
    first = matched;
    good_bytes(100, data);
    data[50] ^= 8'h10;
    send(data);                                   // bad FCS in the data
    good_bytes(64, data);
    data[63] ^= 8'h80;
    send(data);                                   // bad FCS in the FCS
    good_bytes(64, data);
    send(data, 7, 12, 20);                        // RX_ER in mid-frame
    good_bytes(64, data);
    send(data, 7, 12, 63);                        // RX_ER on the last octet
    good_bytes(300, data);
    send(data, 3, 12, 0);                         // RX_ER on the first octet
    good_bytes(64, data);
    send(data, 7, 12, -1, 8'hD5, 1'b0, 2);        // RX_ER in the preamble
    good_bytes(64, data);
    send(data, 7, 12, -1, 8'hD5, 1'b0, 7);        // RX_ER on the SFD
    for (int length = 1; length <= 3; length++) begin
      random_bytes(length, data);
      send(data);                                 // FCS bad below 4 bytes
    end
    good_bytes(4, data);
    send(data);                                   // runt with a good FCS
    good_bytes(63, data);
    send(data);
    random_bytes(40, data);
    send(data);
    good_bytes(1523, data);
    send(data);                                   // oversize
    good_bytes(2047, data);
    send(data);
    good_bytes(2100, data);
    send(data);                                   // L saturates at 2,047
    random_bytes(2500, data);
    send(data, 7, 12, 2400);                      // RX_ER past the stored data
    data = {};
    send(data);                                   // SFD, then RX_DV falls
    good_bytes(64, data);
    send(data, 7, 12, -1, 8'h5D);                 // no SFD
    good_bytes(64, data);
    send(data, 2, 12, -1, 8'hD4);
    send_preamble_only(7);
    send_preamble_only(1);
    good_bytes(70, data);
    send(data, 7, 0);                             // carrier extension after it
    idle(6, 1'b1);
    idle(4);
    idle(20, 1'b1);                               // false carrier alone
    idle(10);
    good_bytes(80, data);
    send(data);
    drain("classes");
    $display("classes: %0d frames", matched - first);

    // Core side stalled: the FIFO fills, then frames are dropped and lost
    first = matched;
    lossy = 1'b1;
    ready_mode = 2;
    for (int n = 0; n < 30; n++) begin
      good_bytes(64 + (n % 3) * 40, data);
      send(data);
    end
    wait_line_empty();
    repeat (50) @(posedge clk_core);
    ready_mode = 0;
    for (int n = 0; n < 5; n++) begin
      good_bytes(64, data);
      send(data);
    end
    drain("stalled");
    $display("stalled: %0d frames, %0d dropped, %0d lost in the counts", matched - first, dropped_words,
             lost_total);
    if (dropped_words == 0) fail("a stalled core side dropped no frame");
    if (lost_total < 3) fail("a stalled core side lost fewer than three frames");

    // Stalls that lose one, two, four and five frames whole; the count saturates at three
    foreach (short_stalls[i]) begin
      int extra, lost_before;
      extra = short_stalls[i];
      lost_before = lost_total;
      first = matched;
      ready_mode = 2;
      for (int n = 0; n < 3 + 1 + extra; n++) begin
        good_bytes(64, data);
        send(data);
      end
      wait_line_empty();
      repeat (50) @(posedge clk_core);
      ready_mode = 0;
      good_bytes(64, data);
      send(data);
      drain("short stall");
      // three frames whole, one dropped, then the lost ones
      if (lost_total - lost_before != (extra > 3 ? 3 : extra))
        fail($sformatf("a stall of %0d frames counted %0d lost, want %0d", 4 + extra, lost_total - lost_before,
                       extra > 3 ? 3 : extra));
    end
    lossy = 1'b0;

    // rst_rx in mid-frame: that frame and any during the reset are not counted
    first = matched;
    good_bytes(64, data);
    send(data);
    good_bytes(1000, data);
    send(data);
    frames[frames.size() - 1].counted = 1'b0;
    good_bytes(64, data);
    send(data);
    idle(40);
    for (int n = 0; n < 4; n++) begin
      good_bytes(64 + n, data);
      send(data);
    end
    lossy = 1'b1;
    fork
      begin
        repeat (84 + 8 + 300) @(posedge rx_clk);
        rst_rx_n <= 1'b0;
        repeat (200) @(posedge rx_clk);
        rst_rx_n <= 1'b1;
      end
    join_none
    flush_cycles = 0;
    drain("rst_rx");
    lossy = 1'b0;
    if (flush_cycles == 0) fail("rst_rx did not reset the read side");
    $display("rst_rx: %0d frames", matched - first);
    if (matched - first != 6) fail($sformatf("%0d frames around rst_rx, want 6", matched - first));

    // rst_rx from byte 10 of the second frame to byte 10 of the fourth: frames 2 to 4 are not counted
    first = matched;
    for (int n = 0; n < 7; n++) begin
      good_bytes(64, data);
      send(data);
      if (n >= 1 && n <= 3) frames[frames.size() - 1].counted = 1'b0;
    end
    lossy = 1'b1;
    fork
      begin
        repeat (84 + 8 + 10) @(posedge rx_clk);
        rst_rx_n <= 1'b0;
        repeat (168) @(posedge rx_clk);
        rst_rx_n <= 1'b1;
      end
    join_none
    flush_cycles = 0;
    drain("rst_rx over whole frames");
    lossy = 1'b0;
    $display("rst_rx over whole frames: %0d frames", matched - first);
    if (matched - first != 4) fail($sformatf("%0d of the 4 frames outside rst_rx", matched - first));

    // rst_core in mid-frame: frames in its time are lost whole by the FIFO rules
    first = matched;
    good_bytes(64, data);
    send(data);
    good_bytes(1000, data);
    send(data, 7, 12, -1, 8'hD5, 1'b1);
    good_bytes(64, data);
    send(data);
    good_bytes(64, data);
    send(data);
    good_bytes(500, data);
    send(data, 7, 12, -1, 8'hD5, 1'b1);
    idle(40);
    for (int n = 0; n < 4; n++) begin
      good_bytes(64 + n, data);
      send(data);
    end
    lossy = 1'b1;
    fork
      begin
        // from byte 300 of the long frame to byte 100 of the frame of 500
        repeat (84 + 8 + 300) @(posedge rx_clk);
        rst_core_n <= 1'b0;
        repeat (1012 + 84 + 84 + 8 + 100 - 300) @(posedge rx_clk);
        @(posedge clk_core) rst_core_n <= 1'b1;
      end
    join_none
    flush_cycles = 0;
    drain("rst_core");
    lossy = 1'b0;
    if (flush_cycles == 0) fail("rst_core did not reset the read side");
    $display("rst_core: %0d frames", matched - first);
    if (matched - first < 5) fail("fewer than five frames around rst_core");

    // a last run of good frames after both resets
    first = matched;
    for (int n = 0; n < 10; n++) begin
      good_bytes(64 + 50 * n, data);
      send(data, 1, 8);
    end
    drain("after resets");
    if (matched - first != 10) fail($sformatf("%0d of 10 frames after the resets", matched - first));

    $display("receive cycle less the pin cycle: -1 in %0d frames, 0 in %0d, +1 in %0d", offsets[0], offsets[1],
             offsets[2]);
    $display("%0d status words, %0d frames matched, %0d errors", status_words, matched, errors);
    if (errors == 0 && matched > 200) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL time-out");
    $finish;
  end

endmodule
