// Template store and modifier engine of one port.
module modifier_engine #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int PORT = 0                       // part of the common slice interface, not needed here
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic         clk, rst_n,
  input  logic         bus_req, bus_write,
  input  logic [19:0]  bus_addr,
  input  logic [31:0]  bus_wdata,
  output logic         bus_ack,
  output logic [1:0]   bus_status,
  output logic [31:0]  bus_rdata,
  input  logic [127:0] stream_drained,
  input  logic         port_drained,
  input  logic         rel_valid,
  output logic         rel_ready,
  input  logic [6:0]   rel_stream,
  input  logic [63:0]  rel_due,
  input  logic [31:0]  rel_seq,
  input  logic         rel_first,
  input  logic         rel_run_first,
  input  logic [1:0]   rel_len_mode,
  input  logic [10:0]  rel_len,
  input  logic [10:0]  rel_len_max,
  output logic         wb_done,
  output logic [6:0]   wb_stream,
  output logic         fd_valid,
  input  logic         fd_ready,
  output logic [6:0]   fd_stream,
  output logic [31:0]  fd_seq,
  output logic [63:0]  fd_launch,
  output logic [10:0]  fd_length,
  output logic [7:0]   fd_hdr_len,
  output logic [1:0]   fd_vlan,
  output logic         fd_ipv6,
  output logic [1:0]   fd_l4,
  output logic [6:0]   fd_l4_offset,
  output logic [1:0]   fd_payload,
  output logic [31:0]  fd_pattern,
  output logic         fd_run_first,
  output logic         hw_valid,
  input  logic         hw_ready,
  output logic [31:0]  hw_data,
  output logic         hw_last
);
  import tgen_pkg::*;

  // STORES
  logic [8:0]  config_addr, header_write_addr;
  logic [31:0] config_q, header_write_data;
  logic        config_we, header_write;
  logic        merge_half, output_half;        // header buffer halves of the frame in progress and of the output
  logic [4:0]  output_word;
  logic [31:0] output_touched;                 // words written by the frame in output

  logic [11:0] template_a_addr, template_b_addr;
  logic [31:0] template_a_q, template_b_q;
  logic        template_b_we;

  logic [10:0] modifier_a_addr, modifier_b_addr;
  logic [63:0] modifier_a_q, modifier_b_q, modifier_b_wdata;
  logic [1:0]  modifier_b_we;

  // The stream words use three of every four words of the configuration
  // RAM. Word 3 of stream rows 0 to 63 holds the two halves of the header
  // buffer and rows 64 to 68 the host's copies of the port registers. The
  // merges and the host's writes share the one write port, which keeps the
  // RAM in a single EBR.
  logic [8:0]  config_write_addr;
  logic [31:0] config_write_data;
  logic        config_write;

  engine_sdp_ram #(.DEPTH(512), .WIDTH(32)) u_config (
    .clk, .write_addr(config_write_addr), .write_enable(config_write), .write_data(config_write_data),
    .read_addr(config_addr), .read_data(config_q));

  engine_ram #(.DEPTH(4096), .WIDTH(32), .LANES(1)) u_template (
    .clk, .a_addr(template_a_addr), .a_rdata(template_a_q),
    .b_addr(template_b_addr), .b_we(template_b_we), .b_wdata(bus_wdata), .b_rdata(template_b_q));

  engine_ram #(.DEPTH(2048), .WIDTH(64), .LANES(2)) u_modifier (
    .clk, .a_addr(modifier_a_addr), .a_rdata(modifier_a_q),
    .b_addr(modifier_b_addr), .b_we(modifier_b_we), .b_wdata(modifier_b_wdata), .b_rdata(modifier_b_q));

  // PORT REGISTERS
  // Seeds and the extra gap are configuration like the RAMs, so they keep
  // their values through rst_core and rst_tx and take their reset values at
  // configuration.
  logic [31:0] seed [4];
  logic [15:0] ifg_extra;

  initial begin
    seed      = '{32'd2, 32'd8, 32'd16, 32'd128};
    ifg_extra = '0;
  end
  logic [15:0] max_cycles;

  logic        accept;                         // release taken
  logic        writeback_valid;                // a modifier state word takes port B of the modifier RAM
  logic [1:0]  detail_pending;                 // stream words 1 and 2 of the frame in progress still to be read

  // HOST BUS
  typedef enum logic [1:0] {HOST_IDLE, HOST_ACCESS, HOST_DATA} host_state_t;
  typedef enum logic [1:0] {TARGET_CONFIG, TARGET_TEMPLATE, TARGET_MODIFIER} host_target_t;

  host_state_t  host_state;
  host_target_t host_target;
  logic         host_config_use, host_template_use, host_modifier_use, host_write_ok;
  logic [3:0]   region;
  logic [6:0]   host_stream;
  logic         reg_hit, max_hit, config_hit, template_hit, modifier_hit, host_refused;
  logic [8:0]   host_config_addr;
  logic [31:0]  host_config_used, host_config_flip;

  assign region = bus_addr[19:16];

  always_comb begin
    reg_hit      = (region == REG_PORT) && (bus_addr[15:0] >= 16'h0020) && (bus_addr[15:0] <= 16'h0024);
    max_hit      = (region == REG_PORT) && (bus_addr[15:0] == 16'h0025);
    config_hit   = (region == REG_STREAM) && (bus_addr[15:11] == '0) && (bus_addr[3:2] == 2'd0);
    template_hit = (region == REG_TEMPLATE) && (bus_addr[15:12] == '0);
    modifier_hit = (region == REG_MODIFIER) && (bus_addr[15:12] == '0);
    host_stream  = (region == REG_STREAM) ? bus_addr[10:4] : bus_addr[11:5];

    host_refused = 1'b0;
    if (bus_write) begin
      if (config_hit || template_hit)
        host_refused = !stream_drained[host_stream];
      else if (modifier_hit)
        host_refused = !port_drained;
      else if (reg_hit)
        host_refused = !port_drained;
      else if (max_hit)
        host_refused = 1'b1;
    end
  end

  // The register copies are held XOR their reset values, because the RAM
  // comes up cleared.
  always_comb begin
    host_config_addr = reg_hit ? {4'b1000, bus_addr[2:0], 2'd3} : {bus_addr[10:4], bus_addr[1:0]};
    host_config_flip = '0;
    if (reg_hit)
      case (bus_addr[2:0])
        3'd0:    host_config_flip = 32'd2;
        3'd1:    host_config_flip = 32'd8;
        3'd2:    host_config_flip = 32'd16;
        3'd3:    host_config_flip = 32'd128;
        default: ;
      endcase
  end

  // A write waits for a cycle without a merge. The lane pipeline stops
  // issuing while it waits, so its merges end within four cycles.
  logic host_config_hold;                      // a write waiting for the write port

  assign host_config_hold  = (host_state == HOST_ACCESS) && (host_target == TARGET_CONFIG) && bus_write;
  assign host_config_use   = (host_state == HOST_ACCESS) && (host_target == TARGET_CONFIG)
                           && !(bus_write && header_write);
  assign host_template_use = (host_state == HOST_ACCESS) && (host_target == TARGET_TEMPLATE);
  assign host_modifier_use = (host_state == HOST_ACCESS) && (host_target == TARGET_MODIFIER) && !writeback_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      host_state    <= HOST_IDLE;
      host_target   <= TARGET_CONFIG;
      host_write_ok <= 1'b0;
      bus_ack    <= 1'b0;
      bus_status <= BUS_OK;
    end else begin
      bus_ack <= 1'b0;
      case (host_state)
        HOST_IDLE:
          if (bus_req) begin
            bus_status    <= BUS_OK;
            host_write_ok <= bus_write && !host_refused;
            if (host_refused) begin
              bus_ack    <= 1'b1;
              bus_status <= BUS_REFUSED;
            end else if (max_hit)
              bus_ack <= 1'b1;
            else if (reg_hit || config_hit || template_hit || modifier_hit) begin
              host_state  <= HOST_ACCESS;
              if (reg_hit || config_hit)
                host_target <= TARGET_CONFIG;
              else if (template_hit)
                host_target <= TARGET_TEMPLATE;
              else
                host_target <= TARGET_MODIFIER;
            end else begin
              bus_ack    <= 1'b1;
              bus_status <= BUS_UNMAPPED;
            end
          end

        HOST_ACCESS:
          if (host_target == TARGET_TEMPLATE || host_config_use || host_modifier_use)
            host_state <= HOST_DATA;

        HOST_DATA: begin
          bus_ack    <= 1'b1;
          host_state <= HOST_IDLE;
        end

        default:
          host_state <= HOST_IDLE;
      endcase
    end

  // Read data has no reset, so the zero of an unmapped read can be a
  // synchronous clear. Only writes are refused, and a write returns no data.
  logic [31:0] ram_word;

  // Unused bits of the stream words are stored as written and cleared on the
  // way out, so they read 0.
  always_ff @(posedge clk)
    if (host_state == HOST_IDLE)
      if (reg_hit)
        host_config_used <= bus_addr[2] ? 32'h0000_FFFF : 32'hFFFF_FFFF;
      else
        case (bus_addr[1:0])
          2'd0:    host_config_used <= 32'h3FFF_FFFF;
          2'd1:    host_config_used <= 32'h0000_007F;
          2'd2:    host_config_used <= 32'hFFFF_FFFF;
          default: host_config_used <= 32'h0000_0000;
        endcase

  always_comb
    case (host_target)
      TARGET_CONFIG:   ram_word = (config_q ^ host_config_flip) & host_config_used;
      TARGET_TEMPLATE: ram_word = template_b_q;
      default:         ram_word = bus_addr[0] ? modifier_b_q[63:32] : modifier_b_q[31:0];
    endcase

  always_ff @(posedge clk)
    if (host_state == HOST_IDLE && bus_req)
      bus_rdata <= max_hit ? {16'd0, max_cycles} : '0;
    else if (host_state == HOST_DATA && !bus_write)
      bus_rdata <= ram_word;

  always_ff @(posedge clk)
    if (host_config_use && host_write_ok && reg_hit) begin
      if (bus_addr[2])
        ifg_extra <= bus_wdata[15:0];
      else
        seed[bus_addr[1:0]] <= bus_wdata;
    end

  // FRAME CONTROL
  typedef enum logic [1:0] {FRAME_IDLE, FRAME_RUN, FRAME_HAND} frame_state_t;

  frame_state_t frame_state;
  logic         hand_free;
  logic         primed, read_ahead;
  logic [29:0]  ctrl_ahead;                    // stream word 0 of the waiting release
  logic [6:0]   frame_stream;
  logic [63:0]  frame_due;
  logic [31:0]  frame_seq;
  logic         frame_first, frame_run_first;
  logic [29:0]  frame_ctrl;
  logic [6:0]   frame_l4;
  logic [31:0]  frame_pattern;
  logic [10:0]  frame_length, frame_length_min;
  logic         length_pending, length_ready;
  logic [1:0]   launch_phase;
  logic [63:0]  launch, wire_free;
  logic [16:0]  frame_span;                    // L + 20 + IFG_EXTRA
  logic         output_busy, stage_done;

  logic [3:0]   modifier_count;
  logic [11:0]  descriptor_pointer;

  assign modifier_count     = frame_ctrl[10:7];
  assign descriptor_pointer = frame_ctrl[22:11];

  // Stream word 0 of the waiting release is read and registered ahead, so a
  // release that is already waiting is taken in the cycle in which the engine
  // becomes free, and no path starts at the RAM output.
  // The hand-off waits one cycle in FRAME_HAND so that rel_ready comes from
  // flops only, because accept fans out to most of the engine.
  assign hand_free   = (frame_state == FRAME_HAND) && !output_busy;
  assign rel_ready   = ((frame_state == FRAME_IDLE) || hand_free) && primed;
  assign accept      = rel_valid && rel_ready;

  // Read port users in order: the host, word 0 of the waiting release,
  // which the release is taken on, the output stage, and words 1 and 2 of
  // the frame in progress, which are needed only at its hand-off.
  logic prime_read, output_wants, config_free, detail_read;
  logic [1:0] detail_q;                        // word 1 or 2 at the port output

  assign prime_read  = rel_valid && !primed && !host_config_use;     // a release is taken only once primed
  assign config_free = !host_config_use && !prime_read;
  assign detail_read = config_free && !output_wants && (detail_pending != 2'd0);

  always_comb begin
    config_we         = host_config_use && host_write_ok && (reg_hit || bus_addr[1:0] != 2'd3);
    config_write      = config_we || header_write;
    config_write_addr = header_write ? header_write_addr : host_config_addr;
    config_write_data = header_write ? header_write_data : bus_wdata ^ host_config_flip;
    if (host_config_use)
      config_addr = host_config_addr;
    else if (prime_read)
      config_addr = {rel_stream, 2'd0};
    else if (output_wants)
      config_addr = {1'b0, output_half, output_word, 2'd3};
    else
      config_addr = {frame_stream, detail_pending[0] ? 2'd1 : 2'd2};
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      primed         <= 1'b0;
      read_ahead     <= 1'b0;
      ctrl_ahead     <= '0;
      detail_pending <= '0;
      detail_q       <= '0;
    end else begin
      read_ahead <= prime_read;
      primed     <= rel_valid && !accept && (primed || read_ahead);
      if (read_ahead && !primed)
        ctrl_ahead <= config_q[29:0];
      detail_q <= detail_read ? (detail_pending[0] ? 2'b01 : 2'b10) : 2'b00;
      if (accept)
        detail_pending <= 2'b11;
      else if (detail_read)
        detail_pending <= detail_pending[0] ? 2'b10 : 2'b00;
    end

  always_ff @(posedge clk) begin
    if (accept) begin
      frame_stream     <= rel_stream;
      frame_due        <= rel_due;
      frame_seq        <= rel_seq;
      frame_first      <= rel_first;
      frame_run_first  <= rel_run_first;
      frame_ctrl       <= ctrl_ahead;
      frame_length_min <= rel_len;
    end
    if (detail_q[0])
      frame_l4 <= config_q[6:0];
    if (detail_q[1])
      frame_pattern <= config_q;
  end

  // LENGTH AND LAUNCH
  logic         random_start, random_whole, random_ready, random_done;
  logic [63:0]  random_range_m1;
  logic [1:0]   random_digits_m1;
  logic         result_valid, result_pair;
  logic [1:0]   result_lane;
  logic [31:0]  result_low, result_high;

  // One adder with wire_free on one side forms wire_free - due, whose carry is
  // the compare, then the launch by adding due - wire_free back when the due
  // time is later, then the new wire_free.
  logic [63:0]  launch_operand, launch_gap;    // launch_gap: wire_free - due
  logic         launch_carry_in, due_later;
  logic [64:0]  launch_sum;

  always_comb begin
    case (launch_phase)
      2'd0: begin
        launch_operand  = ~frame_due;
        launch_carry_in = 1'b1;
      end
      2'd1: begin
        launch_operand  = due_later ? ~launch_gap : 64'd0;
        launch_carry_in = due_later;
      end
      default: begin
        launch_operand  = 64'(frame_span);
        launch_carry_in = 1'b0;
      end
    endcase
    launch_sum = {1'b0, wire_free} + {1'b0, launch_operand} + 65'(launch_carry_in);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      length_pending <= 1'b0;
      length_ready   <= 1'b0;
      launch_phase   <= 2'd0;
      wire_free      <= '0;
      launch         <= '0;
      launch_gap     <= '0;
      due_later      <= 1'b0;
      frame_span     <= '0;
      frame_length   <= '0;
    end else begin
      if (accept) begin
        length_pending <= (rel_len_mode == LEN_RANDOM);
        length_ready   <= (rel_len_mode != LEN_RANDOM);
        frame_length   <= rel_len;
      end else if (length_pending && random_done) begin
        length_pending <= 1'b0;
        length_ready   <= 1'b1;
        frame_length   <= frame_length_min + result_low[10:0];
      end

      if (accept)
        launch_phase <= 2'd0;
      else
        case (launch_phase)
          2'd0: if (length_ready && frame_state == FRAME_RUN) begin
            launch_gap   <= launch_sum[63:0];
            due_later    <= !launch_sum[64];
            frame_span   <= 17'(frame_length) + 17'(OVERHEAD) + 17'(ifg_extra);
            launch_phase <= 2'd1;
          end
          2'd1: begin
            launch       <= launch_sum[63:0];
            wire_free    <= launch_sum[63:0];
            launch_phase <= 2'd2;
          end
          2'd2: begin
            wire_free    <= launch_sum[63:0];
            launch_phase <= 2'd3;
          end
          default: ;
        endcase
    end

  // DESCRIPTOR AND BLOCK FETCH
  // Counter and list blocks are read on port A into two slots, in field order.
  typedef enum logic [2:0] {
    FETCH_IDLE, FETCH_FIELD, FETCH_BLOCK, FETCH_LIST_WAIT, FETCH_ENTRY
  } fetch_state_t;
  typedef enum logic {READ_BLOCK, READ_ENTRY} read_kind_t;

  fetch_state_t fetch_state;
  // Descriptors are kept pair aligned, descriptor i at place i + pointer[0],
  // in one distributed RAM written a word a cycle. The odd word of a pair is
  // written in the cycle after the even one.
  logic [31:0]  descriptors [16];
  logic [9:0]   store_valid;
  logic [7:0]   descriptor_valid;
  logic         descriptor_write;
  logic [3:0]   descriptor_write_place;
  logic [31:0]  descriptor_write_data;

  always_comb
    for (int i = 0; i < 8; i++) begin
      descriptor_valid[i] = store_valid[4'(i) + 4'(descriptor_pointer[0])];
    end

  // Bits 30:15, which every read port needs, are stored in bits 15:0, so
  // the fetch and draw ports each take four RAM slices rather than five.
  function automatic logic [31:0] descriptor_of(input logic [31:0] stored);
    return {stored[31], stored[15:0], stored[30:16]};
  endfunction

  always_ff @(posedge clk)
    if (descriptor_write)
      descriptors[descriptor_write_place] <= {descriptor_write_data[31], descriptor_write_data[14:0],
                                              descriptor_write_data[30:15]};

  logic [3:0]   fetch_field;
  logic [10:0]  fetch_pair, fetch_pair_last;
  logic         fetch_odd, fetch_second;       // block starts at an odd word, second pair of a block next
  logic         fetch_entries, fetch_list, fetch_slot;
  logic [2:0]   fetch_lanes;
  logic [11:0]  list_control, list_index, list_entry_pointer, list_start, list_entry_base;
  logic [1:0]   list_entry_pairs_m1;           // pairs the entry spans, less one
  logic [1:0]   slot_valid;                    // slots handed from the fetch to the lane pipeline

  /* verilator lint_off UNUSEDSIGNAL */        // fields of a word or pair used in part
  logic [31:0]  field_descriptor;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]   field_kind, lookup_kind;
  logic [2:0]   field_fetch_lanes, lookup_lanes;
  logic [11:0]  field_pointer, lookup_pointer;
  logic [10:0]  field_last_pair;               // pair of the block's last word
  logic         field_random, field_known, field_step, field_single;

  logic [3:0]   fetch_place, fetch_lookup;     // fetch_field + pointer[0], kept apart to shorten the RAM address path

  // As in the draw sequencer, the descriptor is looked up a cycle ahead, at
  // the place the fetch moves to, and the block read starts from flops. An
  // idle fetch looks at the first place of the waiting release.
  assign field_random    = (field_kind == MOD_RANDOM) || (field_kind == MOD_WHOLE);
  assign field_step      = (fetch_field != modifier_count) && field_known
                         && (field_random || (!slot_valid[fetch_slot] && field_single && field_kind != MOD_LIST));

  always_comb
    case (fetch_state)
      FETCH_IDLE:  fetch_lookup = 4'(ctrl_ahead[11]);
      FETCH_FIELD: fetch_lookup = fetch_place + 4'(field_step);
      default:     fetch_lookup = fetch_place + 4'd1;
    endcase

  assign field_descriptor = descriptor_of(descriptors[fetch_lookup]);
  assign lookup_kind      = field_descriptor[18:17];
  assign lookup_lanes     = 3'(field_descriptor[16:15]) + 3'd1;
  assign lookup_pointer   = field_descriptor[30:19];

  always_ff @(posedge clk) begin
    field_kind        <= lookup_kind;
    field_fetch_lanes <= lookup_lanes;
    field_pointer     <= lookup_pointer;
    field_single      <= (lookup_kind != MOD_COUNTER) && !lookup_pointer[0];
  end

  // A counter block of step and 2n words always spans two pairs or more, and
  // a list block of two words one pair when it starts at an even word.
  assign field_last_pair = field_pointer[11:1] + ((field_kind == MOD_COUNTER) ? 11'(field_fetch_lanes) : 11'(field_pointer[0]));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      field_known <= 1'b0;
    else
      field_known <= store_valid[fetch_lookup] && !accept;

  assign list_start          = frame_first ? 12'd0 : list_index;
  assign list_entry_pairs_m1 = 2'((3'(list_entry_base[0]) + fetch_lanes - 3'd1) >> 1);
  assign list_entry_base = list_entry_pointer + entry_offset(list_start, fetch_lanes);

  // The entry offset is formed from the index register in the cycle of the
  // entry read, which keeps the adders off the EBR output.
  function automatic logic [11:0] entry_offset(input logic [11:0] index, input logic [2:0] lanes);
    logic [11:0] twice;
    twice = index << 1;
    return ((lanes == 3'd1) ? index : twice) + ((lanes == 3'd3) ? index : (lanes == 3'd4) ? twice : 12'd0);
  endfunction

  // slots handed from the fetch to the lane pipeline
  logic [1:0]   slot_set, slot_clear;
  logic         slot_read;
  // Two-entry stores are kept in flip-flops, which cost less than a
  // distributed RAM and its write port.
  (* ram_style = "logic" *) logic [31:0] slot_step [2];
  (* ram_style = "logic" *) logic [11:0] slot_list_next [2];
  logic [1:0]   slot_entry_odd;                // list entries start at an odd word

  // Block words by address parity, row {slot, pair of the block}. A read
  // brings one even and one odd word, so each bank takes one write a cycle.
  logic [31:0]  slot_even [16], slot_odd [16];
  logic [2:0]   fetch_row, read_row, read_row_q;

  // port A reads
  logic         read_go, read_complete;
  read_kind_t   read_kind;
  logic [10:0]  read_pair;
  logic         read_valid, read_complete_q, read_slot_q, read_list_q;
  read_kind_t   read_kind_q;
  logic [1:0]   read_first_q, read_second_q;  // halves of the pair that hold block words 0 and 1
  logic [2:0]   read_lanes_q;
  logic         read_odd_q;                    // block starts at an odd word

  always_comb begin
    read_go       = 1'b0;
    read_complete = 1'b0;
    read_row      = (fetch_state == FETCH_BLOCK) ? fetch_row : 3'd0;
    read_kind     = READ_BLOCK;
    read_pair     = fetch_pair;
    case (fetch_state)
      FETCH_FIELD:
        if (fetch_field != modifier_count && field_known && !field_random
            && !slot_valid[fetch_slot]) begin
          read_go       = 1'b1;
          read_pair     = field_pointer[11:1];
          read_complete = (field_kind == MOD_COUNTER) && field_single;
        end
      FETCH_BLOCK: begin
        read_go       = 1'b1;
        if (fetch_entries)
          read_kind = READ_ENTRY;
        read_complete = (fetch_pair == fetch_pair_last) && (fetch_entries || !fetch_list);
      end
      FETCH_ENTRY: begin
        read_go       = 1'b1;
        read_kind     = READ_ENTRY;
        read_pair     = list_entry_base[11:1];
        read_complete = (list_entry_pairs_m1 == 2'd0);
      end
      default: ;
    endcase
  end

  assign modifier_a_addr = read_pair;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= read_go;

  always_ff @(posedge clk) begin
    read_kind_q     <= read_kind;
    // block words 0 and 1 come in the first read of a block, or word 1 in the second
    case (fetch_state)
      FETCH_BLOCK: begin
        read_first_q  <= 2'b00;
        read_second_q <= {1'b0, fetch_second && fetch_odd};
      end
      default: begin
        read_first_q  <= field_pointer[0] ? 2'b10 : 2'b01;
        read_second_q <= field_pointer[0] ? 2'b00 : 2'b10;
      end
    endcase
    read_complete_q <= read_complete;
    read_slot_q     <= fetch_slot;
    read_row_q      <= read_row;
    if (read_go)
      fetch_row <= read_row + 3'd1;
    read_lanes_q    <= (fetch_state == FETCH_FIELD) ? field_fetch_lanes : fetch_lanes;
    read_odd_q      <= (fetch_state == FETCH_FIELD) ? field_pointer[0] : fetch_odd;
    read_list_q     <= (fetch_state == FETCH_FIELD) ? (field_kind == MOD_LIST) : fetch_list;
  end

  logic [31:0] read_word [2];

  always_comb
    for (int half = 0; half < 2; half++)
      read_word[half] = modifier_a_q[32*half +: 32];

  // Descriptors come in on port B, which is otherwise idle at the start of a
  // frame. The first pair is read in the cycle of the release, and the next
  // read waits until the odd word of a pair is written.
  logic        descriptor_start, descriptor_b_active, descriptor_b_read, descriptor_b_valid, draw_read;
  logic [10:0] descriptor_b_pair, descriptor_b_last, descriptor_b_address, descriptor_b_pair_q;
  logic [2:0]  descriptor_b_index, descriptor_hold_index;
  logic        descriptor_hold_valid;
  logic [31:0] descriptor_hold;

  assign descriptor_start     = accept && ctrl_ahead[10:7] != 4'd0;
  assign descriptor_b_address = accept ? ctrl_ahead[22:12] : descriptor_b_pair;
  assign descriptor_b_read    = (descriptor_start || descriptor_b_active) && !host_modifier_use
                              && !descriptor_b_valid && !writeback_valid;
  assign descriptor_b_index   = 3'(descriptor_b_pair_q - descriptor_pointer[11:1]);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      descriptor_b_active <= 1'b0;
      descriptor_b_valid  <= 1'b0;
      descriptor_b_pair   <= '0;
      descriptor_b_last   <= '0;
    end else begin
      descriptor_b_valid <= descriptor_b_read;
      if (accept) begin
        descriptor_b_pair   <= ctrl_ahead[22:12] + 11'(descriptor_b_read);
        descriptor_b_last   <= 11'((ctrl_ahead[22:11] + 12'(ctrl_ahead[10:7]) - 12'd1) >> 1);
        descriptor_b_active <= descriptor_start
                            && (!descriptor_b_read
                                || ctrl_ahead[22:12] != 11'((ctrl_ahead[22:11] + 12'(ctrl_ahead[10:7]) - 12'd1) >> 1));
      end else if (descriptor_b_read) begin
        descriptor_b_pair <= descriptor_b_pair + 11'd1;
        if (descriptor_b_pair == descriptor_b_last)
          descriptor_b_active <= 1'b0;
      end
    end

  always_ff @(posedge clk) begin
    descriptor_b_pair_q   <= descriptor_b_address;
    descriptor_hold       <= modifier_b_q[63:32];
    descriptor_hold_index <= descriptor_b_index;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      descriptor_hold_valid <= 1'b0;
    else
      descriptor_hold_valid <= descriptor_b_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      store_valid <= '0;
    else if (accept)
      store_valid <= '0;
    else if (descriptor_write)
      store_valid[descriptor_write_place] <= 1'b1;

  always_comb begin
    descriptor_write       = descriptor_b_valid || descriptor_hold_valid;
    descriptor_write_place = descriptor_b_valid ? {descriptor_b_index, 1'b0} : {descriptor_hold_index, 1'b1};
    descriptor_write_data  = descriptor_b_valid ? modifier_b_q[31:0] : descriptor_hold;
  end

  logic [31:0] first_word;
  logic [11:0] second_index;

  assign first_word   = read_first_q[1] ? read_word[1] : read_word[0];
  assign second_index = read_second_q[1] ? read_word[1][11:0] : read_word[0][11:0];

  always_ff @(posedge clk) begin
    if (read_valid && read_kind_q == READ_BLOCK) begin
      if (read_list_q && read_first_q != 2'b00) begin
        list_control       <= first_word[11:0];
        list_entry_pointer <= first_word[23:12];
      end
      if (read_list_q && read_second_q != 2'b00)
        list_index <= second_index;
      if (!read_list_q && read_first_q != 2'b00)
        slot_step[read_slot_q] <= first_word;
    end

    if (read_valid) begin
      slot_even[{read_slot_q, read_row_q}] <= modifier_a_q[31:0];
      slot_odd[{read_slot_q, read_row_q}]  <= modifier_a_q[63:32];
    end

    if (fetch_state == FETCH_ENTRY) begin
      slot_list_next[fetch_slot] <= (list_start == list_control) ? 12'd0 : list_start + 12'd1;
      slot_entry_odd[fetch_slot] <= list_entry_base[0];
    end
  end

  assign slot_set = {read_valid && read_complete_q && read_slot_q, read_valid && read_complete_q && !read_slot_q};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      slot_valid <= '0;
    else
      slot_valid <= (slot_valid | slot_set) & ~slot_clear;

  // WRAP COMPARE
  // A counter block is compared as it comes in, a cycle behind its slot
  // writes: each current lane against the last lane n words before it, read
  // from the slot banks. The two words of a pair find their last lanes in
  // different banks. The last value is written modulo 2^w, as the engine
  // writes the current one, so whole words are compared.
  logic        compare_valid, compare_first, compare_slot, compare_swap;
  logic [63:0] compare_pair;
  logic [1:0]  slot_equal;                     // current value equals last value, per slot
  logic [3:0]  read_place [2], read_last [2];
  logic [1:0]  read_current;
  logic [2:0]  compare_even_row, compare_odd_row;
  logic [31:0] compare_even_word, compare_odd_word, compare_word [2];
  logic [1:0]  compare_current, compare_match;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      compare_valid <= 1'b0;
    else
      compare_valid <= read_valid && read_kind_q == READ_BLOCK && !read_list_q;

  // places of the arriving pair's words in the slot, and of their last lanes
  always_comb
    for (int half = 0; half < 2; half++) begin
      read_place[half]   = {read_row_q, 1'(half)};
      read_last[half]    = read_place[half] - 4'(read_lanes_q);
      read_current[half] = (read_place[half] > 4'(read_odd_q) + 4'(read_lanes_q))
                        && (read_place[half] <= 4'(read_odd_q) + {read_lanes_q, 1'b0});
    end

  always_ff @(posedge clk) begin
    compare_pair     <= modifier_a_q;
    compare_slot     <= read_slot_q;
    compare_swap     <= read_lanes_q[0];
    compare_first    <= (read_first_q != 2'b00);
    compare_current  <= read_current;
    compare_even_row <= read_lanes_q[0] ? read_last[1][3:1] : read_last[0][3:1];
    compare_odd_row  <= read_lanes_q[0] ? read_last[0][3:1] : read_last[1][3:1];
  end

  always_comb begin
    compare_even_word = slot_even[{compare_slot, compare_even_row}];
    compare_odd_word  = slot_odd[{compare_slot, compare_odd_row}];
    compare_word[0]   = compare_swap ? compare_odd_word : compare_even_word;
    compare_word[1]   = compare_swap ? compare_even_word : compare_odd_word;
    for (int half = 0; half < 2; half++)
      compare_match[half] = !compare_current[half] || (compare_pair[32*half +: 32] == compare_word[half]);
  end

  always_ff @(posedge clk)
    if (compare_valid)
      slot_equal[compare_slot] <= (compare_first || slot_equal[compare_slot]) && (&compare_match);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fetch_state     <= FETCH_IDLE;
      fetch_field     <= '0;
      fetch_place     <= '0;
      fetch_slot      <= 1'b0;
      fetch_odd       <= 1'b0;
      fetch_second    <= 1'b0;
      fetch_entries   <= 1'b0;
      fetch_lanes     <= 3'd1;
      fetch_list      <= 1'b0;
      fetch_pair      <= '0;
      fetch_pair_last <= '0;
    end else
      case (fetch_state)
        FETCH_IDLE:
          if (accept) begin
            fetch_field <= '0;
            fetch_place <= 4'(ctrl_ahead[11]);
            fetch_slot  <= 1'b0;
            if (ctrl_ahead[10:7] != 4'd0)
              fetch_state <= FETCH_FIELD;
          end

        FETCH_FIELD:
          if (fetch_field == modifier_count)
            fetch_state <= FETCH_IDLE;
          else if (field_known) begin
            if (field_random) begin
              fetch_field <= fetch_field + 4'd1;
              fetch_place <= fetch_place + 4'd1;
            end else if (!slot_valid[fetch_slot]) begin
              fetch_lanes     <= field_fetch_lanes;
              fetch_list      <= (field_kind == MOD_LIST);
              fetch_entries   <= 1'b0;
              fetch_odd       <= field_pointer[0];
              fetch_second    <= 1'b1;
              fetch_pair      <= field_pointer[11:1] + 11'd1;
              fetch_pair_last <= field_last_pair;
              if (!field_single)
                fetch_state <= FETCH_BLOCK;
              else if (field_kind == MOD_LIST)
                fetch_state <= FETCH_LIST_WAIT;
              else begin
                fetch_field <= fetch_field + 4'd1;
                fetch_place <= fetch_place + 4'd1;
                fetch_slot  <= !fetch_slot;
              end
            end
          end

        FETCH_BLOCK: begin
          fetch_pair   <= fetch_pair + 11'd1;
          fetch_second <= 1'b0;
          if (fetch_pair == fetch_pair_last) begin
            if (fetch_list && !fetch_entries)
              fetch_state <= FETCH_LIST_WAIT;
            else begin
              fetch_field <= fetch_field + 4'd1;
              fetch_place <= fetch_place + 4'd1;
              fetch_slot  <= !fetch_slot;
              fetch_state <= FETCH_FIELD;
            end
          end
        end

        FETCH_LIST_WAIT:
          fetch_state <= FETCH_ENTRY;

        FETCH_ENTRY: begin
          fetch_entries   <= 1'b1;
          fetch_second    <= 1'b0;
          fetch_pair      <= list_entry_base[11:1] + 11'd1;
          fetch_pair_last <= list_entry_base[11:1] + 11'(list_entry_pairs_m1);
          if (list_entry_pairs_m1 == 2'd0) begin
            fetch_field <= fetch_field + 4'd1;
            fetch_place <= fetch_place + 4'd1;
            fetch_slot  <= !fetch_slot;
            fetch_state <= FETCH_FIELD;
          end else
            fetch_state <= FETCH_BLOCK;
        end

        default:
          fetch_state <= FETCH_IDLE;
      endcase

  // DRAWS
  // Random fields are drawn in field order, after the random length, by their
  // own sequencer, which reads R - 1 on port B. A job register between the
  // read and the generator lets the next read overlap the draws of the last
  // job. Results wait in a queue for the lane pipeline.
  typedef enum logic [2:0] {DRAW_IDLE, DRAW_FIELD, DRAW_LOW, DRAW_READ_HIGH, DRAW_WAIT} draw_state_t;

  // draws a ranged job needs, less one, from the top bits of R - 1
  function automatic logic [1:0] range_digits_m1(input logic [47:0] range_top);   // bits 63:16
    if (range_top[47:32] != '0)
      return 2'd2;
    else if (range_top != '0)
      return 2'd1;
    else
      return 2'd0;
  endfunction

  draw_state_t  draw_state;
  logic [3:0]   draw_field;
  /* verilator lint_off UNUSEDSIGNAL */        // a descriptor is used in part here
  logic [31:0]  draw_descriptor;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]   draw_kind, draw_lanes_m1;
  logic [11:0]  draw_pointer;
  logic         draw_known, draw_step;         // draw_known: the descriptor at draw_place stands in the registers
  logic [31:0]  draw_range_low;
  logic         draw_odd;                      // R - 1 starts in an odd word
  logic [10:0]  draw_high_pair;
  logic [63:0]  draw_range;
  logic         draw_load;
  logic [10:0]  draw_read_pair;
  logic [2:0]   draw_reserved;                 // queue entries taken or promised

  logic         job_valid, job_whole, job_taken, length_start;
  logic [63:0]  job_range;
  logic [1:0]   job_lanes_m1;

  // Results are kept as 32-bit lanes, even and odd lanes apart, so a ranged
  // result writes its two lanes at once.
  logic         queue_pop;
  logic [31:0]  queue_even [8], queue_odd [8];
  logic [1:0]   queue_head, queue_tail;
  logic [2:0]   queue_count;

  logic [3:0]   draw_place, draw_place_next;   // draw_field + pointer[0]

  // The descriptor is looked up at the next place and registered, so the
  // read of R - 1 starts from flops. A descriptor that has just arrived is
  // seen a cycle later.
  assign draw_step = (draw_state == DRAW_FIELD) ? (draw_field != modifier_count) && draw_known
                                                  && ((draw_kind == MOD_WHOLE) ? draw_load : (draw_kind != MOD_RANDOM))
                   : (draw_state == DRAW_WAIT);
  // An idle sequencer follows the first place of the waiting release, so
  // the release itself stays off the lookup path.
  assign draw_place_next = (draw_state == DRAW_IDLE) ? 4'(ctrl_ahead[11]) : draw_place + 4'(draw_step);
  assign draw_descriptor = descriptor_of(descriptors[draw_place_next]);

  always_ff @(posedge clk) begin
    draw_kind     <= draw_descriptor[18:17];
    draw_pointer  <= draw_descriptor[30:19];
    draw_lanes_m1 <= draw_descriptor[16:15];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      draw_known <= 1'b0;
    else
      draw_known <= store_valid[draw_place_next] && !accept;
  assign draw_range      = draw_odd ? {modifier_b_q[31:0], draw_range_low} : modifier_b_q;

  always_comb begin
    draw_read_pair = (draw_state == DRAW_READ_HIGH) ? draw_high_pair : draw_pointer[11:1];
    draw_read      = 1'b0;
    if (draw_state == DRAW_FIELD && draw_field != modifier_count && draw_kind == MOD_RANDOM
        && draw_known && draw_load && !host_modifier_use && !writeback_valid && !descriptor_b_read)
      draw_read = 1'b1;
    else if (draw_state == DRAW_READ_HIGH && draw_load && !host_modifier_use && !writeback_valid
             && !descriptor_b_read)
      draw_read = 1'b1;
  end

  assign length_start = accept && rel_len_mode == LEN_RANDOM;
  // No job waits when a frame is accepted, so the length job never meets one.
  assign job_taken    = job_valid && random_ready && (draw_reserved != 3'd4);
  assign draw_load    = !job_valid || job_taken;

  always_comb begin
    random_start    = length_start || job_taken;
    random_whole    = !length_start && job_whole;
    random_range_m1 = length_start ? 64'(rel_len_max - rel_len) : job_range;
    // counted on the job register, because the EBR output is too slow to count on
    random_digits_m1 = length_start ? 2'd0 : job_whole ? job_lanes_m1 : range_digits_m1(job_range[63:16]);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      draw_state      <= DRAW_IDLE;
      draw_field      <= '0;
      draw_place      <= '0;
      job_valid       <= 1'b0;
      job_whole       <= 1'b0;
      job_range       <= '0;
      job_lanes_m1    <= '0;
      draw_range_low  <= '0;
      draw_odd        <= 1'b0;
      draw_high_pair  <= '0;
    end else begin
      draw_place <= draw_place_next;
      if (job_taken)
        job_valid <= 1'b0;

      case (draw_state)
        DRAW_IDLE:
          if (accept) begin
            draw_field <= '0;
            draw_state <= DRAW_FIELD;
          end

        DRAW_FIELD:
          if (draw_field == modifier_count)
            draw_state <= DRAW_IDLE;
          else if (draw_known)
            case (draw_kind)
              MOD_RANDOM:
                if (draw_read) begin
                  draw_odd       <= draw_pointer[0];
                  draw_high_pair <= draw_pointer[11:1] + 11'd1;
                  if (draw_pointer[0])
                    draw_state <= DRAW_LOW;
                  else
                    draw_state <= DRAW_WAIT;
                end
              MOD_WHOLE:
                if (draw_load) begin
                  job_valid    <= 1'b1;
                  job_whole    <= 1'b1;
                  job_range    <= 64'hFFFF_FFFF;
                  job_lanes_m1 <= draw_lanes_m1;
                  draw_field   <= draw_field + 4'd1;
                end
              default:
                draw_field <= draw_field + 4'd1;
            endcase

        DRAW_LOW: begin
          draw_range_low <= modifier_b_q[63:32];
          draw_state     <= DRAW_READ_HIGH;
        end

        DRAW_READ_HIGH:
          if (draw_read) draw_state <= DRAW_WAIT;

        // The last read of a range waits until the job register will be free
        // when the range comes, because port B moves on in the next cycle.
        default: begin
          job_valid  <= 1'b1;
          job_whole  <= 1'b0;
          job_range  <= draw_range;
          draw_field <= draw_field + 4'd1;
          draw_state <= DRAW_FIELD;
        end
      endcase
    end

  engine_random u_random (
    .clk, .rst_n,
    .seed_load(accept && rel_run_first),
    .seed({seed[3], seed[2], seed[1], seed[0]}),
    .job_start(random_start), .job_whole(random_whole),
    .job_range_m1(random_range_m1), .job_digits_m1(random_digits_m1),
    .ready(random_ready), .done(random_done),
    .result_valid, .result_pair, .result_lane, .result_low, .result_high);

  always_ff @(posedge clk)
    if (result_valid && !length_pending) begin
      if (result_pair || !result_lane[0])
        queue_even[{queue_tail, result_lane[1]}] <= result_low;
      if (result_pair || result_lane[0])
        queue_odd[{queue_tail, result_lane[1]}] <= result_pair ? result_high : result_low;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queue_head    <= '0;
      queue_tail    <= '0;
      queue_count   <= '0;
      draw_reserved <= '0;
    end else begin
      if (random_done && !length_pending)
        queue_tail <= queue_tail + 2'd1;
      if (queue_pop)
        queue_head <= queue_head + 2'd1;
      queue_count   <= queue_count + 3'(random_done && !length_pending) - 3'(queue_pop);
      draw_reserved <= draw_reserved + 3'(job_taken) - 3'(queue_pop);
    end

  // LANE PIPELINE
  // Each field is walked from its least significant template word kL upwards,
  // one word a cycle. Token i reads word kL - i; the token after it extracts
  // lane i - 1 of the field's template bits, forms that lane of the value and
  // merges the aligned lane into the header buffer two cycles later.
  typedef struct packed {
    logic        iterate;
    logic        prologue_next;                // next field's first word comes on port B
    logic        lane_first;
    logic        value_lane;
    logic        value_last;
    logic        insert;
    logic        insert_last;
    logic [1:0]  kind;
    logic        restart;                      // a counter takes F, at the first frame or on a wrap
    logic        wrap;
    logic        slot;
    logic [4:0]  shift;
    logic [4:0]  word;
    logic [11:0] writeback_addr;
    logic [11:0] list_next;
    logic [31:0] a, step, lane_mask, word_mask;
  } token_t;

  logic [3:0]  lane_field, next_field;
  logic [2:0]  source_field;
  logic [3:0]  source_place;
  logic [2:0]  lane_index;
  logic        lane_issue, lane_last_token, prologue_read;
  logic [2:0]  lane_j;
  token_t      token_issue;

  // geometry of the field being walked, registered from its descriptor
  typedef struct packed {
    logic [1:0]  kind;
    logic        random;
    logic        wrap;
    logic [11:0] pointer;
    logic [4:0]  offset_bit;                   // o mod 32
    logic [4:0]  width_bit;                    // (w - 1) mod 32
    logic [4:0]  low_word;                     // kL
    logic [4:0]  shift;                        // s
    logic [2:0]  lanes;                        // n
    logic [2:0]  words;
    logic [2:0]  tokens;                       // max(n, words)
  } geometry_t;

  geometry_t   geometry, source_geometry;
  logic        geometry_valid;
  logic [31:0] source_descriptor;
  logic [9:0]  source_end;

  assign next_field        = lane_field + 4'd1;
  assign source_field      = geometry_valid ? next_field[2:0] : lane_field[2:0];
  assign source_place      = 4'(source_field) + 4'(descriptor_pointer[0]);
  assign source_descriptor = descriptor_of(descriptors[source_place]);
  assign source_end        = source_descriptor[9:0] + 10'(source_descriptor[16:10]);   // o + w - 1

  always_comb begin
    source_geometry.kind       = source_descriptor[18:17];
    source_geometry.random     = (source_descriptor[18:17] == MOD_RANDOM) || (source_descriptor[18:17] == MOD_WHOLE);
    source_geometry.wrap       = !source_descriptor[31];
    source_geometry.pointer    = source_descriptor[30:19];
    source_geometry.offset_bit = source_descriptor[4:0];
    source_geometry.width_bit  = source_descriptor[14:10];
    source_geometry.low_word   = source_end[9:5];
    source_geometry.shift      = ~source_end[4:0];
    source_geometry.lanes      = 3'(source_descriptor[16:15]) + 3'd1;
    source_geometry.words      = 3'(source_end[9:5] - source_descriptor[9:5]) + 3'd1;
    source_geometry.tokens     = (source_geometry.lanes > source_geometry.words) ? source_geometry.lanes
                                                                                : source_geometry.words;
  end


  // The first token of a field reads the template only, so it needs no data.
  // The next one writes the field's highest word, so once that word is clear
  // of the output the rest of the field is too.
  assign lane_issue      = (frame_state == FRAME_RUN) && geometry_valid && !host_config_hold
                         && (lane_index == 3'd0 || (geometry.random ? (queue_count != 3'd0) : slot_valid[slot_read]));
  assign lane_last_token = (lane_index == geometry.tokens);
  assign prologue_read   = lane_issue && lane_last_token && (next_field != modifier_count)
                         && descriptor_valid[next_field[2:0]] && !host_template_use;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      geometry_valid <= 1'b0;
    else if (accept)
      geometry_valid <= 1'b0;
    else if (!geometry_valid)
      geometry_valid <= (frame_state == FRAME_RUN) && (lane_field != modifier_count) && descriptor_valid[lane_field[2:0]];
    else if (lane_issue && lane_last_token)
      geometry_valid <= (next_field != modifier_count) && descriptor_valid[next_field[2:0]];

  always_ff @(posedge clk)
    if (!geometry_valid || (lane_issue && lane_last_token))
      geometry <= source_geometry;


  assign lane_j          = lane_index - 3'd1;
  assign queue_pop       = lane_issue && lane_last_token && geometry.random;
  assign slot_clear      = {lane_issue && lane_last_token && !geometry.random && slot_read,
                            lane_issue && lane_last_token && !geometry.random && !slot_read};

  // word of the lane in the slot banks: current value or list entry
  logic [3:0]  slot_a_place;
  logic [31:0] slot_a_word, queue_word;

  assign slot_a_place = (geometry.kind == MOD_LIST) ? 4'(slot_entry_odd[slot_read]) + 4'(lane_j)
                      : 4'(geometry.pointer[0]) + 4'(geometry.lanes) + 4'd1 + 4'(lane_j);
  assign slot_a_word  = slot_a_place[0] ? slot_odd[{slot_read, slot_a_place[3:1]}] : slot_even[{slot_read, slot_a_place[3:1]}];
  assign queue_word   = lane_j[0] ? queue_odd[{queue_head, lane_j[1]}] : queue_even[{queue_head, lane_j[1]}];

  always_comb begin
    token_issue                = '0;
    token_issue.iterate        = (lane_index != 3'd0);
    token_issue.prologue_next  = prologue_read;
    token_issue.lane_first     = (lane_index == 3'd1);
    token_issue.value_lane     = token_issue.iterate && (lane_j < geometry.lanes);
    token_issue.value_last     = token_issue.iterate && (lane_j == geometry.lanes - 3'd1);
    token_issue.insert         = token_issue.iterate && (lane_j < geometry.words);
    token_issue.insert_last    = token_issue.iterate && (lane_j == geometry.words - 3'd1);
    token_issue.kind           = geometry.kind;
    token_issue.restart        = frame_first;
    token_issue.wrap           = geometry.wrap;
    token_issue.slot           = slot_read;
    token_issue.shift          = geometry.shift;
    token_issue.word           = geometry.low_word - 5'(lane_j);
    token_issue.writeback_addr = (geometry.kind == MOD_LIST)
                               ? geometry.pointer + 12'd1
                               : geometry.pointer + 12'd1 + 12'(geometry.lanes) + 12'(lane_j);
    token_issue.list_next      = slot_list_next[slot_read];
    if (token_issue.value_lane) begin
      token_issue.lane_mask = (lane_j == geometry.lanes - 3'd1) ? 32'hFFFF_FFFF >> ~geometry.width_bit : 32'hFFFF_FFFF;
      if (geometry.kind != MOD_WHOLE)
        token_issue.a = slot_a_word;
    end
    // A ranged result is added to the field's template bits like a counter
    // step. Its lanes 2 and 3 are zero and are not stored.
    case (geometry.kind)
      MOD_COUNTER: token_issue.step = (lane_j == 3'd0) ? slot_step[slot_read] : {32{slot_step[slot_read][31]}};
      MOD_RANDOM:  token_issue.step = lane_j[1] ? 32'd0 : queue_word;
      MOD_WHOLE:   token_issue.step = queue_word;
      default:     token_issue.step = '0;
    endcase
    if (token_issue.insert)
      token_issue.word_mask = ((lane_j == geometry.words - 3'd1) ? 32'hFFFF_FFFF >> geometry.offset_bit : 32'hFFFF_FFFF)
                            & ((lane_j == 3'd0) ? 32'hFFFF_FFFF << geometry.shift : 32'hFFFF_FFFF);
  end

  assign template_a_addr = {frame_stream, geometry.low_word - 5'(lane_index)};

  token_t      token_read, token_extract, token_value;
  /* verilator lint_off UNUSEDSIGNAL */        // the insert stage needs a few fields of the token
  token_t      token_insert;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        valid_read, valid_extract, valid_value, valid_insert;
  logic [31:0] word_current, word_previous, word_next;
  logic [31:0] template_bits, base_extract, base_value;
  logic [31:0] value_lane;
  logic [30:0] value_previous;                 // bit 0 never reaches the aligned word
  logic        carry;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      lane_field    <= '0;
      lane_index    <= '0;
      slot_read     <= 1'b0;
      valid_read    <= 1'b0;
      valid_extract <= 1'b0;
      valid_value   <= 1'b0;
      valid_insert  <= 1'b0;
    end else begin
      if (accept) begin
        lane_field <= '0;
        lane_index <= '0;
        slot_read  <= 1'b0;
      end else if (lane_issue) begin
        if (lane_last_token) begin
          lane_index <= prologue_read ? 3'd1 : 3'd0;
          lane_field <= lane_field + 4'd1;
          if (!geometry.random)
            slot_read <= !slot_read;
        end else
          lane_index <= lane_index + 3'd1;
      end
      valid_read    <= lane_issue;
      valid_extract <= valid_read;
      valid_value   <= valid_extract && token_extract.iterate;
      valid_insert  <= valid_value;
    end

  // Bits t + 31 down to t of x. The stages run from the widest step down, so
  // each stage is only as wide as the bits that can still reach the result.
  function automatic logic [31:0] funnel(input logic [62:0] x, input logic [4:0] t);
    logic [46:0] by16;
    logic [38:0] by8;
    logic [34:0] by4;
    logic [32:0] by2;
    by16 = t[4] ? x[62:16] : x[46:0];
    by8  = t[3] ? by16[46:8] : by16[38:0];
    by4  = t[2] ? by8[38:4]  : by8[34:0];
    by2  = t[1] ? by4[34:2]  : by4[32:0];
    return t[0] ? by2[32:1] : by2[31:0];
  endfunction

  // lane arithmetic
  // One adder serves every kind. It adds the step to the value the counter
  // held, or a ranged result to the template bits, passes a list entry or a
  // restarting counter's F with a zero step, and passes a whole-field draw as
  // the step on a zero operand.
  logic [31:0] value_sum, lane_operand, lane_step;
  logic [32:0] lane_add;
  logic        from_a, counter_restart;

  always_comb begin
    counter_restart = (token_value.kind == MOD_COUNTER) && token_value.restart;
    from_a          = (token_value.kind == MOD_COUNTER) ? !token_value.restart : (token_value.kind != MOD_RANDOM);
    lane_operand    = from_a ? (token_value.a & token_value.lane_mask) : template_bits;
    lane_step       = counter_restart ? 32'd0 : token_value.step;
    lane_add        = 33'(lane_operand) + 33'(lane_step) + 33'(!token_value.lane_first && carry);
    value_sum       = lane_add[31:0] & token_value.lane_mask;
  end

  // The wrap decision of a counter stands in its slot once the block is in,
  // and the slot may be fetched again from the cycle after the last token,
  // so the decision is taken as the token leaves the read stage.
  always_ff @(posedge clk) begin
    token_read    <= token_issue;
    token_extract <= token_read;
    token_extract.restart <= token_read.restart || (token_read.wrap && slot_equal[token_read.slot]);
    word_current  <= template_a_q;
    word_next     <= template_b_q;

    if (valid_extract) begin
      word_previous <= token_extract.prologue_next ? word_next : word_current;
      token_value   <= token_extract;
      template_bits <= funnel({word_current[30:0], word_previous}, token_extract.shift) & token_extract.lane_mask;
      base_extract  <= word_previous;
    end

    if (valid_value) begin
      token_insert <= token_value;
      value_lane   <= value_sum;
      base_value   <= base_extract;
      carry        <= lane_add[32];
    end

    if (valid_insert)
      value_previous <= value_lane[31:1];
  end

  // STATE WRITE-BACK
  // A counter keeps the value its last frame used, so each lane is written
  // as it is formed, and a list writes its next index with its first lane.
  // The write takes port B in the cycle after the value stage ahead of every
  // other user, which leaves no queue.
  logic [10:0] writeback_pair;
  logic        writeback_odd;
  logic [31:0] writeback_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      writeback_valid <= 1'b0;
    else
      writeback_valid <= valid_value && token_value.value_lane
                      && (token_value.kind == MOD_COUNTER || (token_value.kind == MOD_LIST && token_value.lane_first));

  always_ff @(posedge clk) begin
    writeback_pair <= token_value.writeback_addr[11:1];
    writeback_odd  <= token_value.writeback_addr[0];
    writeback_data <= (token_value.kind == MOD_LIST) ? {20'd0, token_value.list_next} : value_sum;
  end

  always_comb begin
    modifier_b_wdata = {writeback_data, writeback_data};
    modifier_b_we    = 2'b00;
    if (writeback_valid) begin
      modifier_b_addr  = writeback_pair;
      modifier_b_we    = writeback_odd ? 2'b10 : 2'b01;
    end else if (host_modifier_use) begin
      modifier_b_addr  = bus_addr[11:1];
      modifier_b_we    = host_write_ok ? (bus_addr[0] ? 2'b10 : 2'b01) : 2'b00;
      modifier_b_wdata = {bus_wdata, bus_wdata};
    end else if (descriptor_b_read)
      modifier_b_addr  = descriptor_b_address;
    else
      modifier_b_addr  = draw_read_pair;
  end

  // HEADER BUFFER
  // The frame in progress merges its fields into one half of the buffer
  // while the output stage reads the frame before from the other. The frame
  // marks the words it wrote, the marks pass to the output stage at the
  // hand-off, and a word that no field touched is read from the template
  // again at output time.
  logic [31:0] touched;                        // words written by the frame in progress
  logic [4:0]  output_word_q;
  logic [31:0] insert_aligned, insert_base, insert_merged;

  // SHARED WORDS
  // Fields come in ascending order and each is walked downwards, so the only
  // word of a frame written twice is the first word of a field, which the
  // next field may end in. That word is kept here instead of being read back.
  logic        shared_valid;
  logic [4:0]  shared_word, opening_word;
  logic [31:0] shared_value, opening_value;

  always_comb begin
    insert_aligned = funnel({value_lane, token_insert.lane_first ? 31'd0 : value_previous}, ~token_insert.shift);
    insert_base    = (shared_valid && token_insert.word == shared_word) ? shared_value : base_value;
    insert_merged  = (insert_base & ~token_insert.word_mask) | (insert_aligned & token_insert.word_mask);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      shared_valid <= 1'b0;
    else if (accept)
      shared_valid <= 1'b0;
    else if (valid_insert && token_insert.insert_last)
      shared_valid <= 1'b1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      merge_half <= 1'b0;
    else if (hand_free)
      merge_half <= !merge_half;

  always_ff @(posedge clk)
    if (valid_insert && token_insert.insert) begin
      if (token_insert.lane_first) begin
        opening_word  <= token_insert.word;
        opening_value <= insert_merged;
      end
      if (token_insert.insert_last) begin
        shared_word  <= token_insert.lane_first ? token_insert.word : opening_word;
        shared_value <= token_insert.lane_first ? insert_merged : opening_value;
      end
    end

  assign header_write      = valid_insert && token_insert.insert;
  assign header_write_addr = {1'b0, merge_half, token_insert.word, 2'd3};
  assign header_write_data = insert_merged;

  // The marks are cleared at every release and copied at every hand-off,
  // before any read, so they need no reset.
  always_ff @(posedge clk) begin
    if (accept)
      touched <= '0;
    else if (valid_insert && token_insert.insert)
      touched[token_insert.word] <= 1'b1;
    if (hand_free)
      output_touched <= touched;
  end

  assign stage_done = (fetch_state == FETCH_IDLE) && (draw_state == DRAW_IDLE) && (lane_field == modifier_count)
                    && !valid_read && !valid_extract && !valid_value && !valid_insert
                    && !writeback_valid && (launch_phase == 2'd3) && (detail_pending == 2'd0) && (detail_q == 2'd0);

  // OUTPUT STAGE
  logic        output_descriptor_done;
  logic [4:0]  output_words_m1;
  logic        output_issue, output_inflight, output_pop, output_all_issued;
  (* ram_style = "logic" *) logic [31:0] output_fifo_data [2];
  logic [1:0]  output_fifo_last;
  logic        output_fifo_head;
  logic [1:0]  output_fifo_count;
  logic [6:0]  output_stream;

  // A touched word waits only for the read port of the configuration RAM,
  // an untouched one only for port B of the template RAM.
  assign output_half  = !merge_half;
  assign output_pop   = hw_valid && hw_ready;
  logic output_next;                           // the output stage has room for the next word
  logic output_marked;                         // the word in flight comes from the configuration RAM

  assign output_next  = output_busy && output_descriptor_done && !output_all_issued
                      && (2'(output_fifo_count + 2'(output_inflight) - 2'(output_pop)) < 2'd2);
  assign output_wants = output_next && output_touched[output_word];
  assign output_issue = output_next && (output_touched[output_word] ? config_free : !host_template_use && !prologue_read);
  assign template_b_addr = host_template_use ? bus_addr[11:0]
                         : prologue_read ? {frame_stream, source_end[9:5]} : {output_stream, output_word};
  assign template_b_we   = host_template_use && host_write_ok;

  assign hw_valid = (output_fifo_count != 2'd0);
  assign hw_data  = output_fifo_data[output_fifo_head];
  assign hw_last  = output_fifo_last[output_fifo_head];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      frame_state            <= FRAME_IDLE;
      output_busy            <= 1'b0;
      output_descriptor_done <= 1'b0;
      output_inflight        <= 1'b0;
      output_fifo_count      <= '0;
      output_fifo_head       <= 1'b0;
      fd_valid               <= 1'b0;
      wb_done                <= 1'b0;
      wb_stream              <= '0;
      output_all_issued      <= 1'b0;
      output_fifo_last       <= '0;
      output_stream          <= '0;
      output_word            <= '0;
      output_word_q          <= '0;
      output_marked          <= 1'b0;
      output_words_m1        <= '0;
      fd_stream              <= '0;
      fd_seq                 <= '0;
      fd_launch              <= '0;
      fd_length              <= '0;
      fd_hdr_len             <= '0;
      fd_vlan                <= '0;
      fd_ipv6                <= 1'b0;
      fd_l4                  <= '0;
      fd_l4_offset           <= '0;
      fd_payload             <= '0;
      fd_pattern             <= '0;
      fd_run_first           <= 1'b0;
    end else begin
      wb_done <= 1'b0;

      case (frame_state)
        FRAME_IDLE: if (accept) frame_state <= FRAME_RUN;
        default:
          if (hand_free) begin
            if (accept)
              frame_state <= FRAME_RUN;
            else
              frame_state <= FRAME_IDLE;
            output_busy            <= 1'b1;
            output_descriptor_done <= 1'b0;
            output_all_issued      <= 1'b0;
            output_word            <= '0;
            output_words_m1        <= frame_ctrl[6:2];
            output_stream          <= frame_stream;
            fd_valid               <= 1'b1;
            fd_stream              <= frame_stream;
            fd_seq                 <= frame_seq;
            fd_launch              <= launch;
            fd_length              <= frame_length;
            fd_hdr_len             <= {1'b0, frame_ctrl[6:0]} + 8'd1;
            fd_vlan                <= frame_ctrl[24:23];
            fd_ipv6                <= frame_ctrl[25];
            fd_l4                  <= frame_ctrl[27:26];
            fd_l4_offset           <= frame_l4;
            fd_payload             <= frame_ctrl[29:28];
            fd_pattern             <= frame_pattern;
            fd_run_first           <= frame_run_first;
          end else if (frame_state == FRAME_RUN && stage_done)
            frame_state <= FRAME_HAND;
      endcase

      if (fd_valid && fd_ready) begin
        fd_valid               <= 1'b0;
        output_descriptor_done <= 1'b1;
      end

      output_inflight <= output_issue;
      output_word_q   <= output_word;
      output_marked   <= output_touched[output_word];
      if (output_issue) begin
        if (output_word == output_words_m1)
          output_all_issued <= 1'b1;
        else
          output_word <= output_word + 5'd1;
      end

      if (output_inflight) begin
        output_fifo_data[output_fifo_head ^ output_fifo_count[0]]
          <= output_marked ? config_q : template_b_q;
        output_fifo_last[output_fifo_head ^ output_fifo_count[0]] <= (output_word_q == output_words_m1);
      end
      if (output_pop)
        output_fifo_head <= !output_fifo_head;
      output_fifo_count <= output_fifo_count + 2'(output_inflight) - 2'(output_pop);

      if (output_pop && hw_last) begin
        output_busy <= 1'b0;
        wb_done     <= 1'b1;
        wb_stream   <= output_stream;
      end
    end

  // ENGINE CYCLES
  // The interval between two accepted releases is recorded when the next
  // release was already waiting as the engine became free. Cycles in which
  // the frame stage holds the output back are not counted, because the frame
  // in progress no longer waits for the output and the hand-off waits for
  // the words that the hold delayed.
  logic [15:0] interval;
  logic        release_waiting, output_held;

  assign output_held = (fd_valid && !fd_ready) || (hw_valid && !hw_ready);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      interval        <= '0;
      release_waiting <= 1'b0;
      max_cycles      <= '0;
    end else begin
      if (accept)
        interval <= 16'd1;
      else if (!output_held && interval != 16'hFFFF)
        interval <= interval + 16'd1;

      if (accept)
        release_waiting <= 1'b0;
      else if (hand_free)
        release_waiting <= rel_valid;

      if (accept) begin
        if (rel_run_first)
          max_cycles <= '0;
        else if ((hand_free || release_waiting) && interval > max_cycles)
          max_cycles <= interval;
      end
    end
endmodule
