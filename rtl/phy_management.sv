// MDIO masters, PHY resets and activity LEDs.
module phy_management
  import tgen_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,                // por only

  input  logic        bus_req,
  input  logic        bus_write,
  input  logic [7:0]  bus_addr,             // inside the owned 256 words
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic [1:0]  bus_status,
  output logic [31:0] bus_rdata,

  output logic [1:0]  mdc,
  output logic [1:0]  mdio_out,
  output logic [1:0]  mdio_drive,
  input  logic [1:0]  mdio_in,
  output logic [7:0]  phy_reset,            // high holds the PHY in reset

  input  logic [7:0]  tx_active,            // clk_tx
  input  logic [7:0]  rx_active,            // rx_clk of each port
  input  logic [31:0] led_control,
  output logic [15:0] led
);
  localparam logic [7:0] ADDR_MDIO_COMMAND = 8'h00;
  localparam logic [7:0] ADDR_MDIO_STATUS  = 8'h01;
  localparam logic [7:0] ADDR_PHY_RESET    = 8'h02;

  // MDIO MASTERS
  logic [1:0]  mdio_start, mdio_busy;
  logic [1:0][15:0] mdio_result;
  logic [15:0] read_data;
  logic        last_bus;

  for (genvar b = 0; b < 2; b++) begin : g_mdio
    mdio_master u_master (
      .clk(clk),
      .rst_n(rst_n),
      .start(mdio_start[b]),
      .command(bus_wdata[26:0]),
      .busy(mdio_busy[b]),
      .read_data(mdio_result[b]),
      .mdc(mdc[b]),
      .mdio_out(mdio_out[b]),
      .mdio_drive(mdio_drive[b]),
      .mdio_in(mdio_in[b])
    );
  end

  assign read_data = mdio_result[last_bus];

  // REGISTERS
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      bus_ack    <= 1'b0;
      bus_status <= BUS_OK;
      bus_rdata  <= '0;
      mdio_start <= '0;
      last_bus   <= 1'b0;
      phy_reset  <= 8'hFF;
    end else begin
      bus_ack    <= bus_req;
      mdio_start <= '0;

      if (bus_req) begin
        bus_status <= BUS_OK;
        bus_rdata  <= '0;

        unique case (bus_addr)
          ADDR_MDIO_COMMAND:
            if (bus_write) begin
              if (mdio_busy != 0) bus_status <= BUS_REFUSED;
              else begin
                mdio_start[bus_wdata[27]] <= 1'b1;
                last_bus                  <= bus_wdata[27];
              end
            end
          ADDR_MDIO_STATUS:
            if (bus_write) bus_status <= BUS_REFUSED;
            else           bus_rdata  <= {15'h0, mdio_busy != 0, read_data};
          ADDR_PHY_RESET:
            if (bus_write) phy_reset <= bus_wdata[7:0];
            else           bus_rdata <= {24'h0, phy_reset};
          default:
            bus_status <= BUS_UNMAPPED;
        endcase
      end
    end

  // ACTIVITY LEDS
  // A shared tick of 2^16 cycles (1.05 ms) times a stretch of 48 ticks gives
  // about 50 ms of light for the shortest burst of activity.
  localparam int STRETCH = 48;

  logic [15:0] activity;
  logic [15:0] prescale;
  logic        tick;

  for (genvar p = 0; p < 8; p++) begin : g_activity
    sync_bit u_tx (.clk(clk), .rst_n(rst_n), .d(tx_active[p]), .q(activity[2*p]));
    sync_bit u_rx (.clk(clk), .rst_n(rst_n), .d(rx_active[p]), .q(activity[2*p+1]));
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      prescale <= '0;
      tick     <= 1'b0;
    end else begin
      prescale <= prescale + 16'd1;
      tick     <= prescale == 16'hFFFF;
    end

  for (genvar i = 0; i < 16; i++) begin : g_led
    logic [5:0] remaining;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)               remaining <= '0;
      else if (activity[i])     remaining <= 6'(STRETCH);
      else if (tick && remaining != 0) remaining <= remaining - 6'd1;

    // Force off wins over force on.
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) led[i] <= 1'b0;
      else        led[i] <= (remaining != 0 || led_control[i]) && !led_control[16+i];
  end
endmodule

// Clause 22 MDIO master with MDC at exactly 2.5 MHz from the 62.5 MHz core clock.
module mdio_master (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [26:0] command,       // [15:0] data, [20:16] register, [25:21] PHY, [26] read
  output logic        busy,
  output logic [15:0] read_data,
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_drive,
  input  logic        mdio_in
);
  // The registered MDC edges make it high for 11 and low for 14 core cycles,
  // both above the 160 ns minimum, at an exact 2.5 MHz.
  localparam int HIGH_CYCLES = 12;
  localparam int LOW_CYCLES  = 13;
  localparam int FRAME_BITS  = 64;

  logic [4:0]  phase;
  logic [6:0]  bit_count;
  logic [63:0] frame;
  logic        read;
  logic        mdio_sync;

  sync_bit #(.RESET_VALUE(1'b1)) u_mdio_in (.clk(clk), .rst_n(rst_n), .d(mdio_in), .q(mdio_sync));

  // Bits 46 and 47 are the turnaround, released for a read so that the PHY
  // can drive the last 16 bits.
  function automatic logic drives(logic is_read, logic [6:0] position);
    return !is_read || position < 7'd46;
  endfunction

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      busy       <= 1'b0;
      phase      <= '0;
      bit_count  <= '0;
      frame      <= '0;
      read       <= 1'b0;
      read_data  <= '0;
      mdc        <= 1'b0;
      mdio_out   <= 1'b1;
      mdio_drive <= 1'b0;
    end else if (!busy) begin
      mdc        <= 1'b0;
      mdio_drive <= 1'b0;
      if (start) begin
        busy      <= 1'b1;
        read      <= command[26];
        frame     <= {32'hFFFF_FFFF, 2'b01, command[26] ? 2'b10 : 2'b01,
                      command[25:21], command[20:16], 2'b10, command[15:0]};
        bit_count <= '0;
        phase     <= '0;
      end
    end else begin
      phase <= phase + 5'd1;

      // Data changes with MDC low and is sampled by the PHY on the rising edge.
      if (phase == 5'd0) begin
        mdio_out   <= frame[63];
        mdio_drive <= drives(read, bit_count);
      end

      if (int'(phase) == LOW_CYCLES) begin
        mdc <= 1'b1;
        if (read && bit_count >= 7'd48) read_data <= {read_data[14:0], mdio_sync};
      end

      if (int'(phase) == LOW_CYCLES + HIGH_CYCLES - 1) begin
        mdc       <= 1'b0;
        phase     <= '0;
        frame     <= {frame[62:0], 1'b0};
        bit_count <= bit_count + 7'd1;
        if (int'(bit_count) == FRAME_BITS - 1) begin
          busy       <= 1'b0;
          mdio_drive <= 1'b0;
        end
      end
    end
endmodule
