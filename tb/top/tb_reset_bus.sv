// Second top-level testbench: resets and accesses placed cycle by cycle from the register bus.
module tb_reset_bus #(
  parameter logic [63:0] CYCLE_PRESET = 64'd0
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int ANSWER_LIMIT = 64;           // core cycles, every target answers within 32
  localparam int RESET_LIMIT = 4096;

  // PINS
  logic        clk_25m = 1'b0;
  logic        rst_btn_n = 1'b0;
  logic        usb_clk = 1'b0;
  wire  [7:0]  usb_data;
  wire  [15:0] led;
  wire         usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  wire  [7:0]  rgmii_txc, rgmii_tx_ctl;
  wire  [7:0][3:0] rgmii_txd;
  logic [7:0]  rgmii_rxc = '0;
  wire  [1:0]  mdc;
  wire  [1:0]  mdio;
  wire  [7:0]  phy_rst_n;

  pullup (mdio[0]);
  pullup (mdio[1]);

  tgen_top #(.CYCLE_PRESET(CYCLE_PRESET)) dut (
    .clk_25m, .ref_10m(1'b0), .pps_in(1'b0), .rst_btn_n, .led,
    .usb_clk, .usb_data, .usb_rxf_n(1'b1), .usb_txe_n(1'b1), .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rxc, .rgmii_rx_ctl(8'h00), .rgmii_rxd('0),
    .mdc, .mdio, .phy_rst_n
  );

  always #20.0 clk_25m = ~clk_25m;

  initial begin
    #3.1;
    forever #8.3333 usb_clk = ~usb_clk;
  end

  for (genvar p = 0; p < 8; p++) begin : g_rxc
    initial begin
      #(1.3 * p);
      forever #4.0 rgmii_rxc[p] = ~rgmii_rxc[p];
    end
  end

  initial #200.0 rst_btn_n = 1'b1;

  // BUS
  // The bridge's side of the register bus is forced, so that a request can be placed in
  // a given core cycle. The host bridge stays idle with RXF_N high.
  logic        request = 1'b0;
  logic        write = 1'b0;
  logic [23:0] address = '0;
  logic [31:0] data = '0;
  wire         clk_core = dut.clk_core;

  initial begin
    force dut.bus_req = request;
    force dut.bus_write = write;
    force dut.bus_addr = address;
    force dut.bus_wdata = data;
  end

  int errors = 0;

  // +plant_bus=KIND for the self-test: early places the first access one cycle before the
  // slices leave reset, after places the access meant for the reset after its end, and
  // value expects every word with bit 0 flipped.
  string plant = "";

  initial void'($value$plusargs("plant_bus=%s", plant));

  function automatic logic target_ready(int index, logic early);
    if (!target_slice[index]) return dut.rst_core_n;
    return early ? dut.slice_release[0] : dut.slice_ready;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors < 40) $display("ERROR %s (time %0t)", message, $time);
  endfunction

  // Request in the next core cycle, then wait for the answer
  task automatic access(logic is_write, logic [23:0] target, logic [31:0] value,
                        output logic [1:0] status, output logic [31:0] read);
    int waited = 0;
    @(negedge clk_core);
    request = 1'b1;
    write = is_write;
    address = target;
    data = value;
    @(negedge clk_core);
    request = 1'b0;
    while (dut.bus_ack !== 1'b1) begin
      @(negedge clk_core);
      waited++;
      if (waited > ANSWER_LIMIT) begin
        fail($sformatf("no answer from %06x", target));
        status = 2'd3;
        read = '0;
        return;
      end
    end
    status = dut.bus_status;
    read = dut.bus_rdata;
  endtask

  task automatic write_word(logic [23:0] target, logic [31:0] value);
    logic [1:0]  status;
    logic [31:0] read;
    access(1'b1, target, value, status, read);
    if (status != 2'd0) fail($sformatf("write of %06x answered %0d", target, status));
  endtask

  function automatic logic [23:0] port_address(int port, int offset);
    return 24'(32'h100000 * (port + 1) + offset);
  endfunction

  // TARGETS
  // One word of every target that a slice decodes, each with a value that the resets of
  // the core and transmit domains keep, and one word of the time base.
  logic [23:0] target_address [$];
  logic [31:0] target_value [$];
  logic [31:0] target_mask [$];
  string       target_name [$];
  logic        target_slice [$];

  task automatic add_target(string name, logic [23:0] target, logic [31:0] value, logic [31:0] mask, logic slice);
    target_name.push_back(name);
    target_address.push_back(target);
    target_value.push_back(value);
    target_mask.push_back(mask);
    target_slice.push_back(slice);
  endtask

  // RESET WALK
  // While the reset is asserted a request must answer IN_RESET. A request placed in the
  // first core cycle in which the fabric sees the target out of reset must be served.
  task automatic reset_walk(string kind, logic [31:0] request_bits, int index);
    logic [1:0]  status;
    logic [31:0] read;
    logic        ready;
    int          waited;

    write_word(24'h000004, request_bits);

    // In reset
    waited = 0;
    do begin
      @(negedge clk_core);
      ready = target_ready(index, 1'b0);
      waited++;
    end while (ready && waited < 64);
    if (ready) begin
      fail($sformatf("%s: %s never entered reset", kind, target_name[index]));
      return;
    end
    if (plant == "after") while (!target_ready(index, 1'b0)) @(negedge clk_core);
    access(1'b0, target_address[index], 32'h0, status, read);
    if (status != 2'd2)
      fail($sformatf("%s: %s answered %0d in reset, IN_RESET expected", kind, target_name[index], status));

    // First cycle out of reset
    waited = 0;
    do begin
      @(negedge clk_core);
      ready = target_ready(index, plant == "early");
      waited++;
    end while (!ready && waited < RESET_LIMIT);
    if (!ready) begin
      fail($sformatf("%s: %s still in reset", kind, target_name[index]));
      return;
    end
    request = 1'b1;
    write = 1'b0;
    address = target_address[index];
    @(negedge clk_core);
    request = 1'b0;
    waited = 0;
    while (dut.bus_ack !== 1'b1 && waited < ANSWER_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end
    status = dut.bus_status;
    read = dut.bus_rdata;
    if (dut.bus_ack !== 1'b1) fail($sformatf("%s: %s gave no answer after the reset", kind, target_name[index]));
    else if (status != 2'd0)
      fail($sformatf("%s: first access to %s after the reset answered %0d", kind, target_name[index], status));
    else if ((read & target_mask[index]) != (target_value[index] ^ (plant == "value" ? 32'h1 : 32'h0)))
      fail($sformatf("%s: first access to %s after the reset reads %08x, %08x expected", kind,
                     target_name[index], read & target_mask[index],
                     target_value[index] ^ (plant == "value" ? 32'h1 : 32'h0)));
    else
      $display("%s: %s served in the first cycle after the reset", kind, target_name[index]);
  endtask

  // Receive registers are core registers and stay served through rst_rx and right after it
  task automatic receive_walk(int port);
    logic [1:0]  status;
    logic [31:0] read;
    int          waited;

    write_word(24'h000004, 32'h100 << port);
    waited = 0;
    while (dut.rst_rx_n[port] && waited < 256) begin
      @(negedge clk_core);
      waited++;
    end
    if (dut.rst_rx_n[port]) begin
      fail($sformatf("rst_rx of port %0d never asserted", port));
      return;
    end
    access(1'b0, port_address(port, 'h60), 32'h0, status, read);
    if (status != 2'd0) fail($sformatf("rst_rx: RX_FRAMES of port %0d answered %0d in the reset", port, status));
    waited = 0;
    while (!dut.rst_rx_n[port] && waited < RESET_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end
    access(1'b0, port_address(port, 'h40), 32'h0, status, read);
    if (status != 2'd0 || read != 32'h3B9A_CA00)
      fail($sformatf("rst_rx: LATENCY_WINDOW of port %0d after the reset answered %0d, reads %08x", port, status, read));
    else
      $display("rst_rx: receive registers of port %0d served through the reset", port);
  endtask

  // SEQUENCE
  initial begin
    logic [1:0]  status;
    logic [31:0] read;
    int          waited = 0;

    while (!(dut.por_core_n === 1'b1 && dut.slice_ready === 1'b1) && waited < 100000) begin
      @(posedge clk_25m);
      waited++;
    end
    if (waited >= 100000) begin
      fail("the design never left power-on reset");
      $display("RESULT FAIL %0d errors", errors);
      $finish;
    end
    repeat (64) @(negedge clk_core);
    write_word(24'h000202, 32'h0);

    add_target("time base REF_CONTROL", 24'h000114, 32'h0, 32'hFFFF_FFFF, 1'b0);
    for (int p = 0; p < 8; p++) begin
      add_target($sformatf("port %0d IFG_EXTRA", p), port_address(p, 'h24), 32'h100 + p, 32'hFFFF, 1'b1);
      add_target($sformatf("port %0d stream table", p), port_address(p, 'h10050), 32'h0123_4560 + p,
                 32'h3FFF_FFFF, 1'b1);
      add_target($sformatf("port %0d template RAM", p), port_address(p, 'h200A3), 32'hA5A5_0000 + p,
                 32'hFFFF_FFFF, 1'b1);
      add_target($sformatf("port %0d modifier RAM", p), port_address(p, 'h30007), 32'hC0DE_0000 + p,
                 32'hFFFF_FFFF, 1'b1);
    end
    foreach (target_address[i]) if (target_slice[i]) write_word(target_address[i], target_value[i]);
    foreach (target_address[i]) begin
      access(1'b0, target_address[i], 32'h0, status, read);
      if (status != 2'd0 || (read & target_mask[i]) != target_value[i])
        fail($sformatf("%s reads %08x before the resets", target_name[i], read));
    end

    foreach (target_address[i]) reset_walk("rst_core", 32'h1, i);
    foreach (target_address[i]) if (target_slice[i]) reset_walk("rst_tx", 32'h2, i);
    for (int p = 0; p < 8; p++) receive_walk(p);

    if (errors == 0) $display("RESULT PASS");
    else             $display("RESULT FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #20.0ms;
    fail("time-out of the case in simulated time");
    $display("RESULT FAIL %0d errors", errors);
    $finish;
  end
endmodule
