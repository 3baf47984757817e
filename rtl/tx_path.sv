// Transmit path of one port: frame stage, frame ring, commit queue and RGMII MAC.
module tx_path #(
  parameter int PORT = 0
) (
  input  logic         clk_core, rst_core_n,
  input  logic         rst_receive_n,    // clk_core, low while rst_core only
  input  logic         clk_tx, rst_tx_n,
  input  logic         clk_txc,
  input  logic         bus_req, bus_write,
  input  logic [19:0]  bus_addr,
  input  logic [31:0]  bus_wdata,
  output logic         bus_ack,
  output logic [1:0]   bus_status,
  output logic [31:0]  bus_rdata,
  input  logic         epoch_wr,
  input  logic [46:0]  epoch_index,
  input  logic [95:0]  epoch_base,
  input  logic [35:0]  epoch_rate,
  input  logic [63:0]  cycle_core,
  output logic         table_ready,
  input  logic         time_req,
  input  logic [18:0]  time_cycle,
  output logic         time_ack,
  output logic [31:0]  time_ns,
  input  logic [63:0]  cycle_tx,
  input  logic         fd_valid,
  output logic         fd_ready,
  input  logic [6:0]   fd_stream,
  input  logic [31:0]  fd_seq,
  input  logic [63:0]  fd_launch,
  input  logic [10:0]  fd_length,
  input  logic [7:0]   fd_hdr_len,
  input  logic [1:0]   fd_vlan,
  input  logic         fd_ipv6,
  input  logic [1:0]   fd_l4,
  input  logic [6:0]   fd_l4_offset,
  input  logic [1:0]   fd_payload,
  input  logic [31:0]  fd_pattern,
  input  logic         fd_run_first,
  input  logic         hw_valid,
  output logic         hw_ready,
  input  logic [31:0]  hw_data,
  input  logic         hw_last,
  output logic         rgmii_txc, rgmii_tx_ctl,
  output logic [3:0]   rgmii_txd,
  output logic         tx_active
);
  import tgen_pkg::*;

  // FLUSH HANDSHAKE
  // The core side asks for a flush whenever it has been in reset and runs
  // again only after the MAC has finished its frame, dropped the queue and
  // cleared its pointers, and then seen the request withdrawn.
  typedef enum logic [1:0] {
    WAIT_FLUSHED, WAIT_RESUMED, RUNNING
  } flush_t;

  flush_t flush_state;
  logic   flush_request, flush_request_tx;
  logic   flushed, flushed_core;

  sync_bit #(.RESET_VALUE(1'b1)) u_flush_request_sync (
    .clk (clk_tx), .rst_n (rst_tx_n), .d (flush_request), .q (flush_request_tx)
  );

  sync_bit u_flushed_sync (
    .clk (clk_core), .rst_n (rst_core_n), .d (flushed), .q (flushed_core)
  );

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      flush_state   <= WAIT_FLUSHED;
      flush_request <= 1'b1;
    end else begin
      case (flush_state)
        WAIT_FLUSHED:
          if (flushed_core) begin
            flush_request <= 1'b0;
            flush_state   <= WAIT_RESUMED;
          end
        WAIT_RESUMED:
          if (!flushed_core) flush_state <= RUNNING;
        default: ;
      endcase
    end

  // FRAME STAGE
  logic [1:0]  ring_write;
  logic [9:0]  ring_address;
  logic [31:0] ring_data;
  logic [10:0] ring_read_pointer;
  logic        commit_valid, commit_full;
  logic [10:0] commit_length;
  logic [47:0] commit_launch;

  frame_stage #(.PORT(PORT)) u_frame_stage (
    .clk (clk_core), .rst_n (rst_core_n), .rst_receive_n,
    .enable (flush_state == RUNNING),
    .fd_valid, .fd_ready, .fd_stream, .fd_seq, .fd_launch, .fd_length, .fd_hdr_len,
    .fd_vlan, .fd_ipv6, .fd_l4, .fd_l4_offset, .fd_payload, .fd_pattern, .fd_run_first,
    .hw_valid, .hw_ready, .hw_data, .hw_last,
    .epoch_wr, .epoch_index, .epoch_base, .epoch_rate, .cycle_core, .table_ready,
    .time_req, .time_cycle, .time_ack, .time_ns,
    .ring_write, .ring_address, .ring_data, .ring_read_pointer,
    .commit_valid, .commit_length, .commit_launch, .commit_full
  );

  // FRAME RING AND COMMIT QUEUE
  logic [10:0] mac_ring_pointer;
  logic [9:0]  mac_ring_address;
  logic [31:0] mac_ring_data;
  logic        queue_valid, queue_pop, queue_clear;
  logic [10:0] queue_length;
  logic [47:0] queue_launch;

  tx_ring u_ring (
    .clk_write (clk_core), .write (ring_write), .write_address (ring_address), .write_data (ring_data),
    .clk_read (clk_tx), .read_address (mac_ring_address), .read_data (mac_ring_data)
  );

  tx_commit_queue #(.WIDTH(59)) u_queue (
    .clk_write (clk_core), .rst_write_n (rst_core_n),
    .push (commit_valid), .push_data ({commit_length, commit_launch}), .full (commit_full),
    .clk_read (clk_tx), .rst_read_n (rst_tx_n),
    .clear (queue_clear), .valid (queue_valid), .head ({queue_length, queue_launch}), .pop (queue_pop)
  );

  // ring read pointer to the core in Gray code
  function automatic logic [10:0] gray_to_binary(logic [10:0] gray);
    for (int i = 9; i >= 0; i--)
      gray[i] = gray[i + 1] ^ gray[i];
    return gray;
  endfunction

  logic [10:0] ring_gray;
  (* async_reg = "true" *) logic [1:0][10:0] ring_gray_stage;

  always_ff @(posedge clk_tx or negedge rst_tx_n)
    if (!rst_tx_n) ring_gray <= '0;
    else           ring_gray <= mac_ring_pointer ^ (mac_ring_pointer >> 1);

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) ring_gray_stage <= '0;
    else             ring_gray_stage <= {ring_gray_stage[0], ring_gray};

  assign ring_read_pointer = gray_to_binary(ring_gray_stage[1]);

  // MAC AND COUNTER SNAPSHOT
  // A read of TX_FRAMES_LO or LATE_FRAMES sets read_late and toggles the
  // request a cycle later, so the synchronized read_late has settled when the
  // MAC sees the toggle. The MAC copies the counter into its snapshot
  // register in its next counter pass, and the copy stays still until the
  // next request, so the core samples it safely after the acknowledge.
  logic        tx_enable;
  logic        snapshot_request, snapshot_request_tx;
  logic        snapshot_acknowledge, snapshot_acknowledge_core;
  logic        read_late, read_late_tx, toggle_pending;
  logic [63:0] snapshot;
  logic [7:0]  tx_byte;

  sync_bit u_snapshot_request_sync (
    .clk (clk_tx), .rst_n (rst_tx_n), .d (snapshot_request), .q (snapshot_request_tx)
  );

  sync_bit u_snapshot_late_sync (
    .clk (clk_tx), .rst_n (rst_tx_n), .d (read_late), .q (read_late_tx)
  );

  sync_bit u_snapshot_acknowledge_sync (
    .clk (clk_core), .rst_n (rst_core_n), .d (snapshot_acknowledge), .q (snapshot_acknowledge_core)
  );

  rgmii_tx_mac u_mac (
    .clk (clk_tx), .rst_n (rst_tx_n),
    .cycle (cycle_tx[47:0]),
    .flush_request (flush_request_tx), .flushed,
    .queue_valid, .queue_length, .queue_launch, .queue_pop, .queue_clear,
    .ring_pointer (mac_ring_pointer), .ring_address (mac_ring_address), .ring_data (mac_ring_data),
    .tx_byte, .tx_enable,
    .snapshot_request (snapshot_request_tx), .snapshot_late (read_late_tx),
    .snapshot_acknowledge, .snapshot
  );

  assign tx_active = tx_enable;

  // PINS
  ODDRX1F u_txc (.D0 (1'b1), .D1 (1'b0), .SCLK (clk_txc), .RST (1'b0), .Q (rgmii_txc));
  ODDRX1F u_tx_ctl (.D0 (tx_enable), .D1 (tx_enable), .SCLK (clk_tx), .RST (!rst_tx_n), .Q (rgmii_tx_ctl));

  for (genvar i = 0; i < 4; i++) begin : g_txd
    ODDRX1F u_txd (.D0 (tx_byte[i]), .D1 (tx_byte[i + 4]), .SCLK (clk_tx), .RST (!rst_tx_n), .Q (rgmii_txd[i]));
  end

  // REGISTERS
  localparam logic [19:0] TX_FRAMES_LO = 20'h00030;
  localparam logic [19:0] TX_FRAMES_HI = 20'h00031;
  localparam logic [19:0] LATE_FRAMES  = 20'h00032;

  logic        waiting, read_high, read_done;
  logic [31:0] frames_high;

  // One select per source keeps the read data at a LUT per bit.
  assign read_high = bus_addr == TX_FRAMES_HI && !bus_write;
  assign read_done = !bus_req && !toggle_pending && waiting && snapshot_acknowledge_core == snapshot_request;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n)    bus_rdata <= '0;
    else if (bus_req)   bus_rdata <= read_high ? frames_high : 32'd0;
    else if (read_done) bus_rdata <= snapshot[31:0];

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      bus_ack          <= 1'b0;
      bus_status       <= BUS_OK;
      waiting          <= 1'b0;
      read_late        <= 1'b0;
      snapshot_request <= 1'b0;
      toggle_pending   <= 1'b0;
      frames_high      <= '0;
    end else begin
      bus_ack <= 1'b0;
      if (bus_req) begin
        if (bus_addr != TX_FRAMES_LO && bus_addr != TX_FRAMES_HI && bus_addr != LATE_FRAMES) begin
          bus_ack    <= 1'b1;
          bus_status <= BUS_UNMAPPED;
        end else if (bus_write) begin
          bus_ack    <= 1'b1;
          bus_status <= BUS_REFUSED;
        end else if (bus_addr == TX_FRAMES_HI) begin
          bus_ack    <= 1'b1;
          bus_status <= BUS_OK;
        end else begin
          waiting          <= 1'b1;
          read_late        <= bus_addr == LATE_FRAMES;
          toggle_pending   <= 1'b1;
        end
      end else if (toggle_pending) begin
        toggle_pending   <= 1'b0;
        snapshot_request <= !snapshot_request;
      end else if (read_done) begin
        waiting    <= 1'b0;
        bus_ack    <= 1'b1;
        bus_status <= BUS_OK;
        if (!read_late) frames_high <= snapshot[63:32];
      end
    end

  // Only the low 48 bits of C and of the launch cycle take part, and every
  // register of this unit is read-only.
  logic unused_inputs;
  assign unused_inputs = ^{cycle_tx[63:48], bus_wdata};
endmodule
