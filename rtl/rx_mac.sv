// RGMII receive MAC of one port: input cells, preamble and SFD, FCS check, words and status into the receive FIFO.
module rx_mac #(
  parameter bit INPUT_CELLS = 1'b1      // 0 puts fabric flops in place of the I/O cells
) (
  input  logic        rx_clk,
  input  logic        rst_rx_n,         // release synchronous to rx_clk
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  input  logic [15:0] cycle_gray,       // clk_tx, gray(c - 1) in transmit cycle c

  input  logic        clk_core,
  input  logic        rst_core_n,       // release synchronous to clk_core
  output logic        rxf_flush,        // read side in reset
  output logic        rxf_valid,
  input  logic        rxf_ready,
  output logic [31:0] rxf_data,
  output logic        rxf_status,
  output logic        rx_active         // rx_clk, RX_DV at the input register
);
  localparam int          RX_STAMP_OFFSET = 0;
  localparam logic [31:0] CRC_RESIDUE     = 32'hDEBB20E3;
  localparam logic [10:0] LENGTH_WRITTEN  = 11'd1528;      // bytes up to the end of the word that holds byte 1,526

  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++)
      value = (value >> 1) ^ ((value[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    return value;
  endfunction

  // The length counts in gates, because the placer adds four cells to
  // every carry chain.
  function automatic logic [10:0] increment(logic [10:0] value);
    logic carry;
    carry = 1'b1;
    for (int i = 0; i < 11; i++) begin
      increment[i] = value[i] ^ carry;
      carry        = carry && value[i];
    end
  endfunction

  function automatic logic [15:0] binary(logic [15:0] code);
    binary[15] = code[15];
    for (int i = 14; i >= 0; i--) binary[i] = binary[i + 1] ^ code[i];
  endfunction

  // INPUT CELLS
  // Bit 4 is RX_CTL. nextpnr reads a DEL_VALUE that does not begin with
  // DELAY as a tap count that overrides DEL_MODE, and synthesis writes the
  // default value of 0 into the netlist, so DELAY0 is given to keep the 39
  // taps of SCLK_CENTERED. Out of context nextpnr places no I/O cells, so
  // the fabric flops stand in for them there.
  logic [4:0] pins, rise, fall;

  assign pins = {rgmii_rx_ctl, rgmii_rxd};

  if (INPUT_CELLS) begin : g_cells
    logic [4:0] delayed;

    for (genvar i = 0; i < 5; i++) begin : g_pin
      DELAYG #(.DEL_MODE("SCLK_CENTERED"), .DEL_VALUE("DELAY0")) u_delay (.A(pins[i]), .Z(delayed[i]));
      IDDRX1F u_iddr (.D(delayed[i]), .SCLK(rx_clk), .RST(1'b0), .Q0(rise[i]), .Q1(fall[i]));
    end
  end else begin : g_fabric
    logic [4:0] rise_sample, fall_sample;

    always_ff @(posedge rx_clk) rise_sample <= pins;
    always_ff @(negedge rx_clk) fall_sample <= pins;

    always_ff @(posedge rx_clk) begin
      rise <= rise_sample;
      fall <= fall_sample;
    end
  end

  // INPUT REGISTER
  logic [7:0] in_byte;
  logic       in_valid, in_error;

  always_ff @(posedge rx_clk) begin
    in_byte  <= {fall[3:0], rise[3:0]};
    in_valid <= rise[4];
    in_error <= rise[4] ^ fall[4];
  end

  assign rx_active = in_valid;

  // TRANSMIT CYCLE
  logic [15:0] cycle_sync;

  sync_vector #(.WIDTH(16)) u_cycle_sync (.clk(rx_clk), .rst_n(rst_rx_n), .d(cycle_gray), .q(cycle_sync));

  // FRAME STATE
  // A frame runs from RX_DV high to RX_DV low. After a reset the MAC waits
  // for RX_DV low, and a frame cut by the reset writes no status word.
  typedef enum logic [1:0] {IDLE, PREAMBLE, DATA, SKIP} state_t;

  state_t state;
  logic   cut, first;
  logic   is_preamble, is_sfd;
  logic   start, finish, data_byte;

  assign is_preamble = in_byte == 8'h55;
  assign is_sfd      = in_byte == 8'hD5;
  assign start       = state == IDLE && in_valid;
  assign finish      = state != IDLE && !in_valid;
  assign data_byte   = state == DATA && in_valid;

  always_ff @(posedge rx_clk or negedge rst_rx_n)
    if (!rst_rx_n) begin
      state <= SKIP;
      cut   <= 1'b1;
      first <= 1'b0;
    end else begin
      unique case (state)
        IDLE:     if (in_valid && is_sfd) state <= DATA;
                  else if (in_valid && is_preamble) state <= PREAMBLE;
                  else if (in_valid) state <= SKIP;
        PREAMBLE: if (!in_valid) state <= IDLE;
                  else if (is_sfd) state <= DATA;
                  else if (!is_preamble) state <= SKIP;
        DATA:     if (!in_valid) state <= IDLE;
        SKIP:     if (!in_valid) state <= IDLE;
      endcase
      if (finish) cut <= 1'b0;
      first <= (state == IDLE || state == PREAMBLE) && in_valid && is_sfd;
    end

  // LENGTH, FCS AND RX_ER
  // The CRC runs over the FCS as well and must end on the residue.
  logic [10:0] count;
  logic [31:0] crc;
  logic        fcs_bad, error_seen, beyond;

  always_ff @(posedge rx_clk) begin
    if (start)                           count <= '0;
    else if (data_byte && count != '1)   count <= increment(count);

    if (start)          crc <= '1;
    else if (data_byte) crc <= crc_byte(crc, in_byte);
    fcs_bad <= crc != CRC_RESIDUE;

    if (start)                     error_seen <= in_error;
    else if (in_valid && in_error) error_seen <= 1'b1;

    if (start)                                      beyond <= 1'b0;
    else if (data_byte && count == LENGTH_WRITTEN)  beyond <= 1'b1;
  end

  // RECEIVE CYCLE
  // The value that the second synchronizer flop takes at the edge that
  // takes the first octet is held at the next edge and decoded after it.
  logic [15:0] stamp_gray, stamp;

  always_ff @(posedge rx_clk) begin
    if (first) stamp_gray <= cycle_sync;
    stamp <= binary(stamp_gray) - 16'(RX_STAMP_OFFSET);
  end

  // WORD PACKING
  // Each byte goes straight into its lane, and the first byte of a word
  // clears the others, so the last word of a frame is padded with zeros.
  logic [31:0] word;
  logic        word_ready;           // four bytes, or the last of a frame

  always_ff @(posedge rx_clk)
    if (data_byte)
      unique case (count[1:0])
        2'd0: word        <= {in_byte, 24'h0};
        2'd1: word[23:16] <= in_byte;
        2'd2: word[15:8]  <= in_byte;
        2'd3: word[7:0]   <= in_byte;
      endcase

  always_ff @(posedge rx_clk or negedge rst_rx_n)
    if (!rst_rx_n) word_ready <= 1'b0;
    else           word_ready <= (data_byte && count[1:0] == 2'd3) || (finish && state == DATA && count[1:0] != 2'd0);

  // FIFO WRITES
  // A data word needs two free entries and a status word one. A frame that
  // meets a full FIFO writes no more data and is marked dropped, and one
  // whose status word finds no entry is lost whole and counted in the next
  // status word. Words after the one that holds byte 1,526 are not written.
  // A FIFO reset reports full for more than five rx cycles, longer than the
  // four between words, so a frame that loses words to a reset always meets
  // a refused word or a refused status word as well.
  logic        space_two, space_one;
  logic        data_write, data_lost;
  logic [1:0]  status_delay;         // finish one and two cycles ago
  logic        status_due, status_write;
  logic        dropped;
  logic [1:0]  lost;
  logic [31:0] status;
  logic        fifo_write;
  logic [32:0] fifo_data;

  assign data_write   = word_ready && !beyond && !dropped && space_two;
  assign data_lost    = word_ready && !beyond && !space_two;
  assign status_due   = status_delay[1];
  assign status_write = status_due && space_one;
  assign status       = {dropped, lost, error_seen, fcs_bad, count, stamp};

  always_ff @(posedge rx_clk or negedge rst_rx_n)
    if (!rst_rx_n) begin
      status_delay <= '0;
      dropped      <= 1'b0;
      lost         <= '0;
    end else begin
      status_delay <= {status_delay[0], finish && !cut};
      dropped      <= (dropped && !start) || data_lost;
      if (status_due) lost <= space_one ? 2'd0 : lost == 2'd3 ? 2'd3 : lost + 2'd1;
    end

  assign fifo_write = data_write || status_write;
  assign fifo_data  = status_due ? {1'b1, status} : {1'b0, word};

`ifndef SYNTHESIS
  // The status word is written two cycles after RX_DV falls, and a new
  // frame clears its fields, so RX_DV must stay low for two cycles.
  always_ff @(posedge rx_clk or negedge rst_rx_n)
    if (rst_rx_n && start && status_delay[0])
      $error("rx_mac: RX_DV low for one cycle only, the status word of the frame before is overwritten");
`endif

  // RECEIVE FIFO
  rx_fifo u_fifo (
    .clk_write(rx_clk),
    .rst_write_n(rst_rx_n),
    .write(fifo_write),
    .write_data(fifo_data),
    .space_two(space_two),
    .space_one(space_one),
    .clk_read(clk_core),
    .rst_read_n(rst_core_n),
    .read_flush(rxf_flush),
    .read_valid(rxf_valid),
    .read_ready(rxf_ready),
    .read_data({rxf_status, rxf_data})
  );
endmodule
