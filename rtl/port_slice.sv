// One transmit port: scheduler, modifier engine and transmit path behind the port window.
module port_slice
  import tgen_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk_core,
  input  logic         rst_core_in_n,     // low while rst_core or rst_tx
  input  logic         clk_tx,
  input  logic         rst_tx_in_n,
  input  logic         clk_txc,
  input  logic         rst_receive_in_n,  // clk_core, low while rst_core
  input  logic         por_core_in_n,     // clk_core, low at power-up only
  input  logic         rx_clk,
  input  logic         rst_rx_n,          // rx_clk, release synchronous

  input  logic         bus_req_in,
  input  logic         bus_write_in,
  input  logic [19:0]  bus_addr_in,
  input  logic [31:0]  bus_wdata_in,
  output logic         bus_ack,
  output logic [1:0]   bus_status,
  output logic [31:0]  bus_rdata,

  input  logic [63:0]  cycle_core_in,
  input  logic [47:0]  cycle_tx_ahead_in, // C + CYCLE_HOPS
  input  logic         epoch_wr_in,
  input  logic [46:0]  epoch_index_in,
  input  logic [95:0]  epoch_base_in,
  input  logic [35:0]  epoch_rate_in,
  input  logic         start_valid_in,    // already qualified by the port mask
  input  logic [63:0]  start_cycle_in,
  input  logic         stop_in,

  output logic         running,
  output logic         tx_active,         // clk_tx
  output logic         rgmii_txc,
  output logic         rgmii_tx_ctl,
  output logic [3:0]   rgmii_txd,
  input  logic         rgmii_rx_ctl,
  input  logic [3:0]   rgmii_rxd,
  output logic         rx_active          // rx_clk
);
  typedef enum logic [2:0] {OWNER_NONE, OWNER_SLICE, OWNER_SCHEDULER, OWNER_ENGINE, OWNER_TX, OWNER_RX} owner_t;

  // LOCAL RESETS
  // Each reset reaches the slice on one net from the centre. Its release is
  // retimed here through two flops, so the nets that fan out to the slice's
  // flops stay inside the slice. Assertion stays asynchronous. The fabric's
  // slice_ready passes through the same two stages in the core clock.
  logic [1:0] core_release, tx_release, receive_release, por_release;
  logic       rst_core_n, rst_tx_n, rst_receive_n, por_n;

  // keep stops synthesis from merging the copies of all eight slices.
  (* keep *)
  always_ff @(posedge clk_core or negedge rst_core_in_n)
    if (!rst_core_in_n) core_release <= '0;
    else                core_release <= {core_release[0], 1'b1};

  (* keep *)
  always_ff @(posedge clk_tx or negedge rst_tx_in_n)
    if (!rst_tx_in_n) tx_release <= '0;
    else              tx_release <= {tx_release[0], 1'b1};

  // The receive path and the epoch table are reset by rst_core alone,
  // because rst_tx stops the transmit side only.
  (* keep *)
  always_ff @(posedge clk_core or negedge rst_receive_in_n)
    if (!rst_receive_in_n) receive_release <= '0;
    else                   receive_release <= {receive_release[0], 1'b1};

  // The receive counters and the tag map are kept across rst_core and are
  // reset at power-up only.
  (* keep *)
  always_ff @(posedge clk_core or negedge por_core_in_n)
    if (!por_core_in_n) por_release <= '0;
    else                por_release <= {por_release[0], 1'b1};

  assign por_n         = por_release[1];
  assign rst_core_n    = core_release[1];
  assign rst_tx_n      = tx_release[1];
  assign rst_receive_n = receive_release[1];

  // TRANSMIT CYCLE
  // The time base sends C + CYCLE_HOPS, so the last of these registers holds C
  // in every cycle.
  logic [CYCLE_HOPS-1:0][47:0] cycle_tx_hops;
  logic [47:0]                 cycle_tx_local;

  (* keep *)
  always_ff @(posedge clk_tx) begin
    cycle_tx_hops[0] <= cycle_tx_ahead_in;
    for (int i = 1; i < CYCLE_HOPS; i++) cycle_tx_hops[i] <= cycle_tx_hops[i - 1];
  end

  assign cycle_tx_local = cycle_tx_hops[CYCLE_HOPS-1];

  // INPUT REGISTERS
  // The bus request and the time base broadcasts cross half the chip from
  // the centre, so each slice takes them into registers before any logic.
  // Every slice delays them by the same one core cycle.
  logic         bus_req, bus_write;
  logic [19:0]  bus_addr;
  logic [31:0]  bus_wdata;
  logic [63:0]  cycle_core;
  logic         epoch_wr;
  logic [46:0]  epoch_index;
  logic [95:0]  epoch_base;
  logic [5:0]   epoch_tag;             // the only bits of the index that are used
  logic [63:0]  epoch_base_low;        // the only bits of the base that are used
  logic [35:0]  epoch_rate;
  logic         start_valid, stop;
  logic [63:0]  start_cycle;

  // keep stops synthesis from merging the copies of all eight slices, so
  // only the bits that are used are registered.
  (* keep *)
  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      bus_req     <= 1'b0;
      start_valid <= 1'b0;
      stop        <= 1'b0;
    end else begin
      bus_req     <= bus_req_in;
      start_valid <= start_valid_in;
      stop        <= stop_in;
    end

  // The epoch table takes its entries through rst_tx, because the receive
  // path converts with it.
  (* keep *)
  always_ff @(posedge clk_core or negedge rst_receive_n)
    if (!rst_receive_n) epoch_wr <= 1'b0;
    else                epoch_wr <= epoch_wr_in;

  (* keep *)
  always_ff @(posedge clk_core) begin
    bus_write      <= bus_write_in;
    bus_addr       <= bus_addr_in;
    bus_wdata      <= bus_wdata_in;
    cycle_core     <= cycle_core_in;
    epoch_tag      <= epoch_index_in[5:0];
    epoch_base_low <= epoch_base_in[63:0];
    epoch_rate     <= epoch_rate_in;
    start_cycle    <= start_cycle_in;
  end

  assign epoch_index = {41'd0, epoch_tag};
  assign epoch_base  = {32'd0, epoch_base_low};

  logic unused_inputs;
  assign unused_inputs = ^{epoch_index_in[46:6], epoch_base_in[95:64]};

  // WINDOW DECODE
  logic [3:0] region;
  logic [3:0] word;
  owner_t     owner;

  assign region = bus_addr[19:16];
  assign word   = bus_addr[3:0];

  always_comb begin
    owner = OWNER_NONE;
    unique case (region)
      REG_PORT:
        if (bus_addr[15:0] == 16'h0000)                                owner = OWNER_SLICE;
        else if (bus_addr[15:0] >= 16'h0010 && bus_addr[15:0] <= 16'h0018) owner = OWNER_SCHEDULER;
        else if (bus_addr[15:0] >= 16'h0020 && bus_addr[15:0] <= 16'h0025) owner = OWNER_ENGINE;
        else if (bus_addr[15:0] >= 16'h0030 && bus_addr[15:0] <= 16'h0032) owner = OWNER_TX;
        else if (bus_addr[15:0] >= 16'h0040 && bus_addr[15:0] <= 16'h0068) owner = OWNER_RX;
      REG_STREAM:
        if (bus_addr[15:11] != 5'd0) owner = OWNER_NONE;
        else if (word < 4'd4)        owner = OWNER_ENGINE;
        else                         owner = OWNER_SCHEDULER;
      REG_TEMPLATE, REG_MODIFIER:
        if (bus_addr[15:12] == 4'd0) owner = OWNER_ENGINE;
      REG_TAG_MAP:
        if (bus_addr[15:10] == 6'd0) owner = OWNER_RX;
      default: ;
    endcase
  end

  // UNITS
  logic        scheduler_req, engine_req, tx_req, rx_req;
  logic        scheduler_ack, engine_ack, tx_ack, rx_ack;
  logic [1:0]  scheduler_status, engine_status, tx_status, rx_status;
  logic [31:0] scheduler_rdata, engine_rdata, tx_rdata, rx_rdata;

  // UNIT SELECTS
  // The window decode is registered once more, so each unit's own decode
  // starts from a register. The address and data stay held until the answer.
  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      scheduler_req <= 1'b0;
      engine_req    <= 1'b0;
      tx_req        <= 1'b0;
      rx_req        <= 1'b0;
    end else begin
      scheduler_req <= bus_req && owner == OWNER_SCHEDULER;
      engine_req    <= bus_req && owner == OWNER_ENGINE;
      tx_req        <= bus_req && owner == OWNER_TX;
      rx_req        <= bus_req && owner == OWNER_RX;
    end

  logic         table_ready, port_drained;
  logic [127:0] stream_drained;

  logic         rel_valid, rel_ready, rel_first, rel_run_first;
  logic [6:0]   rel_stream;
  logic [63:0]  rel_due;
  logic [31:0]  rel_seq;
  logic [1:0]   rel_len_mode;
  logic [10:0]  rel_len, rel_len_max;
  logic         wb_done;
  logic [6:0]   wb_stream;

  logic         time_req, time_ack;   // receive latency on the shared converter
  logic [18:0]  time_cycle;
  logic [31:0]  time_ns;
  logic         fd_valid, fd_ready, fd_ipv6, fd_run_first;
  logic [6:0]   fd_stream, fd_l4_offset;
  logic [31:0]  fd_seq, fd_pattern;
  logic [63:0]  fd_launch;
  logic [10:0]  fd_length;
  logic [7:0]   fd_hdr_len;
  logic [1:0]   fd_vlan, fd_l4, fd_payload;
  logic         hw_valid, hw_ready, hw_last;
  logic [31:0]  hw_data;

  stream_scheduler #(.PORT(PORT)) u_scheduler (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .bus_req(scheduler_req),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_ack(scheduler_ack),
    .bus_status(scheduler_status),
    .bus_rdata(scheduler_rdata),
    .cycle_core(cycle_core),
    .start_valid(start_valid),
    .start_cycle(start_cycle),
    .stop(stop),
    .table_ready(table_ready),
    .rel_valid(rel_valid),
    .rel_ready(rel_ready),
    .rel_stream(rel_stream),
    .rel_due(rel_due),
    .rel_seq(rel_seq),
    .rel_first(rel_first),
    .rel_run_first(rel_run_first),
    .rel_len_mode(rel_len_mode),
    .rel_len(rel_len),
    .rel_len_max(rel_len_max),
    .wb_done(wb_done),
    .wb_stream(wb_stream),
    .running(running),
    .stream_drained(stream_drained),
    .port_drained(port_drained)
  );

  modifier_engine #(.PORT(PORT)) u_engine (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .bus_req(engine_req),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_ack(engine_ack),
    .bus_status(engine_status),
    .bus_rdata(engine_rdata),
    .stream_drained(stream_drained),
    .port_drained(port_drained),
    .rel_valid(rel_valid),
    .rel_ready(rel_ready),
    .rel_stream(rel_stream),
    .rel_due(rel_due),
    .rel_seq(rel_seq),
    .rel_first(rel_first),
    .rel_run_first(rel_run_first),
    .rel_len_mode(rel_len_mode),
    .rel_len(rel_len),
    .rel_len_max(rel_len_max),
    .wb_done(wb_done),
    .wb_stream(wb_stream),
    .fd_valid(fd_valid),
    .fd_ready(fd_ready),
    .fd_stream(fd_stream),
    .fd_seq(fd_seq),
    .fd_launch(fd_launch),
    .fd_length(fd_length),
    .fd_hdr_len(fd_hdr_len),
    .fd_vlan(fd_vlan),
    .fd_ipv6(fd_ipv6),
    .fd_l4(fd_l4),
    .fd_l4_offset(fd_l4_offset),
    .fd_payload(fd_payload),
    .fd_pattern(fd_pattern),
    .fd_run_first(fd_run_first),
    .hw_valid(hw_valid),
    .hw_ready(hw_ready),
    .hw_data(hw_data),
    .hw_last(hw_last)
  );

  tx_path #(.PORT(PORT)) u_tx (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rst_receive_n(rst_receive_n),
    .clk_tx(clk_tx),
    .rst_tx_n(rst_tx_n),
    .clk_txc(clk_txc),
    .bus_req(tx_req),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_ack(tx_ack),
    .bus_status(tx_status),
    .bus_rdata(tx_rdata),
    .epoch_wr(epoch_wr),
    .epoch_index(epoch_index),
    .epoch_base(epoch_base),
    .epoch_rate(epoch_rate),
    .cycle_core(cycle_core),
    .table_ready(table_ready),
    .time_req(time_req),
    .time_cycle(time_cycle),
    .time_ack(time_ack),
    .time_ns(time_ns),
    .cycle_tx({16'd0, cycle_tx_local}),
    .fd_valid(fd_valid),
    .fd_ready(fd_ready),
    .fd_stream(fd_stream),
    .fd_seq(fd_seq),
    .fd_launch(fd_launch),
    .fd_length(fd_length),
    .fd_hdr_len(fd_hdr_len),
    .fd_vlan(fd_vlan),
    .fd_ipv6(fd_ipv6),
    .fd_l4(fd_l4),
    .fd_l4_offset(fd_l4_offset),
    .fd_payload(fd_payload),
    .fd_pattern(fd_pattern),
    .fd_run_first(fd_run_first),
    .hw_valid(hw_valid),
    .hw_ready(hw_ready),
    .hw_data(hw_data),
    .hw_last(hw_last),
    .rgmii_txc(rgmii_txc),
    .rgmii_tx_ctl(rgmii_tx_ctl),
    .rgmii_txd(rgmii_txd),
    .tx_active(tx_active)
  );

  // RECEIVE PATH
  // The low 16 bits of C cross into rx_clk in Gray code from a register of
  // their own, which holds gray(c - 1) in transmit cycle c.
  logic [15:0] cycle_gray;
  logic        rxf_flush, rxf_valid, rxf_ready, rxf_status;
  logic [31:0] rxf_data;
  logic        event_valid, event_ready;
  logic [2:0]  event_class;
  logic [1:0]  event_lost;
  logic [9:0]  event_tag;
  logic [31:0] event_seq, event_latency;
  logic [10:0] event_length;

  always_ff @(posedge clk_tx)
    cycle_gray <= cycle_tx_local[15:0] ^ (cycle_tx_local[15:0] >> 1);

  rx_mac u_rx_mac (
    .rx_clk(rx_clk),
    .rst_rx_n(rst_rx_n),
    .rgmii_rxd(rgmii_rxd),
    .rgmii_rx_ctl(rgmii_rx_ctl),
    .cycle_gray(cycle_gray),
    .clk_core(clk_core),
    .rst_core_n(rst_receive_n),
    .rxf_flush(rxf_flush),
    .rxf_valid(rxf_valid),
    .rxf_ready(rxf_ready),
    .rxf_data(rxf_data),
    .rxf_status(rxf_status),
    .rx_active(rx_active)
  );

  rx_checker u_rx_checker (
    .clk(clk_core),
    .rst_n(rst_receive_n),
    .rx_flush(rxf_flush),
    .rxf_valid(rxf_valid),
    .rxf_ready(rxf_ready),
    .rxf_data(rxf_data),
    .rxf_status(rxf_status),
    .cycle_core(cycle_core),
    .time_req(time_req),
    .time_cycle(time_cycle),
    .time_ack(time_ack),
    .time_ns(time_ns),
    .event_valid(event_valid),
    .event_ready(event_ready),
    .event_class(event_class),
    .event_lost(event_lost),
    .event_tag(event_tag),
    .event_seq(event_seq),
    .event_latency(event_latency),
    .event_length(event_length)
  );

  rx_counters u_rx_counters (
    .clk_core(clk_core),
    .rst_n(por_n),
    .bus_req(rx_req),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_ack(rx_ack),
    .bus_status(rx_status),
    .bus_rdata(rx_rdata),
    .event_valid(event_valid),
    .event_ready(event_ready),
    .event_class(event_class),
    .event_lost(event_lost),
    .event_tag(event_tag),
    .event_seq(event_seq),
    .event_latency(event_latency),
    .event_length(event_length),
    .clear_running()
  );

  // LOCAL ANSWERS AND RESPONSE
  // PORT_STATUS and the holes of the window are answered here in one cycle.
  owner_t request_owner;
  logic   local_ack;
  logic [1:0]  local_status;
  logic [31:0] local_rdata;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      request_owner <= OWNER_NONE;
      local_ack     <= 1'b0;
      local_status  <= BUS_OK;
      local_rdata   <= '0;
    end else begin
      local_ack <= bus_req && (owner == OWNER_SLICE || owner == OWNER_NONE);
      if (bus_req) begin
        request_owner <= owner;
        local_status  <= owner == OWNER_NONE ? BUS_UNMAPPED : bus_write ? BUS_REFUSED : BUS_OK;
        local_rdata   <= owner == OWNER_SLICE && !bus_write ? {29'h0, port_drained, table_ready, running} : 32'h0;
      end
    end

  // The answer leaves in registers, because it crosses half the chip to the
  // fabric's selector.
  logic        answer_ack;
  logic [1:0]  answer_status;
  logic [31:0] answer_rdata;

  always_comb begin
    unique case (request_owner)
      OWNER_SCHEDULER: begin answer_ack = scheduler_ack; answer_status = scheduler_status; answer_rdata = scheduler_rdata; end
      OWNER_ENGINE:    begin answer_ack = engine_ack;    answer_status = engine_status;    answer_rdata = engine_rdata;    end
      OWNER_TX:        begin answer_ack = tx_ack;        answer_status = tx_status;        answer_rdata = tx_rdata;        end
      OWNER_RX:        begin answer_ack = rx_ack;        answer_status = rx_status;        answer_rdata = rx_rdata;        end
      default:         begin answer_ack = local_ack;     answer_status = local_status;     answer_rdata = local_rdata;     end
    endcase
  end

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      bus_ack    <= 1'b0;
      bus_status <= BUS_OK;
      bus_rdata  <= '0;
    end else begin
      bus_ack    <= answer_ack;
      bus_status <= answer_status;
      bus_rdata  <= answer_rdata;
    end
endmodule
