// Receive signature checker, which parses each frame from the FIFO and hands its event to the counters.
module rx_checker (
  input  logic         clk, rst_n,
  input  logic         rx_flush,         // FIFO read side in reset

  input  logic         rxf_valid,
  output logic         rxf_ready,
  input  logic [31:0]  rxf_data,
  input  logic         rxf_status,

  input  logic [63:0]  cycle_core,

  output logic         time_req,         // held until time_ack
  output logic [18:0]  time_cycle,
  input  logic         time_ack,         // strobe, time_ns valid with it
  input  logic [31:0]  time_ns,

  output logic         event_valid,
  input  logic         event_ready,
  output logic [2:0]   event_class,
  output logic [1:0]   event_lost,
  output logic [9:0]   event_tag,
  output logic [31:0]  event_seq,
  output logic [31:0]  event_latency,
  output logic [10:0]  event_length
);
  import tgen_pkg::*;

  localparam logic [2:0] CLASS_SIGNED   = 3'd0;
  localparam logic [2:0] CLASS_UNSIGNED = 3'd1;
  localparam logic [2:0] CLASS_RX_ERROR = 3'd2;
  localparam logic [2:0] CLASS_OVERSIZE = 3'd3;
  localparam logic [2:0] CLASS_RUNT     = 3'd4;
  localparam logic [2:0] CLASS_FCS      = 3'd5;
  localparam logic [2:0] CLASS_DROPPED  = 3'd6;

  localparam int LENGTH_MIN = 64;

  // The word count runs in gates, because the placer adds four cells to
  // every carry chain.
  function automatic logic [8:0] increment(logic [8:0] value);
    logic carry;
    carry = 1'b1;
    for (int i = 0; i < 9; i++) begin
      increment[i] = value[i] ^ carry;
      carry        = carry && value[i];
    end
  endfunction

  // Comparisons with a constant fold to a few gates this way, where yosys
  // would build a carry chain.
  function automatic logic exceeds(logic [10:0] value, logic [10:0] limit);
    logic equal;
    exceeds = 1'b0;
    equal   = 1'b1;
    for (int i = 10; i >= 0; i--) begin
      exceeds = exceeds || (equal && value[i] && !limit[i]);
      equal   = equal && value[i] == limit[i];
    end
  endfunction

  // WORD STAGE
  // A status word waits here while the previous frame's event is still
  // out, which is the only time the FIFO is held. A flush drops a data word
  // but keeps a waiting status word, whose frame is complete.
  logic        word_valid, word_status;
  logic [31:0] word, previous;
  logic [8:0]  count;                    // data words of the frame up to this one
  logic [8:0]  frame_words;              // data words before the status word
  logic        busy, hold, take;
  logic        data_step, status_step, restart;

  assign hold        = word_valid && word_status && busy;
  assign rxf_ready   = !hold && !rx_flush;
  assign take        = rxf_valid && rxf_ready;
  assign data_step   = word_valid && !word_status && !rx_flush;
  assign status_step = word_valid && word_status && !busy;
  assign restart     = status_step || (rx_flush && !hold);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      word_valid  <= 1'b0;
      word_status <= 1'b0;
      count       <= '0;
    end else begin
      if (!hold) begin
        word_valid  <= take;
        word_status <= rxf_status;
      end

      if (rx_flush)                  count <= '0;
      else if (take && rxf_status)   count <= '0;
      else if (take)                 count <= increment(count);
    end

  always_ff @(posedge clk) begin
    if (take)                word        <= rxf_data;
    if (take && rxf_status)  frame_words <= count;
    if (data_step)           previous    <= word;
  end

  // HEADER PARSE
  // Every l3 offset is 2 mod 4, so an EtherType always fills the upper half
  // of word 3 + vlans and the IP length field lies in the word after it.
  typedef enum logic [1:0] {SEEK, ETHER, LENGTH, DONE} phase_t;

  phase_t      phase;
  logic [1:0]  vlans;
  logic        ipv6, header_ok, geometry_ok, located;
  logic [4:0]  header_words;             // IP header plus signature, in words
  logic [10:0] payload_end;              // IP payload end + 4 bytes, so aligned to the FCS
  logic        end_in_range;
  logic [15:0] ether_type, length_field;
  logic [6:0]  l3_offset;
  logic [11:0] end_sum;

  assign ether_type   = word[31:16];
  assign length_field = ipv6 ? word[15:0] : word[31:16];
  assign l3_offset    = 7'd18 + {3'd0, vlans, 2'b00} + (ipv6 ? 7'd40 : 7'd0);
  assign end_sum      = {1'b0, length_field[10:0]} + {5'd0, l3_offset};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      phase   <= SEEK;
      vlans   <= '0;
      located <= 1'b0;
    end else if (restart) begin
      phase   <= SEEK;
      vlans   <= '0;
      located <= 1'b0;
    end else if (data_step)
      case (phase)
        SEEK:
          if (count == 9'd3) phase <= ETHER;
        ETHER:
          if ((ether_type == 16'h8100 || ether_type == 16'h88A8) && vlans != 2'd2)
            vlans <= vlans + 2'd1;
          else if (ether_type == 16'h0800 || ether_type == 16'h86DD)
            phase <= LENGTH;
          else
            phase <= DONE;
        LENGTH: begin
          phase   <= DONE;
          located <= 1'b1;
        end
        default: ;
      endcase

  always_ff @(posedge clk)
    if (data_step)
      case (phase)
        ETHER: begin
          ipv6 <= ether_type[15];
          if (ether_type[15]) begin
            header_ok    <= word[15:12] == 4'd6;
            header_words <= 5'd3;
          end else begin
            header_ok    <= word[15:12] == 4'd4 && word[11:8] >= 4'd5;
            header_words <= 5'd3 + {1'b0, word[11:8]};
          end
        end
        LENGTH: begin
          payload_end  <= end_sum[10:0];
          end_in_range <= length_field[15:11] == '0 && !end_sum[11];
          geometry_ok  <= length_field[15:7] != '0 || length_field[6:2] >= header_words;
        end
        default: ;
      endcase

  // SIGNATURE CAPTURE
  // Each step shifts in the four bytes that start r bytes into the previous
  // word, r being the payload end mod 4. The shift stops at the word that
  // holds the payload end, so the last three steps hold the signature.
  logic [1:0]  skew;
  logic [55:0] pair;
  logic [39:0] half_aligned;
  logic [31:0] aligned;
  logic [95:0] signature;                // magic, tag, sequence, stamp
  logic        frozen;

  assign skew         = payload_end[1:0];
  assign pair         = {previous, word[31:8]};
  assign half_aligned = skew[1] ? pair[39:0] : pair[55:16];
  assign aligned      = skew[0] ? half_aligned[31:0] : half_aligned[39:8];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)       frozen <= 1'b0;
    else if (restart) frozen <= 1'b0;
    else if (data_step && located && count == payload_end[10:2])
      frozen <= 1'b1;

  always_ff @(posedge clk)
    if (data_step && !frozen)
      signature <= {signature[63:0], aligned};

  // CLASSIFICATION
  // A status word of length 0 stands for a missing SFD and counts as an FCS
  // error ahead of the runt test. A frame whose data words do not match its
  // length is dropped even without bit 31, because a FIFO reset can clear
  // words that the MAC wrote before the status word.
  logic [10:0] length;
  logic [15:0] receive_cycle;
  logic        fcs_bad, rx_error, dropped;
  logic        payload_fits, signed_frame, no_sfd, words_missing, borrow;
  logic [11:0] room, excess;
  logic [16:0] age;
  logic [2:0]  frame_class;

  assign length        = word[26:16];
  assign receive_cycle = word[15:0];
  assign fcs_bad       = word[27];
  assign rx_error      = word[28];
  assign dropped       = word[31];
  assign room          = {1'b0, length} - {1'b0, payload_end};
  assign payload_fits  = end_in_range && !room[11];
  assign signed_frame  = located && header_ok && geometry_ok && payload_fits
                      && signature[95:80] == SIG_MAGIC && signature[79:74] == '0;
  assign no_sfd        = length == '0;
  assign excess        = {1'b0, frame_words, 2'b00} - {1'b0, length};
  assign words_missing = excess[11] || excess[10:2] != '0;

  always_comb
    if (rx_error)                                   frame_class = CLASS_RX_ERROR;
    else if (exceeds(length, 11'(LEN_MAX)))         frame_class = CLASS_OVERSIZE;
    else if (no_sfd)                                frame_class = CLASS_FCS;
    else if (!exceeds(length, 11'(LENGTH_MIN - 1))) frame_class = CLASS_RUNT;
    else if (fcs_bad)                               frame_class = CLASS_FCS;
    else if (dropped || words_missing)              frame_class = CLASS_DROPPED;
    else if (signed_frame)                          frame_class = CLASS_SIGNED;
    else                                            frame_class = CLASS_UNSIGNED;

  // CYCLE EXTENSION
  // ext = C_core - ((C_core[15:0] - rx16) mod 2^16) keeps rx16 as its low
  // bits and borrows from bit 16 exactly when rx16 > C_core[15:0].
  assign age    = {1'b0, cycle_core[15:0]} - {1'b0, receive_cycle};
  assign borrow = age[16];

  // EVENT STAGE
  logic [31:0] stamp;

  assign busy = event_valid || time_req;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      time_req    <= 1'b0;
      event_valid <= 1'b0;
    end else if (status_step) begin
      time_req    <= frame_class == CLASS_SIGNED;
      event_valid <= frame_class != CLASS_SIGNED;
    end else if (time_req) begin
      if (time_ack) begin
        time_req    <= 1'b0;
        event_valid <= 1'b1;
      end
    end else if (event_ready)
      event_valid <= 1'b0;

  always_ff @(posedge clk) begin
    if (status_step) begin
      event_class  <= frame_class;
      event_lost   <= word[30:29];
      event_length <= length;
      event_tag    <= signature[73:64];
      event_seq    <= signature[63:32];
      stamp        <= signature[31:0];
      time_cycle   <= {cycle_core[18:16] - {2'b00, borrow}, receive_cycle};
    end

    if (time_req && time_ack)
      event_latency <= time_ns - stamp;
  end

  // Only the borrows of the differences are used.
  logic unused_bits;
  assign unused_bits = ^{cycle_core[63:19], room[10:0], excess[1:0], age[15:0]};

`ifndef SYNTHESIS
  // A signed frame has all its data words, so the capture has stopped.
  always_ff @(posedge clk) begin
    if (time_ack && !time_req)
      $error("rx_checker: time_ack without a request");
    if (status_step && frame_class == CLASS_SIGNED && !frozen)
      $error("rx_checker: signed frame before the end of its signature");
  end
`endif
endmodule
