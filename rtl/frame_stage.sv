// Frame stage: length fields, payload, signature and checksums into the frame ring.
module frame_stage #(
  parameter int PORT = 0
) (
  input  logic         clk, rst_n,
  input  logic         rst_receive_n,    // epoch table and receive conversion, rst_core only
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

  // The stage writes one 16-bit half of a ring word per cycle, high half
  // first, and sums each half in the cycle after.
  typedef enum logic [2:0] {
    IDLE, HALVES, PATCH_IP, SETTLE, PATCH_L4, COMMIT
  } state_t;

  state_t state;

  function automatic logic [3:0] leading_lanes(logic [1:0] count);
    return count == 2'd0 ? 4'b1111 : ~(4'b1111 >> count);
  endfunction

  // The L3 header starts at half 7 + 2 * vlan.
  function automatic logic [5:0] l3_half(logic [1:0] vlan, int step);
    return 6'(7 + 2 * int'(vlan) + step);
  endfunction

  // Counters and the small sums are built from gates, because the placer
  // adds four cells to every carry chain.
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

  // FRAME FIELDS
  logic [31:0] pattern, seq;
  logic [47:0] launch;
  logic [10:0] length;
  logic [1:0]  payload_mode;
  logic        ipv4, has_l4, udp;
  logic [1:0]  header_tail;              // H mod 4
  logic [6:0]  stream;
  logic [1:0]  vlan;
  logic [5:0]  ip_first, l4_half;
  logic [6:0]  ip_bias, l4_bias;

  // DESCRIPTOR ACCEPT
  // The converter judges the launch a cycle late, so a descriptor is taken
  // only once it has been offered for a whole cycle. The ring's room is
  // registered too. The write pointer last moves four cycles before IDLE,
  // and a stale read pointer only understates the room.
  logic [10:0] write_pointer;
  logic [10:0] ring_used;
  logic        accept, offered, stamp_open, ring_room;
  logic [5:0]  fd_l4_half;
  logic        fd_tcp;

  assign ring_used  = write_pointer - ring_read_pointer;
  assign fd_ready   = enable && state == IDLE && !commit_valid && !commit_full && ring_room && offered && stamp_open;
  assign accept     = fd_valid && fd_ready;
  assign fd_l4_half = fd_l4_offset[6:1];
  assign fd_tcp     = fd_l4 == L4_TCP;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      offered   <= 1'b0;
      ring_room <= 1'b0;
    end else begin
      offered   <= fd_valid && !accept;
      ring_room <= at_most(ring_used, 11'(RING_LIMIT));
    end

  always_ff @(posedge clk) begin
    if (accept) begin
      pattern          <= fd_pattern;
      seq              <= fd_seq;
      launch           <= fd_launch[47:0];
      length           <= fd_length;
      payload_mode     <= fd_payload;
      ipv4             <= !fd_ipv6;
      has_l4           <= fd_l4 == L4_UDP || fd_tcp;
      udp              <= fd_l4 == L4_UDP;
      header_tail      <= fd_hdr_len[1:0];
      stream           <= fd_stream;
      vlan             <= fd_vlan;
      l4_half          <= fd_l4_half;
      l4_bias          <= 7'(add(11'(fd_l4_offset), 11'd4));
    end
  end

  // The L3 start and length bias are tables of the VLAN count and the IP
  // version, which take a few LUTs where an adder takes a carry chain.
  assign ip_first = l3_half(vlan, 0);
  assign ip_bias  = 7'(ipv4 ? 18 + 4 * int'(vlan) : 58 + 4 * int'(vlan));

  // STAMP AND PAYLOAD SOURCES
  logic        stamp_valid, stamp_ready;
  logic [31:0] stamp;
  logic        converter_ready;
  logic        prbs_advance;
  logic [15:0] prbs_half;

  tx_stamp_converter u_converter (
    .clk,
    .rst_n       (rst_receive_n),
    .rst_stamp_n (rst_n),
    .epoch_wr, .epoch_index, .epoch_base, .epoch_rate,
    .cycle_core,
    .table_ready (converter_ready),
    .stamp_open,
    .convert     (accept),
    .launch      (fd_launch),
    .stamp_valid,
    .stamp,
    .time_req, .time_cycle, .time_ack, .time_ns
  );

  assign table_ready = converter_ready && enable;

  tx_prbs31 u_prbs (
    .clk,
    .restart (accept && fd_run_first),
    .advance (prbs_advance),
    .half    (prbs_half)
  );

  // HALF POSITION
  logic [9:0]  half;                     // byte offset / 2
  logic        header_open, signature, main_end;
  logic [2:0]  signature_half;
  logic        emit, patch;
  logic [8:0]  main_last;                // last word before the signature
  logic [5:0]  l3_step;                  // halves into the L3 header, held at 63
  logic [3:0]  l4_step;                  // halves into the L4 header, held at 15
  logic [3:0]  ihl;
  logic        ip_open, pseudo_open, l4_open;
  logic        ip_length_half, field_switch, protocol_half, ip_checksum_half;
  logic        pseudo_first, pseudo_last, ip_end, l4_length_half, l4_checksum_half;
  logic        l4_checksum_lower;

  function automatic logic at(logic [9:0] position, logic [6:0] target);
    return position == 10'(target);
  endfunction

  assign main_end = half[9:1] == main_last;

  // Fields past the start of a header are found by their distance from it,
  // which keeps the compares to constants.
  assign ip_length_half   = l3_step == (ipv4 ? 6'd1 : 6'd2);
  assign field_switch     = l3_step == (ipv4 ? 6'd2 : 6'd3);
  assign protocol_half    = l3_step == (ipv4 ? 6'd4 : 6'd3);
  assign ip_checksum_half = l3_step == 6'd5;
  assign pseudo_first     = l3_step == (ipv4 ? 6'd6 : 6'd4);
  assign pseudo_last      = l3_step == (ipv4 ? 6'd9 : 6'd19);
  assign ip_end           = l3_step == {1'b0, ihl, 1'b0};
  assign l4_length_half   = l4_step == 4'd2;
  assign l4_checksum_half = l4_step == (udp ? 4'd3 : 4'd8);

  assign hw_ready = state == HALVES && header_open && half[0];
  assign emit     = state == HALVES && (header_open ? hw_valid : !(signature && signature_half[2]) || stamp_ready);
  assign patch    = state == PATCH_IP || state == PATCH_L4;

  // LENGTH FIELDS
  // One subtractor forms the last main word, the L3 length and the L4
  // length in the first halves. The UDP length replaces the L3 length in
  // the field register once that has been written.
  logic [6:0]  subtrahend;
  logic [10:0] difference;
  logic [10:0] field;

  assign subtrahend = half[9:1] != 9'd0 ? l4_bias : half[0] ? ip_bias : 7'd17;
  assign difference = length - 11'(subtrahend);

  always_ff @(posedge clk)
    if (accept)
      main_last <= '1;
    else if (state == HALVES && half == 10'd0)
      main_last <= difference[10:2];

  always_ff @(posedge clk)
    if (state == HALVES && (half == 10'd1 || field_switch))
      field <= difference;

  // HALF ASSEMBLY
  logic [3:0]  header_lanes, pad_lanes;
  logic [1:0]  half_header, half_pad, zero_lanes;
  logic        insert, clear;
  logic [15:0] insert_value, hw_half, header_data, payload_data, main_data, signature_data, half_data;
  logic [15:0] half_word;
  logic [15:0] ip_checksum, l4_checksum;
  logic        payload_word;

  assign header_lanes = header_open ? (hw_last ? leading_lanes(header_tail) : 4'b1111) : 4'b0000;
  assign pad_lanes    = main_end ? ~leading_lanes(length[1:0]) : 4'b0000;
  assign payload_word = (~header_lanes & ~pad_lanes) != 4'b0000;
  assign half_header  = patch ? 2'b11 : half[0] ? header_lanes[1:0] : header_lanes[3:2];
  assign half_pad     = half[0] ? pad_lanes[1:0] : pad_lanes[3:2];

  always_comb begin
    // length fields written, checksum fields cleared for the sums
    insert = patch || ip_length_half || (udp && l4_length_half);
    clear  = !patch && ((ipv4 && ip_checksum_half) || (has_l4 && l4_checksum_half));
    case (state)
      PATCH_IP: insert_value = ip_checksum;
      PATCH_L4: insert_value = l4_checksum;
      default:  insert_value = 16'(field);
    endcase

    hw_half     = half[0] ? hw_data[15:0] : hw_data[31:16];
    header_data = insert ? insert_value : hw_half;

    case (payload_mode)
      PAY_INCREMENT: payload_data = {half[6:0], 1'b0, half[6:0], 1'b1};
      PAY_PRBS31:    payload_data = prbs_half;
      default:       payload_data = half[0] ? pattern[15:0] : pattern[31:16];
    endcase

    for (int lane = 0; lane < 2; lane++)
      main_data[8 * lane +: 8] = half_header[lane] ? header_data[8 * lane +: 8] : payload_data[8 * lane +: 8];

    case (signature_half)
      3'd0:    signature_data = SIG_MAGIC;
      3'd1:    signature_data = {6'd0, 3'(PORT), stream};
      3'd2:    signature_data = seq[31:16];
      3'd3:    signature_data = seq[15:0];
      3'd4:    signature_data = stamp[31:16];
      default: signature_data = stamp[15:0];
    endcase

    half_data = signature ? signature_data : main_data;

    for (int lane = 0; lane < 2; lane++)
      zero_lanes[lane] = !signature && (half_header[lane] ? clear : half_pad[lane]);
  end

  assign prbs_advance = emit && !signature && payload_mode == PAY_PRBS31 && payload_word;
  assign ring_data    = {half_word, half_word};

  // CHECKSUM LANES
  // The IPv4 sum takes whole halves of the L3 header. The L4 sum takes the
  // pseudo-header addresses, the L4 header, payload and signature, and the
  // protocol byte alone. A byte swap moves the IPv6 next header to the low
  // byte, and moves the signature bytes to their place on the wire when L is
  // odd, where they sit one byte off in the ring.
  logic       ip_half, pseudo_half, l4_part, protocol;

  assign ip_half     = ipv4 && (at(half, 7'(ip_first)) || (ip_open && !ip_end));
  assign pseudo_half = pseudo_first || pseudo_open;
  assign l4_part     = has_l4 && (pseudo_half || at(half, 7'(l4_half)) || l4_open);
  assign protocol    = has_l4 && protocol_half;

  // CHECKSUMS
  // Both sums run over halves with the carry added back in the next cycle
  // and share one carry chain. The L4 carry stands in both operands at bit
  // 16, so that bit returns the IP carry and passes the L4 carry on. The L4
  // sum starts from the L4 length, which the subtractor forms at half 2.
  logic        sum_ip, sum_swap;
  logic [1:0]  sum_l4;
  logic [15:0] ip_sum, l4_sum, l4_total, ip_operand, l4_operand;
  logic        ip_carry, l4_carry;
  logic [33:0] sums_next;
  logic [9:0]  ip_patch_address, l4_patch_address;

  always_comb begin
    ip_operand = sum_ip ? half_word : 16'h0000;
    for (int bit_index = 0; bit_index < 16; bit_index++)
      l4_operand[bit_index] = sum_l4[bit_index / 8] && (sum_swap ? half_word[bit_index ^ 8] : half_word[bit_index]);
  end

  assign sums_next = 34'({l4_sum, l4_carry, ip_sum}) + 34'({l4_operand, l4_carry, ip_operand}) + 34'(ip_carry);

  always_ff @(posedge clk)
    if (accept) begin
      {l4_carry, l4_sum, ip_carry, ip_sum} <= '0;
    end else begin
      {ip_carry, ip_sum} <= sums_next[16:0];
      if (state == HALVES && half == 10'd2) {l4_carry, l4_sum} <= {1'b0, 16'(difference)};
      else                                  {l4_carry, l4_sum} <= sums_next[33:17];
    end

  // A carry left in PATCH_L4 has gone round once already, which leaves the
  // sum at zero, so it only sets bit 0.
  assign l4_total    = {l4_sum[15:1], l4_sum[0] || l4_carry};
  assign ip_checksum = ~ip_sum;
  assign l4_checksum = udp && l4_total == 16'hFFFF ? 16'hFFFF : ~l4_total;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (state == PATCH_IP && ip_carry)
      $error("frame_stage: IPv4 sum not settled at its patch");
    if (state == PATCH_L4 && l4_carry && l4_sum != 16'h0000)
      $error("frame_stage: L4 carry left beside a nonzero sum");
  end
`endif

  // CONTROL
  // The position registers of a frame have no reset, because they count only
  // in HALVES and an accept clears them, which the flops do with their own
  // set and reset.
  always_ff @(posedge clk) begin
    if (stamp_valid) stamp_ready <= 1'b1;

    if (accept) begin
      half           <= '0;
      header_open    <= 1'b1;
      signature      <= 1'b0;
      signature_half <= '0;
      stamp_ready    <= 1'b0;
      ip_open        <= 1'b0;
      pseudo_open    <= 1'b0;
      l4_open        <= 1'b0;
      l3_step        <= '0;
      l4_step        <= '0;
    end else if (emit) begin
      half <= 10'(add(11'(half), 11'd1));
      if (header_open && hw_last && half[0]) header_open <= 1'b0;
      if (at(half, 7'(ip_first)) || (l3_step != 6'd0 && l3_step != 6'd63))
        l3_step <= 6'(add(11'(l3_step), 11'd1));
      if (at(half, 7'(l4_half)) || (l4_step != 4'd0 && l4_step != 4'd15))
        l4_step <= 4'(add(11'(l4_step), 11'd1));
      if (at(half, 7'(ip_first))) ip_open     <= 1'b1;
      if (ip_open && ip_end)      ip_open     <= 1'b0;
      if (pseudo_first)           pseudo_open <= 1'b1;
      if (pseudo_last)            pseudo_open <= 1'b0;
      if (at(half, 7'(l4_half)))  l4_open     <= 1'b1;
      if (main_end && half[0])    signature   <= 1'b1;
      if (signature) begin
        signature_half <= signature_half + 3'd1;
        if (signature_half == 3'd5) signature <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state         <= IDLE;
      ring_write    <= '0;
      commit_valid  <= 1'b0;
      write_pointer <= '0;
    end else begin
      ring_write   <= '0;
      commit_valid <= 1'b0;

      case (state)
        IDLE:
          if (accept) state <= HALVES;
        HALVES:
          if (emit) begin
            ring_write <= half[0] ? 2'b01 : 2'b10;
            if (half[0]) write_pointer <= add(write_pointer, 11'd1);
            if (signature && signature_half == 3'd5) state <= PATCH_IP;
          end
        PATCH_IP: begin
          ring_write <= ipv4 ? 2'b10 : 2'b00;
          state      <= SETTLE;
        end
        SETTLE:   state <= PATCH_L4;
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
  // The IPv4 sum has long settled when its patch is formed in the cycle
  // after the last half, which the L4 sum takes in that cycle.
  always_ff @(posedge clk) begin
    sum_ip   <= 1'b0;
    sum_l4   <= '0;
    sum_swap <= 1'b0;

    if (emit || patch)
      for (int lane = 0; lane < 2; lane++)
        half_word[8 * lane +: 8] <= zero_lanes[lane] ? 8'h00 : half_data[8 * lane +: 8];

    if (emit) begin
      ring_address <= write_pointer[9:0];
      sum_ip       <= ip_half;
      sum_l4       <= l4_part ? 2'b11 : protocol ? 2'b01 : 2'b00;
      sum_swap     <= protocol ? !ipv4 : signature && length[0];
      if (at(half, 7'(ip_first)))
        ihl <= hw_data[11:8];
      if (ip_checksum_half)
        ip_patch_address <= write_pointer[9:0];
      if (l4_checksum_half) begin
        l4_patch_address  <= write_pointer[9:0];
        l4_checksum_lower <= half[0];
      end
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
