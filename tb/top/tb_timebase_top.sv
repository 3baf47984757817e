// Top-level testbench of the time base loop, with the oscillator off a station reference.
module tb_timebase_top #(
  parameter logic [63:0] CYCLE_PRESET = 64'd0
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime SECOND_MARK = 1.0e6;       // first PPS pulse, a whole second of the reference
  localparam int      RESPONSE_LIMIT = 120_000;  // usb_clk cycles, 2 ms
  localparam int      STAMP_BOUND = 100;         // ns, the lock threshold
  localparam real     RATE_LIMIT_PPM = 200.0;
  localparam int      PIPE_DEPTH = 4;

  // PINS
  logic        clk_25m = 1'b0;
  logic        ref_10m = 1'b0;
  logic        pps_in = 1'b0;
  logic        rst_btn_n = 1'b0;
  wire  [15:0] led;
  logic        usb_clk = 1'b0;
  wire  [7:0]  usb_data;
  logic        usb_rxf_n = 1'b1;
  logic        usb_txe_n = 1'b1;
  wire         usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  wire  [7:0]  rgmii_txc, rgmii_tx_ctl;
  wire  [7:0][3:0] rgmii_txd;
  logic [7:0]  rgmii_rxc = '0;
  logic [7:0]  rgmii_rx_ctl = '0;
  logic [7:0][3:0] rgmii_rxd = '0;
  wire  [1:0]  mdc;
  wire  [1:0]  mdio;
  wire  [7:0]  phy_rst_n;

  pullup (mdio[0]);
  pullup (mdio[1]);

  tgen_top #(.CYCLE_PRESET(CYCLE_PRESET)) dut (
    .clk_25m, .ref_10m, .pps_in, .rst_btn_n, .led,
    .usb_clk, .usb_data, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
    .mdc, .mdio, .phy_rst_n
  );

  // The transmit cycle counter C, read as the top-level testbench reads it
  wire [63:0] cycle = dut.u_time_base.cycle_tx;

  // SETTINGS
  real    ppm;                    // oscillator offset against the reference
  int     long_run;               // retake after one second, outside CI
  int     lock_limit_ms;
  int     locked_traffic_ms;
  real    rate_tolerance_ppm;
  string  image;
  int     errors = 0;
  string  stage = "boot";

  // Faults of the reference, for the planted-fault runs
  real    plant_offset_ns = 0.0;  // reference time moved
  real    plant_rate_ppm = 0.0;   // expected rate moved
  real    plant_phase_ns = 0.0;   // phase measured across the rewrite moved
  int     plant_stamp = -1;       // this frame of port 0 in holdover has its stamp 20 us back
  int     plant_stamp_step = -1;  // and this one 50 ns ahead
  int     plant_sequence = -1;    // this frame of port 0 has bit 0 of its sequence number flipped
  int     plant_fcs = -1;         // this frame of port 0 has a payload bit flipped
  int     plant_interval = 0;     // expected interval moved
  int     plant_count = 0;        // expected TX_FRAMES moved
  int     plant_frame = -1;       // this frame of port 0 has bit 0 of byte plant_byte flipped
  int     plant_byte = -1;        // counted from the first preamble byte
  int     first_error = 0;
  int     plant_read_address = -1;  // this read of the address has plant_read_mask flipped
  int     plant_read_index = -1;
  int     plant_read_mask = 0;
  int     plant_read_count = 0;

  initial begin
    string image_byte;
    if (!$value$plusargs("ppm=%f", ppm)) ppm = 10.0;
    if (!$value$plusargs("long=%d", long_run)) long_run = 0;
    if (!$value$plusargs("lock_limit_ms=%d", lock_limit_ms)) lock_limit_ms = 300;
    if (!$value$plusargs("locked_traffic_ms=%d", locked_traffic_ms)) locked_traffic_ms = long_run ? 100 : 30;
    if (!$value$plusargs("rate_tolerance_ppm=%f", rate_tolerance_ppm)) rate_tolerance_ppm = long_run ? 0.2 : 1.0;
    if (!$value$plusargs("image=%s", image)) image = "image.txt";
    void'($value$plusargs("plant_offset_ns=%f", plant_offset_ns));
    void'($value$plusargs("plant_rate_ppm=%f", plant_rate_ppm));
    void'($value$plusargs("plant_phase_ns=%f", plant_phase_ns));
    void'($value$plusargs("plant_stamp=%d", plant_stamp));
    void'($value$plusargs("plant_stamp_step=%d", plant_stamp_step));
    void'($value$plusargs("plant_sequence=%d", plant_sequence));
    void'($value$plusargs("plant_fcs=%d", plant_fcs));
    void'($value$plusargs("plant_interval=%d", plant_interval));
    void'($value$plusargs("plant_count=%d", plant_count));
    if ($value$plusargs("plant_byte=%s", image_byte)) void'($sscanf(image_byte, "%d,%d", plant_frame, plant_byte));
    if ($value$plusargs("plant_read=%s", image_byte))
      void'($sscanf(image_byte, "%h,%d,%h", plant_read_address, plant_read_index, plant_read_mask));
    first_error = $test$plusargs("first_error");
  end

  // REPORTING
  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR [%s] %s (%0.3f ms, cycle %0d)", stage, message, $realtime / 1.0e6, cycle);
  endfunction

  task automatic finish_run();
    $display("%0d frames checked", frames_checked);
    if (errors == 0) $display("RESULT PASS");
    else             $display("RESULT FAIL %0d errors", errors);
    $finish;
  endtask

  task automatic fatal(string message);
    fail(message);
    finish_run();
  endtask

  always @(posedge clk_25m) if (first_error && errors > 0) finish_run();

  initial begin
    #1;
    #((long_run ? 1600.0 : 250.0) * 1.0e6 + real'(lock_limit_ms) * 1.0e6);
    fatal("time-out in simulated time");
  end

  // CLOCKS
  // Each oscillator edge is placed from its count, so the offset is not rounded away
  initial begin
    real    half;
    longint edge_count = 0;
    #0.1;
    half = 20.0 / (1.0 + ppm * 1.0e-6);
    forever begin
      edge_count++;
      #(real'(edge_count) * half - $realtime) clk_25m = ~clk_25m;
    end
  end

  initial begin
    #3.1;
    forever #8.3333 usb_clk = ~usb_clk;
  end

  initial #200.0 rst_btn_n = 1'b1;

  // REFERENCE
  // Reference time is simulated time less SECOND_MARK, plus whole seconds. The 10 MHz
  // rises on every 100 ns of it and the PPS on every second.
  logic    ref_on = 1'b1;
  logic    pps_on = 1'b1;
  realtime last_ref_edge = 0.0;

  initial forever begin
    #50.0 ref_10m = 1'b0;
    #50.0 ref_10m = ref_on;
    if (ref_on) last_ref_edge = $realtime;
  end

  initial begin
    #(SECOND_MARK);
    forever begin
      if (pps_on) begin
        pps_in = 1'b1;
        #1000.0 pps_in = 1'b0;
        #(1.0e9 - 1000.0);
      end else begin
        #1.0e9;
      end
    end
  end

  function automatic real reference_ns(realtime at);
    return at - SECOND_MARK + plant_offset_ns;
  endfunction

  // Data edges of cycle c are at the pins 2 ns before the TXC edge that samples them
  realtime txc_time = 0.0;
  longint  txc_cycle = 0;

  always @(posedge rgmii_txc[0]) begin
    txc_time  = $realtime - 2.0;
    txc_cycle = longint'(cycle);
  end

  function automatic real cycle_ns();
    return 8.0 / (1.0 + ppm * 1.0e-6);
  endfunction

  // HOST FIFO
  logic [7:0] to_device [$];
  logic [7:0] from_device [$];
  logic [7:0] data_out = 8'h00;

  assign usb_data = usb_oe_n ? 8'hzz : data_out;

  always @(posedge usb_clk) begin
    if (!usb_rd_n && !usb_rxf_n) void'(to_device.pop_front());
    if (!usb_wr_n && !usb_txe_n) from_device.push_back(usb_data);
    usb_rxf_n <= to_device.size() == 0;
    usb_txe_n <= 1'b0;
    data_out  <= to_device.size() > 0 ? to_device[0] : 8'h00;
  end

  // HOST COMMANDS
  logic [7:0]  command [$];
  logic [31:0] write_data [16];
  logic [31:0] read_data [16];
  logic [7:0]  tag = 8'h00;

  function automatic logic [7:0] crc8(logic [7:0] crc, logic [7:0] value);
    crc ^= value;
    for (int b = 0; b < 8; b++) crc = crc[7] ? (crc << 1) ^ 8'h07 : crc << 1;
    return crc;
  endfunction

  task automatic take_byte(output logic [7:0] value);
    int waited = 0;
    while (from_device.size() == 0) begin
      @(posedge usb_clk);
      if (++waited > RESPONSE_LIMIT) fatal($sformatf("no response to the command with tag %02x", command[1]));
    end
    value = from_device.pop_front();
  endtask

  task automatic access(logic [7:0] operation, logic [23:0] address, int words, output logic [7:0] status);
    logic [7:0] crc, value;
    logic [7:0] response [$];

    tag++;
    command = '{8'hA5, tag, operation, 8'(words - 1), address[23:16], address[15:8], address[7:0]};
    if (operation == 8'h01)
      for (int i = 0; i < words; i++)
        for (int b = 3; b >= 0; b--) command.push_back(write_data[i][8*b +: 8]);
    crc = 8'h00;
    for (int i = 1; i < command.size(); i++) crc = crc8(crc, command[i]);
    command.push_back(crc);
    foreach (command[i]) to_device.push_back(command[i]);

    for (int i = 0; i < 4; i++) begin
      take_byte(value);
      response.push_back(value);
    end
    if (response[0] != 8'h5A || response[1] != tag || response[3] != 8'(words - 1))
      fail($sformatf("response header %02x %02x %02x to tag %02x", response[0], response[1], response[3], tag));
    status = response[2];
    if (operation == 8'h02 && status != 8'h10 && status != 8'h11)
      for (int i = 0; i < 4 * words; i++) begin
        take_byte(value);
        response.push_back(value);
        read_data[i / 4][8 * (3 - i % 4) +: 8] = value;
      end
    take_byte(value);
    crc = 8'h00;
    for (int i = 1; i < response.size(); i++) crc = crc8(crc, response[i]);
    if (value != crc) fail($sformatf("response CRC %02x, computed %02x", value, crc));
  endtask

  task automatic write_word(logic [23:0] address, logic [31:0] data);
    logic [7:0] status;
    write_data[0] = data;
    access(8'h01, address, 1, status);
    if (status != 8'h00) fail($sformatf("write of %08x at %06x: status %02x", data, address, status));
  endtask

  task automatic read_words(logic [23:0] address, int words);
    logic [7:0] status;
    access(8'h02, address, words, status);
    if (status != 8'h00) fail($sformatf("read at %06x: status %02x", address, status));
    for (int i = 0; i < words; i++)
      if (32'(address) + 32'(i) == 32'(plant_read_address)) begin
        if (plant_read_count == plant_read_index) read_data[i] ^= 32'(plant_read_mask);
        plant_read_count++;
      end
  endtask

  task automatic read_word(logic [23:0] address, output logic [31:0] data);
    read_words(address, 1);
    data = read_data[0];
  endtask

  function automatic logic [23:0] port_address(int port, int offset);
    return 24'(32'h100000 * (port + 1) + offset);
  endfunction

  task automatic wait_ms(real ms);
    #(ms * 1.0e6);
  endtask

  // TRAFFIC
  // Every frame is checked on its own and against the frames of its stream before it:
  // sequence numbers count from 0, launches keep the configured interval exactly, and
  // the stamp follows the reference and never goes back.
  localparam int MAX_BYTES = 1600;

  logic        monitor_on = 1'b0;
  logic [7:0]  started = '0;
  logic        in_holdover = 1'b0;
  longint      second_offset_ns = 0;    // time less reference, a whole number of seconds
  int          frames_checked = 0;
  int          holdover_frames = 0;
  int          port0_frames = 0;
  int          frames_seen [8];
  int          interval [8][128];       // from the image, 0 when the stream is not loaded
  int unsigned next_sequence [8][128];
  longint      last_launch [8][128];
  logic [31:0] last_stamp [8];
  longint      last_stamp_cycle [8];
  logic        stamp_seen [8];
  real         shift_low = 0.0;        // ns, the reference may be moved by any amount in between
  real         shift_high = 0.0;
  logic        drifting = 1'b0;        // time runs at 8 ns, off the reference
  realtime     drift_from = 0.0;
  real         error_worst = 0.0;
  real         error_sum = 0.0;
  int          frames_reported = 0;

  logic [7:0]  frame [8][MAX_BYTES];
  int          frame_length [8];
  logic        in_frame [8];
  logic        rise_ctl [8];
  logic [3:0]  rise_nibble [8];
  longint      rise_cycle [8];
  longint      frame_cycle [8];
  realtime     rise_time [8];
  realtime     octet_time [8];

  function automatic logic [31:0] fcs_of(int port, int first, int count);
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int i = first; i < first + count; i++) begin
      crc ^= {24'd0, frame[port][i]};
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic int word16(int port, int at);
    return {16'd0, frame[port][at], frame[port][at + 1]};
  endfunction

  function automatic logic [31:0] word32(int port, int at);
    return {frame[port][at], frame[port][at + 1], frame[port][at + 2], frame[port][at + 3]};
  endfunction

  task automatic check_frame(int port);
    int          size, l3, ip_end, stream;
    logic [31:0] fcs, sequence_number, stamp;
    logic [15:0] signature_tag;
    longint      launch, expected_ns, delta_cycles;
    real         error, delta_ns, low, high, drift;

    frames_seen[port]++;
    size = frame_length[port] - 8;
    launch = frame_cycle[port] - PIPE_DEPTH;
    if (port == 0) begin
      if (port0_frames == plant_fcs) frame[port][8 + 40] ^= 8'h01;
      if (port0_frames == plant_frame && plant_byte >= 0 && plant_byte < frame_length[port]) frame[port][plant_byte] ^= 8'h01;
      port0_frames++;
    end
    for (int i = 0; i < 7; i++)
      if (frame[port][i] != 8'h55) begin
        fail($sformatf("port %0d: preamble byte %0d is %02x", port, i, frame[port][i]));
        return;
      end
    if (frame[port][7] != 8'hD5) begin
      fail($sformatf("port %0d: SFD %02x", port, frame[port][7]));
      return;
    end
    if (size < 64) begin
      fail($sformatf("port %0d: frame of %0d bytes", port, size));
      return;
    end
    fcs = {frame[port][8 + size - 1], frame[port][8 + size - 2], frame[port][8 + size - 3], frame[port][8 + size - 4]};
    if (fcs != fcs_of(port, 8, size - 4)) fail($sformatf("port %0d: FCS %08x wrong", port, fcs));

    // Signature at the end of the IP payload
    l3 = 8 + 14;
    while (word16(port, l3 - 2) == 'h8100 || word16(port, l3 - 2) == 'h88A8) l3 += 4;
    if (word16(port, l3 - 2) != 'h0800) begin
      fail($sformatf("port %0d: EtherType %04x", port, word16(port, l3 - 2)));
      return;
    end
    ip_end = l3 + word16(port, l3 + 2);
    if (ip_end > 8 + size - 4 || ip_end - 12 < l3 + 20) begin
      fail($sformatf("port %0d: IPv4 total length %0d in a %0d-byte frame", port, word16(port, l3 + 2), size));
      return;
    end
    signature_tag   = 16'(word16(port, ip_end - 10));
    sequence_number = word32(port, ip_end - 8);
    stamp           = word32(port, ip_end - 4);
    if (port == 0 && port0_frames - 1 == plant_sequence) sequence_number[0] = ~sequence_number[0];
    if (port == 0 && in_holdover) begin
      if (holdover_frames == plant_stamp) stamp -= 32'd20000;
      if (holdover_frames == plant_stamp_step) stamp += 32'd50;
      holdover_frames++;
    end
    if (word16(port, ip_end - 12) != 'h5447) fail($sformatf("port %0d: signature magic %04x", port, word16(port, ip_end - 12)));
    if (signature_tag[15:7] != 9'(port)) fail($sformatf("port %0d: signature tag %04x names another port", port, signature_tag));
    stream = signature_tag[6:0];
    if (interval[port][stream] == 0) begin
      fail($sformatf("port %0d: frame of stream %0d, which is not loaded", port, stream));
      return;
    end

    // Traffic carries on through the loss and the retake
    if (sequence_number != next_sequence[port][stream])
      fail($sformatf("port %0d stream %0d: sequence number %0d, expected %0d", port, stream, sequence_number,
                     next_sequence[port][stream]));
    if (next_sequence[port][stream] > 0 && launch - last_launch[port][stream] != longint'(interval[port][stream] + plant_interval))
      fail($sformatf("port %0d stream %0d: launched %0d cycles after the frame before, interval %0d", port, stream,
                     launch - last_launch[port][stream], interval[port][stream] + plant_interval));
    next_sequence[port][stream] = sequence_number + 1;
    last_launch[port][stream] = launch;

    // Stamp against the reference at the pins, whole seconds known from the snapshot
    expected_ns = longint'($floor(reference_ns(octet_time[port]))) + second_offset_ns;
    error = real'($signed(stamp - 32'(expected_ns))) + ($floor(reference_ns(octet_time[port]))
            - reference_ns(octet_time[port]));
    low  = shift_low - real'(STAMP_BOUND);
    high = shift_high + real'(STAMP_BOUND);
    if (drifting) begin
      drift = ppm * 1.0e-6 * (octet_time[port] - drift_from);
      if (drift < 0.0) low += drift;
      else             high += drift;
    end
    if (error > high || error < low)
      fail($sformatf("port %0d: stamp %08x is %0.1f ns off the reference, outside %0.1f to %0.1f ns", port, stamp,
                     error, low, high));
    if (error > error_worst || -error > error_worst) error_worst = error > 0.0 ? error : -error;
    error_sum += error;

    // Never back, and never faster or slower than the rate allows
    if (stamp_seen[port]) begin
      delta_cycles = frame_cycle[port] - last_stamp_cycle[port];
      delta_ns = real'($signed(stamp - last_stamp[port]));
      if (delta_ns <= 0.0)
        fail($sformatf("port %0d: stamp %08x after %08x, %0d cycles later", port, stamp, last_stamp[port], delta_cycles));
      else if (delta_ns - 8.0 * real'(delta_cycles) > 8.0 * real'(delta_cycles) * RATE_LIMIT_PPM * 1.0e-6 + 1.0
               || 8.0 * real'(delta_cycles) - delta_ns > 8.0 * real'(delta_cycles) * RATE_LIMIT_PPM * 1.0e-6 + 1.0)
        fail($sformatf("port %0d: stamp moved %0.0f ns in %0d cycles", port, delta_ns, delta_cycles));
    end
    stamp_seen[port] = 1'b1;
    last_stamp[port] = stamp;
    last_stamp_cycle[port] = frame_cycle[port];
    frames_checked++;
  endtask

  for (genvar p = 0; p < 8; p++) begin : g_capture
    initial begin
      in_frame[p] = 1'b0;
      frame_length[p] = 0;
      frames_seen[p] = 0;
      stamp_seen[p] = 1'b0;
    end

    always @(posedge rgmii_txc[p]) begin
      rise_ctl[p]    = rgmii_tx_ctl[p];
      rise_nibble[p] = rgmii_txd[p];
      rise_cycle[p]  = longint'(cycle);
      rise_time[p]   = $realtime;
    end

    always @(negedge rgmii_txc[p]) begin
      if (rgmii_tx_ctl[p] != rise_ctl[p] && monitor_on) fail($sformatf("port %0d: TX_ER", p));
      if (rise_ctl[p]) begin
        if (!in_frame[p]) begin
          in_frame[p] = 1'b1;
          frame_length[p] = 0;
          frame_cycle[p] = rise_cycle[p];
          if (!monitor_on) fail($sformatf("port %0d: frame outside the traffic", p));
        end
        if (frame_length[p] == 8) octet_time[p] = rise_time[p] - 2.0;
        if (frame_length[p] < MAX_BYTES) frame[p][frame_length[p]] = {rgmii_txd[p], rise_nibble[p]};
        frame_length[p]++;
      end else if (in_frame[p]) begin
        in_frame[p] = 1'b0;
        if (monitor_on) check_frame(p);
      end
    end
  end

  // Stamp error of the frames since the last report
  task automatic report_errors(string until_when);
    $display("stamps up to %s: %0d frames, worst %0.1f ns, mean %0.2f ns off the reference", until_when,
             frames_checked - frames_reported, error_worst, error_sum / real'(frames_checked > frames_reported ? frames_checked - frames_reported : 1));
    frames_reported = frames_checked;
    error_worst = 0.0;
    error_sum = 0.0;
  endtask

  // STATUS CHECKS
  localparam logic [23:0] TIME_SNAPSHOT = 24'h000100;
  localparam logic [23:0] SNAP_CYCLE_LO = 24'h000101;
  localparam logic [23:0] START_TIME_LO = 24'h000108;
  localparam logic [23:0] START_TIME_HI = 24'h000109;
  localparam logic [23:0] START         = 24'h00010A;
  localparam logic [23:0] STOP          = 24'h00010C;
  localparam logic [23:0] RATE          = 24'h000110;
  localparam logic [23:0] REF_CONTROL   = 24'h000114;
  localparam logic [23:0] REF_STATUS    = 24'h000115;

  function automatic string status_text(logic [31:0] value);
    string text = "";
    if (value[0]) text = {text, " locked"};
    if (value[1]) text = {text, " 10MHz-lost"};
    if (value[2]) text = {text, " PPS-lost"};
    if (value[3]) text = {text, " holdover"};
    return text == "" ? "none" : text.substr(1, text.len() - 1);
  endfunction

  task automatic expect_status(logic [3:0] expected, string when);
    logic [31:0] value;
    read_word(REF_STATUS, value);
    if (value != 32'(expected))
      fail($sformatf("REF_STATUS %0x (%s) %s, expected %0x (%s)", value, status_text(value), when, expected,
                     status_text(32'(expected))));
  endtask

  // Rate word in ppm of 8 ns
  task automatic read_rate(output real rate_ppm);
    real rate_ns;
    read_words(RATE, 2);
    rate_ns = real'(read_data[0][3:0]) + real'(read_data[1]) / 4294967296.0;
    rate_ppm = (rate_ns / 8.0 - 1.0) * 1.0e6;
  endtask

  function automatic logic [35:0] rate_word();
    return {read_data[0][3:0], read_data[1]};
  endfunction

  task automatic check_rate(string when);
    real rate_ppm, expected_ppm;
    read_rate(rate_ppm);
    expected_ppm = (1.0 / (1.0 + ppm * 1.0e-6) - 1.0) * 1.0e6 + plant_rate_ppm;
    $display("rate %0.4f ppm %s, the reference needs %0.4f ppm", rate_ppm, when, expected_ppm);
    if (rate_ppm - expected_ppm > rate_tolerance_ppm || expected_ppm - rate_ppm > rate_tolerance_ppm)
      fail($sformatf("rate %0.4f ppm %s, expected %0.4f +- %0.2f ppm", rate_ppm, when, expected_ppm, rate_tolerance_ppm));
  endtask

  // Time at the snapshot against the reference at the snapshot's cycle, less
  // second_offset_ns. The whole ns are subtracted as integers first, because a preset
  // C puts the time near 2^51 ns, where a real resolves only half a ns.
  task automatic snapshot(output longint snap_cycle, output longint snap_ns, output real offset_ns);
    real    reference;
    longint whole;
    write_word(TIME_SNAPSHOT, 32'h1);
    read_words(SNAP_CYCLE_LO, 5);
    snap_cycle = longint'({read_data[1], read_data[0]});
    snap_ns    = longint'({read_data[3], read_data[2]});
    reference  = reference_ns(txc_time - real'(txc_cycle - snap_cycle) * cycle_ns());
    whole      = longint'($floor(reference));
    offset_ns  = real'(snap_ns - whole - second_offset_ns) + real'(read_data[4]) / 4294967296.0
                 - (reference - real'(whole));
  endtask

  // Status polled while traffic runs; the stamps are checked frame by frame meanwhile
  task automatic hold_status(real ms, logic [3:0] expected, string when);
    realtime deadline = $realtime + ms * 1.0e6;
    while ($realtime < deadline) begin
      expect_status(expected, when);
      wait_ms(0.5);
    end
  endtask

  task automatic check_ports(string when);
    logic [31:0] data;
    for (int p = 0; p < 8; p++)
      if (started[p]) begin
        read_word(port_address(p, 'h0), data);
        if (!data[0]) fail($sformatf("port %0d not running %s", p, when));
      end
  endtask

  // IMAGE

  task automatic load_image();
    int          handle, count;
    logic [31:0] address, data;

    foreach (interval[p, s]) interval[p][s] = 0;
    foreach (next_sequence[p, s]) next_sequence[p][s] = 0;
    handle = $fopen(image, "r");
    if (handle == 0) fatal($sformatf("image %s missing", image));
    count = 0;
    while ($fscanf(handle, "%h %h", address, data) == 2) begin
      // The start is made here, at a time taken from the snapshot
      if (address >= 32'h108 && address <= 32'h10A) continue;
      write_word(address[23:0], data);
      count++;
      if (address[23:20] >= 1 && address[23:20] <= 8 && address[19:16] == 4'h1) begin
        int p = int'(address[23:20]) - 1;
        int s = int'(address[11:4]);
        if (address[3:0] == 4'h4) interval[p][s] = int'(data[23:0]);
        if (address[3:0] == 4'h5 && data != 0) fatal("the bench needs whole-cycle intervals");
      end
      if (address[23:20] >= 1 && address[23:20] <= 8 && address[19:0] >= 20'h10 && address[19:0] <= 20'h13 && data != 0)
        started[int'(address[23:20]) - 1] = 1'b1;
    end
    $fclose(handle);
    if (count == 0 || started == 0) fatal("image loads no stream");
    $display("image of %0d words loaded, ports %08b", count, started);
  endtask

  // MAIN SEQUENCE
  initial begin
    logic [31:0] data;
    logic [7:0]  status;
    longint      snap_cycle, snap_ns, start_ns;
    real         offset_ns, lock_ms, removed_at, lost_ms, rate_ppm, rate_held_ppm, phase_before, phase_after;
    logic [35:0] rate_held;
    int          locked_polls;
    realtime     returned_at, retaken_at;

    #1;
    for (int attempt = 0; attempt < 50; attempt++) begin
      access(8'h02, 24'h000000, 2, status);
      if (status == 8'h00) break;
      repeat (500) @(posedge usb_clk);
    end
    if (status != 8'h00 || read_data[0] != 32'h5447_0100) fatal($sformatf("ID read %08x, status %02x", read_data[0], status));
    if (long_run) $display("oscillator %0.1f ppm against the reference, long run", ppm);
    else          $display("oscillator %0.1f ppm against the reference, short run", ppm);

    // Steer to the 10 MHz and the PPS before the first pulse
    stage = "steer";
    expect_status(4'h0, "before steering");
    write_word(REF_CONTROL, 32'h3);
    read_word(REF_CONTROL, data);
    if (data[1:0] != 2'b11) fail($sformatf("REF_CONTROL reads %08x", data));

    // No port runs, so the pulse steps the time onto the second
    wait_ms(3.0);
    snapshot(snap_cycle, snap_ns, offset_ns);
    second_offset_ns = longint'($floor(offset_ns / 1.0e9 + 0.5)) * 64'd1_000_000_000;
    $display("snapshot at cycle %0d: time %0d ns, %0.1f ns from the reference plus %0d s", snap_cycle, snap_ns,
             offset_ns - real'(second_offset_ns), second_offset_ns / 1_000_000_000);
    if (offset_ns - real'(second_offset_ns) > 1000.0 || real'(second_offset_ns) - offset_ns > 1000.0)
      fail($sformatf("time is %0.1f ns off the second of the pulse", offset_ns - real'(second_offset_ns)));

    // LOCK
    stage = "lock";
    locked_polls = 0;
    while (locked_polls < 16) begin
      read_word(REF_STATUS, data);
      if (data[0] && locked_polls == 0) lock_ms = $realtime / 1.0e6;
      locked_polls = data[0] ? locked_polls + 1 : 0;
      if (data[3:1] != 3'b000) fail($sformatf("REF_STATUS %0x (%s) while locking", data, status_text(data)));
      if ($realtime > real'(lock_limit_ms) * 1.0e6) fatal($sformatf("not locked within %0d ms", lock_limit_ms));
      wait_ms(1.0);
    end
    $display("locked from %0.1f ms on", lock_ms);

    // TRAFFIC WHILE LOCKED
    stage = "locked traffic";
    load_image();
    snapshot(snap_cycle, snap_ns, offset_ns);
    start_ns = snap_ns + 1_000_000;
    monitor_on = 1'b1;
    write_word(START_TIME_LO, start_ns[31:0]);
    write_word(START_TIME_HI, start_ns[63:32]);
    write_word(START, 32'(started));
    wait_ms(1.5);
    for (int p = 0; p < 8; p++)
      if (started[p] && frames_seen[p] == 0) fail($sformatf("port %0d sends nothing after the start", p));
    check_ports("after the start");
    hold_status(real'(locked_traffic_ms), 4'h1, "while locked");
    check_rate("while locked");

    // LOSS
    stage = "loss";
    ref_on = 1'b0;
    pps_on = 1'b0;
    #100.0;
    removed_at = last_ref_edge;
    in_holdover = 1'b1;
    do begin
      read_word(REF_STATUS, data);
      if ($realtime - removed_at > 2.0e6) break;
    end while (!data[1]);
    lost_ms = ($realtime - removed_at) / 1.0e6;
    $display("10 MHz lost seen %0.4f ms after its last edge", lost_ms);
    if (!data[1] || lost_ms > 1.0) fail($sformatf("10 MHz lost flagged %0.4f ms after its last edge", lost_ms));
    expect_status(4'hA, "in holdover");

    // HOLDOVER
    // The rate words of the next two epochs are already published, so the average
    // is in use from the third epoch end on.
    stage = "holdover";
    report_errors("locked traffic");
    hold_status(3.2, 4'hA, "in holdover");
    read_rate(rate_held_ppm);
    rate_held = rate_word();
    hold_status(3.0, 4'hA, "in holdover");
    read_rate(rate_ppm);
    if (rate_ppm != rate_held_ppm) fail($sformatf("rate moved in holdover from %0.4f to %0.4f ppm", rate_held_ppm, rate_ppm));
    check_rate("in holdover");
    check_ports("in holdover");

    // REWRITE
    // REF_CONTROL is cleared and set again while the 10 MHz stays away. Bit 1 only
    // steers to the PPS, which is away too, so 3 is written back as before. At 8 ns the
    // time runs off the reference at the oscillator's offset, so the stamps may drift
    // by that much until the held rate is back, and are then checked against the
    // reference moved by the phase that the two snapshots measure.
    stage = "rewrite";
    report_errors("holdover");
    snapshot(snap_cycle, snap_ns, phase_before);
    drift_from = $realtime;
    drifting = 1'b1;
    write_word(REF_CONTROL, 32'h0);
    hold_status(3.2, 4'h2, "with REF_CONTROL at 0 in the loss");
    read_rate(rate_ppm);
    if (rate_word() != 36'h8_0000_0000)
      fail($sformatf("rate %0.4f ppm with REF_CONTROL at 0, expected 8 ns", rate_ppm));

    write_word(REF_CONTROL, 32'h3);
    for (int n = 0; n < 4; n++) expect_status(4'hA, $sformatf("at read %0d right after REF_CONTROL = 3 in the loss", n));
    hold_status(3.2, 4'hA, "after REF_CONTROL = 3 in the loss");
    read_rate(rate_ppm);
    if (rate_word() != rate_held)
      fail($sformatf("rate %0.4f ppm after REF_CONTROL = 3 in the loss, %0.4f ppm held before", rate_ppm, rate_held_ppm));

    snapshot(snap_cycle, snap_ns, phase_after);
    drifting = 1'b0;
    shift_low = phase_after - phase_before + plant_phase_ns;
    shift_high = shift_low;
    $display("phase moved %0.1f ns in %0.3f ms of the rewrite, %0.1f ns allowed for the drift", phase_after - phase_before,
             ($realtime - drift_from) / 1.0e6, ppm * 1.0e-6 * ($realtime - drift_from));
    check_ports("after the rewrite");
    report_errors("the rewrite");

    // RETURN
    // The 10 MHz comes back on the grid of the reference. The PPS stays away, so its
    // loss is flagged in the long run.
    stage = "return";
    ref_on = 1'b1;
    @(posedge ref_10m);
    returned_at = $realtime;
    wait_ms(0.05);
    expect_status(4'h8, "after the 10 MHz came back");
    hold_status(5.0, 4'h8, "within a second of the return");
    check_ports("after the return");
    report_errors("the return");

    if (long_run) begin
      // The loop takes out the phase of the rewrite only to the 100 ns grid, because
      // the PPS stays away, so the stamps may lie anywhere from the moved reference to
      // the reference itself from now on.
      stage = "retake";
      if (shift_low > 0.0) shift_low = 0.0;
      else                 shift_high = 0.0;
      wait_ms((returned_at + 0.998e9 - $realtime) / 1.0e6);
      expect_status(4'hC, "just before one second of 10 MHz");
      while (1) begin
        read_word(REF_STATUS, data);
        if (!data[3] || $realtime > returned_at + 1.02e9) break;
        wait_ms(0.1);
      end
      retaken_at = $realtime;
      read_rate(rate_ppm);
      $display("holdover ended %0.3f ms after the 10 MHz came back, rate %0.4f ppm", (retaken_at - returned_at) / 1.0e6,
               rate_ppm);
      if (rate_ppm != rate_held_ppm)
        fail($sformatf("rate %0.4f ppm at the retake, %0.4f ppm in holdover", rate_ppm, rate_held_ppm));
      if (data[3] || retaken_at < returned_at + 0.999e9 || retaken_at > returned_at + 1.002e9)
        fail($sformatf("holdover ended %0.3f ms after the return, expected at one second", (retaken_at - returned_at) / 1.0e6));
      while (1) begin
        read_word(REF_STATUS, data);
        if (data[0] || $realtime > retaken_at + 5.0e6) break;
        wait_ms(0.1);
      end
      if (!data[0]) fail("not locked 5 ms after the retake");
      $display("locked again %0.3f ms after the retake", ($realtime - retaken_at) / 1.0e6);
      in_holdover = 1'b0;
      // The phase that holdover left is removed by the loop, so the rate is checked once
      // the proportional term has decayed
      hold_status(50.0, 4'h5, "after the retake");
      check_rate("50 ms after the retake");
      check_ports("after the retake");
      report_errors("retake");
    end

    // STOP AND COUNT
    stage = "stop";
    write_word(STOP, 32'hFF);
    wait_ms(0.1);
    monitor_on = 1'b0;
    for (int p = 0; p < 8; p++) begin
      logic [31:0] frames_low, frames_high, late;
      read_word(port_address(p, 'h30), frames_low);
      read_word(port_address(p, 'h31), frames_high);
      read_word(port_address(p, 'h32), late);
      read_word(port_address(p, 'h0), data);
      if (started[p]) $display("port %0d: %0d frames, TX_FRAMES %0d, LATE_FRAMES %0d", p, frames_seen[p], frames_low, late);
      if ({frames_high, frames_low} != 64'(frames_seen[p] + (p == 0 ? plant_count : 0)))
        fail($sformatf("port %0d: TX_FRAMES %0d, %0d expected from the frames seen", p, frames_low,
                       frames_seen[p] + (p == 0 ? plant_count : 0)));
      if (late != 0) fail($sformatf("port %0d: %0d late frames", p, late));
      if (data[0]) fail($sformatf("port %0d still running after STOP", p));
    end
    report_errors("the end");
    finish_run();
  end
endmodule
