// Four-state read of every tag map entry after power-up, before any write.
`timescale 1ns/1ps
module tb_tag_map_start;
  import tgen_pkg::*;

  localparam logic [19:0] TAG_MAP = 20'h40000;

  // CLOCK AND POR
  logic clk_core = 1'b0, rst_n = 1'b0;

  always #8 clk_core = !clk_core;

  // DUT
  logic        bus_req = 1'b0, bus_write = 1'b0;
  logic [19:0] bus_addr = '0;
  logic [31:0] bus_wdata = '0;
  logic        bus_ack;
  logic [1:0]  bus_status;
  logic [31:0] bus_rdata;
  logic        event_ready, clear_running;

  rx_counters dut (
    .clk_core, .rst_n,
    .bus_req, .bus_write, .bus_addr, .bus_wdata, .bus_ack, .bus_status, .bus_rdata,
    .event_valid(1'b0), .event_ready, .event_class(3'd0), .event_lost(2'd0), .event_tag(10'd0),
    .event_seq(32'd0), .event_latency(32'd0), .event_length(11'd0),
    .clear_running
  );

  // READS
  int errors = 0;

  task automatic read_entry(input int tag);
    bit answered;
    int waited = 0;

    @(negedge clk_core);
    bus_req  = 1'b1;
    bus_addr = TAG_MAP | 20'(tag);
    @(negedge clk_core);
    bus_req = 1'b0;
    while (bus_ack !== 1'b1 && waited < 16) begin
      @(negedge clk_core);
      waited++;
    end
    answered = bus_ack === 1'b1;

    if (!answered || bus_status !== BUS_OK || bus_rdata !== 32'd0) begin
      errors++;
      if (errors <= 16) begin
        if (!answered) $display("FAIL tag %0d not answered", tag);
        else $display("FAIL tag %0d read %h, status %0d", tag, bus_rdata, bus_status);
      end
    end
  endtask

  // The por release follows a clk_core edge, as the two-flop release of the
  // slice does.
  initial begin
    repeat (4) @(posedge clk_core);
    #1 rst_n = 1'b1;

    for (int tag = 0; tag < 1024; tag++) read_entry(tag);

    if (errors == 0) $display("PASS");
    else $display("FAIL %0d of 1024 tag map entries", errors);
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL time limit");
    $finish;
  end
endmodule
