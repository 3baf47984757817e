// Tag map, counter sets, per-port counters and receive registers of one receiver.
module rx_counters
  import tgen_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,            // por only, the counts survive rst_core and rst_rx

  input  logic        bus_req,
  input  logic        bus_write,
  input  logic [19:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic [1:0]  bus_status,
  output logic [31:0] bus_rdata,

  input  logic        event_valid,
  output logic        event_ready,
  input  logic [2:0]  event_class,
  input  logic [1:0]  event_lost,
  input  logic [9:0]  event_tag,
  input  logic [31:0] event_seq,
  input  logic [31:0] event_latency,
  input  logic [10:0] event_length,

  output logic        clear_running
);
  typedef enum logic [2:0] {JOB_IDLE, JOB_UPDATE, JOB_COPY, JOB_ZERO, JOB_CLEAR} job_t;
  typedef enum logic [1:0] {SLOT_PRE, SLOT_MAIN, SLOT_COPY, SLOT_CLEAR} slot_t;
  typedef enum logic [1:0] {A_PASS, A_INVERT, A_ONES, A_SEEN} a_mode_t;
  typedef enum logic [2:0] {B_ZERO, B_LATENCY, B_SEQ, B_DIFF, B_LENGTH} b_mode_t;
  typedef enum logic [1:0] {T_ZERO, T_MAIN, T_SAVED} t_mode_t;
  typedef enum logic [3:0] {
    HOST_NONE, HOST_ANSWER, HOST_TAG_READ, HOST_TAG_WAIT, HOST_TAG_WRITE,
    HOST_COUNTER, HOST_SET, HOST_SNAPSHOT, HOST_COUNTER_CLEAR
  } host_t;
  typedef enum logic [2:0] {
    KIND_NONE, KIND_READ, KIND_WINDOW, KIND_CLEAR, KIND_SNAPSHOT, KIND_SET, KIND_COUNTER
  } kind_t;

  localparam logic [2:0] CLASS_SIGNED = 3'd0, CLASS_UNSIGNED = 3'd1, CLASS_ER = 3'd2, CLASS_OVERSIZE = 3'd3,
                         CLASS_RUNT = 3'd4, CLASS_FCS = 3'd5, CLASS_DROPPED = 3'd6;
  localparam int CNT_FRAMES = 0, CNT_FCS = 1, CNT_RUNTS = 2, CNT_OVERSIZE = 3, CNT_ER = 4,
                 CNT_DROPPED = 5, CNT_UNSIGNED = 6, CNT_UNMAPPED = 7, CNT_OUTSIDE = 8;
  localparam logic [31:0] WINDOW_RESET = 32'h3B9A_CA00;

  // BLOCK RAMS
  // Port A belongs to the set engine and port B to the tag map. Pair rows
  // 0 to 6 of a set use RAM 0 (bits [15:0]) and RAM 1 (bits [31:16]) with
  // four top bits, T rows 0 to 5 use RAM 2, and the rows left over hold the
  // tag map, two entries to a half-word.
  logic [2:0][17:0] ram_do_a, ram_do_b, ram_di_a, ram_di_b;
  logic [2:0][9:0]  ram_row_a, ram_row_b;
  logic [2:0]       ram_we_a, ram_we_b;
  logic [1:0]       tag_lanes;

  for (genvar r = 0; r < 3; r++) begin : g_ram
    logic [13:0] address_a, address_b;

    assign address_a = {ram_row_a[r], 4'b0011};
    assign address_b = {ram_row_b[r], 2'b00, tag_lanes};

    DP16KD #(.DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .REGMODE_A("OUTREG"), .REGMODE_B("NOREG")) u_ram (
      .CLKA(clk_core), .CEA(1'b1), .OCEA(1'b1), .WEA(ram_we_a[r]), .RSTA(1'b0),
      .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
      .DIA0(ram_di_a[r][0]), .DIA1(ram_di_a[r][1]), .DIA2(ram_di_a[r][2]), .DIA3(ram_di_a[r][3]), .DIA4(ram_di_a[r][4]),
      .DIA5(ram_di_a[r][5]), .DIA6(ram_di_a[r][6]), .DIA7(ram_di_a[r][7]), .DIA8(ram_di_a[r][8]), .DIA9(ram_di_a[r][9]),
      .DIA10(ram_di_a[r][10]), .DIA11(ram_di_a[r][11]), .DIA12(ram_di_a[r][12]), .DIA13(ram_di_a[r][13]),
      .DIA14(ram_di_a[r][14]), .DIA15(ram_di_a[r][15]), .DIA16(ram_di_a[r][16]), .DIA17(ram_di_a[r][17]),
      .ADA0(address_a[0]), .ADA1(address_a[1]), .ADA2(address_a[2]), .ADA3(address_a[3]), .ADA4(address_a[4]),
      .ADA5(address_a[5]), .ADA6(address_a[6]), .ADA7(address_a[7]), .ADA8(address_a[8]), .ADA9(address_a[9]),
      .ADA10(address_a[10]), .ADA11(address_a[11]), .ADA12(address_a[12]), .ADA13(address_a[13]),
      .DOA0(ram_do_a[r][0]), .DOA1(ram_do_a[r][1]), .DOA2(ram_do_a[r][2]), .DOA3(ram_do_a[r][3]), .DOA4(ram_do_a[r][4]),
      .DOA5(ram_do_a[r][5]), .DOA6(ram_do_a[r][6]), .DOA7(ram_do_a[r][7]), .DOA8(ram_do_a[r][8]), .DOA9(ram_do_a[r][9]),
      .DOA10(ram_do_a[r][10]), .DOA11(ram_do_a[r][11]), .DOA12(ram_do_a[r][12]), .DOA13(ram_do_a[r][13]),
      .DOA14(ram_do_a[r][14]), .DOA15(ram_do_a[r][15]), .DOA16(ram_do_a[r][16]), .DOA17(ram_do_a[r][17]),
      .CLKB(clk_core), .CEB(1'b1), .OCEB(1'b1), .WEB(ram_we_b[r]), .RSTB(1'b0),
      .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
      .DIB0(ram_di_b[r][0]), .DIB1(ram_di_b[r][1]), .DIB2(ram_di_b[r][2]), .DIB3(ram_di_b[r][3]), .DIB4(ram_di_b[r][4]),
      .DIB5(ram_di_b[r][5]), .DIB6(ram_di_b[r][6]), .DIB7(ram_di_b[r][7]), .DIB8(ram_di_b[r][8]), .DIB9(ram_di_b[r][9]),
      .DIB10(ram_di_b[r][10]), .DIB11(ram_di_b[r][11]), .DIB12(ram_di_b[r][12]), .DIB13(ram_di_b[r][13]),
      .DIB14(ram_di_b[r][14]), .DIB15(ram_di_b[r][15]), .DIB16(ram_di_b[r][16]), .DIB17(ram_di_b[r][17]),
      .ADB0(address_b[0]), .ADB1(address_b[1]), .ADB2(address_b[2]), .ADB3(address_b[3]), .ADB4(address_b[4]),
      .ADB5(address_b[5]), .ADB6(address_b[6]), .ADB7(address_b[7]), .ADB8(address_b[8]), .ADB9(address_b[9]),
      .ADB10(address_b[10]), .ADB11(address_b[11]), .ADB12(address_b[12]), .ADB13(address_b[13]),
      .DOB0(ram_do_b[r][0]), .DOB1(ram_do_b[r][1]), .DOB2(ram_do_b[r][2]), .DOB3(ram_do_b[r][3]), .DOB4(ram_do_b[r][4]),
      .DOB5(ram_do_b[r][5]), .DOB6(ram_do_b[r][6]), .DOB7(ram_do_b[r][7]), .DOB8(ram_do_b[r][8]), .DOB9(ram_do_b[r][9]),
      .DOB10(ram_do_b[r][10]), .DOB11(ram_do_b[r][11]), .DOB12(ram_do_b[r][12]), .DOB13(ram_do_b[r][13]),
      .DOB14(ram_do_b[r][14]), .DOB15(ram_do_b[r][15]), .DOB16(ram_do_b[r][16]), .DOB17(ram_do_b[r][17])
    );
  end

  // DECLARATIONS
  typedef struct packed {
    logic       valid;
    slot_t      kind;
    logic       t_group;
    logic [2:0] row;
    logic [6:0] set;
    logic       zero;                 // slot of a zeroing pass
  } slot_desc_t;

  logic        running;                      // por has ended
  logic        event_full, event_lookup, event_decided, decide;
  logic [2:0]  latched_class;
  logic [1:0]  latched_lost;
  logic [9:0]  latched_tag;
  logic [31:0] latched_seq, latched_latency;
  logic [10:0] latched_length;
  logic [7:0]  latched_entry;
  logic [31:0] latency_window;

  logic        host_tag_issue, lookup_issue, lookup_pending;
  logic [9:0]  tag_index;
  logic [1:0]  tag_ram, tag_ram_read;
  logic        tag_lane_read;
  logic [7:0]  tag_entry;
  host_t       host_state;

  logic [8:0][31:0] counter;
  logic [3:0]  counter_head, pass_left;
  logic [8:0]  pass_one;
  logic [2:0]  pass_dropped, increment;
  logic        counters_clear;

  job_t        job;
  logic [4:0]  step;                           // saturates during a clear
  logic [6:0]  job_set, update_set, snapshot_set;             // job_set counts the sets of a clear
  logic [2:0]  clear_row;
  logic [1:0]  clear_drain;
  logic        clear_last;
  logic        update_pending, clear_pending, zero_pending, host_clear_sets;
  logic        snapshot_request, snapshot_zero, snapshot_now;
  logic [6:0]  snapshot_target;
  logic        update_done, copy_done;

  slot_desc_t  issue, stage1, stage2, stage3;
  logic [2:0]  read_row_p, read_row_t, write_row_t;
  logic        write_p, write_t;
  logic [3:0]  result_top;
  logic [31:0] result;

  logic [31:0] a_source, a_operand, b_operand;
  logic [3:0]  top_source, top_operand;
  logic [32:0] main_sum;
  logic [4:0]  top_sum;
  logic        carry_in, top_carry_in, top_carry_out, keep_top, saved_top;
  a_mode_t     a_mode;
  b_mode_t     b_mode;
  t_mode_t     t_mode;

  logic [31:0] seen, difference;
  logic        ahead, in_window, duplicate, late, lost_step, replace_min, replace_max;
  logic [4:0]  behind;
  logic [5:0]  shift_left;
  logic        ahead_far, ahead_half;         // shift of 32 or more, of 16 to 31
  logic        carry_frames, carry_late, carry_bytes, carry_sum_top, carry_frames_top, carry_dup_top;

  logic [6:0][31:0] snapshot_pair;          // pair row mains, [0] at the read end
  logic [5:0][15:0] snapshot_t;             // T row mains, [0] at the read end
  logic [6:0][3:0]  snapshot_pair_top;
  logic [5:0][1:0]  snapshot_t_top;
  logic [15:0]      snapshot_dup, snapshot_bytes, t_hold;
  logic [2:0]       pair_head, t_head, set_row;
  logic             pair_rotate, t_rotate, t_stepped, set_pair;

  logic [6:0]  offset;
  logic        region_port, region_tag;
  logic [3:0]  counter_index;
  logic [31:0] register_data, read_data;
  logic [1:0]  answer_status;
  logic        answer;
  kind_t       register_kind;

  // TAG MAP PORT
  // The host and the event lookup share port B, so a lookup reads an entry
  // either before or after a host write of it and never a part of one.
  assign host_tag_issue = host_state == HOST_TAG_READ || host_state == HOST_TAG_WRITE;
  assign lookup_issue   = event_lookup && !lookup_pending && !host_tag_issue;
  assign tag_index      = host_tag_issue ? bus_addr[9:0] : latched_tag;
  assign tag_ram        = tag_index[9:8] == 2'd3 ? 2'd2 : tag_index[9:8];
  assign tag_lanes      = tag_index[0] ? 2'b10 : 2'b01;

  always_comb
    for (int r = 0; r < 3; r++) begin
      ram_row_b[r] = r == 2 ? {tag_index[7:1], 2'b11, tag_index[8]} : {tag_index[7:1], 3'b111};
      ram_di_b[r]  = {1'b0, bus_wdata[7:0], 1'b0, bus_wdata[7:0]};
      ram_we_b[r]  = host_state == HOST_TAG_WRITE && tag_ram == 2'(r);
    end

  always_ff @(posedge clk_core) begin
    tag_ram_read  <= tag_ram;
    tag_lane_read <= tag_index[0];
  end

  logic [17:0] tag_word;

  always_comb
    unique case (tag_ram_read)
      2'd0:    tag_word = ram_do_b[0];
      2'd1:    tag_word = ram_do_b[1];
      default: tag_word = ram_do_b[2];
    endcase

  assign tag_entry = tag_lane_read ? tag_word[16:9] : tag_word[7:0];

  logic unused_tag_bits;
  assign unused_tag_bits = tag_word[17] ^ tag_word[8];

  // PER-PORT COUNTERS
  // The nine counters rotate through one adder, so each passes it once in
  // nine cycles, and a read waits for its counter at the head.
  always_comb begin
    increment = 3'd0;
    if (pass_left != 4'd0)
      increment = counter_head == 4'(CNT_DROPPED) ? pass_dropped : {2'b00, pass_one[counter_head]};
  end

  // The clear is synchronous only, so it maps to the flops' own reset, and
  // it holds while por does.
  always_ff @(posedge clk_core) begin
    for (int i = 0; i < 8; i++) counter[i] <= counter[i + 1];
    counter[8] <= counter[0] + 32'(increment);
    if (counters_clear) counter <= '0;
  end

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n) counter_head <= 4'd0;
    else        counter_head <= counter_head == 4'd8 ? 4'd0 : counter_head + 4'd1;

  // EVENTS
  assign event_ready = !event_full && running;
  assign decide      = event_full && !event_lookup && !event_decided && !counters_clear;

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n) begin
      event_full     <= 1'b0;
      event_lookup   <= 1'b0;
      event_decided  <= 1'b0;
      lookup_pending <= 1'b0;
      pass_left      <= 4'd0;
      pass_one       <= '0;
      pass_dropped   <= 3'd0;
      update_pending <= 1'b0;
      update_set     <= 7'd0;
      latched_class  <= 3'd0;
      latched_lost   <= 2'd0;
      latched_tag    <= 10'd0;
      latched_entry  <= 8'd0;
    end else begin
      if (event_valid && event_ready) begin
        event_full    <= 1'b1;
        event_lookup  <= event_class == CLASS_SIGNED;
        latched_class <= event_class;
        latched_lost  <= event_lost;
        latched_tag   <= event_tag;
      end

      lookup_pending <= lookup_issue;
      if (lookup_pending) begin
        latched_entry <= tag_entry;
        event_lookup  <= 1'b0;
      end

      if (pass_left != 4'd0) pass_left <= pass_left - 4'd1;

      if (decide) begin
        event_decided <= 1'b1;
        pass_left     <= 4'd9;
        pass_one      <= '0;
        pass_dropped  <= {1'b0, latched_lost};
        unique case (latched_class)
          CLASS_SIGNED, CLASS_UNSIGNED:
            if (clear_running) pass_dropped <= {1'b0, latched_lost} + 3'd1;
            else begin
              pass_one[CNT_FRAMES] <= 1'b1;
              if (latched_class == CLASS_UNSIGNED)       pass_one[CNT_UNSIGNED] <= 1'b1;
              else if (!latched_entry[7])                pass_one[CNT_UNMAPPED] <= 1'b1;
              else if (latched_latency > latency_window) pass_one[CNT_OUTSIDE]  <= 1'b1;
              else begin
                update_pending <= 1'b1;
                update_set     <= latched_entry[6:0];
              end
            end
          CLASS_ER:       pass_one[CNT_ER]       <= 1'b1;
          CLASS_OVERSIZE: pass_one[CNT_OVERSIZE] <= 1'b1;
          CLASS_RUNT:     pass_one[CNT_RUNTS]    <= 1'b1;
          CLASS_FCS:      pass_one[CNT_FCS]      <= 1'b1;
          CLASS_DROPPED:  pass_dropped <= {1'b0, latched_lost} + 3'd1;
          default: ;
        endcase
      end

      if (update_done) update_pending <= 1'b0;

      if (event_decided && pass_left == 4'd0 && !update_pending) begin
        event_full    <= 1'b0;
        event_decided <= 1'b0;
      end
    end

  always_ff @(posedge clk_core)
    if (event_valid && event_ready) begin
      latched_seq     <= event_seq;
      latched_latency <= event_latency;
      latched_length  <= event_length;
    end

  // SET ENGINE
  // A job issues one row read per cycle to each group. The data leaves the
  // output register two cycles later into the adder, and the result is
  // written in the cycle after that. An update and a zeroing pass alternate
  // pair and T rows, so no group reads and writes in one cycle.
  function automatic logic [2:0] pre_row(input logic [1:0] index);
    unique case (index)
      2'd0:    pre_row = 3'd4;
      2'd1:    pre_row = 3'd6;
      2'd2:    pre_row = 3'd2;
      default: pre_row = 3'd3;
    endcase
  endfunction

  // Pair rows in order on even indices, T rows 4, 0, 1, 2, 3, 5 on odd ones.
  function automatic logic [2:0] main_row(input logic [3:0] index);
    if (!index[0])                 main_row = index[3:1];
    else if (index[3:1] == 3'd0)   main_row = 3'd4;
    else if (index[3:1] == 3'd5)   main_row = 3'd5;
    else                           main_row = index[3:1] - 3'd1;
  endfunction

  // Issue
  always_comb begin
    issue      = '0;
    issue.set  = job_set;
    issue.zero = job == JOB_ZERO;
    unique case (job)
      JOB_UPDATE:
        if (step < 5'd4) begin
          issue.valid = 1'b1;
          issue.kind  = SLOT_PRE;
          issue.row   = pre_row(step[1:0]);
        end else if (step < 5'd16 || step == 5'd18) begin
          issue.valid   = 1'b1;
          issue.kind    = SLOT_MAIN;
          issue.t_group = step[0];
          issue.row     = step == 5'd18 ? 3'd6 : main_row(4'(step - 5'd4));
        end
      JOB_ZERO:
        if (step < 5'd13) begin
          issue.valid   = 1'b1;
          issue.kind    = SLOT_MAIN;
          issue.t_group = step[0];
          issue.row     = main_row(step[3:0]);
        end
      JOB_COPY:
        if (step < 5'd7) begin
          issue.valid = 1'b1;
          issue.kind  = SLOT_COPY;
          issue.row   = step[2:0];
        end
      JOB_CLEAR:
        if (!clear_last) begin
          issue.valid = 1'b1;
          issue.kind  = SLOT_CLEAR;
          issue.row   = clear_row;
        end
      default: ;
    endcase
    read_row_p = issue.row;
    read_row_t = issue.row;
  end

  // Port A rows and write data
  // A clear writes a T row beside each pair row except pair row 2, whose
  // minimum takes all ones.
  always_comb begin
    write_p      = stage3.valid && (stage3.kind == SLOT_CLEAR || (stage3.kind == SLOT_MAIN && !stage3.t_group));
    write_t      = stage3.valid && ((stage3.kind == SLOT_CLEAR && stage3.row != 3'd2) ||
                                    (stage3.kind == SLOT_MAIN && stage3.t_group));
    write_row_t  = stage3.kind == SLOT_CLEAR && stage3.row > 3'd2 ? stage3.row - 3'd1 : stage3.row;
    ram_we_a     = {write_t, write_p, write_p};
    ram_row_a[0] = write_p ? {stage3.set, stage3.row} : {job_set, read_row_p};
    ram_row_a[1] = ram_row_a[0];
    ram_row_a[2] = write_t ? {stage3.set, write_row_t} : {job_set, read_row_t};
    ram_di_a[0]  = {result_top[1:0], result[15:0]};
    ram_di_a[1]  = {result_top[3:2], result[31:16]};
    ram_di_a[2]  = {result_top[1:0], result[31:16]};
  end

  // Adder stage
  // A T row enters the upper half, and a lower half of all ones carries the
  // carry in up to bit 16.
  assign a_source   = stage2.t_group ? {ram_do_a[2][15:0], 16'hFFFF} : {ram_do_a[1][15:0], ram_do_a[0][15:0]};
  assign top_source = stage2.t_group ? {2'b00, ram_do_a[2][17:16]} : {ram_do_a[1][17:16], ram_do_a[0][17:16]};

  always_comb begin
    a_mode    = A_PASS;
    b_mode    = B_ZERO;
    t_mode    = T_ZERO;
    keep_top  = 1'b0;
    carry_in  = 1'b0;
    saved_top = 1'b0;
    unique case (stage2.kind)
      SLOT_PRE:
        unique case (stage2.row)
          3'd4: begin a_mode = A_INVERT; b_mode = B_SEQ;     carry_in = 1'b1; end
          3'd2: begin a_mode = A_INVERT; b_mode = B_LATENCY; end
          3'd3: begin a_mode = A_INVERT; b_mode = B_LATENCY; carry_in = 1'b1; end
          default: ;
        endcase
      SLOT_MAIN:
        if (stage2.zero) begin
          if (stage2.t_group || (stage2.row != 3'd4 && stage2.row != 3'd6)) a_mode = A_ONES;
          carry_in = stage2.t_group || (stage2.row != 3'd2 && stage2.row != 3'd4 && stage2.row != 3'd6);
        end else if (!stage2.t_group) begin
          keep_top  = 1'b1;
          t_mode    = T_SAVED;
          saved_top = stage2.row == 3'd6 ? carry_dup_top : carry_sum_top;
          unique case (stage2.row)
            3'd0: begin b_mode = B_LATENCY; t_mode = T_MAIN; end
            3'd1: b_mode = B_LENGTH;
            3'd2: if (replace_min) begin a_mode = A_ONES; b_mode = B_LATENCY; carry_in = 1'b1; end
            3'd3: if (replace_max) begin a_mode = A_ONES; b_mode = B_LATENCY; carry_in = 1'b1; end
            3'd4: if (ahead) begin b_mode = B_DIFF; carry_in = 1'b1; end
            3'd5: if (ahead || lost_step) b_mode = B_DIFF;
            3'd6: begin a_mode = A_SEEN; if (lost_step) b_mode = B_DIFF; end
            default: ;
          endcase
        end else begin
          keep_top = 1'b1;
          t_mode   = T_SAVED;
          unique case (stage2.row)
            3'd4: begin carry_in = duplicate;    t_mode = T_MAIN; end
            3'd0: begin carry_in = 1'b1;         saved_top = carry_dup_top; end
            3'd1: begin carry_in = carry_frames; t_mode = T_MAIN; end
            3'd2: begin carry_in = late;         saved_top = carry_frames_top; end
            3'd3: begin carry_in = carry_late;   saved_top = carry_frames_top; end
            3'd5: begin carry_in = carry_bytes;  saved_top = carry_frames_top; end
            default: ;
          endcase
        end
      SLOT_CLEAR: begin
        a_mode   = A_ONES;
        carry_in = stage2.row != 3'd2;
      end
      default: ;
    endcase
  end

  always_comb begin
    unique case (a_mode)
      A_PASS:   a_operand = a_source;
      A_INVERT: a_operand = ~a_source;
      A_ONES:   a_operand = '1;
      default:  a_operand = seen;
    endcase
    unique case (b_mode)
      B_LATENCY: b_operand = latched_latency;
      B_SEQ:     b_operand = latched_seq;
      B_DIFF:    b_operand = difference;
      B_LENGTH:  b_operand = {21'd0, latched_length};
      default:   b_operand = '0;
    endcase
    main_sum = {1'b0, a_operand} + {1'b0, b_operand} + 33'(carry_in);
    unique case (t_mode)
      T_MAIN:  top_carry_in = main_sum[32];
      T_SAVED: top_carry_in = saved_top;
      default: top_carry_in = 1'b0;
    endcase
    top_operand   = keep_top ? top_source : 4'd0;
    top_sum       = {1'b0, top_operand} + 5'(top_carry_in);
    top_carry_out = stage2.t_group ? top_sum[2] : top_sum[4];
  end

  // Results, carries, snapshot tops and sequence state
  assign ahead_far  = !difference[31] && (|difference[30:5] || difference[4:0] == 5'd31);
  assign ahead_half = !difference[31] && !ahead_far && difference[4:0] >= 5'd15;

  always_ff @(posedge clk_core) begin
    result     <= main_sum[31:0];
    result_top <= top_sum[3:0];

    if (stage2.valid && stage2.kind == SLOT_MAIN && !stage2.zero) begin
      if (stage2.t_group)
        unique case (stage2.row)
          3'd4: carry_dup_top <= top_carry_out;
          3'd0: begin carry_frames <= main_sum[32]; carry_dup_top <= top_carry_out; end
          3'd1: carry_frames_top <= top_carry_out;
          3'd2: begin carry_late <= main_sum[32]; carry_frames_top <= top_carry_out; end
          3'd3: carry_frames_top <= top_carry_out;
          default: ;
        endcase
      else begin
        if (stage2.row == 3'd1) carry_bytes <= main_sum[32];
        if (stage2.row != 3'd6) carry_sum_top <= top_carry_out;
      end
    end

    if (stage2.valid && stage2.kind == SLOT_PRE)
      unique case (stage2.row)
        3'd4: difference  <= main_sum[31:0];
        3'd6:
          if (ahead_far)       seen <= 32'd1;
          else if (ahead_half) seen <= {a_source[15:0], 15'd0, difference[4:0] == 5'd15};
          else                 seen <= a_source;
        3'd2: replace_min <= !main_sum[32];
        3'd3: replace_max <= main_sum[32];
        default: ;
      endcase

    if (stage2.valid && stage2.kind == SLOT_COPY) begin
      snapshot_pair_top[stage2.row] <= {ram_do_a[1][17:16], ram_do_a[0][17:16]};
      if (stage2.row != 3'd6) snapshot_t_top[stage2.row] <= ram_do_a[2][17:16];
      if (stage2.row == 3'd4) snapshot_dup <= ram_do_a[2][15:0];
      if (stage2.row == 3'd5) snapshot_bytes <= ram_do_a[2][15:0];
    end

    // The difference holds from step 3 and the window from step 4, so the
    // duplicate and late flags hold from step 5.
    if (job == JOB_UPDATE && step == 5'd3) begin
      ahead      <= !difference[31];
      in_window  <= &difference[31:5];
      behind     <= ~difference[4:0];
      shift_left <= ahead_far ? 6'd0 : ahead_half ? 6'(difference[4:0] - 5'd15) : 6'(difference[4:0]) + 6'd1;
    end

    if (job == JOB_UPDATE && step == 5'd4) begin
      duplicate <= in_window && seen[behind];
      late      <= !ahead && !(in_window && seen[behind]);
      lost_step <= !ahead && in_window && !seen[behind];
      if (!ahead && in_window && !seen[behind]) difference <= '1;
    end

    // A late frame inside the window sets its bit by adding it to the
    // window in the last row, once the lost row has taken all ones.
    if (job == JOB_UPDATE && step == 5'd17 && lost_step) difference <= 32'd1 << behind;

    // The load took any shift of 16 or more, so at most 15 remain.
    if (job == JOB_UPDATE && step >= 5'd4 && ahead && shift_left != 6'd0) begin
      seen       <= {seen[30:0], shift_left == 6'd1};
      shift_left <= shift_left - 6'd1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n) running <= 1'b0;
    else        running <= 1'b1;

  always_ff @(posedge clk_core) begin
    stage1 <= issue;
    stage2 <= stage1;
    stage3 <= stage2;
    if (!running) begin
      stage1.valid <= 1'b0;
      stage2.valid <= 1'b0;
      stage3.valid <= 1'b0;
    end
  end

  logic unused_stage;
  assign unused_stage = stage3.zero;

  // JOBS
  assign update_done = job == JOB_UPDATE && step == 5'd21;
  assign copy_done   = job == JOB_COPY && step == 5'd8;
  // The engine takes a snapshot in the cycle of its request and straight
  // after an update, so one that waits for a whole update is answered in
  // 31 cycles. Snapshots go before waiting updates.
  assign snapshot_now    = snapshot_request ||
                           (host_state == HOST_NONE && bus_req && bus_write && !region_tag &&
                            register_kind == KIND_SNAPSHOT && !clear_running);
  assign snapshot_target = snapshot_request ? snapshot_set : bus_wdata[6:0];

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n) begin
      job           <= JOB_IDLE;
      step          <= 5'd0;
      job_set       <= 7'd0;
      clear_row     <= 3'd0;
      clear_last    <= 1'b0;
      clear_drain   <= 2'd0;
      zero_pending  <= 1'b0;
      clear_pending <= 1'b1;
    end else begin
      if (step != 5'd31) step <= step + 5'd1;
      if (job == JOB_CLEAR && !clear_last) begin
        clear_row <= clear_row == 3'd6 ? 3'd0 : clear_row + 3'd1;
        if (clear_row == 3'd6) job_set <= job_set + 7'd1;
        clear_last <= clear_row == 3'd6 && job_set == 7'd127;
      end
      if (job == JOB_CLEAR && clear_last) clear_drain <= clear_drain + 2'd1;
      unique case (job)
        JOB_IDLE: begin
          step <= 5'd0;
          if (snapshot_now) begin
            job     <= JOB_COPY;
            job_set <= snapshot_target;
          end else if (zero_pending) begin
            job          <= JOB_ZERO;
            zero_pending <= 1'b0;
          end else if (update_pending) begin
            job     <= JOB_UPDATE;
            job_set <= update_set;
          end else if (clear_pending) begin
            job           <= JOB_CLEAR;
            clear_pending <= 1'b0;
            clear_row     <= 3'd0;
            job_set       <= 7'd0;
            clear_last    <= 1'b0;
            clear_drain   <= 2'd0;
          end
        end
        JOB_UPDATE:
          if (update_done && snapshot_now) begin
            job     <= JOB_COPY;
            step    <= 5'd0;
            job_set <= snapshot_target;
          end else if (update_done) job <= JOB_IDLE;
        JOB_COPY:
          if (copy_done) begin
            job          <= JOB_IDLE;
            zero_pending <= snapshot_zero;
          end
        JOB_ZERO:  if (step == 5'd15) job <= JOB_IDLE;
        JOB_CLEAR: if (clear_last && clear_drain == 2'd2) job <= JOB_IDLE;
        default:   job <= JOB_IDLE;
      endcase
      if (host_clear_sets) clear_pending <= 1'b1;
    end

  assign clear_running = clear_pending || job == JOB_CLEAR;

  // SNAPSHOT
  // The copy shifts the mains in row by row, and a read turns the two
  // rotating chains until its row reaches the read end, so a read needs no
  // wide selector. The tops and the two T mains of the narrow words stay in
  // place.
  always_ff @(posedge clk_core) begin
    if ((stage2.valid && stage2.kind == SLOT_COPY) || pair_rotate) begin
      for (int i = 0; i < 6; i++) snapshot_pair[i] <= snapshot_pair[i + 1];
      snapshot_pair[6] <= pair_rotate ? snapshot_pair[0] : {ram_do_a[1][15:0], ram_do_a[0][15:0]};
    end
    if ((stage2.valid && stage2.kind == SLOT_COPY && stage2.row != 3'd6) || t_rotate) begin
      for (int i = 0; i < 5; i++) snapshot_t[i] <= snapshot_t[i + 1];
      snapshot_t[5] <= t_rotate ? snapshot_t[0] : ram_do_a[2][15:0];
    end
    if (t_rotate) t_hold <= snapshot_t[0];
  end

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n) begin
      pair_head <= 3'd0;
      t_head    <= 3'd0;
      t_stepped <= 1'b0;
    end else begin
      if (copy_done) begin
        pair_head <= 3'd0;
        t_head    <= 3'd0;
      end
      if (pair_rotate) pair_head <= pair_head == 3'd6 ? 3'd0 : pair_head + 3'd1;
      if (t_rotate)    t_head    <= t_head == 3'd5 ? 3'd0 : t_head + 3'd1;
      t_stepped <= host_state == HOST_SET && (t_stepped || t_rotate);
    end

  assign pair_rotate = host_state == HOST_SET && set_pair && pair_head != set_row;
  assign t_rotate    = host_state == HOST_SET && !set_pair && !(t_head == set_row && t_stepped);

  // HOST REGISTERS
  // Every read answers through one selector, from the address, which stays
  // on the bus until the answer.
  assign offset        = bus_addr[6:0];
  assign region_port   = bus_addr[19:16] == REG_PORT && bus_addr[15:7] == 9'd0;
  assign region_tag    = bus_addr[19:16] == 4'h4 && bus_addr[15:10] == 6'd0;
  assign counter_index = offset[3:0];

  always_comb begin
    set_pair = 1'b1;
    unique case (offset[3:0])
      4'h8:    begin set_pair = 1'b0; set_row = 3'd1; end
      4'hD:    begin set_pair = 1'b0; set_row = 3'd3; end
      4'hA:    set_row = 3'd1;
      4'hC:    set_row = 3'd5;
      4'hF:    set_row = 3'd2;
      4'h0:    set_row = 3'd3;
      4'h1:    set_row = 3'd0;
      4'h3:    set_row = 3'd4;
      default: set_row = 3'd6;
    endcase
  end

  always_comb begin
    register_data     = '0;
    register_kind     = KIND_NONE;
    unique case (offset[6:0])
      7'h40: begin register_data = latency_window; register_kind = KIND_WINDOW; end
      7'h41: register_kind = KIND_CLEAR;
      7'h42: begin register_data = {31'd0, clear_running}; register_kind = KIND_READ; end
      7'h43: register_kind = KIND_SNAPSHOT;
      7'h49: begin register_data = {24'd0, snapshot_t_top[5], snapshot_t_top[3], snapshot_t_top[2], snapshot_t_top[1]};
                   register_kind = KIND_READ; end
      7'h4B: begin register_data = {16'd0, snapshot_bytes}; register_kind = KIND_READ; end
      7'h4E: begin register_data = {8'd0, snapshot_pair_top[6], snapshot_t_top[0], snapshot_t_top[4], snapshot_dup};
                   register_kind = KIND_READ; end
      7'h52: begin register_data = {8'd0, snapshot_pair_top[5], snapshot_pair_top[4], snapshot_pair_top[3],
                                    snapshot_pair_top[2], snapshot_pair_top[1], snapshot_pair_top[0]};
                   register_kind = KIND_READ; end
      7'h48, 7'h4A, 7'h4C, 7'h4D, 7'h4F, 7'h50, 7'h51, 7'h53, 7'h54: register_kind = KIND_SET;
      7'h60, 7'h61, 7'h62, 7'h63, 7'h64, 7'h65, 7'h66, 7'h67, 7'h68: register_kind = KIND_COUNTER;
      default: ;
    endcase
    if (!region_port) register_kind = KIND_NONE;
  end

  always_comb
    unique case (host_state)
      HOST_TAG_WAIT: read_data = {24'd0, tag_entry};
      HOST_COUNTER:  read_data = counter[0];
      HOST_SET:      read_data = set_pair ? snapshot_pair[0] : {snapshot_t[0], t_hold};
      default:       read_data = bus_write ? 32'd0 : register_data;
    endcase

  always_comb
    unique case (host_state)
      HOST_ANSWER, HOST_TAG_WAIT, HOST_TAG_WRITE: answer = 1'b1;
      HOST_COUNTER:       answer = counter_head == counter_index;
      HOST_SET:           answer = set_pair ? pair_head == set_row : t_head == set_row && t_stepped;
      HOST_SNAPSHOT:      answer = copy_done;
      HOST_COUNTER_CLEAR: answer = pass_left == 4'd0 && !decide;
      default:            answer = 1'b0;
    endcase

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n) begin
      host_state       <= HOST_NONE;
      latency_window   <= WINDOW_RESET;
      snapshot_request <= 1'b0;
      snapshot_zero    <= 1'b0;
      snapshot_set     <= 7'd0;
      host_clear_sets  <= 1'b0;
      counters_clear   <= 1'b1;
      answer_status    <= BUS_OK;
      bus_ack          <= 1'b0;
      bus_status       <= BUS_OK;
      bus_rdata        <= '0;
    end else begin
      host_clear_sets <= 1'b0;
      counters_clear  <= host_state == HOST_COUNTER_CLEAR && answer;
      bus_ack         <= answer;
      if (answer) begin
        bus_status <= answer_status;
        bus_rdata  <= read_data;
        host_state <= HOST_NONE;
      end
      if (job == JOB_COPY) snapshot_request <= 1'b0;
      if (host_state == HOST_TAG_READ) host_state <= HOST_TAG_WAIT;

      if (host_state == HOST_NONE && bus_req) begin
        answer_status <= BUS_OK;
        host_state    <= HOST_ANSWER;
        if (region_tag)
          if (bus_write) host_state <= HOST_TAG_WRITE;
          else           host_state <= HOST_TAG_READ;
        else unique case (register_kind)
          KIND_NONE: answer_status <= BUS_UNMAPPED;
          KIND_READ: if (bus_write) answer_status <= BUS_REFUSED;
          KIND_SET:
            if (bus_write) answer_status <= BUS_REFUSED;
            else host_state <= HOST_SET;
          KIND_COUNTER:
            if (bus_write) answer_status <= BUS_REFUSED;
            else host_state <= HOST_COUNTER;
          KIND_WINDOW: if (bus_write) latency_window <= bus_wdata;
          KIND_CLEAR:
            if (!bus_write) ;
            else if (clear_running) answer_status <= BUS_REFUSED;
            else begin
              host_clear_sets <= bus_wdata[0];
              if (bus_wdata[1]) host_state <= HOST_COUNTER_CLEAR;
            end
          KIND_SNAPSHOT:
            if (!bus_write) ;
            else if (clear_running) answer_status <= BUS_REFUSED;
            else begin
              snapshot_request <= 1'b1;
              snapshot_zero    <= bus_wdata[31];
              snapshot_set     <= bus_wdata[6:0];
              host_state       <= HOST_SNAPSHOT;
            end
          default: ;
        endcase
      end
    end
endmodule
