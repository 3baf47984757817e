// Host bridge: 245-style synchronous FIFO, command parser and register requests.
module host_bridge
  import tgen_pkg::*;
#(
  parameter bit IO_CELLS = 1'b1       // 0 puts fabric flops in place of the I/O cells
) (
  input  logic        usb_clk,
  input  logic        por_host_n,
  input  logic        rst_host_n,
  input  logic        clk_core,
  input  logic        por_core_n,

  // FIFO PINS
  input  logic [7:0]  data_in,
  output logic [7:0]  data_out,
  output logic        data_drive,
  input  logic        rxf_n,
  input  logic        txe_n,
  output logic        rd_n,
  output logic        wr_n,
  output logic        oe_n,
  output logic        siwu_n,

  output logic        host_request,       // reset of the usb_clk domain

  // ERROR COUNTERS, Gray code
  output logic [31:0] crc_errors_gray,
  output logic [31:0] timeouts_gray,
  output logic [31:0] sync_errors_gray,

  // REGISTER BUS, clk_core
  output logic        bus_req,
  output logic        bus_write,
  output logic [23:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [1:0]  bus_status,
  input  logic [31:0] bus_rdata
);
  localparam logic [7:0] SYNC_COMMAND  = 8'hA5;
  localparam logic [7:0] SYNC_RESPONSE = 8'h5A;
  localparam logic [7:0] OP_WRITE      = 8'h01;
  localparam logic [7:0] OP_READ       = 8'h02;
  localparam logic [7:0] OP_RESET      = 8'h0F;
  localparam logic [7:0] STATUS_CRC    = 8'h10;
  localparam logic [7:0] STATUS_OP     = 8'h11;
  localparam int         TIMEOUT       = 600_000;   // 10 ms of usb_clk

  typedef enum logic [2:0] {CLEAR, HUNT, RECEIVE, ISSUE, RESPONSE, SEND, RESET} state_t;

  function automatic logic [7:0] crc8(logic [7:0] crc, logic [7:0] data);
    logic [7:0] value;
    value = crc ^ data;
    for (int i = 0; i < 8; i++) value = value[7] ? {value[6:0], 1'b0} ^ 8'h07 : {value[6:0], 1'b0};
    return value;
  endfunction

  // REQUEST CROSSING
  // The request toggle and word are reset by por only. A reset of the bridge
  // alone then cannot create a transfer, and pending stays set until the
  // response of a request issued before the reset has come back.
  logic        issue;
  logic        issue_write;
  logic [23:0] issue_addr;
  logic [31:0] issue_wdata;
  logic        req_toggle, req_write;
  logic [23:0] req_addr;
  logic [31:0] req_wdata;
  logic        resp_toggle, resp_sync, pending;
  logic [1:0]  resp_status;
  logic [31:0] resp_rdata;

  always_ff @(posedge usb_clk or negedge por_host_n)
    if (!por_host_n) begin
      req_toggle <= 1'b0;
      req_write  <= 1'b0;
      req_addr   <= '0;
      req_wdata  <= '0;
    end else if (issue) begin
      req_toggle <= ~req_toggle;
      req_write  <= issue_write;
      req_addr   <= issue_addr;
      req_wdata  <= issue_wdata;
    end

  sync_bit u_resp (.clk(usb_clk), .rst_n(por_host_n), .d(resp_toggle), .q(resp_sync));

  assign pending = req_toggle != resp_sync;

  bridge_target u_target (
    .clk(clk_core),
    .rst_n(por_core_n),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .resp_toggle(resp_toggle),
    .resp_status(resp_status),
    .resp_rdata(resp_rdata),
    .bus_req(bus_req),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_ack(bus_ack),
    .bus_status(bus_status),
    .bus_rdata(bus_rdata)
  );

  // COMMAND BUFFER
  // Sixteen words in distributed RAM hold the write data until the CRC has
  // been checked and the read data until the response is sent.
  logic [31:0] buffer [16];
  logic        buffer_write;
  logic [3:0]  buffer_write_index, buffer_read_index;
  logic [31:0] buffer_write_data, buffer_read_data;

  always_ff @(posedge usb_clk)
    if (buffer_write) buffer[buffer_write_index] <= buffer_write_data;

  assign buffer_read_data = buffer[buffer_read_index];

  // PIN REGISTERS
  // Every bridge pin is registered in its I/O cell, and the inputs pass a
  // DELAYG in SCLK_ZEROHOLD mode first, so the bridge's output hold and setup
  // are met at the pins. The parser then sees RXF# and TXE# one cycle late,
  // so RD# and WR# are driven low only every other cycle: each transfer is
  // confirmed or refused by the sampled flag before the next is offered, and
  // no byte is read past a command or written twice. The input and output
  // registers of a data pin share the I/O cell's reset and clock enable, so
  // the output byte is held through a fabric copy.
  logic [7:0] data_delayed, data_pin;      // data at the last edge
  logic       rxf_delayed, txe_delayed;
  logic       rxf_pin, txe_pin;
  logic       rd_next, wr_next, oe_next;
  logic       rd_state, wr_state, oe_state; // fabric copies of RD#, WR#, OE#
  logic       rd_previous, wr_previous;    // the pins at the last edge
  logic       out_load;
  logic [7:0] out_byte, out_state;

  // Out of context nextpnr places no I/O cells, so fabric flops of the same
  // behaviour stand in for them there.
  if (IO_CELLS) begin : g_cells
    for (genvar i = 0; i < 8; i++) begin : g_data
      DELAYG #(.DEL_MODE("SCLK_ZEROHOLD")) u_delay (.A(data_in[i]), .Z(data_delayed[i]));
      IFS1P3DX u_in (.D(data_delayed[i]), .SP(1'b1), .SCLK(usb_clk), .CD(!rst_host_n), .Q(data_pin[i]));
      OFS1P3DX u_out (.D(out_byte[i]), .SP(1'b1), .SCLK(usb_clk), .CD(!rst_host_n), .Q(data_out[i]));
    end

    DELAYG #(.DEL_MODE("SCLK_ZEROHOLD")) u_rxf_delay (.A(rxf_n), .Z(rxf_delayed));
    DELAYG #(.DEL_MODE("SCLK_ZEROHOLD")) u_txe_delay (.A(txe_n), .Z(txe_delayed));
    IFS1P3BX u_rxf (.D(rxf_delayed), .SP(1'b1), .SCLK(usb_clk), .PD(!rst_host_n), .Q(rxf_pin));
    IFS1P3BX u_txe (.D(txe_delayed), .SP(1'b1), .SCLK(usb_clk), .PD(!rst_host_n), .Q(txe_pin));
    OFS1P3BX u_rd (.D(rd_next), .SP(1'b1), .SCLK(usb_clk), .PD(!rst_host_n), .Q(rd_n));
    OFS1P3BX u_wr (.D(wr_next), .SP(1'b1), .SCLK(usb_clk), .PD(!rst_host_n), .Q(wr_n));
    OFS1P3BX u_oe (.D(oe_next), .SP(1'b1), .SCLK(usb_clk), .PD(!rst_host_n), .Q(oe_n));
  end else begin : g_fabric
    assign data_delayed = data_in;
    assign rxf_delayed  = rxf_n;
    assign txe_delayed  = txe_n;

    always_ff @(posedge usb_clk or negedge rst_host_n)
      if (!rst_host_n) begin
        data_pin <= '0;
        data_out <= '0;
        rxf_pin  <= 1'b1;
        txe_pin  <= 1'b1;
        rd_n     <= 1'b1;
        wr_n     <= 1'b1;
        oe_n     <= 1'b1;
      end else begin
        data_pin <= data_delayed;
        data_out <= out_byte;
        rxf_pin  <= rxf_delayed;
        txe_pin  <= txe_delayed;
        rd_n     <= rd_next;
        wr_n     <= wr_next;
        oe_n     <= oe_next;
      end
  end

  always_ff @(posedge usb_clk or negedge rst_host_n)
    if (!rst_host_n) begin
      rd_state    <= 1'b1;
      wr_state    <= 1'b1;
      oe_state    <= 1'b1;
      rd_previous <= 1'b1;
      wr_previous <= 1'b1;
      out_state   <= '0;
    end else begin
      out_state   <= out_byte;
      rd_state    <= rd_next;
      wr_state    <= wr_next;
      oe_state    <= oe_next;
      rd_previous <= rd_state;
      wr_previous <= wr_state;
    end

  // PARSER STATE
  state_t      state;
  logic [7:0]  tag, operation, count, status, crc;
  logic [23:0] address;
  logic [9:0]  index;             // byte of the command or response
  logic [9:0]  last_index;
  logic [23:0] assembly;
  logic [19:0] timer;
  logic [3:0]  word;
  logic        take, give;
  logic        last_byte;
  logic        out_valid;
  logic        read_state;
  logic        send_step;
  logic        crc_error, timeout, sync_error;

  assign take       = !rd_previous && !rxf_pin;
  assign give       = !wr_previous && !txe_pin;
  assign read_state = state == HUNT || state == RECEIVE;
  assign last_byte  = state == RECEIVE && index >= 10'd7 && index == last_index;


  assign issue_write = operation == OP_WRITE;
  assign issue_addr  = address + 24'(word);
  assign issue_wdata = buffer_read_data;

  assign buffer_read_index = state == SEND ? 4'((index - 10'd4) >> 2) : word;

  // Response bytes
  logic [9:0] send_last;
  logic       send_data;
  logic [7:0] send_byte;

  assign send_data = operation == OP_READ && status < STATUS_CRC;
  assign send_last = send_data ? 10'd4 + {3'd0, 5'(count[3:0]) + 5'd1, 2'b00} : 10'd4;

  always_comb begin
    unique case (index[9:2] == 8'd0 ? index[1:0] : 2'd3)
      2'd0:    send_byte = SYNC_RESPONSE;
      2'd1:    send_byte = tag;
      2'd2:    send_byte = status;
      default: send_byte = count;
    endcase
    if (index == send_last)  send_byte = crc;
    else if (index >= 10'd4) send_byte = buffer_read_data[{~index[1:0], 3'b000} +: 8];
  end

  // A step of the response is taken in a cycle with WR# high, after the
  // last byte was either taken or refused.
  assign send_step = state == SEND && data_drive && wr_state && (!out_valid || give);
  assign out_load  = send_step && index <= send_last;
  assign out_byte  = out_load ? send_byte : out_state;

  // The FIFO drives the data pins while OE# is low, so each direction waits
  // one cycle after the other has let go.
  assign oe_next = !(read_state && !data_drive);
  assign rd_next = !(read_state && !oe_state && rd_state && !rxf_pin && !(take && last_byte));
  assign wr_next = !(wr_state && state == SEND && data_drive && (send_step ? index <= send_last : out_valid));

  always_ff @(posedge usb_clk or negedge rst_host_n)
    if (!rst_host_n) begin
      state        <= CLEAR;
      tag          <= '0;
      operation    <= '0;
      count        <= '0;
      address      <= '0;
      status       <= '0;
      crc          <= '0;
      index        <= '0;
      last_index   <= 10'd7;
      assembly     <= '0;
      timer        <= '0;
      word         <= '0;
      out_valid    <= 1'b0;
      data_drive   <= 1'b0;
      siwu_n       <= 1'b1;
      host_request <= 1'b0;
      crc_error    <= 1'b0;
      timeout      <= 1'b0;
      sync_error   <= 1'b0;
    end else begin
      crc_error    <= 1'b0;
      timeout      <= 1'b0;
      sync_error   <= 1'b0;
      siwu_n       <= 1'b1;
      host_request <= 1'b0;

      data_drive <= state == SEND && oe_state;

      unique case (state)
        CLEAR:
          if (!pending) state <= HUNT;

        HUNT:
          if (take) begin
            if (data_pin == SYNC_COMMAND) begin
              state      <= RECEIVE;
              index      <= 10'd1;
              last_index <= 10'd7;
              crc        <= '0;
              timer      <= '0;
            end else begin
              sync_error <= 1'b1;
            end
          end

        RECEIVE: begin
          timer <= timer + 20'd1;
          if (int'(timer) == TIMEOUT - 1) begin
            timeout <= 1'b1;
            state   <= HUNT;
          end else if (take) begin
            index <= index + 10'd1;
            crc   <= crc8(crc, data_pin);
            unique case (index)
              10'd1: tag       <= data_pin;
              10'd2: operation <= data_pin;
              10'd3: begin
                count      <= data_pin;
                last_index <= operation == OP_WRITE ? 10'd7 + {3'd0, 5'(data_pin[3:0]) + 5'd1, 2'b00} : 10'd7;
              end
              10'd4: address[23:16] <= data_pin;
              10'd5: address[15:8]  <= data_pin;
              10'd6: address[7:0]   <= data_pin;
              default: assembly <= {assembly[15:0], data_pin};
            endcase
            if (last_byte) begin
              index  <= '0;
              word   <= '0;
              status <= '0;
              if (crc != data_pin) begin
                status    <= STATUS_CRC;
                crc_error <= 1'b1;
                state     <= SEND;
              end else if (count[7:4] != 4'd0) begin
                status <= STATUS_OP;
                state  <= SEND;
              end else if (operation == OP_WRITE || operation == OP_READ) begin
                state <= ISSUE;
              end else if (operation == OP_RESET) begin
                state <= SEND;
              end else begin
                status <= STATUS_OP;
                state  <= SEND;
              end
            end
          end
        end

        ISSUE:
          if (!pending) state <= RESPONSE;

        RESPONSE:
          if (!pending) begin
            if (status == 8'd0 && resp_status != BUS_OK) status <= {6'd0, resp_status};
            word <= word + 4'd1;
            if (word == count[3:0]) state <= SEND;
            else                    state <= ISSUE;
          end

        SEND: begin
          if (send_step) begin
            if (index <= send_last) begin
              out_valid <= 1'b1;
              index     <= index + 10'd1;
              if (index != 10'd0 && index != send_last) crc <= crc8(crc, send_byte);
            end else begin
              out_valid <= 1'b0;
              siwu_n    <= 1'b0;
              if (operation == OP_RESET && status == 8'd0) begin
                host_request <= 1'b1;
                state        <= RESET;
              end else begin
                state <= HUNT;
              end
            end
          end
        end

        RESET:
          state <= RESET;   // left through rst_host

        default: state <= CLEAR;
      endcase

      if (state == RECEIVE && take && last_byte) crc <= '0;
    end

  assign issue = state == ISSUE && !pending;

  // Buffer writes
  always_comb begin
    buffer_write       = 1'b0;
    buffer_write_index = word;
    buffer_write_data  = resp_status == BUS_OK ? resp_rdata : 32'h0;
    if (state == RECEIVE && take && index >= 10'd7 && !last_byte && index[1:0] == 2'd2) begin
      buffer_write       = 1'b1;
      buffer_write_index = 4'((index - 10'd7) >> 2);
      buffer_write_data  = {assembly, data_pin};
    end else if (state == RESPONSE && !pending && operation == OP_READ) begin
      buffer_write = 1'b1;
    end
  end

  // ERROR COUNTERS
  // Binary counts kept on por only, published in Gray code for the core side.
  logic [31:0] crc_errors, timeouts, sync_errors;

  function automatic logic [31:0] to_gray(logic [31:0] value);
    return value ^ (value >> 1);
  endfunction

  always_ff @(posedge usb_clk or negedge por_host_n)
    if (!por_host_n) begin
      crc_errors       <= '0;
      timeouts         <= '0;
      sync_errors      <= '0;
      crc_errors_gray  <= '0;
      timeouts_gray    <= '0;
      sync_errors_gray <= '0;
    end else begin
      crc_errors       <= crc_errors  + 32'(crc_error);
      timeouts         <= timeouts    + 32'(timeout);
      sync_errors      <= sync_errors + 32'(sync_error);
      crc_errors_gray  <= to_gray(crc_errors);
      timeouts_gray    <= to_gray(timeouts);
      sync_errors_gray <= to_gray(sync_errors);
    end
endmodule
