// Top-level testbench of tgen_top, driven and observed at the pins.
module tb_top #(
  parameter logic [63:0] CYCLE_PRESET = 64'd0
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int START_LEAD = 8192;
  localparam int LEAD = 4096;
  localparam int RESPONSE_LIMIT = 120_000;      // usb_clk cycles, 2 ms
  localparam int TIMEOUT_CYCLES = 600_000;      // command time-out of the bridge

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
  wire  [7:0]  rgmii_rxc;
  wire  [7:0]  rgmii_rx_ctl;
  wire  [7:0][3:0] rgmii_rxd;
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

  // The one internal signal read: the transmit cycle counter, time reference of every launch and stamp check.
  wire [63:0] cycle = dut.u_time_base.cycle_tx;

  // SETTINGS
  string       directory;
  longint      start_ns, start_cycle, window_end, restart_ns, restart_cycle, restart_window_end;
  longint      reset_at, cycle_limit, drain;
  int          start_mask, reset_kind, stall, scratch_address;
  int          bridge_errors, abandon, host_reset, second_start, reference, start_reads, receive;
  int          tag_map_reads;
  int          errors = 0;
  int          engine_bound [8];
  int          started_streams [8];
  int          frame_base [8];

  function automatic longint plus_long(string name);
    longint value;
    if (!$value$plusargs({name, "=%d"}, value)) begin
      $display("ERROR plusarg +%s missing", name);
      errors++;
      value = 0;
    end
    return value;
  endfunction

  initial begin
    if (!$value$plusargs("dir=%s", directory)) directory = ".";
    start_ns           = plus_long("start_ns");
    start_cycle        = plus_long("start_cycle");
    window_end         = plus_long("window_end");
    start_mask         = int'(plus_long("start_mask"));
    reset_kind         = int'(plus_long("reset_kind"));
    reset_at           = plus_long("reset_at");
    restart_ns         = plus_long("restart_ns");
    restart_cycle      = plus_long("restart_cycle");
    restart_window_end = plus_long("restart_window_end");
    stall              = int'(plus_long("stall"));
    bridge_errors      = int'(plus_long("bridge_errors"));
    abandon            = int'(plus_long("abandon"));
    host_reset         = int'(plus_long("host_reset"));
    second_start       = int'(plus_long("second_start"));
    reference          = int'(plus_long("reference"));
    start_reads        = int'(plus_long("start_reads"));
    receive            = int'(plus_long("receive"));
    tag_map_reads      = int'(plus_long("tag_map_reads"));
    drain              = plus_long("drain");
    scratch_address    = int'(plus_long("scratch_address"));
    cycle_limit        = plus_long("cycle_limit");
    if (plus_long("preset") != longint'(CYCLE_PRESET)) begin
      $display("ERROR case needs CYCLE_PRESET %0d, binary built with %0d", plus_long("preset"), CYCLE_PRESET);
      errors++;
    end
  end

  // CLOCKS
  always #20.0 clk_25m = ~clk_25m;

  initial begin
    #3.1;
    forever #8.3333 usb_clk = ~usb_clk;
  end

  // Clean 10 MHz and PPS
  initial begin
    wait (reference == 1);
    fork
      forever #50.0 ref_10m = ~ref_10m;
      begin
        #1000.0 pps_in = 1'b1;
        #100.0  pps_in = 1'b0;
      end
    join_none
  end

  initial begin
    #200.0 rst_btn_n = 1'b1;
  end

  // RANDOM SOURCE
  logic [31:0] noise = 32'h2545_F491;

  function automatic logic [31:0] next_noise(logic [31:0] x);
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  // HOST FIFO
  // The host side of a 245-style FIFO: a byte moves on a rising edge of usb_clk at which
  // RD_N and RXF_N (or WR_N and TXE_N) are both low. A stall begins only right after a
  // byte has moved, as in the real part, where RXF_N rises when the FIFO runs empty and
  // TXE_N when it fills.
  logic [7:0] to_device [$];
  logic [7:0] from_device [$];
  logic [7:0] data_out = 8'h00;
  int         rxf_hold = 0;
  int         txe_hold = 0;
  int         stall_txe_forced = 0;

  assign usb_data = usb_oe_n ? 8'hzz : data_out;

  always @(posedge usb_clk) begin
    logic byte_read, byte_written;

    byte_read = !usb_rd_n && !usb_rxf_n;
    byte_written = !usb_wr_n && !usb_txe_n;
    if (byte_read) begin
      if (usb_oe_n) begin
        $display("ERROR usb: RD_N low without OE_N at %0t", $time);
        errors++;
      end
      void'(to_device.pop_front());
    end
    if (byte_written) begin
      if (!usb_oe_n) begin
        $display("ERROR usb: WR_N low while OE_N low at %0t", $time);
        errors++;
      end
      from_device.push_back(usb_data);
    end

    // Stalls of 1 to 16 cycles after a share of the transfers
    noise = next_noise(noise);
    if (rxf_hold > 0) rxf_hold--;
    else if (byte_read && noise[6:0] < 7'(stall)) rxf_hold = 1 + int'(noise[11:8]);
    noise = next_noise(noise);
    if (txe_hold > 0) txe_hold--;
    else if (byte_written && noise[6:0] < 7'(stall)) txe_hold = 1 + int'(noise[11:8]);

    usb_rxf_n <= to_device.size() == 0 || rxf_hold > 0;
    usb_txe_n <= txe_hold > 0 || stall_txe_forced > 0;
    data_out  <= to_device.size() > 0 ? to_device[0] : 8'h00;
  end

  // PIN CHECKS
  // An unknown bit makes the XOR reduction unknown. $isunknown is not used because
  // Icarus 13 reports known values as unknown through it.
  logic pins_active = 1'b0;

  always @(posedge clk_25m) begin
    string names;
    names = "";
    if ((^led) === 1'bx)                                      names = {names, " led"};
    if ((^{usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n}) === 1'bx) names = {names, " usb"};
    if ((^rgmii_txc) === 1'bx)                                names = {names, " rgmii_txc"};
    if ((^rgmii_tx_ctl) === 1'bx)                             names = {names, " rgmii_tx_ctl"};
    if ((^rgmii_txd) === 1'bx)                                names = {names, " rgmii_txd"};
    if ((^{mdc, phy_rst_n}) === 1'bx)                         names = {names, " mdc, phy_rst_n"};
    if (pins_active && names != "") begin
      errors++;
      if (errors < 20) $display("ERROR unknown value on%s (cycle %0d)", names, cycle);
    end
  end

  // MONITORS
  logic quiet = 1'b0;
  logic allow_cut = 1'b0;
  int   phase = 0;
  int   monitor_errors [8];
  int   complete_frames [8];
  int   checked [8];
  int   required [8];
  longint first_launch [8];
  int   cut_frames [8];
  logic in_frame [8];

  for (genvar p = 0; p < 8; p++) begin : g_monitor
    rgmii_monitor #(.PORT(p)) u_monitor (
      .txc(rgmii_txc[p]), .tx_ctl(rgmii_tx_ctl[p]), .txd(rgmii_txd[p]),
      .cycle, .active(pins_active), .quiet, .allow_cut, .phase,
      .errors(monitor_errors[p]), .complete_frames(complete_frames[p]),
      .checked(checked[p]), .required(required[p]), .first_launch(first_launch[p]),
      .cut_frames(cut_frames[p]),
      .in_frame(in_frame[p])
    );
  end

  // SWITCH AND RECEIVE PHYS
  logic switch_closing = 1'b0;
  logic switch_idle;
  int   switch_errors;

  rgmii_switch u_switch (
    .txc(rgmii_txc), .tx_ctl(rgmii_tx_ctl), .txd(rgmii_txd), .cycle, .active(pins_active),
    .closing(switch_closing), .rxc(rgmii_rxc), .rx_ctl(rgmii_rx_ctl), .rxd(rgmii_rxd),
    .errors(switch_errors), .idle(switch_idle)
  );

  // REPORTING
  function automatic void fail(string message);
    errors++;
    $display("ERROR %s (cycle %0d)", message, cycle);
  endfunction

  function automatic int total_errors();
    int sum = errors + switch_errors;
    for (int p = 0; p < 8; p++) sum += monitor_errors[p];
    return sum;
  endfunction

  task automatic finish_run();
    if (total_errors() == 0) $display("RESULT PASS");
    else                     $display("RESULT FAIL %0d errors", total_errors());
    $finish;
  endtask

  task automatic fatal(string message);
    fail(message);
    finish_run();
  endtask

  always @(posedge clk_25m)
    if (cycle_limit > 0 && pins_active && cycle > 64'(cycle_limit)) fatal("time-out of the case");

  // The self-test ends a run at its first error
  logic stop_on_error = 1'b0;

  initial stop_on_error = $test$plusargs("stop_on_error");

  always @(posedge clk_25m)
    if (stop_on_error && total_errors() > 0) finish_run();

  // Also bounded in simulated time, in case the cycle counter stops
  initial begin
    realtime limit;
    #1;
    limit = real'(cycle_limit - longint'(CYCLE_PRESET)) * 8.0 + 30.0e6;
    #(limit);
    fatal("time-out of the case in simulated time");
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

  task automatic build_command(logic [7:0] operation, logic [23:0] address, int words);
    logic [7:0] crc;
    tag++;
    command.delete();
    command.push_back(8'hA5);
    command.push_back(tag);
    command.push_back(operation);
    command.push_back(8'(words - 1));
    command.push_back(address[23:16]);
    command.push_back(address[15:8]);
    command.push_back(address[7:0]);
    if (operation == 8'h01)
      for (int i = 0; i < words; i++)
        for (int b = 3; b >= 0; b--) command.push_back(write_data[i][8*b +: 8]);
    crc = 8'h00;
    for (int i = 1; i < command.size(); i++) crc = crc8(crc, command[i]);
    command.push_back(crc);
  endtask

  task automatic send_command();
    foreach (command[i]) to_device.push_back(command[i]);
  endtask

  // +plant_response=RESPONSE,BYTE flips bit 0 of one received byte, and +plant_read=ADDRESS
  // bit 0 of the first word read from that address, for the self-test
  int plant_response = -1;
  int plant_response_byte = -1;
  int plant_read = -1;
  int responses = 0;

  initial begin
    string text;
    if ($value$plusargs("plant_response=%s", text))
      void'($sscanf(text, "%d,%d", plant_response, plant_response_byte));
    if ($value$plusargs("plant_read=%s", text))
      void'($sscanf(text, "%h", plant_read));
  end

  task automatic take_byte(output logic [7:0] value, output logic timed_out, input int index);
    int waited = 0;
    timed_out = 1'b0;
    while (from_device.size() == 0) begin
      @(posedge usb_clk);
      waited++;
      if (waited > RESPONSE_LIMIT) begin
        timed_out = 1'b1;
        value = 8'h00;
        return;
      end
    end
    value = from_device.pop_front();
    if (responses == plant_response && index == plant_response_byte) value ^= 8'h01;
  endtask

  // Response of the command in `command`; data words only for a read that was executed
  logic [7:0] response [$];

  task automatic receive_response(output logic [7:0] status);
    logic [7:0] value, crc;
    logic       timed_out;
    int         words;

    words = int'(command[3]) + 1;
    response.delete();
    status = 8'hFF;
    for (int i = 0; i < 4; i++) begin
      take_byte(value, timed_out, i);
      if (timed_out) fatal($sformatf("no response to command with tag %02x", command[1]));
      response.push_back(value);
    end
    if (response[0] != 8'h5A) fail($sformatf("response sync %02x", response[0]));
    if (response[1] != command[1]) fail($sformatf("response tag %02x, expected %02x", response[1], command[1]));
    if (response[3] != command[3]) fail($sformatf("response count %02x, expected %02x", response[3], command[3]));
    status = response[2];

    for (int i = 0; i < 16; i++) read_data[i] = 32'h0;
    if (command[2] == 8'h02 && status != 8'h10 && status != 8'h11)
      for (int i = 0; i < 4 * words; i++) begin
        take_byte(value, timed_out, 4 + i);
        if (timed_out) fatal("response data missing");
        response.push_back(value);
        read_data[i / 4][8 * (3 - i % 4) +: 8] = value;
      end
    for (int i = 0; i < words; i++)
      if (command[2] == 8'h02 && {command[4], command[5], command[6]} + 24'(i) == 24'(plant_read)) begin
        read_data[i][0] = ~read_data[i][0];
        plant_read = -1;
      end

    take_byte(value, timed_out, response.size());
    if (timed_out) fatal("response CRC missing");
    crc = 8'h00;
    for (int i = 1; i < response.size(); i++) crc = crc8(crc, response[i]);
    if (value != crc) fail($sformatf("response CRC %02x, computed %02x", value, crc));
    responses++;
  endtask

  task automatic access(logic [7:0] operation, logic [23:0] address, int words, output logic [7:0] status);
    build_command(operation, address, words);
    send_command();
    receive_response(status);
  endtask

  task automatic write_words(logic [23:0] address, int words, logic [7:0] expected);
    logic [7:0] status;
    access(8'h01, address, words, status);
    if (status != expected)
      fail($sformatf("write of %0d words at %06x: status %02x, expected %02x", words, address, status, expected));
  endtask

  task automatic write_word(logic [23:0] address, logic [31:0] data, logic [7:0] expected);
    write_data[0] = data;
    write_words(address, 1, expected);
  endtask

  task automatic read_word(logic [23:0] address, output logic [31:0] data);
    logic [7:0] status;
    access(8'h02, address, 1, status);
    if (status != 8'h00) fail($sformatf("read at %06x: status %02x", address, status));
    data = read_data[0];
  endtask

  task automatic expect_word(logic [23:0] address, logic [31:0] mask, logic [31:0] expected, string name);
    logic [31:0] data;
    read_word(address, data);
    if ((data & mask) != expected)
      fail($sformatf("%s at %06x reads %08x, expected %08x", name, address, data & mask, expected));
  endtask

  task automatic expect_silence(int cycles);
    string text = "";
    repeat (cycles) @(posedge usb_clk);
    if (from_device.size() != 0) begin
      foreach (from_device[i]) if (i < 12) text = {text, $sformatf(" %02x", from_device[i])};
      fail($sformatf("%0d unexpected bytes from the bridge:%s", from_device.size(), text));
      from_device.delete();
    end
  endtask

  task automatic wait_cycle(longint target);
    while (cycle < 64'(target)) @(posedge usb_clk);
  endtask

  function automatic logic [23:0] port_address(int port, int offset);
    return 24'(32'h100000 * (port + 1) + offset);
  endfunction

  // BRIDGE ERROR CASES
  task automatic run_bridge_errors();
    logic [7:0] status;

    // Bytes outside a command
    to_device.push_back(8'h00);
    to_device.push_back(8'h5A);
    to_device.push_back(8'hFF);
    write_word(24'h000002, 32'h1234_5678, 8'h00);

    // Bad CRC
    write_data[0] = 32'hDEAD_BEEF;
    build_command(8'h01, 24'h000002, 1);
    command[command.size() - 1] ^= 8'h01;
    send_command();
    receive_response(status);
    if (status != 8'h10) fail($sformatf("bad CRC answered %02x", status));
    expect_silence(200);
    expect_word(24'h000002, 32'hFFFF_FFFF, 32'h1234_5678, "SCRATCH after a bad CRC");

    // Unknown operation
    build_command(8'h07, 24'h000002, 1);
    send_command();
    receive_response(status);
    if (status != 8'h11) fail($sformatf("unknown operation answered %02x", status));

    expect_word(24'h000008, 32'hFFFF_FFFF, 32'd1, "BRIDGE_CRC_ERRORS");
    expect_word(24'h00000A, 32'hFFFF_FFFF, 32'd3, "BRIDGE_SYNC_ERRORS");
  endtask

  // Half a burst write is sent and left; the bridge must drop it after 10 ms
  task automatic run_abandon();
    logic [7:0] status;

    for (int i = 0; i < 16; i++) write_data[i] = 32'hA000_0000 + i;
    write_words(24'(scratch_address), 16, 8'h00);

    for (int i = 0; i < 16; i++) write_data[i] = 32'h5500_0000 + i;
    build_command(8'h01, 24'(scratch_address), 16);
    for (int i = 0; i < 7 + 4 * 5; i++) to_device.push_back(command[i]);
    expect_silence(TIMEOUT_CYCLES + TIMEOUT_CYCLES / 50);

    for (int i = 0; i < 16; i++) write_data[i] = 32'hB000_0000 + i;
    write_words(24'(scratch_address + 16), 16, 8'h00);
    access(8'h02, 24'(scratch_address), 16, status);
    if (status != 8'h00) fail($sformatf("read after a time-out: status %02x", status));
    for (int i = 0; i < 16; i++)
      if (read_data[i] != 32'hA000_0000 + i)
        fail($sformatf("word %0d of the abandoned write reads %08x", i, read_data[i]));
    expect_word(24'h000009, 32'hFFFF_FFFF, 32'd1, "BRIDGE_TIMEOUTS");
  endtask

  // Bytes from the bridge until it has been silent for a while
  logic [7:0] collected [$];

  task automatic collect_bytes(int idle_limit);
    int idle = 0;
    collected.delete();
    while (idle < idle_limit) begin
      @(posedge usb_clk);
      if (from_device.size() > 0) begin
        collected.push_back(from_device.pop_front());
        idle = 0;
      end else begin
        idle++;
      end
    end
  endtask

  // The bridge reset follows a burst write at once, and the write's response is held back
  task automatic run_host_reset();
    logic [7:0] status, crc;
    logic [7:0] write_tag;

    for (int i = 0; i < 16; i++) write_data[i] = 32'hC000_0000 + i;
    build_command(8'h01, 24'(scratch_address), 16);
    write_tag = tag;
    stall_txe_forced = 1;
    send_command();
    build_command(8'h0F, 24'h000000, 1);
    send_command();
    repeat (2000) @(posedge usb_clk);
    stall_txe_forced = 0;

    // Both responses, or the reset's alone if the write was dropped
    collect_bytes(5000);
    if (collected.size() == 10) begin
      if (collected[1] != write_tag || collected[2] != 8'h00 || collected[6] != tag || collected[7] != 8'h00)
        fail("responses around a bridge reset wrong");
    end else if (collected.size() == 5) begin
      if (collected[1] != tag || collected[2] != 8'h00) fail("bridge reset response wrong");
    end else begin
      fail($sformatf("%0d bytes answered a write and a bridge reset", collected.size()));
    end
    for (int first = 0; first + 5 <= collected.size(); first += 5) begin
      crc = 8'h00;
      for (int i = first + 1; i < first + 4; i++) crc = crc8(crc, collected[i]);
      if (collected[first] != 8'h5A || collected[first + 4] != crc)
        fail("sync or CRC of a response around a bridge reset wrong");
    end

    for (int i = 0; i < 16; i++) write_data[i] = 32'hD000_0000 + i;
    write_words(24'(scratch_address), 16, 8'h00);
    access(8'h02, 24'(scratch_address), 16, status);
    if (status != 8'h00) fail($sformatf("read after a bridge reset: status %02x", status));
    for (int i = 0; i < 16; i++)
      if (read_data[i] != 32'hD000_0000 + i)
        fail($sformatf("word %0d after a bridge reset reads %08x", i, read_data[i]));
  endtask

  // LOADING
  task automatic write_file(string name);
    int          handle, count, words;
    logic [31:0] address;

    handle = $fopen({directory, "/", name}, "r");
    if (handle == 0) fatal({name, " missing"});
    if ($fscanf(handle, "%d", count) != 1) fatal({name, " not understood"});
    for (int c = 0; c < count; c++) begin
      if ($fscanf(handle, "%h %d", address, words) != 2) fatal({name, " not understood"});
      for (int i = 0; i < words; i++)
        if ($fscanf(handle, "%h", write_data[i]) != 1) fatal({name, " not understood"});
      write_words(address[23:0], words, 8'h00);
    end
    $fclose(handle);
    $display("%s: %0d commands written by cycle %0d", name, count, cycle);
  endtask

  task automatic load_configuration();
    int          handle, count;
    logic [31:0] address, mask, value;

    write_file("load.txt");

    handle = $fopen({directory, "/readback.txt"}, "r");
    if (handle == 0) fatal("readback.txt missing");
    if ($fscanf(handle, "%d", count) != 1) fatal("readback.txt not understood");
    for (int c = 0; c < count; c++) begin
      if ($fscanf(handle, "%h %h %h", address, mask, value) != 3) fatal("readback.txt not understood");
      expect_word(address[23:0], mask, value, "readback");
    end
    $fclose(handle);
  endtask

  task automatic timed_start(longint time_ns, longint first_cycle);
    if (cycle + START_LEAD + 64 + 512 > 64'(first_cycle))
      fatal($sformatf("start cycle %0d is too close, the configuration load ran late", first_cycle));
    write_data[0] = time_ns[31:0];
    write_data[1] = time_ns[63:32];
    write_data[2] = 32'(start_mask);
    write_words(24'h000108, 3, 8'h00);
  endtask

  // RESET IN TRAFFIC
  logic [31:0] probe_address [16];
  logic [31:0] probe_value [16];
  int          probe_count;
  int          probe_served;
  int          probe_refused;

  task automatic read_probe_file();
    int handle;

    handle = $fopen({directory, "/probe.txt"}, "r");
    if (handle == 0) fatal("probe.txt missing");
    if ($fscanf(handle, "%d", probe_count) != 1 || probe_count == 0) fatal("probe.txt has no words");
    for (int i = 0; i < probe_count; i++)
      if ($fscanf(handle, "%h %h", probe_address[i], probe_value[i]) != 2) fatal("probe.txt not understood");
    $fclose(handle);
    probe_served = 0;
    probe_refused = 0;
  endtask

  // Words read zero while their target is in reset and their value once it is out
  task automatic check_probe(logic [7:0] status, output logic clean);
    logic in_reset = 1'b0;

    for (int i = 0; i < probe_count; i++) begin
      if (read_data[i] == 32'h0) begin
        in_reset = 1'b1;
        if (probe_served > 0 || (i > 0 && read_data[i - 1] != 32'h0))
          fail($sformatf("probe word %0d reads zero after a served access", i));
      end else if (read_data[i] != probe_value[i]) begin
        fail($sformatf("probe word %0d reads %08x, expected %08x", i, read_data[i], probe_value[i]));
      end
      if (read_data[i] != 32'h0) probe_served++;
      else                       probe_refused++;
    end
    if (in_reset && status != 8'h02) fail($sformatf("probe in reset answered %02x", status));
    if (!in_reset && status != 8'h00) fail($sformatf("probe answered %02x", status));
    clean = !in_reset;
  endtask

  task automatic reset_in_traffic();
    logic [31:0] data;
    logic [7:0]  status;
    logic        clean;
    longint      answered;

    read_probe_file();
    wait_cycle(reset_at);
    if (reset_kind == 2) allow_cut = 1'b1;

    // Probes follow the response at once
    write_word(24'h000004, reset_kind == 1 ? 32'h1 : 32'h2, 8'h00);
    answered = cycle;
    fork
      begin
        wait_cycle(answered + 64);
        quiet = 1'b1;
      end
    join_none

    clean = 1'b0;
    for (int attempt = 0; attempt < 400 && !clean; attempt++) begin
      access(8'h02, probe_address[0][23:0], probe_count, status);
      check_probe(status, clean);
    end
    if (!clean) fatal("target still in reset after 400 probes");
    $display("probe: %0d words met the reset, %0d were served", probe_refused, probe_served);
    expect_word(24'h000005, 32'h0000_0003, 32'h0, "RESET_STATUS");

    // A frame on the wire at rst_core is finished
    wait_cycle(answered + 2048);
    allow_cut = 1'b0;

    for (int p = 0; p < 8; p++) begin
      if (checked[p] < required[p])
        fail($sformatf("port %0d: %0d frames before the reset, at least %0d expected", p, checked[p], required[p]));
      read_word(port_address(p, 0), data);
      if (data[0]) fail($sformatf("port %0d still running after the reset", p));

      // Within three epochs
      for (int attempt = 0; attempt < 2000 && !data[1]; attempt++) begin
        repeat (200) @(posedge usb_clk);
        read_word(port_address(p, 0), data);
      end
      if (!data[1]) fail($sformatf("port %0d: epoch table incomplete after the reset", p));
    end
    $display("epoch tables complete %0d cycles after the reset", cycle - answered);

    // The time base sends the table again once the slices leave either reset
    if (cycle - answered > 16384)
      fail($sformatf("epoch tables took %0d cycles after the reset, at most 16384 expected", cycle - answered));
    for (int p = 0; p < 8; p++)
      if (cut_frames[p] > 0) $display("port %0d: %0d frame cut by the reset", p, cut_frames[p]);

    // The reset may clear the port registers, RAM contents are kept
    write_file("reload.txt");

    // Frames counted by the MAC since rst_tx
    if (reset_kind == 2)
      for (int p = 0; p < 8; p++) frame_base[p] = complete_frames[p];

    phase = 2;
    repeat (4) @(posedge usb_clk);
    quiet = 1'b0;
    timed_start(restart_ns, restart_cycle);
    window_end = restart_window_end;
  endtask

  // RST_TX CHAIN
  // RESET_REQUEST = 0x2 is written again as soon as the answer before arrives, so that each
  // rst_tx ends while the epoch table resend that the one before asked for is under way.
  localparam int RESEND_CYCLES = 240;

  task automatic reset_tx_chain(longint chain_end);
    logic [31:0] data;
    logic [7:0]  status;
    longint      first_answer, previous, widest;
    int          writes, in_reset;

    writes = 0;
    in_reset = 0;
    widest = 0;
    allow_cut = 1'b1;
    while (cycle < 64'(chain_end)) begin
      write_data[0] = 32'h2;
      access(8'h01, 24'h000004, 1, status);
      if (status == 8'h02) in_reset++;
      else if (status != 8'h00) fail($sformatf("RESET_REQUEST write %0d of the rst_tx chain: status %02x", writes, status));
      if (writes == 0) begin
        first_answer = cycle;
        fork
          begin
            wait_cycle(first_answer + 64);
            quiet = 1'b1;
          end
        join_none
      end else if (cycle - previous > widest) begin
        widest = cycle - previous;
      end
      previous = cycle;
      writes++;
    end
    $display("rst_tx chain: %0d writes answered from cycle %0d to %0d, at most %0d cycles apart, %0d of them IN_RESET",
             writes, first_answer, previous, widest, in_reset);
    if (writes < 2 || widest >= RESEND_CYCLES)
      fail($sformatf("rst_tx chain of %0d writes, answers up to %0d cycles apart, which must stay below %0d",
                     writes, widest, RESEND_CYCLES));

    // Every port stopped, its epoch table whole again and no frame since
    wait_cycle(previous + 2048);
    allow_cut = 1'b0;
    for (int p = 0; p < 8; p++) begin
      read_word(port_address(p, 0), data);
      if (data[0]) fail($sformatf("port %0d running after the rst_tx chain", p));
      for (int attempt = 0; attempt < 100 && !data[1]; attempt++) begin
        repeat (200) @(posedge usb_clk);
        read_word(port_address(p, 0), data);
      end
      if (!data[1]) fail($sformatf("port %0d: epoch table incomplete after the rst_tx chain", p));
      if (cut_frames[p] > 0) $display("port %0d: %0d frame cut by the rst_tx chain", p, cut_frames[p]);
      frame_base[p] = complete_frames[p];
    end
  endtask

  // RECEIVE COUNTERS
  // Raw words go to files that tb/top/rx_compare.py checks against the model. A word that
  // cannot be read is written as unreadable, so that the comparison fails too.
  localparam int SET_WORDS = 13;              // SET_FRAMES_LO to SET_SEQ_WINDOW
  localparam int COUNTER_WORDS = 9;           // RX_FRAMES to RX_OUTSIDE_WINDOW

  task automatic read_burst(logic [23:0] address, int words, output logic ok);
    logic [7:0] status;
    access(8'h02, address, words, status);
    ok = status == 8'h00;
    if (!ok) fail($sformatf("read of %0d words at %06x: status %02x", words, address, status));
  endtask

  // Tag map before the load: the whole map of port 0 and four bursts spread over each
  // other port, at an offset of its own
  task automatic read_tag_maps();
    logic ok;
    int   entries = 0, nonzero = 0;
    for (int p = 0; p < 8; p++)
      for (int burst = 0; burst < 64; burst++)
        if (p == 0 || burst % 16 == (3 * p) % 16) begin
          read_burst(port_address(p, 'h40000 + 16 * burst), 16, ok);
          if (ok)
            for (int i = 0; i < 16; i++) begin
              entries++;
              if (read_data[i] !== 32'h0) begin
                nonzero++;
                if (nonzero <= 8)
                  fail($sformatf("tag map of port %0d entry %0d reads %08x before any write, expected 0",
                                 p, 16 * burst + i, read_data[i]));
              end
            end
        end
    $display("tag map: %0d entries read at power-up, %0d nonzero, by cycle %0d", entries, nonzero, cycle);
    if (nonzero > 8) fail($sformatf("%0d more tag map entries nonzero before any write", nonzero - 8));
  endtask

  task automatic snapshot_set(int port, int counter_set, int zero, output logic ok);
    logic [7:0] status;
    write_data[0] = 32'(counter_set) | (zero != 0 ? 32'h8000_0000 : 32'h0);
    access(8'h01, port_address(port, 'h43), 1, status);
    ok = status == 8'h00;
    if (!ok) fail($sformatf("RX_SNAPSHOT of port %0d set %0d: status %02x", port, counter_set, status));
    else     read_burst(port_address(port, 'h48), SET_WORDS, ok);
  endtask

  function automatic string words_text(int count);
    string text = "";
    for (int i = 0; i < count; i++) text = {text, $sformatf(" %08x", read_data[i])};
    return text;
  endfunction

  task automatic read_receive();
    int    handle, output_handle, port, counter_set;
    logic  ok;

    handle = $fopen({directory, "/rx.txt"}, "r");
    if (handle == 0) fatal("rx.txt missing");
    output_handle = $fopen({directory, "/rx_counters.txt"}, "w");
    if (output_handle == 0) fatal("rx_counters.txt cannot be written");
    for (int line = 0; line < 8; line++) begin
      int count, value;
      int sets [$];
      if ($fscanf(handle, "%d %d", port, count) != 2) fatal("rx.txt not understood");
      for (int i = 0; i < count; i++)
        if ($fscanf(handle, "%d", value) != 1) fatal("rx.txt not understood");
        else sets.push_back(value);
      read_burst(port_address(port, 'h60), COUNTER_WORDS, ok);
      if (ok) $fdisplay(output_handle, "counters %0d%s", port, words_text(COUNTER_WORDS));
      else    $fdisplay(output_handle, "unreadable counters %0d", port);
      foreach (sets[i]) begin
        counter_set = sets[i];
        snapshot_set(port, counter_set, 0, ok);
        if (ok) $fdisplay(output_handle, "set %0d %0d%s", port, counter_set, words_text(SET_WORDS));
        else    $fdisplay(output_handle, "unreadable set %0d %0d", port, counter_set);
      end
    end
    $fclose(handle);
    $fclose(output_handle);
  endtask

  // Host actions in traffic: tag map writes, snapshots, clears and resets, at the cycles of the case
  task automatic host_actions();
    int          handle, count, kind, port, first, second, map_handle, snapshot_handle, clear_handle;
    longint      at, sent;
    logic [7:0]  status;
    logic        ok;

    handle = $fopen({directory, "/host.txt"}, "r");
    if (handle == 0) fatal("host.txt missing");
    if ($fscanf(handle, "%d", count) != 1) fatal("host.txt not understood");
    map_handle = $fopen({directory, "/map_writes.txt"}, "w");
    snapshot_handle = $fopen({directory, "/rx_snapshots.txt"}, "w");
    clear_handle = $fopen({directory, "/clears.txt"}, "w");
    for (int i = 0; i < count; i++) begin
      if ($fscanf(handle, "%d %d %d %d %d", at, kind, port, first, second) != 5) fatal("host.txt not understood");
      if (cycle > 64'(at)) fail($sformatf("host action %0d due at cycle %0d came late", i, at));
      wait_cycle(at);
      sent = cycle;
      if (kind == 0) begin
        write_data[0] = 32'(second);
        access(8'h01, port_address(port, 'h40000 + first), 1, status);
        if (status != 8'h00) fail($sformatf("tag map write of port %0d tag %0d: status %02x", port, first, status));
        if (status == 8'h00) $fdisplay(map_handle, "%0d %0d %0d %0d %0d done", port, first, second, sent, cycle);
        else                 $fdisplay(map_handle, "%0d %0d %0d %0d %0d refused", port, first, second, sent, cycle);
      end else if (kind == 4) begin
        longint answered, running_seen, idle_answered;
        logic [31:0] data;
        longint poll_sent;
        write_word(port_address(port, 'h41), 32'h3, 8'h00);
        answered = cycle;
        running_seen = -1;
        idle_answered = -1;
        for (int attempt = 0; attempt < 400 && idle_answered < 0; attempt++) begin
          poll_sent = cycle;
          read_word(port_address(port, 'h42), data);
          if (data[0]) running_seen = poll_sent;
          else         idle_answered = cycle;
        end
        if (running_seen < 0) fail($sformatf("RX_STATUS of port %0d never showed the clear running", port));
        if (idle_answered < 0) fail($sformatf("the clear of port %0d still runs", port));
        $fdisplay(clear_handle, "%0d %0d %0d %0d %0d", port, sent, answered, running_seen, idle_answered);
      end else if (kind == 5) begin
        reset_tx_chain(at + first);
      end else if (kind == 3) begin
        run_host_reset();
        $display("bridge reset sent in cycle %0d, a write and a read of the same words served by cycle %0d", sent, cycle);
      end else if (kind == 2) begin
        write_word(24'h000004, 32'h100 << port, 8'h00);
        for (int attempt = 0; attempt < 20; attempt++) begin
          logic [31:0] data;
          read_word(24'h000005, data);
          if (!data[8 + port]) break;
          if (attempt == 19) fail($sformatf("rst_rx of port %0d still asserted", port));
        end
        $display("rst_rx of port %0d requested in cycle %0d, released by cycle %0d", port, sent, cycle);
      end else begin
        snapshot_set(port, first, second, ok);
        if (ok) $fdisplay(snapshot_handle, "snapshot %0d %0d %0d %0d%s", port, first, second, sent, words_text(SET_WORDS));
        else    $fdisplay(snapshot_handle, "unreadable snapshot %0d %0d", port, first);
      end
    end
    $fclose(handle);
    $fclose(map_handle);
    $fclose(snapshot_handle);
    $fclose(clear_handle);
  endtask

  // Stream table read without pause from the START write until the start cycle. The next
  // read is queued before the answer of the one before arrives, so the bridge meets a new
  // command as soon as it has answered.
  logic [31:0] table_reference [3][4][16];

  // Ports 0, 3 and 7 have 128 streams in the case
  function automatic int built_port(int index);
    return index == 0 ? 0 : index == 1 ? 3 : 7;
  endfunction

  task automatic check_table_read(int index, int stream, logic [7:0] status);
    int port = built_port(index);
    if (status != 8'h00) fail($sformatf("stream table of port %0d during the start: status %02x", port, status));
    for (int w = 0; w < 9; w++)
      if (w != 3 && read_data[w] != table_reference[index][stream][w])
        fail($sformatf("port %0d stream %0d word %0d reads %08x during the start, %08x before",
                       port, 32 * stream, w, read_data[w], table_reference[index][stream][w]));
  endtask

  task automatic reads_during_start();
    logic [7:0] status;
    logic [7:0] queued [$];
    logic [7:0] next [$];
    int         reads = 0;
    int         built = 0;
    int         port, stream;

    for (int i = 0; i < 3; i++)
      for (int s = 0; s < 4; s++) begin
        access(8'h02, port_address(built_port(i), 'h10000 + 16 * 32 * s), 16, status);
        if (status != 8'h00) fail($sformatf("stream table of port %0d: status %02x", built_port(i), status));
        for (int w = 0; w < 16; w++) table_reference[i][s][w] = read_data[w];
      end
    timed_start(start_ns, start_cycle);

    build_command(8'h02, port_address(built_port(0), 'h10000), 16);
    send_command();
    queued = command;
    while (cycle < 64'(start_cycle)) begin
      port = built_port((reads + 1) % 3);
      stream = ((reads + 1) / 3) % 4;
      build_command(8'h02, port_address(port, 'h10000 + 16 * 32 * stream), 16);
      send_command();
      next = command;
      command = queued;
      receive_response(status);
      check_table_read(reads % 3, (reads / 3) % 4, status);
      if (cycle > 64'(start_cycle - START_LEAD) && cycle < 64'(start_cycle - START_LEAD + 4096)) built++;
      reads++;
      queued = next;
    end
    command = queued;
    receive_response(status);
    check_table_read(reads % 3, (reads / 3) % 4, status);
    $display("%0d stream table reads of 16 words during the start, %0d of them in the 4,096 cycles after its delivery",
             reads, built);
    if (built < 4) fail($sformatf("only %0d stream table reads while the heaps were built", built));
  endtask

  // MAIN SEQUENCE
  initial begin
    logic [31:0] data;
    logic [7:0]  status;
    int          handle, port, extra, bound, started;
    longint      earliest, latest;

    for (int p = 0; p < 8; p++) frame_base[p] = 0;
    #1;
    handle = $fopen({directory, "/ports.txt"}, "r");
    if (handle == 0) fatal("ports.txt missing");
    for (int p = 0; p < 8; p++)
      if ($fscanf(handle, "%d %d %d %d", port, extra, bound, started) != 4) fatal("ports.txt not understood");
      else begin
        engine_bound[port] = bound;
        started_streams[port] = started;
      end
    $fclose(handle);
    phase = 1;

    // Out of reset
    for (int attempt = 0; attempt < 50; attempt++) begin
      access(8'h02, 24'h000000, 2, status);
      if (status == 8'h00) break;
      repeat (500) @(posedge usb_clk);
    end
    if (status != 8'h00 || read_data[0] != 32'h5447_0100 || read_data[1] != 32'h0080_0008)
      fatal($sformatf("ID and CONFIG read %08x %08x, status %02x", read_data[0], read_data[1], status));
    pins_active = 1'b1;
    $display("out of reset at cycle %0d", cycle);

    if (tag_map_reads) read_tag_maps();

    if (bridge_errors) run_bridge_errors();
    if (abandon) run_abandon();
    if (host_reset) run_host_reset();

    load_configuration();

    // The PHYs leave reset, and with them every rst_rx
    if (receive) write_word(24'h000202, 32'h0, 8'h00);
    if (start_reads) reads_during_start();
    else             timed_start(start_ns, start_cycle);
    if (second_start) begin
      write_word(24'h00010A, 32'(start_mask), 8'h03);
      expect_word(24'h00010B, 32'h1, 32'h1, "START_STATUS armed");
    end

    // Start delivered
    if (!start_reads) begin
      wait_cycle(start_cycle - START_LEAD + 512);
      expect_word(24'h00010B, 32'h3, 32'h0, "START_STATUS after delivery");
      for (int p = 0; p < 8; p++)
        if (started_streams[p] > 0) expect_word(port_address(p, 0), 32'h1, 32'h1, "PORT_STATUS running after the start");
    end

    if (receive) host_actions();

    if (reset_kind != 0) reset_in_traffic();

    // Window, then stop and drain
    wait_cycle(window_end + 64);
    write_word(24'h00010C, 32'hFF, 8'h00);
    wait_cycle(cycle + (drain > 2 * LEAD + 4096 ? drain : 2 * LEAD + 4096));
    quiet = 1'b1;
    wait_cycle(cycle + 2048);

    // Receive counters once the switch has delivered everything
    if (receive) begin
      longint waited;
      waited = cycle;
      while (!switch_idle && cycle < 64'(waited + 16384)) @(posedge usb_clk);
      if (!switch_idle) fail("the switch still holds frames");
      wait_cycle(cycle + 4096);
      read_receive();
    end
    switch_closing = 1'b1;
    #10;

    // Final registers
    for (int p = 0; p < 8; p++) begin
      logic [31:0] frames_low, frames_high, late, engine;

      expect_word(port_address(p, 0), 32'h5, 32'h4, "PORT_STATUS after the stop");
      read_word(port_address(p, 'h30), frames_low);
      read_word(port_address(p, 'h31), frames_high);
      read_word(port_address(p, 'h32), late);
      read_word(port_address(p, 'h25), engine);
      $display("port %0d: %0d frames checked, %0d in the window, TX_FRAMES %0d, LATE_FRAMES %0d, ENGINE_MAX_CYCLES %0d",
               p, checked[p], required[p], {frames_high, frames_low}, late, engine);
      if (checked[p] < required[p])
        fail($sformatf("port %0d: %0d frames missing", p, required[p] - checked[p]));
      if ({frames_high, frames_low} != 64'(complete_frames[p] - frame_base[p]))
        fail($sformatf("port %0d: TX_FRAMES %0d, %0d frames seen", p, frames_low, complete_frames[p] - frame_base[p]));
      if (late != 0) fail($sformatf("port %0d: %0d late frames", p, late));
      if (engine_bound[p] > 0 && engine > 32'(engine_bound[p]))
        fail($sformatf("port %0d: ENGINE_MAX_CYCLES %0d above %0d", p, engine, engine_bound[p]));
    end
    if (bridge_errors)
      expect_word(24'h000008, 32'hFFFF_FFFF, 32'd1, "BRIDGE_CRC_ERRORS at the end");

    // Timed start across ports, already checked frame by frame
    earliest = -1;
    latest = -1;
    for (int p = 0; p < 8; p++)
      if (first_launch[p] >= 0) begin
        if (earliest < 0 || first_launch[p] < earliest) earliest = first_launch[p];
        if (first_launch[p] > latest) latest = first_launch[p];
      end
    $display("first frames launched from cycle %0d to %0d", earliest, latest);
    if (start_reads && earliest != latest) fail("the ports did not start in the same cycle");
    finish_run();
  end
endmodule
