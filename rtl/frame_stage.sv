// Frame stage: length fields, payload, signature and checksums into the frame ring.
module frame_stage #(
  parameter int PORT = 0
) (
  input  logic         clk, rst_n,
  input  logic         enable,           // ring flushed on both sides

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

  input  logic         epoch_wr,
  input  logic [46:0]  epoch_index,
  input  logic [95:0]  epoch_base,
  input  logic [35:0]  epoch_rate,
  input  logic [63:0]  cycle_core,
  output logic         table_ready,
  input  logic         time_req,         // receive latency, shares the converter
  input  logic [18:0]  time_cycle,
  output logic         time_ack,
  output logic [31:0]  time_ns,

  output logic [1:0]   ring_write,       // [1] bits [31:16], [0] bits [15:0]
  output logic [9:0]   ring_address,
  output logic [31:0]  ring_data,
  input  logic [10:0]  ring_read_pointer, // words, with wrap bit

  output logic         commit_valid,     // strobe
  output logic [10:0]  commit_length,
  output logic [47:0]  commit_launch,
  input  logic         commit_full
);
  import tgen_pkg::*;

  // A frame of L bytes takes (L - 1) / 4 ring words. Bytes 0 to L-17 fill
  // the first words, the rest of the last of them is zero, and the
  // signature follows in three whole words. The MAC skips the zero bytes.
  // The ring takes a frame only while at most RING_LIMIT words are in use,
  // which leaves room for the longest frame.
  localparam int RING_LIMIT = TX_RING_WORDS - (LEN_MAX - 1) / 4;

  typedef enum logic [3:0] {
    IDLE, WORDS, CLOSE, PROTOCOL, SETTLE, FOLD, FOLDED, PATCH_IP, PATCH_L4, COMMIT
  } state_t;

  state_t state;

  function automatic logic [3:0] leading_lanes(logic [1:0] count);
    return count == 2'd0 ? 4'b1111 : ~(4'b1111 >> count);
  endfunction

  // FRAME FIELDS
  logic [31:0] pattern;
  logic [47:0] launch;
  logic [10:0] length;
  logic [1:0]  payload_mode;
  logic        ipv4, has_l4, udp;
  logic [1:0]  header_tail;              // H mod 4
  logic [6:0]  stream;
  logic [8:0]  main_last;                // last word before the signature
  logic [4:0]  l3_word;                  // the L3 header starts in its lower half
  logic [4:0]  ip_length_index, protocol_word, ip_checksum_word;
  logic [4:0]  pseudo_first, pseudo_last;
  logic [4:0]  l4_word, l4_length_word, l4_checksum_word;
  logic        l4_lower, l4_length_lower, l4_checksum_lower;
  logic [15:0] ip_length, l4_length;

  // DESCRIPTOR ACCEPT
  logic [10:0] write_pointer;
  logic [10:0] ring_used;
  logic        accept;
  logic [4:0]  l3_offset_word;
  logic [6:0]  l3_length_bias;
  logic [6:0]  l4_offset;
  logic [10:0] ip_length_next, l4_length_next;
  logic [4:0]  l4_next_word;

  // The positions that depend only on the VLAN count and the IP version are
  // written as tables, which take a few LUTs where an adder takes a carry
  // chain. The ring limit is compared the same way.
  function automatic logic [4:0] l3_plus(logic [1:0] vlan, int step);
    case (vlan)
      2'd0:    return 5'(3 + step);
      2'd1:    return 5'(4 + step);
      2'd2:    return 5'(5 + step);
      default: return 5'(6 + step);
    endcase
  endfunction

  function automatic logic [6:0] length_bias(logic [1:0] vlan, logic ipv6);
    case (vlan)
      2'd0:    return ipv6 ? 7'd58 : 7'd18;
      2'd1:    return ipv6 ? 7'd62 : 7'd22;
      2'd2:    return ipv6 ? 7'd66 : 7'd26;
      default: return ipv6 ? 7'd70 : 7'd30;
    endcase
  endfunction

  // Counters and the small sums are built from gates as well, because the
  // placer adds four cells to every carry chain.
  function automatic logic [10:0] add(logic [10:0] a, logic [10:0] b);
    logic carry;
    carry = 1'b0;
    for (int i = 0; i < 11; i++) begin
      add[i] = a[i] ^ b[i] ^ carry;
      carry  = (a[i] && b[i]) || (carry && (a[i] ^ b[i]));
    end
  endfunction

  function automatic logic at_most(logic [10:0] value, logic [10:0] limit);
    logic decided, result;
    decided = 1'b0;
    result  = 1'b1;
    for (int i = 10; i >= 0; i--)
      if (!decided && value[i] != limit[i]) begin
        decided = 1'b1;
        result  = limit[i];
      end
    return result;
  endfunction

  assign ring_used      = write_pointer - ring_read_pointer;
  assign fd_ready       = enable && state == IDLE && !commit_valid && !commit_full && at_most(ring_used, 11'(RING_LIMIT));
  assign accept         = fd_valid && fd_ready;
  assign l3_offset_word = l3_plus(fd_vlan, 0);
  assign l4_offset      = fd_l4_offset;
  assign l3_length_bias = length_bias(fd_vlan, fd_ipv6);
  assign ip_length_next = fd_length - 11'(l3_length_bias);
  assign l4_next_word   = 5'(add(11'(l4_offset[6:2]), 11'd1));
  assign l4_length_next = fd_length - 11'({l4_next_word, l4_offset[1:0]});

  always_ff @(posedge clk) begin
    if (accept) begin
      pattern           <= fd_pattern;
      launch            <= fd_launch[47:0];
      length            <= fd_length;
      payload_mode      <= fd_payload;
      ipv4              <= !fd_ipv6;
      has_l4            <= fd_l4 == L4_UDP || fd_l4 == L4_TCP;
      udp               <= fd_l4 == L4_UDP;
      header_tail       <= fd_hdr_len[1:0];
      stream            <= fd_stream;
      main_last         <= 9'((fd_length - 11'd17) >> 2);
      l3_word           <= l3_offset_word;
      ip_length_index   <= l3_plus(fd_vlan, 1);
      protocol_word     <= l3_plus(fd_vlan, 2);
      ip_checksum_word  <= l3_plus(fd_vlan, 3);
      pseudo_first      <= fd_ipv6 ? l3_plus(fd_vlan, 2) : l3_plus(fd_vlan, 3);
      pseudo_last       <= fd_ipv6 ? l3_plus(fd_vlan, 10) : l3_plus(fd_vlan, 5);
      l4_word           <= l4_offset[6:2];
      l4_lower          <= l4_offset[1];
      l4_length_word    <= l4_next_word;
      l4_length_lower   <= l4_offset[1];
      l4_checksum_word  <= 5'(add(11'(l4_offset[6:2]), fd_l4 == L4_TCP ? 11'd4 : l4_offset[1] ? 11'd2 : 11'd1));
      l4_checksum_lower <= fd_l4 == L4_TCP ? l4_offset[1] : !l4_offset[1];
      ip_length         <= 16'(ip_length_next);
      l4_length         <= 16'(l4_length_next);
    end
  end

  // STAMP AND PAYLOAD SOURCES
  logic        stamp_valid, stamp_ready;
  logic [31:0] stamp;
  logic        converter_ready;
  logic        prbs_advance;
  logic [31:0] prbs_word;

  tx_stamp_converter u_converter (
    .clk, .rst_n,
    .epoch_wr, .epoch_index, .epoch_base, .epoch_rate,
    .cycle_core,
    .table_ready (converter_ready),
    .convert     (accept),
    .launch      (fd_launch),
    .stamp_valid,
    .stamp,
    .time_req, .time_cycle, .time_ack, .time_ns
  );

  assign table_ready = converter_ready && enable;

  logic [31:0] seq;

  always_ff @(posedge clk)
    if (accept) seq <= fd_seq;

  tx_prbs31 u_prbs (
    .clk, .rst_n,
    .restart (accept && fd_run_first),
    .advance (prbs_advance),
    .word    (prbs_word)
  );

  // WORD POSITION
  logic [8:0]  word;
  logic        header_open, signature, main_end;
  logic [1:0]  signature_word;
  logic        emit;
  logic [4:0]  ip_last;
  logic        ip_open, pseudo_open, l4_open;
  logic        header_word;

  function automatic logic at(logic [8:0] position, logic [4:0] target);
    return position == 9'(target);
  endfunction

  assign main_end    = word == main_last;
  assign header_word = state == WORDS && header_open;
  assign hw_ready    = header_word;
  assign emit        = state == WORDS && (header_open ? hw_valid : !(signature && signature_word == 2'd2) || stamp_ready);

  // WORD ASSEMBLY
  logic [3:0]  header_lanes, pad_lanes, payload_lanes;
  logic [31:0] header_data, payload_data, main_data, signature_data, word_data;
  logic [1:0]  insert, clear;
  logic [15:0] insert_value;
  logic [15:0] ip_checksum, l4_checksum;
  logic        ip_length_word, patch;

  assign patch          = state == PATCH_IP || state == PATCH_L4;
  assign header_lanes   = patch ? 4'b1111 : header_open ? (hw_last ? leading_lanes(header_tail) : 4'b1111) : 4'b0000;
  assign pad_lanes      = main_end ? ~leading_lanes(length[1:0]) : 4'b0000;
  assign payload_lanes  = ~header_lanes & ~pad_lanes;
  logic [3:0] zero_lanes;
  always_comb
    for (int lane = 0; lane < 4; lane++)
      zero_lanes[lane] = !signature && (header_lanes[lane] ? clear[lane / 2] : pad_lanes[lane]);
  assign ip_length_word = at(word, ip_length_index);

  always_comb begin
    // length fields written, checksum fields cleared for the sums
    insert = '0;
    clear  = '0;
    if (ip_length_word)
      insert = ipv4 ? 2'b10 : 2'b01;
    if (udp && at(word, l4_length_word))
      insert = l4_length_lower ? 2'b01 : 2'b10;
    if (ipv4 && at(word, ip_checksum_word))
      clear = 2'b10;
    if (has_l4 && at(word, l4_checksum_word))
      clear = l4_checksum_lower ? 2'b01 : 2'b10;
    if (patch) begin
      insert = 2'b11;
      clear  = 2'b00;
    end
    case (1'b1)
      state == PATCH_IP: insert_value = ip_checksum;
      state == PATCH_L4: insert_value = l4_checksum;
      ip_length_word:    insert_value = ip_length;
      default:           insert_value = l4_length;
    endcase

    for (int half = 0; half < 2; half++)
      header_data[16 * half +: 16] = insert[half] ? insert_value : hw_data[16 * half +: 16];

    case (payload_mode)
      PAY_INCREMENT: payload_data = {word[5:0], 2'd0, word[5:0], 2'd1, word[5:0], 2'd2, word[5:0], 2'd3};
      PAY_PRBS31:    payload_data = prbs_word;
      default:       payload_data = pattern;
    endcase

    for (int lane = 0; lane < 4; lane++)
      main_data[31 - 8 * lane -: 8] = header_lanes[3 - lane] ? header_data[31 - 8 * lane -: 8] : payload_data[31 - 8 * lane -: 8];

    case (signature_word)
      2'd0:    signature_data = {SIG_MAGIC, 6'd0, 3'(PORT), stream};
      2'd1:    signature_data = seq;
      default: signature_data = stamp;
    endcase

    word_data = signature ? signature_data : main_data;
  end

  assign prbs_advance = emit && !signature && payload_mode == PAY_PRBS31 && payload_lanes != 4'b0000;

  // CHECKSUM LANES
  // Halves of the word being written that belong to the IPv4 header and to
  // the L4 sum, which includes the pseudo-header addresses.
  logic [1:0] ip_halves, l4_halves;
  logic [3:0] ihl;

  always_comb begin
    ip_halves = '0;
    if (ipv4) begin
      ip_halves[1] = ip_open;
      ip_halves[0] = at(word, l3_word) || (ip_open && !at(word, ip_last));
    end

    l4_halves = '0;
    if (has_l4) begin
      l4_halves[1] = pseudo_open || l4_open || (at(word, l4_word) && !l4_lower);
      l4_halves[0] = at(word, pseudo_first) || (pseudo_open && !at(word, pseudo_last)) || at(word, l4_word) || l4_open;
    end
  end

  assign ihl = hw_data[11:8];

  // CHECKSUMS
  // Each sum runs over 32-bit words with the carry added back in the next
  // cycle, and is folded in place by adding its own halves swapped. The
  // signature bytes sit one lane off their place on the wire when L is odd,
  // which a byte rotation of their words corrects, because only the sum
  // modulo 0xFFFF counts. The L4 sum starts from the L4 length and takes the
  // protocol after the last word.
  logic [1:0]  sum_ip_halves, sum_l4_halves;
  logic        sum_rotate;
  logic [7:0]  protocol;
  logic [31:0] ip_sum, l4_sum, ip_operand, l4_operand, l4_data;
  logic        ip_carry, l4_carry;
  logic [65:0] sums_next;
  logic [9:0]  ip_patch_address, l4_patch_address;

  assign l4_data = sum_rotate ? {ring_data[23:0], ring_data[31:24]} : ring_data;

  // Both sums share one carry chain. The L4 carry stands in both operands at
  // bit 32, so that bit returns the IP carry and passes the L4 carry on.
  assign sums_next = {l4_sum, l4_carry, ip_sum} + {l4_operand, l4_carry, ip_operand} + 66'(ip_carry);

  always_comb begin
    ip_operand = {sum_ip_halves[1] ? ring_data[31:16] : 16'h0000, sum_ip_halves[0] ? ring_data[15:0] : 16'h0000};
    l4_operand = {sum_l4_halves[1] ? l4_data[31:16] : 16'h0000, sum_l4_halves[0] ? l4_data[15:0] : 16'h0000};
    if (state == PROTOCOL)
      l4_operand = {24'd0, protocol};
    if (state == FOLD) begin
      ip_operand = {ip_sum[15:0], ip_sum[31:16]};
      l4_operand = {l4_sum[15:0], l4_sum[31:16]};
    end
  end

  always_ff @(posedge clk)
    if (accept) begin
      {ip_carry, ip_sum} <= '0;
      {l4_carry, l4_sum} <= {6'd0, l4_length_next, 16'd0};
    end else begin
      {ip_carry, ip_sum} <= sums_next[32:0];
      {l4_carry, l4_sum} <= sums_next[65:33];
    end

  assign ip_checksum = ~ip_sum[15:0];
  assign l4_checksum = udp && l4_sum[15:0] == 16'hFFFF ? 16'hFFFF : ~l4_sum[15:0];

  // CONTROL
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state          <= IDLE;
      word           <= '0;
      header_open    <= 1'b0;
      signature      <= 1'b0;
      signature_word <= '0;
      stamp_ready    <= 1'b0;
      ring_write     <= '0;
      commit_valid   <= 1'b0;
      write_pointer  <= '0;
      ip_open        <= 1'b0;
      pseudo_open    <= 1'b0;
      l4_open        <= 1'b0;
    end else begin
      ring_write   <= '0;
      commit_valid <= 1'b0;
      if (stamp_valid) stamp_ready <= 1'b1;

      case (state)
        IDLE:
          if (accept) begin
            state          <= WORDS;
            word           <= '0;
            header_open    <= 1'b1;
            signature      <= 1'b0;
            signature_word <= '0;
            stamp_ready    <= 1'b0;
            ip_open        <= 1'b0;
            pseudo_open    <= 1'b0;
            l4_open        <= 1'b0;
          end
        WORDS:
          if (emit) begin
            ring_write    <= 2'b11;
            word          <= 9'(add(11'(word), 11'd1));
            write_pointer <= add(write_pointer, 11'd1);
            if (header_open && hw_last) header_open <= 1'b0;
            if (at(word, l3_word))      ip_open     <= 1'b1;
            if (ip_open && at(word, ip_last)) ip_open <= 1'b0;
            if (at(word, pseudo_first)) pseudo_open <= 1'b1;
            if (at(word, pseudo_last))  pseudo_open <= 1'b0;
            if (at(word, l4_word))      l4_open     <= 1'b1;
            if (main_end)               signature   <= 1'b1;
            if (signature) begin
              signature_word <= signature_word + 2'd1;
              if (signature_word == 2'd2) begin
                signature <= 1'b0;
                state     <= CLOSE;
              end
            end
          end
        CLOSE:    state <= PROTOCOL;
        PROTOCOL: state <= SETTLE;
        SETTLE:   state <= FOLD;
        FOLD:     state <= FOLDED;
        FOLDED:   state <= PATCH_IP;
        PATCH_IP: begin
          ring_write <= ipv4 ? 2'b10 : 2'b00;
          state      <= PATCH_L4;
        end
        PATCH_L4: begin
          ring_write <= !has_l4 ? 2'b00 : l4_checksum_lower ? 2'b01 : 2'b10;
          state      <= COMMIT;
        end
        COMMIT: begin
          commit_valid <= 1'b1;
          state        <= IDLE;
        end
        default:
          state <= IDLE;
      endcase
    end

  // DATA PATH
  always_ff @(posedge clk) begin
    sum_ip_halves <= '0;
    sum_l4_halves <= '0;

    for (int lane = 0; lane < 4; lane++)
      if (emit || patch)
        ring_data[8 * lane +: 8] <= zero_lanes[lane] ? 8'h00 : word_data[8 * lane +: 8];

    if (emit) begin
      ring_address  <= write_pointer[9:0];
      sum_ip_halves <= ip_halves;
      sum_l4_halves <= l4_halves;
      sum_rotate    <= signature && length[0];
      if (at(word, l3_word))
        ip_last <= 5'(add(11'(l3_word), 11'(ihl)));
      if (at(word, protocol_word))
        protocol <= ipv4 ? hw_data[7:0] : hw_data[31:24];
      if (at(word, ip_checksum_word))
        ip_patch_address <= write_pointer[9:0];
      if (at(word, l4_checksum_word))
        l4_patch_address <= write_pointer[9:0];
    end

    if (state == PATCH_IP) ring_address <= ip_patch_address;
    if (state == PATCH_L4) ring_address <= l4_patch_address;
  end

  assign commit_length = length;
  assign commit_launch = launch;

  // Only H mod 4 is needed, the last header word comes with hw_last.
  logic unused_inputs;
  assign unused_inputs = ^fd_hdr_len[7:2];
endmodule
