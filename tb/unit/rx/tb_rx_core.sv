// Signature checker and counter unit of one receiver, joined by their event handshake.
module tb_rx_core (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        rx_flush,

  input  logic        rxf_valid,
  output logic        rxf_ready,
  input  logic [31:0] rxf_data,
  input  logic        rxf_status,

  input  logic [63:0] cycle_core,

  output logic        time_req,
  output logic [18:0] time_cycle,
  input  logic        time_ack,
  input  logic [31:0] time_ns,

  input  logic        bus_req,
  input  logic        bus_write,
  input  logic [19:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic [1:0]  bus_status,
  output logic [31:0] bus_rdata,

  output logic        event_valid,
  output logic        event_ready,
  output logic [2:0]  event_class,
  output logic [1:0]  event_lost,
  output logic [9:0]  event_tag,
  output logic [31:0] event_seq,
  output logic [31:0] event_latency,
  output logic [10:0] event_length,
  output logic        clear_running
);
  rx_checker u_checker (
    .clk(clk_core), .rst_n, .rx_flush,
    .rxf_valid, .rxf_ready, .rxf_data, .rxf_status,
    .cycle_core,
    .time_req, .time_cycle, .time_ack, .time_ns,
    .event_valid, .event_ready, .event_class, .event_lost, .event_tag, .event_seq, .event_latency,
    .event_length
  );

  rx_counters u_counters (
    .clk_core, .rst_n,
    .bus_req, .bus_write, .bus_addr, .bus_wdata, .bus_ack, .bus_status, .bus_rdata,
    .event_valid, .event_ready, .event_class, .event_lost, .event_tag, .event_seq, .event_latency,
    .event_length,
    .clear_running
  );
endmodule
