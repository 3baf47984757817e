// Clause 22 PHY model on one management bus, answering reads and checking every frame.
module tb_phy_model #(
  parameter int BUS = 0,
  parameter int FIRST_ADDRESS = 0          // four PHYs from this address
) (
  input  logic mdc,
  inout  wire  mdio,
  output logic pull_low                    // probe of a released line
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime SETUP = 10.0;        // IEEE 802.3 clause 22.3.4, station driving
  localparam realtime HOLD = 10.0;
  localparam realtime MDC_HIGH_LOW = 160.0;
  localparam realtime MDC_PERIOD = 400.0;

  int          errors = 0;
  int          frames = 0;
  int          reads = 0;
  int          writes = 0;
  int          preamble_ones = 0;
  logic [15:0] registers [4][32];
  logic [4:0]  last_phy, last_register;
  logic [15:0] last_write;
  realtime     answer_delay = 290.0;       // PHY output after the MDC rising edge, 0 to 300 ns
  realtime     high_min = 1.0e9, low_min = 1.0e9, period_min = 1.0e9;

  logic        drive = 1'b0;
  logic        drive_value = 1'b1;

  // A probe drives the line low for a moment. A released line then reads low, and a
  // station that still drives a one makes it read one, or unknown under four states.
  assign mdio = drive ? drive_value : pull_low ? 1'b0 : 1'bz;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR mdio %0d: %s (%0.3f us)", BUS, message, $realtime / 1000.0);
  endfunction

  initial begin
    pull_low = 1'b0;
    for (int phy = 0; phy < 4; phy++)
      for (int r = 0; r < 32; r++) registers[phy][r] = 16'((BUS * 4 + phy) * 4099 + r * 257 + 16'h1141);
  end

  // MDC TIMING
  realtime last_rise = -1.0e9, last_fall = -1.0e9;

  always @(posedge mdc) begin
    if ($realtime - last_fall < MDC_HIGH_LOW) fail($sformatf("MDC low for %0.1f ns", $realtime - last_fall));
    if ($realtime - last_rise < MDC_PERIOD) fail($sformatf("MDC period of %0.1f ns", $realtime - last_rise));
    if ($realtime - last_fall < low_min) low_min = $realtime - last_fall;
    if ($realtime - last_rise < period_min) period_min = $realtime - last_rise;
    last_rise = $realtime;
  end

  always @(negedge mdc) begin
    if ($realtime - last_rise < MDC_HIGH_LOW) fail($sformatf("MDC high for %0.1f ns", $realtime - last_rise));
    if ($realtime - last_rise < high_min) high_min = $realtime - last_rise;
    last_fall = $realtime;
  end

  // SETUP AND HOLD
  // Checked while the station must drive: the preamble and the frame up to the register
  // address, and a write to its end. The line is polled every 0.5 ns while MDC runs,
  // because an event control on the resolved line is not reliable in Verilator, and
  // the window is looked at once it has passed, so that a change in the time step of
  // the edge counts whichever is seen first.
  logic    station_drives = 1'b1;
  realtime last_change = 0.0;

  initial begin
    logic previous;
    forever begin
      wait (mdc === 1'b1);
      previous = mdio;
      while (mdc === 1'b1 || $realtime - last_fall < 1000.0) begin
        #0.5;
        if (mdio !== previous) begin
          last_change = $realtime;
          previous = mdio;
        end
      end
    end
  end

  always @(posedge mdc) begin
    realtime rise;
    logic    checked;
    rise = $realtime;
    checked = station_drives;
    #(HOLD + 1.0);
    if (checked && last_change > rise && last_change <= rise + HOLD + 0.5)
      fail($sformatf("MDIO changed %0.1f ns after MDC rose", last_change - rise));
    else if (checked && last_change > rise - SETUP && last_change <= rise)
      fail($sformatf("MDIO changed %0.1f ns before MDC rose", rise - last_change));
  end

  // FRAMES
  // position counts the bits from the first bit of ST, 0 to 31
  logic        in_frame = 1'b0;
  int          position;
  logic [31:0] bits;
  logic        reading, ours;
  logic [15:0] answer;

  // Every station driver is released when the line follows the pull both ways
  task automatic probe_released(string where);
    station_drives = 1'b0;
    pull_low = 1'b1;
    #20.0;
    if (mdio !== 1'b0) fail($sformatf("MDIO driven %s", where));
    pull_low = 1'b0;
    #20.0;
    if (mdio !== 1'b1) fail($sformatf("MDIO held low %s", where));
    station_drives = 1'b1;
  endtask

  always @(posedge mdc) begin
    logic sample;
    sample = mdio;

    if (!in_frame) begin
      if (sample) preamble_ones++;
      else begin
        if (preamble_ones < 32) fail($sformatf("preamble of %0d ones", preamble_ones));
        in_frame = 1'b1;
        position = 0;
        bits = '0;
      end
    end else begin
      position++;
      bits[31 - position] = sample;
      if (position == 1 && !sample) fail("start of frame 00");
      if (position == 3 && bits[29:28] != 2'b10 && bits[29:28] != 2'b01)
        fail($sformatf("operation %02b", bits[29:28]));

      // Register address complete: a read releases the line for the turnaround
      if (position == 13) begin
        reading = bits[29:28] == 2'b10;
        last_phy = bits[27:23];
        last_register = bits[22:18];
        ours = int'(last_phy) >= FIRST_ADDRESS && int'(last_phy) < FIRST_ADDRESS + 4;
        if (reading) begin
          answer = ours ? registers[int'(last_phy) - FIRST_ADDRESS][last_register] : 16'hFFFF;
          #300.0;
          station_drives = 1'b0;
          pull_low = 1'b1;
        end
      end else if (position == 14) begin
        if (reading) begin
          if (sample !== 1'b0) fail("station drives MDIO in the first turnaround bit of a read");
          pull_low = 1'b0;
          if (ours) begin
            #(answer_delay);
            drive = 1'b1;
            drive_value = 1'b0;
          end
        end else if (!sample) begin
          fail("write turnaround 0x");
        end
      end else if (position == 15) begin
        if (reading && ours && sample !== 1'b0) fail("MDIO not low in the second turnaround bit, a second driver");
        if (!reading && sample) fail("write turnaround 11");
        if (reading && ours) begin
          #(answer_delay);
          drive_value = answer[15];
        end
      end else if (position >= 16) begin
        if (reading && ours && sample !== answer[31 - position])
          fail($sformatf("read data bit %0d is %b while the PHY drives %b", 31 - position, sample, answer[31 - position]));
        if (position < 31 && reading && ours) begin
          #(answer_delay);
          drive_value = answer[30 - position];
        end
        if (position == 31) begin
          in_frame = 1'b0;
          preamble_ones = 0;
          frames++;
          if (reading) reads++;
          else begin
            writes++;
            last_write = bits[15:0];
            if (ours) registers[int'(last_phy) - FIRST_ADDRESS][last_register] = bits[15:0];
          end
          #(answer_delay);
          drive = 1'b0;
          #(320.0 - answer_delay);
          probe_released("after the frame");
        end
      end
    end
  end
endmodule

// Top-level testbench of PHY management, resets and LEDs, driven and observed at the pins.
module tb_phy_top;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESPONSE_LIMIT = 120_000;     // usb_clk cycles, 2 ms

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
  logic [1:0]  pull_low;

  pullup (mdio[0]);
  pullup (mdio[1]);


  tgen_top dut (
    .clk_25m, .ref_10m, .pps_in, .rst_btn_n, .led,
    .usb_clk, .usb_data, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
    .mdc, .mdio, .phy_rst_n
  );

  tb_phy_model #(.BUS(0), .FIRST_ADDRESS(0)) u_left  (.mdc(mdc[0]), .mdio(mdio[0]), .pull_low(pull_low[0]));
  tb_phy_model #(.BUS(1), .FIRST_ADDRESS(4)) u_right (.mdc(mdc[1]), .mdio(mdio[1]), .pull_low(pull_low[1]));

  // SETTINGS
  string image;
  int    errors = 0;
  int    first_error = 0;
  string stage = "boot";

  initial begin
    if (!$value$plusargs("image=%s", image)) image = "image.txt";
    first_error = $test$plusargs("first_error");
  end

  function automatic int total_errors();
    return errors + u_left.errors + u_right.errors;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR [%s] %s (%0.3f us)", stage, message, $realtime / 1000.0);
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

  always @(posedge clk_25m) if (first_error && total_errors() > 0) finish_run();

  initial begin
    #200.0e6;
    fatal("time-out in simulated time");
  end

  // CLOCKS
  always #20.0 clk_25m = ~clk_25m;

  initial begin
    #3.1;
    forever #8.3333 usb_clk = ~usb_clk;
  end

  initial #200.0 rst_btn_n = 1'b1;

  // Every PHY delivers RXC, and RX_CTL changes a quarter period before its edges
  initial begin
    #1.3;
    forever #4.0 rgmii_rxc = ~rgmii_rxc;
  end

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
  realtime     sent_at;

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
    sent_at = $realtime;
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

  task automatic write_word(logic [23:0] address, logic [31:0] data, logic [7:0] expected = 8'h00);
    logic [7:0] status;
    write_data[0] = data;
    access(8'h01, address, 1, status);
    if (status != expected)
      fail($sformatf("write of %08x at %06x: status %02x, expected %02x", data, address, status, expected));
  endtask

  task automatic read_words(logic [23:0] address, int words);
    logic [7:0] status;
    access(8'h02, address, words, status);
    if (status != 8'h00) fail($sformatf("read at %06x: status %02x", address, status));
  endtask

  task automatic read_word(logic [23:0] address, output logic [31:0] data);
    read_words(address, 1);
    data = read_data[0];
  endtask

  task automatic expect_word(logic [23:0] address, logic [31:0] mask, logic [31:0] expected, string name);
    logic [31:0] data;
    read_word(address, data);
    if ((data & mask) != expected) fail($sformatf("%s reads %08x, expected %08x", name, data & mask, expected));
  endtask

  function automatic logic [23:0] port_address(int port, int offset);
    return 24'(32'h100000 * (port + 1) + offset);
  endfunction

  task automatic wait_us(real us);
    #(us * 1000.0);
  endtask

  // MDIO COMMANDS
  localparam logic [23:0] MDIO_COMMAND = 24'h000200;
  localparam logic [23:0] MDIO_STATUS  = 24'h000201;
  localparam logic [23:0] PHY_RESET    = 24'h000202;
  localparam logic [23:0] LED_CONTROL  = 24'h000010;

  int commands [2] = '{0, 0};

  function automatic logic [31:0] mdio_word(int bus, int read, int phy, int register, logic [15:0] data);
    return {4'd0, 1'(bus), 1'(read), 5'(phy), 5'(register), data};
  endfunction

  // A command is busy from its answer until the last bit has left, and the read data are
  // those of the frame just finished
  task automatic mdio_access(int bus, int read, int phy, int register, logic [15:0] data, output logic [15:0] result);
    logic [31:0] status;
    int          frames_before, waited;

    frames_before = bus == 0 ? u_left.frames : u_right.frames;
    write_word(MDIO_COMMAND, mdio_word(bus, read, phy, register, data));
    commands[bus]++;
    read_word(MDIO_STATUS, status);
    if (!status[16]) fail($sformatf("MDIO_STATUS %08x right after a command, expected busy", status));
    waited = 0;
    while (status[16]) begin
      wait_us(2.0);
      read_word(MDIO_STATUS, status);
      if (++waited > 100) fatal("MDIO busy for 200 us");
    end
    if ((bus == 0 ? u_left.frames : u_right.frames) != frames_before + 1)
      fail($sformatf("bus %0d: MDIO idle with %0d frames on the pins, %0d expected", bus,
                     bus == 0 ? u_left.frames : u_right.frames, frames_before + 1));
    result = status[15:0];
  endtask

  task automatic mdio_write(int bus, int phy, int register, logic [15:0] data);
    logic [15:0] result;
    mdio_access(bus, 0, phy, register, data, result);
    if ((bus == 0 ? u_left.last_write : u_right.last_write) != data
        || (bus == 0 ? u_left.last_phy : u_right.last_phy) != 5'(phy)
        || (bus == 0 ? u_left.last_register : u_right.last_register) != 5'(register))
      fail($sformatf("bus %0d: write of %04x to PHY %0d register %0d arrived as %04x to PHY %0d register %0d", bus,
                     data, phy, register, bus == 0 ? u_left.last_write : u_right.last_write,
                     bus == 0 ? u_left.last_phy : u_right.last_phy,
                     bus == 0 ? u_left.last_register : u_right.last_register));
  endtask

  task automatic mdio_read(int bus, int phy, int register, output logic [15:0] result);
    // The write data of a read are ones, so a station that keeps driving would show
    mdio_access(bus, 1, phy, register, 16'hFFFF, result);
    if ((bus == 0 ? u_left.last_phy : u_right.last_phy) != 5'(phy)
        || (bus == 0 ? u_left.last_register : u_right.last_register) != 5'(register))
      fail($sformatf("bus %0d: read of PHY %0d register %0d arrived for PHY %0d register %0d", bus, phy, register,
                     bus == 0 ? u_left.last_phy : u_right.last_phy,
                     bus == 0 ? u_left.last_register : u_right.last_register));
  endtask

  task automatic expect_read(int bus, int phy, int register, logic [15:0] expected);
    logic [15:0] result;
    mdio_read(bus, phy, register, result);
    if (result != expected)
      fail($sformatf("bus %0d: PHY %0d register %0d reads %04x, expected %04x", bus, phy, register, result, expected));
  endtask

  // PHY RESETS
  // The pins may change only while a PHY_RESET write is under way or por is asserted
  logic       reset_pins_may_change = 1'b0;
  logic [7:0] reset_pins_expected = 8'h00;

  always @(phy_rst_n)
    if (!reset_pins_may_change && phy_rst_n != reset_pins_expected && $realtime > 1000.0)
      fail($sformatf("phy_rst_n changed to %08b, %08b expected", phy_rst_n, reset_pins_expected));

  task automatic write_phy_reset(logic [7:0] hold);
    reset_pins_may_change = 1'b1;
    write_word(PHY_RESET, 32'(hold));
    if (phy_rst_n != ~hold) fail($sformatf("phy_rst_n %08b at the answer of a PHY_RESET write of %02x", phy_rst_n, hold));
    reset_pins_expected = ~hold;
    reset_pins_may_change = 1'b0;
    expect_word(PHY_RESET, 32'hFFFF_FFFF, 32'(hold), "PHY_RESET");
  endtask

  // LEDS
  // Activity is seen at the pins: TX_CTL of each port and the RX_CTL that the bench drives
  realtime last_activity [16];
  realtime activity_begin [16];
  realtime led_on_at [16];
  realtime led_off_at [16];

  initial
    for (int i = 0; i < 16; i++) begin
      last_activity[i] = -1.0;
      activity_begin[i] = -1.0;
      led_on_at[i] = -1.0;
      led_off_at[i] = -1.0;
    end

  for (genvar p = 0; p < 8; p++) begin : g_activity
    always @(rgmii_tx_ctl[p]) begin
      if (rgmii_tx_ctl[p] && activity_begin[2*p] < 0.0) activity_begin[2*p] = $realtime;
      last_activity[2*p] = $realtime;
    end
    always @(rgmii_rx_ctl[p]) begin
      if (rgmii_rx_ctl[p] && activity_begin[2*p+1] < 0.0) activity_begin[2*p+1] = $realtime;
      last_activity[2*p+1] = $realtime;
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_led
    always @(posedge led[i]) led_on_at[i] = $realtime;
    always @(negedge led[i]) led_off_at[i] = $realtime;
  end

  // MAIN SEQUENCE
  initial begin
    logic [31:0] data;
    logic [7:0]  status;
    logic [15:0] result;
    logic [7:0]  started;
    longint      start_ns;
    int          handle, count;
    logic [31:0] address, value;
    realtime     pressed;

    #1000.0;
    stage = "power-up";
    if (phy_rst_n != 8'h00) fail($sformatf("phy_rst_n %08b after power-up, every PHY held expected", phy_rst_n));
    if (led != 16'h0) fail($sformatf("LEDs %04x after power-up", led));
    for (int attempt = 0; attempt < 50; attempt++) begin
      access(8'h02, 24'h000000, 1, status);
      if (status == 8'h00) break;
      repeat (500) @(posedge usb_clk);
    end
    if (status != 8'h00 || read_data[0] != 32'h5447_0100) fatal($sformatf("ID read %08x, status %02x", read_data[0], status));
    expect_word(PHY_RESET, 32'hFFFF_FFFF, 32'h0000_00FF, "PHY_RESET after power-up");
    expect_word(MDIO_STATUS, 32'hFFFF_FFFF, 32'h0, "MDIO_STATUS after power-up");
    expect_word(MDIO_COMMAND, 32'hFFFF_FFFF, 32'h0, "MDIO_COMMAND, write-only");

    // PHY RESETS
    // Each bit holds its own port's PHY, and the register is kept across rst_core and rst_tx
    stage = "PHY reset";
    for (int p = 0; p < 8; p++) write_phy_reset(8'hFF & ~(8'h01 << p));
    write_phy_reset(8'h5A);
    write_word(24'h000004, 32'h3);
    wait_us(5.0);
    expect_word(24'h000005, 32'h3, 32'h0, "RESET_STATUS after rst_core and rst_tx");
    expect_word(PHY_RESET, 32'hFFFF_FFFF, 32'h5A, "PHY_RESET after rst_core and rst_tx");
    if (phy_rst_n != 8'hA5) fail($sformatf("phy_rst_n %08b after rst_core and rst_tx", phy_rst_n));
    write_phy_reset(8'h00);

    // MDIO
    // Reads of every PHY on both buses, then writes read back, with the PHY answering late
    // and early in the 0 to 300 ns that clause 22 allows
    stage = "MDIO";
    for (int bus = 0; bus < 2; bus++)
      for (int phy = 0; phy < 4; phy++) begin
        int phy_address;
        phy_address = 4 * bus + phy;
        if (bus == 0) u_left.answer_delay = phy % 2 ? 5.0 : 290.0;
        else          u_right.answer_delay = phy % 2 ? 5.0 : 290.0;
        expect_read(bus, phy_address, 2, bus == 0 ? u_left.registers[phy][2] : u_right.registers[phy][2]);
        expect_read(bus, phy_address, 3, bus == 0 ? u_left.registers[phy][3] : u_right.registers[phy][3]);
      end
    for (int bus = 0; bus < 2; bus++)
      for (int phy = 0; phy < 4; phy++) begin
        int          phy_address;
        logic [15:0] pattern;
        phy_address = 4 * bus + phy;
        pattern = 16'hA55A ^ 16'(phy_address * 16'h1111);
        mdio_write(bus, phy_address, 9 + phy, pattern);
        mdio_write(bus, phy_address, 31, ~pattern);
        expect_read(bus, phy_address, 9 + phy, pattern);
        expect_read(bus, phy_address, 31, ~pattern);
      end
    if (u_left.registers[1][10] != (16'hA55A ^ 16'h1111)) fail("left PHY 1 register 10 not written");
    if (u_right.registers[2][11] != (16'hA55A ^ 16'h6666)) fail("right PHY 6 register 11 not written");

    // A PHY of the other bus is absent here, and the pull-up answers
    expect_read(0, 5, 2, 16'hFFFF);
    expect_read(1, 1, 2, 16'hFFFF);
    expect_read(1, 31, 0, 16'hFFFF);

    // A second command while one is on the bus is refused and leaves no frame
    write_word(MDIO_COMMAND, mdio_word(0, 1, 0, 1, 16'hFFFF));
    commands[0]++;
    write_word(MDIO_COMMAND, mdio_word(1, 0, 4, 0, 16'h1234), 8'h03);
    write_word(MDIO_COMMAND, mdio_word(0, 0, 0, 0, 16'h1234), 8'h03);
    wait_us(40.0);
    expect_word(MDIO_STATUS, 32'h0001_FFFF, 32'(u_left.registers[0][1]), "MDIO_STATUS after a refused command");

    $display("MDC high at least %0.1f ns, low at least %0.1f ns, period at least %0.1f ns",
             u_left.high_min < u_right.high_min ? u_left.high_min : u_right.high_min,
             u_left.low_min < u_right.low_min ? u_left.low_min : u_right.low_min,
             u_left.period_min < u_right.period_min ? u_left.period_min : u_right.period_min);
    if (u_left.frames != commands[0] || u_right.frames != commands[1])
      fail($sformatf("frames on the pins: %0d left, %0d right, for %0d and %0d commands", u_left.frames,
                     u_right.frames, commands[0], commands[1]));
    $display("MDIO: %0d frames left (%0d reads), %0d right (%0d reads)", u_left.frames, u_left.reads, u_right.frames,
             u_right.reads);

    // LEDS
    // Traffic on ports 0 and 6 and a burst of RX_CTL on port 3. Each activity LED
    // lights while its signal is active and for a while after, the others stay dark.
    stage = "LED";
    if (led != 16'h0) fail($sformatf("LEDs %04x before any activity", led));
    handle = $fopen(image, "r");
    if (handle == 0) fatal($sformatf("image %s missing", image));
    started = '0;
    count = 0;
    while ($fscanf(handle, "%h %h", address, value) == 2) begin
      if (address >= 32'h108 && address <= 32'h10A) continue;
      write_word(address[23:0], value);
      count++;
      if (address[23:20] >= 1 && address[23:20] <= 8 && address[19:0] >= 20'h10 && address[19:0] <= 20'h13 && value != 0)
        started[int'(address[23:20]) - 1] = 1'b1;
    end
    $fclose(handle);
    if (started != 8'h41) fatal($sformatf("the image starts ports %08b, the bench needs 0 and 6", started));
    write_word(24'h000100, 32'h1);
    read_words(24'h000103, 2);
    start_ns = longint'({read_data[1], read_data[0]}) + 200_000;
    write_word(24'h000108, start_ns[31:0]);
    write_word(24'h000109, start_ns[63:32]);
    write_word(24'h00010A, 32'(started));
    wait_us(250.0);
    @(posedge rgmii_rxc[3]);
    #2.0;
    rgmii_rxd[3] = 4'h5;
    rgmii_rx_ctl[3] = 1'b1;
    wait_us(2.0);
    @(posedge rgmii_rxc[3]);
    #2.0;
    rgmii_rx_ctl[3] = 1'b0;
    rgmii_rxd[3] = 4'h0;
    wait_us(100.0);
    for (int i = 0; i < 16; i++) begin
      logic active;
      active = i == 0 || i == 12 || i == 7;
      if (led[i] != active) fail($sformatf("led[%0d] %s during the activity", i, led[i] ? "lit" : "dark"));
      if (active && (led_on_at[i] < activity_begin[i] || led_on_at[i] > activity_begin[i] + 1000.0))
        fail($sformatf("led[%0d] lit %0.1f ns after its activity began", i, led_on_at[i] - activity_begin[i]));
    end

    // LED_CONTROL forces on and off, and off wins
    write_word(LED_CONTROL, 32'h0001_0002);
    if (led != 16'h1082) fail($sformatf("LEDs %04x with port 0 forced dark and led[1] forced lit", led));
    write_word(LED_CONTROL, 32'h0004_0004);
    if (led != 16'h1081) fail($sformatf("LEDs %04x with led[2] forced both ways", led));
    write_word(LED_CONTROL, 32'hFFFF_0000);
    if (led != 16'h0000) fail($sformatf("LEDs %04x with every LED forced dark", led));
    write_word(LED_CONTROL, 32'h0000_FFFF);
    if (led != 16'hFFFF) fail($sformatf("LEDs %04x with every LED forced lit", led));
    write_word(LED_CONTROL, 32'h0);
    expect_word(LED_CONTROL, 32'hFFFF_FFFF, 32'h0, "LED_CONTROL");

    // The lights go out a visible time after the activity ends
    write_word(24'h00010C, 32'hFF);
    wait_us(60_000.0);
    for (int i = 0; i < 16; i++)
      if (i == 0 || i == 12 || i == 7) begin
        real after;
        after = (led_off_at[i] - last_activity[i]) / 1.0e6;
        if (led[i]) fail($sformatf("led[%0d] still lit 60 ms after the last activity", i));
        else begin
          $display("led[%0d] dark %0.2f ms after the last activity", i, after);
          if (after < 20.0 || after > 60.0)
            fail($sformatf("led[%0d] dark %0.2f ms after the last activity, 20 to 60 ms expected", i, after));
        end
      end
    if (led != 16'h0) fail($sformatf("LEDs %04x 60 ms after the activity", led));

    // POR FROM THE BUTTON
    // Every PHY is held again at once, the LEDs go dark, and the PHYs stay held after the release
    stage = "button";
    write_phy_reset(8'h0F);
    reset_pins_may_change = 1'b1;
    rst_btn_n = 1'b0;
    pressed = $realtime;
    #100.0;
    if (phy_rst_n != 8'h00) fail($sformatf("phy_rst_n %08b 100 ns after the button", phy_rst_n));
    reset_pins_expected = 8'h00;
    reset_pins_may_change = 1'b0;
    #10000.0 rst_btn_n = 1'b1;
    for (int attempt = 0; attempt < 50; attempt++) begin
      access(8'h02, 24'h000000, 1, status);
      if (status == 8'h00) break;
      repeat (500) @(posedge usb_clk);
    end
    expect_word(PHY_RESET, 32'hFFFF_FFFF, 32'h0000_00FF, "PHY_RESET after the button");
    if (led != 16'h0) fail($sformatf("LEDs %04x after the button", led));
    expect_read(1, 7, 31, u_right.registers[3][31]);
    finish_run();
  end
endmodule
