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
      else if (region != REG_STREAM)
        host_config_used <= 32'hFFFF_FFFF;
      else
        case (bus_addr[1:0])
          2'd0:    host_config_used <= 32'h3FFF_FFFF;
          2'd1:    host_config_used <= 32'h0000_007F;
          2'd2:    host_config_used <= 32'hFFFF_FFFF;
          default: host_config_used <= 32'h0000_0000;
        endcase

  // The host and the output stage share one select between the
  // configuration and template RAM outputs, so the output stage issues no
  // read while the host holds a port.
  logic        store_config;                   // the word at the RAM outputs is from the configuration RAM
  logic [31:0] store_word;

  assign store_word = store_config ? config_q : template_b_q;

  always_ff @(posedge clk)
    if (host_state == HOST_ACCESS && host_target != TARGET_MODIFIER)
      store_config <= (host_target == TARGET_CONFIG);
    else
      store_config <= output_touched[output_word];

  always_comb
    if (host_target == TARGET_MODIFIER)
      ram_word = bus_addr[0] ? modifier_b_q[63:32] : modifier_b_q[31:0];
    else
      ram_word = (store_word ^ host_config_flip) & host_config_used;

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
  logic [10:0]  descriptor_pair;
  logic         descriptor_pointer_odd;

  assign modifier_count  = frame_ctrl[10:7];
  assign descriptor_pair        = frame_ctrl[22:12];
  assign descriptor_pointer_odd = frame_ctrl[11];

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

  // DESCRIPTOR STORE
  // Descriptors come in on port B at the release, a word a cycle, and wait
  // in a distributed RAM with a read port each for the field sequencer and
  // the lane unit. Place i + pointer[0] holds descriptor i, so a pair read
  // needs no word swap.
  logic [31:0]  descriptors [16];
  logic [9:0]   store_valid;
  logic         descriptor_write;
  logic [3:0]   descriptor_write_place;
  logic [31:0]  descriptor_write_data;

  always_ff @(posedge clk)
    if (descriptor_write)
      descriptors[descriptor_write_place] <= descriptor_write_data;

  // The first pair is read in the cycle of the release, and the next read
  // waits until the odd word of a pair is written.
  logic        descriptor_start, descriptor_b_active, descriptor_b_read, descriptor_b_valid;
  logic [10:0] descriptor_b_pair, descriptor_b_address, descriptor_b_pair_q;
  logic [2:0]  descriptor_b_pairs, descriptor_b_left;   // pairs of the frame's descriptors, and those still to read
  logic [2:0]  descriptor_b_index, descriptor_hold_index;
  logic        descriptor_hold_valid;
  logic [31:0] descriptor_hold;

  assign descriptor_start     = accept && ctrl_ahead[10:7] != 4'd0;
  assign descriptor_b_address = accept ? ctrl_ahead[22:12] : descriptor_b_pair;
  assign descriptor_b_read    = (descriptor_start || descriptor_b_active) && !host_modifier_use
                              && !descriptor_b_valid && !writeback_valid;
  assign descriptor_b_index   = 3'(descriptor_b_pair_q - descriptor_pair);
  assign descriptor_b_pairs   = 3'((4'(ctrl_ahead[11]) + 4'(ctrl_ahead[10:7]) + 4'd1) >> 1);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      descriptor_b_active <= 1'b0;
      descriptor_b_valid  <= 1'b0;
      descriptor_b_pair   <= '0;
      descriptor_b_left   <= '0;
    end else begin
      descriptor_b_valid <= descriptor_b_read;
      if (accept) begin
        descriptor_b_pair   <= ctrl_ahead[22:12] + 11'(descriptor_b_read);
        descriptor_b_left   <= descriptor_b_pairs - 3'(descriptor_b_read);
        descriptor_b_active <= descriptor_start && (!descriptor_b_read || descriptor_b_pairs != 3'd1);
      end else if (descriptor_b_read) begin
        descriptor_b_pair <= descriptor_b_pair + 11'd1;
        descriptor_b_left <= descriptor_b_left - 3'd1;
        if (descriptor_b_left == 3'd1)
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

  // FIELD SEQUENCER
  // Fields are taken in descriptor order. The sequencer reads the block of
  // each counter and the entry of each list on port A into one of two slots
  // and passes over random fields. The fetch-ahead unit below reads the list
  // controls and the ranges on the same port in the cycles left over. The
  // lane unit looks up its descriptors itself, so nothing is handed over but
  // the slot.
  typedef enum logic [1:0] {SEQ_IDLE, SEQ_FIELD, SEQ_READ} seq_state_t;
  typedef enum logic {READ_BLOCK, READ_ENTRY} read_kind_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic        wrap;
    logic [1:0]  lanes_m1;                     // n - 1
    logic [2:0]  words_m1;                     // template words of the field, less one
    logic [4:0]  low_word;                     // kL, the word of the field's least significant bit
    logic [4:0]  shift;                        // s, that bit's place in its word
    logic [4:0]  offset_bit;                   // o mod 32
    logic [4:0]  width_bit;                    // (w - 1) mod 32
    logic [11:0] pointer;
  } record_t;

  function automatic record_t decode(input logic [31:0] descriptor);
    logic [9:0] last_bit;                      // o + w - 1
    last_bit          = descriptor[9:0] + 10'(descriptor[16:10]);
    decode.kind       = descriptor[18:17];
    decode.wrap       = !descriptor[31];
    decode.lanes_m1   = descriptor[16:15];
    decode.words_m1   = 3'(last_bit[9:5] - descriptor[9:5]);
    decode.low_word   = last_bit[9:5];
    decode.shift      = ~last_bit[4:0];
    decode.offset_bit = descriptor[4:0];
    decode.width_bit  = descriptor[14:10];
    decode.pointer    = descriptor[30:19];
  endfunction

  function automatic logic uses_slot(input logic [1:0] kind);
    return (kind == MOD_COUNTER) || (kind == MOD_LIST);
  endfunction

  function automatic logic [3:0] slot_row(input logic slot, input logic [2:0] row);
    return {slot, row};
  endfunction

  seq_state_t   seq_state;
  read_kind_t   seq_read_kind;
  logic [3:0]   seq_field, seq_place, seq_place_next;
  logic         seq_slot, lane_slot;            // slots alternate in field order
  logic         seq_advance, seq_start, seq_pass, field_known;
  logic [30:15] field_descriptor;              // the bits the sequencer needs
  logic [11:1]  field_block_end;               // pair of p + 2n
  logic [10:0]  read_pair, read_last;
  logic [2:0]   read_row;
  logic         read_go, read_final;
  record_t      lane;
  logic [1:0]   slot_busy;                     // a field of the slot is fetched or walked
  logic [1:0]   slot_valid, slot_equal, slot_settled;
  logic         slot_release;
  logic         read_valid, read_final_q;
  read_kind_t   read_kind_q;
  logic [2:0]   read_row_q;
  logic         read_slot_q;
  logic [23:0]  list_front;                    // {next index, entry pointer} of the next list
  logic [1:0]   list_pairs_m1;
  logic [4:0]   list_count;
  logic         draw_go, control_go;            // the fetch-ahead unit reads on port A

  // The descriptor is looked up at the place the sequencer moves to and
  // registered, so the first read of a field starts from flops.
  assign seq_place_next = (seq_state == SEQ_IDLE) ? (accept ? 4'(ctrl_ahead[11]) : seq_place)
                                                  : seq_place + 4'(seq_advance);

  always_ff @(posedge clk)
    field_descriptor <= descriptors[seq_place_next][30:15];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      field_known <= 1'b0;
    else
      field_known <= store_valid[seq_place_next] && !accept;

  assign field_block_end = 11'((field_descriptor[30:19] + {9'd0, field_descriptor[16:15], 1'b0} + 12'd2) >> 1);

  // A counter or list waits until the lane unit leaves the field that used
  // the slot before it. A slot freed in the same cycle is taken only when
  // the fetch-ahead unit does not read, so that the fetch-ahead unit's
  // decision comes from flops and not from the lane unit's issue.
  logic seq_ready, seq_early;                  // seq_early: the field can start on flops alone

  assign seq_pass  = (seq_state == SEQ_FIELD) && (seq_field != modifier_count) && field_known
                   && !uses_slot(field_descriptor[18:17]);
  assign seq_ready = (seq_state == SEQ_FIELD) && (seq_field != modifier_count) && field_known
                   && uses_slot(field_descriptor[18:17])
                   && (field_descriptor[18:17] == MOD_COUNTER || list_count != 5'd0);
  assign seq_early = seq_ready && !slot_busy[seq_slot];
  assign seq_start = seq_early || (seq_ready && slot_release && lane_slot == seq_slot && !draw_go && !control_go);

  // port A reads, with the next pair formed beside the address so that the
  // increment does not follow the select
  logic [10:0] read_pair_next;

  logic        field_list;
  logic [10:0] field_pair;                     // first pair of the block or entry

  assign field_list     = (field_descriptor[18:17] == MOD_LIST);
  assign field_pair     = field_list ? list_front[11:1] : field_descriptor[30:20];
  assign list_pairs_m1  = 2'((3'(list_front[0]) + 3'(field_descriptor[16:15])) >> 1);
  assign read_pair_next = ((seq_state == SEQ_FIELD) ? field_pair : read_pair) + 11'd1;

  // The fetch-ahead unit reads in the cycles that the sequencer leaves.
  logic [10:0] ahead_pair;

  always_comb begin
    read_go         = 1'b0;
    read_final      = 1'b0;
    modifier_a_addr = ahead_pair;
    if (seq_state == SEQ_FIELD) begin
      read_go    = seq_start;
      read_final = field_list && (list_pairs_m1 == 2'd0);
      if (seq_start)
        modifier_a_addr = field_pair;
    end else if (seq_state == SEQ_READ) begin
      read_go         = 1'b1;
      read_final      = (read_pair == read_last);
      modifier_a_addr = read_pair;
    end
  end

  assign seq_advance = seq_pass || (read_go && read_final);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      seq_state     <= SEQ_IDLE;
      seq_read_kind <= READ_BLOCK;
      seq_field     <= '0;
      seq_place     <= '0;
      seq_slot      <= '0;
      read_pair     <= '0;
      read_last     <= '0;
      read_row      <= '0;
    end else begin
      seq_place <= seq_place_next;
      if (seq_advance)
        seq_field <= seq_field + 4'd1;
      if (seq_start)
        seq_slot <= !seq_slot;
      if (read_go) begin
        read_pair <= read_pair_next;
        read_row  <= (seq_state == SEQ_READ) ? read_row + 3'd1 : 3'd1;
      end

      case (seq_state)
        SEQ_IDLE:
          if (accept) begin
            seq_field <= '0;
            seq_slot  <= '0;
            seq_state <= SEQ_FIELD;
          end

        SEQ_FIELD:
          if (seq_field == modifier_count)
            seq_state <= SEQ_IDLE;
          else if (seq_start) begin
            if (field_list) begin
              seq_read_kind <= READ_ENTRY;
              read_last     <= list_front[11:1] + 11'(list_pairs_m1);
            end else begin
              seq_read_kind <= READ_BLOCK;
              read_last     <= field_block_end;
            end
            if (!read_final)
              seq_state <= SEQ_READ;
          end

        default:
          if (read_final)
            seq_state <= SEQ_FIELD;
      endcase
    end

  // the field being fetched
  logic       fetch_slot, fetch_odd;
  logic [1:0] fetch_lanes_m1;

  always_ff @(posedge clk)
    if (seq_start) begin
      fetch_slot     <= seq_slot;
      fetch_odd      <= field_descriptor[19];
      fetch_lanes_m1 <= field_descriptor[16:15];
    end

  // read tags, from the descriptor when the read starts a field and from the
  // registers of the field after that
  logic        read_odd_q;                     // group starts at an odd word
  logic [1:0]  read_lanes_m1_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= read_go;

  always_ff @(posedge clk) begin
    read_final_q    <= read_final;
    read_row_q      <= (seq_state == SEQ_READ) ? read_row : 3'd0;
    read_odd_q      <= (seq_state == SEQ_FIELD) ? field_descriptor[19] : fetch_odd;
    read_lanes_m1_q <= (seq_state == SEQ_FIELD) ? field_descriptor[16:15] : fetch_lanes_m1;
    read_slot_q     <= (seq_state == SEQ_FIELD) ? seq_slot : fetch_slot;
    if (seq_state == SEQ_FIELD && field_list)
      read_kind_q <= READ_ENTRY;
    else if (seq_state == SEQ_FIELD)
      read_kind_q <= READ_BLOCK;
    else
      read_kind_q <= seq_read_kind;
  end


  // SLOTS
  // Block words by address parity, so a pair read writes one word into each
  // bank. Step, next list index and entry parity wait beside the slot.
  logic [31:0] slot_even [16], slot_odd [16];
  (* ram_style = "logic" *) logic [31:0] slot_step [2];
  (* ram_style = "logic" *) logic [11:0] slot_list_next [2];
  logic [1:0]  slot_entry_odd;

  always_ff @(posedge clk)
    if (read_valid) begin
      slot_even[slot_row(read_slot_q, read_row_q)] <= modifier_a_q[31:0];
      slot_odd[slot_row(read_slot_q, read_row_q)]  <= modifier_a_q[63:32];
    end

  always_ff @(posedge clk) begin
    if (seq_start && field_list) begin
      slot_list_next[seq_slot] <= list_front[23:12];
      slot_entry_odd[seq_slot] <= list_front[0];
    end
    if (read_valid && read_kind_q == READ_BLOCK && read_row_q == 3'd0)
      slot_step[read_slot_q] <= read_odd_q ? modifier_a_q[63:32] : modifier_a_q[31:0];
  end

  // WRAP COMPARE
  // A counter block is compared a cycle behind its slot writes, because the
  // RAM output is too slow to compare on: each current lane against the last
  // lane n words before it, read from the slot banks. The two words of a
  // pair find their last lanes in different banks. The slot is complete
  // before the decision, and the lane unit takes the decision a stage after
  // its first step.
  logic        compare_valid, compare_first, compare_final, compare_swap, compare_counter, compare_odd;
  logic        compare_slot;
  logic [63:0] compare_pair;
  logic [2:0]  compare_row, compare_lanes;
  logic [1:0]  compare_current, compare_match;
  logic [3:0]  compare_place [2], compare_last [2];
  logic [31:0] compare_even_word, compare_odd_word, compare_word [2];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      compare_valid <= 1'b0;
    else
      compare_valid <= read_valid;

  always_ff @(posedge clk) begin
    compare_pair    <= modifier_a_q;
    compare_row     <= read_row_q;
    compare_slot    <= read_slot_q;
    compare_first   <= (read_row_q == 3'd0);
    compare_final   <= read_final_q;
    compare_swap    <= !read_lanes_m1_q[0];    // n odd
    compare_counter <= (read_kind_q == READ_BLOCK);
    compare_odd     <= read_odd_q;
    compare_lanes   <= 3'(read_lanes_m1_q) + 3'd1;
  end

  // places of the pair's words in the block, and of their last lanes
  always_comb
    for (int half = 0; half < 2; half++) begin
      compare_place[half]   = {compare_row, 1'(half)};
      compare_last[half]    = compare_place[half] - 4'(compare_lanes);
      compare_current[half] = compare_counter
                            && (compare_place[half] > 4'(compare_odd) + 4'(compare_lanes))
                            && (compare_place[half] <= 4'(compare_odd) + {compare_lanes, 1'b0});
    end

  always_comb begin
    compare_even_word = slot_even[slot_row(compare_slot, compare_swap ? compare_last[1][3:1] : compare_last[0][3:1])];
    compare_odd_word  = slot_odd[slot_row(compare_slot, compare_swap ? compare_last[0][3:1] : compare_last[1][3:1])];
    compare_word[0]   = compare_swap ? compare_odd_word : compare_even_word;
    compare_word[1]   = compare_swap ? compare_even_word : compare_odd_word;
    for (int half = 0; half < 2; half++)
      compare_match[half] = !compare_current[half] || (compare_pair[32*half +: 32] == compare_word[half]);
  end

  always_ff @(posedge clk)
    if (compare_valid)
      slot_equal[compare_slot] <= (compare_first || slot_equal[compare_slot]) && (&compare_match);

  // A slot is freed as the lane unit issues the last step of its field.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      slot_valid   <= '0;
      slot_busy    <= '0;
      slot_settled <= '0;
    end else begin
      if (slot_release) begin
        slot_valid[lane_slot]   <= 1'b0;
        slot_busy[lane_slot]    <= 1'b0;
        slot_settled[lane_slot] <= 1'b0;
      end
      if (seq_start)
        slot_busy[seq_slot] <= 1'b1;
      if (read_valid && read_final_q)
        slot_valid[read_slot_q] <= 1'b1;
      if (compare_valid && compare_final)
        slot_settled[compare_slot] <= 1'b1;
    end

  // FETCH AHEAD
  // Random and list fields are noted as their descriptors arrive, in field
  // order. This unit reads their block words on port A in the cycles that
  // the sequencer leaves: R - 1 for a ranged field, which becomes a job for
  // the generator after the random length, and the control and index of a
  // list, which become the list's entry pointer and next index for the
  // sequencer. A job register between the read and the generator lets the
  // next read overlap the draws of the last job. Results wait in a queue for
  // the lane unit.
  function automatic logic [1:0] range_digits_m1(input logic [47:0] range_top);   // bits 63:16 of R - 1
    if (range_top[47:32] != '0)
      return 2'd2;
    else if (range_top != '0)
      return 2'd1;
    else
      return 2'd0;
  endfunction

  function automatic logic [11:0] entry_offset(input logic [11:0] index, input logic [1:0] lanes_m1);
    logic [11:0] twice;
    twice = index << 1;
    return (lanes_m1 == 2'd0 ? index : twice) + (lanes_m1 == 2'd2 ? index : lanes_m1 == 2'd3 ? twice : 12'd0);
  endfunction

  // Random fields and lists are noted in two lists. Draws go first on the
  // port, because the lane unit waits longest for them. A field read in two
  // pairs takes both before the other list may read, so one register holds
  // the low word of either.
  logic [14:0]  draw_list [8];                 // {whole, lanes less one, block pointer} of each random field
  logic [13:0]  control_list [8];              // {lanes less one, block pointer} of each list
  logic [2:0]   draw_head, draw_tail, control_head, control_tail;
  logic [3:0]   draw_count, control_count;
  logic         draw_note, control_note, draw_high, control_high;
  logic         draw_final, control_final, low_pending;
  logic [14:0]  draw_front;
  logic [13:0]  control_front;
  logic [31:0]  group_low, group_first, group_second;
  logic         group_odd;
  logic [23:0]  list_control;
  logic [11:0]  list_index, list_start, list_base;
  logic         finish_valid, finish_list, list_push;   // the last pair of a field stands at port B
  logic [1:0]   finish_lanes_m1, list_lanes_m1;

  logic         job_valid, job_whole, job_length, job_taken, draw_load, job_load;
  logic [63:0]  job_range;
  logic [1:0]   job_lanes_m1;
  logic [4:0]   draw_reserved;                 // queue rows taken or promised

  // Places beside the stream's descriptors hold other words of the pair.
  logic note_place;

  assign note_place    = descriptor_write && (descriptor_write_place >= 4'(descriptor_pointer_odd))
                       && (descriptor_write_place < 4'(descriptor_pointer_odd) + modifier_count);
  assign draw_note     = note_place && (descriptor_write_data[18:17] == MOD_RANDOM
                                        || descriptor_write_data[18:17] == MOD_WHOLE);
  assign control_note  = note_place && (descriptor_write_data[18:17] == MOD_LIST);
  assign draw_front    = draw_list[draw_head];
  assign control_front = control_list[control_head];

  always_ff @(posedge clk) begin
    if (draw_note)
      draw_list[draw_tail] <= {descriptor_write_data[18:17] == MOD_WHOLE, descriptor_write_data[16:15],
                               descriptor_write_data[30:19]};
    if (control_note)
      control_list[control_tail] <= {descriptor_write_data[16:15], descriptor_write_data[30:19]};
  end

  // A field leaves its list with its last read, and the data are taken a
  // cycle later while the next field is read. A range is read only once the
  // job register will be free when it comes, because port B moves on in the
  // next cycle, and a list only while the list queue has room.
  logic port_free, locked, range_pending, draw_ready, whole_load;

  assign port_free     = (seq_state != SEQ_READ) && !seq_early;
  assign ahead_pair    = draw_go ? draw_front[11:1] + 11'(draw_high) : control_front[11:1] + 11'(control_high);
  assign locked        = draw_high || control_high;
  assign range_pending = finish_valid && !finish_list;
  assign draw_ready    = (draw_count != 4'd0) && !draw_front[14] && draw_load && !range_pending;
  assign draw_go       = port_free && (draw_high || (!locked && draw_ready));
  assign control_go    = port_free && (control_high || (!locked && !draw_ready && control_count != 4'd0
                                                       && list_count < 5'd13));
  assign draw_final    = draw_go && (draw_high || !draw_front[0]);
  assign control_final = control_go && (control_high || !control_front[0]);
  assign whole_load    = !draw_high && (draw_count != 4'd0) && draw_front[14] && draw_load && !range_pending;
  assign job_load      = whole_load || range_pending;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      draw_head     <= '0;
      draw_tail     <= '0;
      draw_count    <= '0;
      control_head  <= '0;
      control_tail  <= '0;
      control_count <= '0;
      draw_high     <= 1'b0;
      control_high  <= 1'b0;
      low_pending   <= 1'b0;
      finish_valid  <= 1'b0;
      list_push     <= 1'b0;
      group_odd     <= 1'b0;
    end else begin
      if (accept) begin
        draw_head     <= '0;
        draw_tail     <= '0;
        draw_count    <= '0;
        control_head  <= '0;
        control_tail  <= '0;
        control_count <= '0;
      end else begin
        if (draw_note)
          draw_tail <= draw_tail + 3'd1;
        if (whole_load || draw_final)
          draw_head <= draw_head + 3'd1;
        draw_count <= draw_count + 4'(draw_note) - 4'(whole_load || draw_final);
        if (control_note)
          control_tail <= control_tail + 3'd1;
        if (control_final)
          control_head <= control_head + 3'd1;
        control_count <= control_count + 4'(control_note) - 4'(control_final);
      end
      low_pending  <= (draw_go && !draw_final) || (control_go && !control_final);
      finish_valid <= draw_final || control_final;
      list_push    <= finish_valid && finish_list;
      if (draw_go || control_go)
        group_odd <= draw_go ? draw_front[0] : control_front[0];
      if (draw_go)
        draw_high <= !draw_final;
      if (control_go)
        control_high <= !control_final;
    end

  always_ff @(posedge clk) begin
    if (draw_final || control_final) begin
      finish_list     <= control_final;
      finish_lanes_m1 <= control_front[13:12];
    end
    if (finish_valid)
      list_lanes_m1 <= finish_lanes_m1;
  end

  // The first word of a group of two is word pointer[0] of the first pair,
  // which comes a cycle ahead when the group starts at an odd word.
  always_ff @(posedge clk)
    if (low_pending)
      group_low <= modifier_a_q[63:32];

  assign group_first  = group_odd ? group_low : modifier_a_q[31:0];
  assign group_second = group_odd ? modifier_a_q[31:0] : modifier_a_q[63:32];

  // list entry pointer and next index, a cycle after the index read
  always_ff @(posedge clk)
    if (finish_valid) begin
      list_control <= group_first[23:0];
      list_index   <= group_second[11:0];
    end

  assign list_start = frame_first ? 12'd0 : list_index;
  assign list_base  = list_control[23:12] + entry_offset(list_start, list_lanes_m1);

  // LIST QUEUE
  logic [23:0] list_queue [16];
  logic [3:0]  list_head, list_tail;
  logic        list_pop;

  assign list_pop   = seq_start && field_list;
  assign list_front = list_queue[list_head];

  always_ff @(posedge clk)
    if (list_push)
      list_queue[list_tail] <= {(list_start == list_control[11:0]) ? 12'd0 : list_start + 12'd1, list_base};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      list_head  <= '0;
      list_tail  <= '0;
      list_count <= '0;
    end else if (accept) begin
      list_head  <= '0;
      list_tail  <= '0;
      list_count <= '0;
    end else begin
      if (list_push)
        list_tail <= list_tail + 4'd1;
      if (list_pop)
        list_head <= list_head + 4'd1;
      list_count <= list_count + 5'(list_push) - 5'(list_pop);
    end

  // JOBS
  // The job register takes the random length at the release, when no job
  // waits, and then the fields. A ranged result takes one queue row of two
  // lanes, a whole-field draw one row for every two lanes.
  logic [4:0] job_rows;

  assign job_rows  = job_whole ? 5'(job_lanes_m1[1]) + 5'd1 : 5'd1;
  assign job_taken = job_valid && random_ready && (draw_reserved <= 5'd14);
  assign draw_load = !job_valid || job_taken;

  always_comb begin
    random_start     = job_taken;
    random_whole     = job_whole;
    random_range_m1  = job_range;
    random_digits_m1 = job_whole ? job_lanes_m1 : range_digits_m1(job_range[63:16]);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      job_valid    <= 1'b0;
      job_whole    <= 1'b0;
      job_length   <= 1'b0;
      job_lanes_m1 <= '0;
    end else if (accept) begin
      job_valid    <= (rel_len_mode == LEN_RANDOM);
      job_whole    <= 1'b0;
      job_length   <= 1'b1;
    end else if (job_load) begin
      job_valid    <= 1'b1;
      job_length   <= 1'b0;
      job_whole    <= whole_load;
      job_lanes_m1 <= draw_front[13:12];
    end else if (job_taken)
      job_valid <= 1'b0;

  // The range has no reset, so that its zero bits can be a synchronous clear.
  always_ff @(posedge clk) begin
    if (accept || whole_load)
      job_range[63:32] <= '0;
    else if (job_load)
      job_range[63:32] <= group_second;
    if (accept)
      job_range[31:11] <= '0;
    else if (job_load)
      job_range[31:11] <= group_first[31:11] | {21{whole_load}};
    if (accept)
      job_range[10:0] <= rel_len_max - rel_len;
    else if (job_load)
      job_range[10:0] <= group_first[10:0] | {11{whole_load}};
  end

  engine_random u_random (
    .clk, .rst_n,
    .seed_load(accept && rel_run_first),
    .seed({seed[3], seed[2], seed[1], seed[0]}),
    .job_start(random_start), .job_whole(random_whole),
    .job_range_m1(random_range_m1), .job_digits_m1(random_digits_m1),
    .ready(random_ready), .done(random_done),
    .result_valid, .result_pair, .result_lane, .result_low, .result_high);

  // Results are kept as rows of two 32-bit lanes, even and odd lanes apart,
  // so a ranged result writes its two lanes at once.
  logic         queue_pop;
  logic [31:0]  queue_even [16], queue_odd [16];
  logic [3:0]   queue_head, queue_tail;
  logic [2:0]   queue_count;
  logic [4:0]   queue_rows_popped;

  always_ff @(posedge clk)
    if (result_valid && !length_pending) begin
      if (result_pair || !result_lane[0])
        queue_even[queue_tail + 4'(result_lane[1])] <= result_low;
      if (result_pair || result_lane[0])
        queue_odd[queue_tail + 4'(result_lane[1])] <= result_pair ? result_high : result_low;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queue_head    <= '0;
      queue_tail    <= '0;
      queue_count   <= '0;
      draw_reserved <= '0;
    end else begin
      if (random_done && !length_pending)
        queue_tail <= queue_tail + 4'd1 + 4'(!result_pair && result_lane[1]);
      if (queue_pop)
        queue_head <= queue_head + 4'(queue_rows_popped);
      queue_count   <= queue_count + 3'(random_done && !length_pending) - 3'(queue_pop);
      draw_reserved <= draw_reserved + ((job_taken && !job_length) ? job_rows : 5'd0)
                     - (queue_pop ? queue_rows_popped : 5'd0);
    end

  // LANE UNIT
  // One 32-bit lane a cycle for every field of the frame. Step t reads
  // template word kL - t and lane t of the operand. The lane adder forms the
  // value lane, the funnel aligns it to the template word and a second adder
  // adds the template bits of a ranged field there, so F is never shifted
  // into lanes except when a counter restarts. A restarting counter leaves
  // the template as it is and runs the funnel the other way to write F back,
  // one lane behind its template words, which takes n + 1 steps. Value
  // lanes are not cut to w bits, because the field mask drops the bits above
  // the field at the merge, and only a counter's write-back is cut.
  typedef struct packed {
    logic        first;
    logic        header;                       // step writes a template word
    logic        header_last;
    logic [1:0]  kind;
    logic        wrap;
    logic        slot;
    logic [2:0]  lane;                         // t
    logic [1:0]  lanes_m1;
    logic [11:0] pointer;
    logic [11:0] list_next;
    logic [4:0]  word;
    logic [4:0]  shift;
    logic [31:0] width_mask;                   // top lane of a counter cut to w bits
    logic [31:0] field_mask;
  } step_t;

  // what the merge and write-back stages need, once the restart is known
  typedef struct packed {
    logic        first;
    logic        header;
    logic        header_last;
    logic        restart;
    logic [1:0]  kind;
    logic        writeback;
    logic [11:0] writeback_addr;
    logic [11:0] list_next;
    logic [4:0]  word;
    logic [31:0] writeback_mask;
    logic [31:0] field_mask;
  } merge_t;

  logic         lane_active, lane_ready, lane_issue, lane_last, lane_restart, lane_random, lane_known;
  logic [2:0]   lane_t, lane_steps_m1, lane_count;
  logic [3:0]   lane_field, lane_field_place, lane_lookup;
  logic [3:0]   lane_place;
  logic [31:0]  lane_slot_word, lane_queue_word, lane_width_mask;
  logic [31:0]  operand_issue, addend_issue;
  step_t        step_issue;

  // The lane unit looks up its own descriptors, a cycle ahead like the
  // sequencer, so it never waits for the sequencer to hand a field over.
  // The lookup address comes from flops only: the next field's place while
  // the current descriptor stands, and the current place until it arrives.
  assign lane_lookup = lane_known ? lane_field_place + 4'd1 : lane_field_place;

  always_ff @(posedge clk)
    if (!lane_known || (lane_issue && lane_last))
      lane <= decode(descriptors[lane_lookup]);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      lane_known <= 1'b0;
    else if (accept)
      lane_known <= 1'b0;
    else if (!lane_known || (lane_issue && lane_last))
      lane_known <= store_valid[lane_lookup];

  assign lane_active  = (frame_state == FRAME_RUN) && (lane_field != modifier_count) && lane_known;
  assign slot_release = lane_issue && lane_last && !lane_random;

  assign lane_random   = (lane.kind == MOD_RANDOM) || (lane.kind == MOD_WHOLE);
  // The step count needs the restart only at the last step, which for a
  // field of more than one word comes after the slot's decision has settled.
  // A counter of one template word ends at its first step unless it
  // restarts, so it waits for the decision.
  assign lane_restart  = (lane.kind == MOD_COUNTER) && (frame_first || (lane.wrap && slot_equal[lane_slot]));
  assign lane_count    = 3'(lane.lanes_m1) + 3'd1;
  assign lane_steps_m1 = lane_restart ? lane_count : lane.words_m1;
  assign lane_ready    = lane_random ? (queue_count != 3'd0)
                       : slot_valid[lane_slot] && (lane.kind != MOD_COUNTER || lane.words_m1 != 3'd0
                                                   || slot_settled[lane_slot]);
  assign lane_issue    = lane_active && lane_ready && !host_config_hold;
  assign lane_last     = (lane_t == lane_steps_m1);
  assign queue_pop     = lane_issue && lane_last && lane_random;
  assign queue_rows_popped = (lane.kind == MOD_WHOLE) ? 5'(lane.lanes_m1[1]) + 5'd1 : 5'd1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      lane_field       <= '0;
      lane_field_place <= '0;
      lane_t           <= '0;
      lane_slot        <= '0;
    end else begin
      if (accept)
        lane_field_place <= 4'(ctrl_ahead[11]);
      else if (lane_issue && lane_last)
        lane_field_place <= lane_field_place + 4'd1;
      if (accept)
        lane_slot <= '0;
      else if (slot_release)
        lane_slot <= !lane_slot;
      if (accept) begin
        lane_field <= '0;
        lane_t     <= '0;
      end else if (lane_issue) begin
        if (lane_last) begin
          lane_field <= lane_field + 4'd1;
          lane_t     <= '0;
        end else
          lane_t <= lane_t + 3'd1;
      end
    end

  // operand lane
  assign lane_place      = (lane.kind == MOD_LIST) ? 4'(slot_entry_odd[lane_slot]) + 4'(lane_t)
                         : 4'(lane.pointer[0]) + 4'(lane_count) + 4'd1 + 4'(lane_t);
  assign lane_slot_word  = lane_place[0] ? slot_odd[slot_row(lane_slot, lane_place[3:1])]
                                         : slot_even[slot_row(lane_slot, lane_place[3:1])];
  assign lane_queue_word = lane_t[0] ? queue_odd[queue_head + 4'(lane_t[1])] : queue_even[queue_head + 4'(lane_t[1])];
  assign lane_width_mask = 32'hFFFF_FFFF >> ~lane.width_bit;

  always_comb begin
    case (lane.kind)
      MOD_RANDOM:  operand_issue = (lane_t[2:1] != 2'd0) ? 32'd0 : lane_queue_word;
      MOD_WHOLE:   operand_issue = lane_queue_word;
      default:     operand_issue = lane_slot_word;
    endcase
    addend_issue = '0;
    if (lane.kind == MOD_COUNTER)
      addend_issue = (lane_t == 3'd0) ? slot_step[lane_slot] : {32{slot_step[lane_slot][31]}};

    step_issue                = '0;
    step_issue.first          = (lane_t == 3'd0);
    step_issue.header         = (lane_t <= lane.words_m1);
    step_issue.header_last    = (lane_t == lane.words_m1);
    step_issue.kind           = lane.kind;
    step_issue.wrap           = lane.wrap;
    step_issue.slot           = lane_slot;
    step_issue.lane           = lane_t;
    step_issue.lanes_m1       = lane.lanes_m1;
    step_issue.pointer        = lane.pointer;
    step_issue.word           = lane.low_word - 5'(lane_t);
    step_issue.shift          = lane.shift;
    step_issue.list_next      = slot_list_next[lane_slot];
    step_issue.width_mask     = lane_width_mask;
    step_issue.field_mask = ((lane_t == 3'd0) ? 32'hFFFF_FFFF << lane.shift : 32'hFFFF_FFFF)
                          & ((lane_t == lane.words_m1) ? 32'hFFFF_FFFF >> lane.offset_bit : 32'hFFFF_FFFF);
  end

  assign template_a_addr = {frame_stream, step_issue.word};

  // Bits k + 31 down to k of x, k from 0 to 31.
  function automatic logic [31:0] funnel(input logic [62:0] x, input logic [4:0] k);
    logic [46:0] by16;
    logic [38:0] by8;
    logic [34:0] by4;
    logic [32:0] by2;
    by16 = k[4] ? x[62:16] : x[46:0];
    by8  = k[3] ? by16[46:8] : by16[38:0];
    by4  = k[2] ? by8[38:4]  : by8[34:0];
    by2  = k[1] ? by4[34:2]  : by4[32:0];
    return k[0] ? by2[32:1] : by2[31:0];
  endfunction

  // lane adder
  step_t        step_add;
  merge_t       step_merge, step_align;
  logic         add_restart;
  logic [2:0]   add_lanes;
  logic [3:0]   writeback_offset;
  logic         valid_add, valid_align;
  logic [31:0]  operand_add, addend_add;
  logic [32:0]  lane_sum;
  logic         lane_carry;
  logic [31:0]  lane_value, value, word_align, aligned;
  logic [4:0]   align_shift;
  logic         wide_shift;                    // a shift of 32
  logic [62:0]  align_input;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      valid_add   <= 1'b0;
      valid_align <= 1'b0;
    end else begin
      valid_add   <= lane_issue;
      valid_align <= valid_add;
    end

  always_ff @(posedge clk) begin
    step_add    <= step_issue;
    operand_add <= operand_issue;
    addend_add  <= addend_issue;
  end

  // The restart is taken here, where the slot's decision has settled. The
  // funnel follows the adder in the same stage, with the lane before still
  // in the value register. A restart writes lane t - 1 at step t, from the
  // funnel.
  always_comb begin
    add_restart = (step_add.kind == MOD_COUNTER) && (frame_first || (step_add.wrap && slot_equal[step_add.slot]));
    add_lanes   = 3'(step_add.lanes_m1) + 3'd1;
    lane_sum    = 33'(operand_add) + 33'(addend_add) + 33'(!step_add.first && lane_carry);
    lane_value  = add_restart ? template_a_q : lane_sum[31:0];
    align_shift = add_restart ? step_add.shift : 5'd0 - step_add.shift;

    // A shift of 32 comes only without a restart. Its step is taken ahead of
    // the others and in the same level as the restart select, which keeps one
    // level off the path from the template RAM.
    wide_shift         = !add_restart && step_add.shift == 5'd0;
    align_input[62:32] = wide_shift ? 31'd0 : add_restart ? template_a_q[30:0] : lane_sum[30:0];
    align_input[31:0]  = wide_shift ? lane_sum[31:0] : step_add.first ? 32'd0 : value;

    step_merge.first       = step_add.first;
    step_merge.header      = step_add.header;
    step_merge.header_last = step_add.header_last;
    step_merge.restart     = add_restart;
    step_merge.kind        = step_add.kind;
    step_merge.list_next   = step_add.list_next;
    step_merge.word        = step_add.word;
    step_merge.field_mask  = step_add.field_mask;
    if (add_restart)
      step_merge.writeback = (step_add.lane != 3'd0);
    else
      step_merge.writeback = (step_add.kind == MOD_COUNTER) ? (step_add.lane < add_lanes)
                           : (step_add.kind == MOD_LIST) && (step_add.lane == 3'd0);
    writeback_offset          = (step_add.kind == MOD_LIST) ? 4'd1
                              : 4'd1 + 4'(add_lanes) + 4'(step_add.lane) - 4'(add_restart);
    step_merge.writeback_addr = step_add.pointer + 12'(writeback_offset);
    step_merge.writeback_mask = (step_add.lane == (add_restart ? add_lanes : 3'(step_add.lanes_m1)))
                              ? step_add.width_mask : 32'hFFFF_FFFF;
  end

  always_ff @(posedge clk)
    if (valid_add) begin
      step_align <= step_merge;
      word_align <= template_a_q;
      value      <= lane_value;
      aligned    <= funnel(align_input, align_shift);
      lane_carry <= lane_sum[32];
    end


  // align and merge
  logic [31:0] align_addend, merge_base, merge_mask, merged;
  logic [32:0] align_sum;
  logic        align_carry;

  // SHARED WORDS
  // Fields come in ascending order and each is walked downwards, so the only
  // word of a frame written twice is the first word of a field, which the
  // next field may end in. That word is kept here instead of being read back.
  logic        shared_valid;
  logic [4:0]  shared_word, opening_word;
  logic [31:0] shared_value, opening_value;

  always_comb begin
    align_addend = (step_align.kind == MOD_RANDOM) ? (word_align & step_align.field_mask) : 32'd0;
    align_sum    = 33'(aligned) + 33'(align_addend) + 33'(!step_align.first && align_carry);
    merge_base   = (shared_valid && step_align.word == shared_word) ? shared_value : word_align;
    merge_mask   = step_align.restart ? 32'd0 : step_align.field_mask;
    merged       = (merge_base & ~merge_mask) | (align_sum[31:0] & merge_mask);
  end

  always_ff @(posedge clk)
    if (valid_align)
      align_carry <= align_sum[32];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      shared_valid <= 1'b0;
    else if (accept)
      shared_valid <= 1'b0;
    else if (valid_align && step_align.header_last)
      shared_valid <= 1'b1;

  always_ff @(posedge clk)
    if (valid_align && step_align.header) begin
      if (step_align.first) begin
        opening_word  <= step_align.word;
        opening_value <= merged;
      end
      if (step_align.header_last) begin
        shared_word  <= step_align.first ? step_align.word : opening_word;
        shared_value <= step_align.first ? merged : opening_value;
      end
    end

  assign header_write      = valid_align && step_align.header;
  assign header_write_addr = {1'b0, merge_half, step_align.word, 2'd3};
  assign header_write_data = merged;

  // STATE WRITE-BACK
  // A counter keeps the value its last frame used, so each lane is written
  // as it is formed, and a list writes its next index with its first lane.
  // The write takes port B two cycles after the lane adder ahead of every
  // other user, which leaves no queue.
  logic [10:0] writeback_pair;
  logic        writeback_odd;
  logic [31:0] writeback_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      writeback_valid <= 1'b0;
    else
      writeback_valid <= valid_align && step_align.writeback;

  always_ff @(posedge clk) begin
    writeback_pair <= step_align.writeback_addr[11:1];
    writeback_odd  <= step_align.writeback_addr[0];
    writeback_data <= (step_align.kind == MOD_LIST) ? {20'd0, step_align.list_next}
                    : (step_align.restart ? aligned : value) & step_align.writeback_mask;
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
    end else
      modifier_b_addr  = descriptor_b_address;
  end

  // HEADER BUFFER
  // The frame in progress merges its fields into one half of the buffer
  // while the output stage reads the frame before from the other. The frame
  // marks the words it wrote, the marks pass to the output stage at the
  // hand-off, and a word that no field touched is read from the template
  // again at output time.
  logic [31:0] touched;                        // words written by the frame in progress
  logic [4:0]  output_word_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      merge_half <= 1'b0;
    else if (hand_free)
      merge_half <= !merge_half;

  // The marks are cleared at every release and copied at every hand-off,
  // before any read, so they need no reset.
  always_ff @(posedge clk) begin
    if (accept)
      touched <= '0;
    else if (header_write)
      touched[step_align.word] <= 1'b1;
    if (hand_free)
      output_touched <= touched;
  end

  assign stage_done = (seq_state == SEQ_IDLE) && (lane_field == modifier_count) && (draw_count == 4'd0) && (control_count == 4'd0)
                    && !valid_add && !valid_align && !writeback_valid
                    && (launch_phase == 2'd3) && (detail_pending == 2'd0) && (detail_q == 2'd0);

  // OUTPUT STAGE
  logic        output_descriptor_done;
  logic [4:0]  output_words_m1;
  logic        output_issue, output_inflight, output_pop, output_all_issued;
  (* ram_style = "logic" *) logic [31:0] output_fifo_data [2];
  logic [1:0]  output_fifo_last;
  logic        output_fifo_head;
  logic [1:0]  output_fifo_count;
  logic [6:0]  output_stream;

  // A touched word waits for the read port of the configuration RAM, and no
  // word is read while the host holds the configuration or template RAM.
  assign output_half  = !merge_half;
  assign output_pop   = hw_valid && hw_ready;
  logic output_next;                           // the output stage has room for the next word

  assign output_next  = output_busy && output_descriptor_done && !output_all_issued
                      && (2'(output_fifo_count + 2'(output_inflight) - 2'(output_pop)) < 2'd2);
  assign output_wants = output_next && output_touched[output_word];
  assign output_issue = output_next && !(host_state == HOST_ACCESS && host_target != TARGET_MODIFIER)
                      && (!output_touched[output_word] || config_free);
  assign template_b_addr = host_template_use ? bus_addr[11:0] : {output_stream, output_word};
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
      if (output_issue) begin
        if (output_word == output_words_m1)
          output_all_issued <= 1'b1;
        else
          output_word <= output_word + 5'd1;
      end

      if (output_inflight) begin
        output_fifo_data[output_fifo_head ^ output_fifo_count[0]]
          <= store_word;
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

  // The interval is read only at a release that follows a hand-off, so it
  // needs no reset, and the release sets it as a synchronous load.
  always_ff @(posedge clk)
    if (accept)
      interval <= 16'd1;
    else if (!output_held && interval != 16'hFFFF)
      interval <= interval + 16'd1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      release_waiting <= 1'b0;
      max_cycles      <= '0;
    end else begin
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
