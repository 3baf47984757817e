// Eight-port gigabit traffic generator on the LFE5U-85F.
module tgen_top #(
  parameter logic [63:0] CYCLE_PRESET = 64'd0
) (
  // SYSTEM
  input  logic            clk_25m,
  input  logic            ref_10m,
  input  logic            pps_in,
  input  logic            rst_btn_n,
  output logic [15:0]     led,

  // HOST BRIDGE
  input  logic            usb_clk,
  inout  wire  [7:0]      usb_data,
  input  logic            usb_rxf_n,
  input  logic            usb_txe_n,
  output logic            usb_rd_n,
  output logic            usb_wr_n,
  output logic            usb_oe_n,
  output logic            usb_siwu_n,

  // RGMII
  output logic [7:0]      rgmii_txc,
  output logic [7:0]      rgmii_tx_ctl,
  output logic [7:0][3:0] rgmii_txd,
  input  logic [7:0]      rgmii_rxc,
  input  logic [7:0]      rgmii_rx_ctl,
  input  logic [7:0][3:0] rgmii_rxd,

  // PHY MANAGEMENT
  output logic [1:0]      mdc,
  inout  wire  [1:0]      mdio,
  output logic [7:0]      phy_rst_n
);
  // CLOCKS AND RESETS
  logic       clk_tx, clk_txc, clk_core;
  logic       por_core_n, por_tx_n, por_host_n;
  logic       rst_core_n, rst_tx_n, rst_slice_n, rst_host_n;
  logic [7:0] rst_rx_n;
  logic       core_request, tx_request, host_request;
  logic [7:0] rx_request;
  logic [7:0] phy_reset;
  logic [9:0] reset_status;

  clock_reset u_clock_reset (
    .clk_25m(clk_25m),
    .rst_btn_n(rst_btn_n),
    .usb_clk(usb_clk),
    .rx_clk(rgmii_rxc),
    .clk_tx(clk_tx),
    .clk_txc(clk_txc),
    .clk_core(clk_core),
    .core_request(core_request),
    .tx_request(tx_request),
    .rx_request(rx_request),
    .host_request(host_request),
    .phy_reset(phy_reset),
    .por_core_n(por_core_n),
    .por_tx_n(por_tx_n),
    .por_host_n(por_host_n),
    .rst_core_n(rst_core_n),
    .rst_tx_n(rst_tx_n),
    .rst_slice_n(rst_slice_n),
    .rst_host_n(rst_host_n),
    .rst_rx_n(rst_rx_n),
    .reset_status(reset_status)
  );

  // HOST BRIDGE
  logic [7:0]  usb_data_in, usb_data_out;
  logic        usb_data_drive;
  logic [31:0] crc_errors_gray, timeouts_gray, sync_errors_gray;
  logic        bus_req, bus_write, bus_ack;
  logic [23:0] bus_addr;
  logic [31:0] bus_wdata, bus_rdata;
  logic [1:0]  bus_status;

  for (genvar i = 0; i < 8; i++) begin : g_usb_data
    BB u_pad (.I(usb_data_out[i]), .T(~usb_data_drive), .O(usb_data_in[i]), .B(usb_data[i]));
  end

  host_bridge u_bridge (
    .usb_clk(usb_clk),
    .por_host_n(por_host_n),
    .rst_host_n(rst_host_n),
    .clk_core(clk_core),
    .por_core_n(por_core_n),
    .data_in(usb_data_in),
    .data_out(usb_data_out),
    .data_drive(usb_data_drive),
    .rxf_n(usb_rxf_n),
    .txe_n(usb_txe_n),
    .rd_n(usb_rd_n),
    .wr_n(usb_wr_n),
    .oe_n(usb_oe_n),
    .siwu_n(usb_siwu_n),
    .host_request(host_request),
    .crc_errors_gray(crc_errors_gray),
    .timeouts_gray(timeouts_gray),
    .sync_errors_gray(sync_errors_gray),
    .bus_req(bus_req),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_ack(bus_ack),
    .bus_status(bus_status),
    .bus_rdata(bus_rdata)
  );

  // REGISTER BUS
  logic                  global_req, timebase_req, phy_req, global_write;
  logic [23:0]           global_addr;
  logic [31:0]           global_wdata;
  logic                  global_ack, timebase_ack, phy_ack;
  logic [1:0]            global_status, timebase_status, phy_status;
  logic [31:0]           global_rdata, timebase_rdata, phy_rdata;
  logic [7:0]            slice_req, slice_ack;
  logic [1:0]            slice_write;
  logic [1:0][19:0]      slice_addr;
  logic [1:0][31:0]      slice_wdata;
  logic [7:0][1:0]       slice_status;
  logic [7:0][31:0]      slice_rdata;

  // Every slice releases its core reset two cycles after rst_slice_n, and the
  // fabric sees the slices ready through the same two stages.
  logic [1:0] slice_release;
  logic       slice_ready;

  (* keep *)
  always_ff @(posedge clk_core or negedge rst_slice_n)
    if (!rst_slice_n) slice_release <= '0;
    else              slice_release <= {slice_release[0], 1'b1};

  assign slice_ready = slice_release[1];

  // The slices' epoch tables leave rst_core through the same two stages, and
  // the time base sends their entries again once they have.
  logic [1:0] table_release;
  logic       tables_ready;

  (* keep *)
  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) table_release <= '0;
    else             table_release <= {table_release[0], 1'b1};

  assign tables_ready = table_release[1];

  bus_fabric u_fabric (
    .clk(clk_core),
    .rst_n(por_core_n),
    .bus_req(bus_req),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_ack(bus_ack),
    .bus_status(bus_status),
    .bus_rdata(bus_rdata),
    .timebase_ready(rst_core_n),
    .slice_ready(slice_ready),
    .global_req(global_req),
    .timebase_req(timebase_req),
    .phy_req(phy_req),
    .global_write(global_write),
    .global_addr(global_addr),
    .global_wdata(global_wdata),
    .global_ack(global_ack),
    .global_status(global_status),
    .global_rdata(global_rdata),
    .timebase_ack(timebase_ack),
    .timebase_status(timebase_status),
    .timebase_rdata(timebase_rdata),
    .phy_ack(phy_ack),
    .phy_status(phy_status),
    .phy_rdata(phy_rdata),
    .slice_req(slice_req),
    .slice_write(slice_write),
    .slice_addr(slice_addr),
    .slice_wdata(slice_wdata),
    .slice_ack(slice_ack),
    .slice_status(slice_status),
    .slice_rdata(slice_rdata)
  );

  // GLOBAL REGISTERS
  logic [31:0] led_control;

  global_regs u_global (
    .clk(clk_core),
    .rst_n(por_core_n),
    .bus_req(global_req),
    .bus_write(global_write),
    .bus_addr(global_addr[7:0]),
    .bus_wdata(global_wdata),
    .bus_ack(global_ack),
    .bus_status(global_status),
    .bus_rdata(global_rdata),
    .reset_status(reset_status),
    .crc_errors_gray(crc_errors_gray),
    .timeouts_gray(timeouts_gray),
    .sync_errors_gray(sync_errors_gray),
    .core_request(core_request),
    .tx_request(tx_request),
    .rx_request(rx_request),
    .led_control(led_control)
  );

  // TIME BASE
  logic [7:0]  port_running;
  logic [63:0] cycle_tx, cycle_core;
  logic [47:0] cycle_tx_ahead;
  logic        epoch_wr, start_valid, stop_valid;
  logic [46:0] epoch_index;
  logic [95:0] epoch_base;
  logic [35:0] epoch_rate;
  logic [63:0] start_cycle;
  logic [7:0]  start_mask, stop_mask;

  time_base #(.CYCLE_PRESET(CYCLE_PRESET)) u_time_base (
    .clk_tx(clk_tx),
    .por_tx_n(por_tx_n),
    .rst_tx_n(rst_tx_n),
    .clk_core(clk_core),
    .por_core_n(por_core_n),
    .rst_core_n(rst_core_n),
    .slices_ready(tables_ready),
    .bus_req(timebase_req),
    .bus_write(global_write),
    .bus_addr(global_addr),
    .bus_wdata(global_wdata),
    .bus_ack(timebase_ack),
    .bus_status(timebase_status),
    .bus_rdata(timebase_rdata),
    .ref_10m(ref_10m),
    .pps_in(pps_in),
    .port_running(port_running),
    .cycle_tx(cycle_tx),
    .cycle_tx_ahead(cycle_tx_ahead),
    .cycle_core(cycle_core),
    .epoch_wr(epoch_wr),
    .epoch_index(epoch_index),
    .epoch_base(epoch_base),
    .epoch_rate(epoch_rate),
    .start_valid(start_valid),
    .start_cycle(start_cycle),
    .start_mask(start_mask),
    .stop_valid(stop_valid),
    .stop_mask(stop_mask)
  );

  // PHY MANAGEMENT AND LEDS
  logic [1:0] mdio_out, mdio_drive, mdio_in;
  logic [7:0] tx_active, rx_active;

  for (genvar b = 0; b < 2; b++) begin : g_mdio
    BB u_pad (.I(mdio_out[b]), .T(~mdio_drive[b]), .O(mdio_in[b]), .B(mdio[b]));
  end

  phy_management u_phy (
    .clk(clk_core),
    .rst_n(por_core_n),
    .bus_req(phy_req),
    .bus_write(global_write),
    .bus_addr(global_addr[7:0]),
    .bus_wdata(global_wdata),
    .bus_ack(phy_ack),
    .bus_status(phy_status),
    .bus_rdata(phy_rdata),
    .mdc(mdc),
    .mdio_out(mdio_out),
    .mdio_drive(mdio_drive),
    .mdio_in(mdio_in),
    .phy_reset(phy_reset),
    .tx_active(tx_active),
    .rx_active(rx_active),
    .led_control(led_control),
    .led(led)
  );

  assign phy_rst_n = ~phy_reset;

  // PORT SLICES
  for (genvar p = 0; p < 8; p++) begin : g_port
    port_slice #(.PORT(p)) u_slice (
      .clk_core(clk_core),
      .rst_core_in_n(rst_slice_n),
      .clk_tx(clk_tx),
      .rst_tx_in_n(rst_tx_n),
      .clk_txc(clk_txc),
      .rst_receive_in_n(rst_core_n),
      .por_core_in_n(por_core_n),
      .rx_clk(rgmii_rxc[p]),
      .rst_rx_n(rst_rx_n[p]),
      .bus_req_in(slice_req[p]),
      .bus_write_in(slice_write[p / 4]),
      .bus_addr_in(slice_addr[p / 4]),
      .bus_wdata_in(slice_wdata[p / 4]),
      .bus_ack(slice_ack[p]),
      .bus_status(slice_status[p]),
      .bus_rdata(slice_rdata[p]),
      .cycle_core_in(cycle_core),
      .cycle_tx_ahead_in(cycle_tx_ahead),
      .epoch_wr_in(epoch_wr),
      .epoch_index_in(epoch_index),
      .epoch_base_in(epoch_base),
      .epoch_rate_in(epoch_rate),
      .start_valid_in(start_valid && start_mask[p]),
      .start_cycle_in(start_cycle),
      .stop_in(stop_valid && stop_mask[p]),
      .running(port_running[p]),
      .tx_active(tx_active[p]),
      .rgmii_txc(rgmii_txc[p]),
      .rgmii_tx_ctl(rgmii_tx_ctl[p]),
      .rgmii_txd(rgmii_txd[p]),
      .rgmii_rx_ctl(rgmii_rx_ctl[p]),
      .rgmii_rxd(rgmii_rxd[p]),
      .rx_active(rx_active[p])
    );
  end
endmodule
