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
  typedef enum logic [1:0] {JOB_IDLE, JOB_UPDATE, JOB_COPY, JOB_CLEAR} job_t;
  typedef enum logic [1:0] {OP_PRE, OP_MAIN, OP_COPY, OP_CLEAR} op_t;
  typedef enum logic [1:0] {A_PASS, A_INVERT, A_SEEN, A_MERGE} a_mode_t;
  typedef enum logic [3:0] {
    HOST_IDLE, HOST_ANSWER, HOST_TAG_READ, HOST_TAG_WAIT, HOST_TAG_WRITE,
    HOST_COUNTER, HOST_SET, HOST_SNAPSHOT, HOST_COUNTER_CLEAR
  } host_t;

  localparam logic [2:0] CLASS_SIGNED = 3'd0, CLASS_UNSIGNED = 3'd1, CLASS_ER = 3'd2, CLASS_OVERSIZE = 3'd3,
                         CLASS_RUNT = 3'd4, CLASS_FCS = 3'd5, CLASS_DROPPED = 3'd6;
  localparam int CNT_FRAMES = 0, CNT_FCS = 1, CNT_RUNTS = 2, CNT_OVERSIZE = 3, CNT_ER = 4,
                 CNT_DROPPED = 5, CNT_UNSIGNED = 6, CNT_UNMAPPED = 7, CNT_OUTSIDE = 8;
  localparam logic [31:0] WINDOW_RESET = 32'h3B9A_CA00;

  typedef struct packed {
    logic       valid;
    op_t        op;
    logic [2:0] row;
    logic [6:0] set;
    logic       zero;                    // a copy that zeroes the set
  } pair_op_t;

  typedef struct packed {
    logic       valid;
    logic       copy;
    logic [1:0] row;
  } t_op_t;

  // DECLARATIONS
  logic [2:0][17:0] ram_do_a, ram_do_b, ram_di_a, ram_di_b;
  logic [2:0][9:0]  ram_row_a, ram_row_b;
  logic [2:0][1:0]  ram_lanes_b;
  logic [2:0]       ram_we_a, ram_we_b;

  logic        running;                  // por has ended
  job_t        job;
  logic [4:0]  step;
  logic [6:0]  job_set;
  logic [2:0]  clear_row;
  logic        clear_last, clear_pending, host_clear_sets;

  pair_op_t    issue, pair1, pair2;
  logic        write_pair;
  logic [2:0]  write_row;
  logic [6:0]  write_set;
  t_op_t       t_issue, t1, t2;
  logic        t_write, t_write_late;
  logic [1:0]  t_write_row, t_write_row_late;

  logic [31:0] pair_main;
  logic [3:0]  pair_top;
  logic [15:0] t_main;
  logic [1:0]  t_top;

  a_mode_t     a_mode, a_mode_next;
  logic        sel_latency, sel_seq, sel_difference, sel_length;
  logic        carry_in, keep_top, joined;
  logic        latency_next, seq_next, difference_next, length_next, carry_next, keep_next, joined_next;
  logic [31:0] a_operand, b_operand;
  logic [32:0] main_sum;
  logic [33:0] wide_sum;                 // the carry in enters below bit 0
  logic [4:0]  top_sum;
  logic [35:0] result;
  logic        top_carry, bytes_carry;

  logic        t_carry_in, t_joined, t_main_carry, t_top_carry;
  logic [16:0] t_sum;
  logic [2:0]  t_top_sum;
  logic [17:0] t_result;

  logic [31:0] difference, seen, seen_work;   // seen is zero outside the W row
  logic        ahead, hit, far, pre16, duplicate, replace_min, replace_max;
  logic        seen_shifting, seen_issued;
  logic [3:0]  seen_count, seen_count_next;
  logic [15:0] window_half;              // the half of W that holds bit k

  logic        event_full, event_lookup, lookup_pending, event_decided, event_hold, decide;
  logic [2:0]  latched_class;
  logic [1:0]  latched_lost;
  logic [9:0]  latched_tag;
  logic [31:0] latched_seq, latched_latency;
  logic [10:0] latched_length;
  logic [7:0]  latched_entry;
  logic        update_pending;
  logic [6:0]  update_set;
  logic [31:0] latency_window;
  logic        outside;
  logic [32:0] window_left;              // negative when the latency is outside

  logic [9:0]  tag_index;
  logic        host_tag_issue, lookup_issue, tag_lane;
  logic [7:0]  tag_entry;

  logic [17:0][15:0] counter;            // [0] is the head
  logic [4:0]  counter_head;
  logic [4:0]  turn_left;
  logic [8:0]  turn_one;
  logic [2:0]  turn_dropped, counter_add;
  logic [16:0] counter_sum;
  logic        counter_carry, counters_clear, counter_low_done;

  logic        snapshot_request, snapshot_zero, start_copy, copy_done, seen_issue;
  logic [6:0]  snapshot_set;
  logic [7:0][31:0] snapshot_pair;       // [0] is the head
  logic [2:0]  snapshot_head;
  logic [31:0] snapshot_tops;
  logic [3:0][15:0] snapshot_t;          // [0] is the head
  logic [1:0]  snapshot_t_head;
  logic [2:0]  snapshot_tops_turn;
  logic [7:0]  snapshot_t_top;
  logic        pair_rotate, t_rotate, tops_rotate;

  host_t       host_state;
  logic [6:0]  offset;
  logic        region_port, region_tag;
  logic [2:0]  set_row, read_row;
  logic        set_pair, set_t, set_tops;
  logic [1:0]  set_t_row;
  logic        set_tops_turn;
  logic        read_pair, read_t;        // the register waits for its ring
  logic [1:0]  read_t_row;
  logic        read_tops_turn;
  logic        read_window, read_status, read_head, read_late, read_tops_low, read_tops_high,
               read_dup_top, read_tag;
  logic [31:0] read_word;
  logic [1:0]  answer_status;
  logic        answer, counter_low;

  // BLOCK RAMS
  // Pair row r of set s is word 8s + r of RAM 0 (bits [15:0], top bits [1:0])
  // and RAM 1 (bits [31:16], top bits [3:2]). T row q is word 4s + q of RAM 2,
  // whose upper half holds the tag map. Port A of RAM 0 and RAM 1 only reads
  // and port B only writes, port A of RAM 2 carries the T rows and port B the
  // tag map.
  for (genvar r = 0; r < 3; r++) begin : g_ram
    logic [13:0] address_a, address_b;

    assign address_a = {ram_row_a[r], 4'b0011};
    assign address_b = {ram_row_b[r], 2'b00, ram_lanes_b[r]};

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

  assign pair_main = {ram_do_a[1][15:0], ram_do_a[0][15:0]};
  assign pair_top  = {ram_do_a[1][17:16], ram_do_a[0][17:16]};
  assign t_main    = ram_do_a[2][15:0];
  assign t_top     = ram_do_a[2][17:16];

  always_comb begin
    ram_row_a[0]   = {job_set, issue.row};
    ram_row_a[1]   = {job_set, issue.row};
    ram_row_a[2]   = {1'b0, job_set, t_write ? t_write_row : t_issue.row};
    ram_we_a       = {t_write, 2'b00};
    ram_di_a[0]    = '0;
    ram_di_a[1]    = '0;
    ram_di_a[2]    = t_result;
    ram_row_b[0]   = {write_set, write_row};
    ram_row_b[1]   = {write_set, write_row};
    ram_row_b[2]   = {1'b1, tag_index[9:1]};
    ram_lanes_b    = {tag_index[0] ? 2'b10 : 2'b01, 2'b11, 2'b11};
    ram_we_b       = {host_state == HOST_TAG_WRITE, write_pair, write_pair};
    ram_di_b[0]    = {result[33:32], result[15:0]};
    ram_di_b[1]    = {result[35:34], result[31:16]};
    ram_di_b[2]    = {1'b0, bus_wdata[7:0], 1'b0, bus_wdata[7:0]};
  end

  // JOBS
  // An update reads E, W, the minimum and the maximum first, then reads and
  // rewrites pair rows 0 to 6 and the four T rows, and rewrites W once its
  // shift has ended. A copy reads the eight pair rows and the four T rows,
  // and zeroes them behind the copy if asked. A clear writes constants.
  function automatic logic [2:0] pre_row(input logic [1:0] index);
    unique case (index)
      2'd0:    pre_row = 3'd6;
      2'd1:    pre_row = 3'd7;
      2'd2:    pre_row = 3'd4;
      default: pre_row = 3'd5;
    endcase
  endfunction

  always_comb begin
    issue      = '0;
    issue.set  = job_set;
    issue.zero = snapshot_zero;
    t_issue    = '0;
    unique case (job)
      JOB_UPDATE: begin
        if (step < 5'd4) begin
          issue.valid = 1'b1;
          issue.op    = OP_PRE;
          issue.row   = pre_row(step[1:0]);
        end else if (step < 5'd11) begin
          issue.valid = 1'b1;
          issue.op    = OP_MAIN;
          issue.row   = 3'(step - 5'd4);
        end else if (!seen_issued && (!seen_shifting || seen_count_next == 4'd0)) begin
          issue.valid = 1'b1;
          issue.op    = OP_MAIN;
          issue.row   = 3'd7;
        end
        // T rows 3, 0, 1 and 2, row 2 after the bytes carry
        t_issue.valid = step == 5'd4 || step == 5'd5 || step == 5'd6 || step == 5'd10;
        unique case (step)
          5'd4:    t_issue.row = 2'd3;
          5'd5:    t_issue.row = 2'd0;
          5'd6:    t_issue.row = 2'd1;
          default: t_issue.row = 2'd2;
        endcase
      end
      JOB_COPY: begin
        if (step < 5'd8) begin
          issue.valid = 1'b1;
          issue.op    = OP_COPY;
          issue.row   = step[2:0];
        end
        t_issue.valid = step < 5'd4;
        t_issue.copy  = 1'b1;
        t_issue.row   = step[1:0];
      end
      JOB_CLEAR:
        if (!clear_last) begin
          issue.valid = 1'b1;
          issue.op    = OP_CLEAR;
          issue.row   = clear_row;
        end
      default: ;
    endcase
  end

  // T writes of an update follow their read by three cycles, those of a
  // zeroing copy fill steps 4 to 7, and a clear writes beside pair rows 0 to 3.
  always_comb begin
    t_write     = t_write_late;
    t_write_row = t_write_row_late;
    if (job == JOB_COPY && snapshot_zero && step[4:2] == 3'd1) begin
      t_write     = 1'b1;
      t_write_row = step[1:0];
    end
    if (job == JOB_CLEAR && !clear_last && !clear_row[2]) begin
      t_write     = 1'b1;
      t_write_row = clear_row[1:0];
    end
  end

  always_ff @(posedge clk_core) begin
    pair1            <= issue;
    pair2            <= pair1;
    write_pair       <= pair2.valid && (pair2.op == OP_MAIN || pair2.op == OP_CLEAR || (pair2.op == OP_COPY && pair2.zero));
    write_row        <= pair2.row;
    write_set        <= pair2.set;
    t1               <= t_issue;
    t2               <= t1;
    t_write_late     <= t2.valid && !t2.copy;
    t_write_row_late <= t2.row;
    if (!running) begin
      pair1.valid  <= 1'b0;
      pair2.valid  <= 1'b0;
      write_pair   <= 1'b0;
      t1.valid     <= 1'b0;
      t2.valid     <= 1'b0;
      t_write_late <= 1'b0;
    end
  end

  // PAIR ADDER
  // The controls are decoded from the operation one stage ahead and
  // registered. The minimum, the maximum, a clear and a zeroing copy take
  // A = seen, which is zero in every row but W, and all ones come from the
  // difference register, which is set to ones where they are needed.
  always_comb begin
    a_mode_next     = A_PASS;
    latency_next    = 1'b0;
    seq_next        = 1'b0;
    difference_next = 1'b0;
    length_next     = 1'b0;
    carry_next      = 1'b0;
    keep_next       = 1'b1;
    joined_next     = 1'b0;
    unique case (pair1.op)
      OP_PRE: begin
        a_mode_next = A_INVERT;
        unique case (pair1.row)
          3'd6:    begin seq_next = 1'b1; carry_next = 1'b1; end
          3'd4:    latency_next = 1'b1;
          3'd5:    begin latency_next = 1'b1; carry_next = 1'b1; end
          default: ;
        endcase
      end
      OP_MAIN:
        unique case (pair1.row)
          3'd0: begin carry_next = 1'b1; joined_next = 1'b1; end
          3'd1: length_next = 1'b1;
          3'd2: begin latency_next = 1'b1; joined_next = 1'b1; end
          3'd3: difference_next = ahead || hit && !duplicate;
          3'd4: if (replace_min) begin a_mode_next = A_SEEN; latency_next = 1'b1; end
          3'd5: if (replace_max) begin a_mode_next = A_SEEN; latency_next = 1'b1; end
          3'd6: if (ahead) begin difference_next = 1'b1; carry_next = 1'b1; end
          default:
            if (ahead) begin a_mode_next = A_SEEN; carry_next = 1'b1; end
            else a_mode_next = A_MERGE;
        endcase
      default: begin
        keep_next       = 1'b0;
        a_mode_next     = A_SEEN;
        if (pair1.op == OP_COPY && pair1.row[2:1] == 2'b11) a_mode_next = A_PASS;
        difference_next = pair1.row == 3'd4;
      end
    endcase
  end

  always_ff @(posedge clk_core) begin
    a_mode         <= a_mode_next;
    sel_latency    <= latency_next;
    sel_seq        <= seq_next;
    sel_difference <= difference_next;
    sel_length     <= length_next;
    carry_in       <= carry_next;
    keep_top       <= keep_next;
    joined         <= joined_next;
  end

  always_comb begin
    unique case (a_mode)
      A_PASS:   a_operand = pair_main;
      A_INVERT: a_operand = ~pair_main;
      A_SEEN:   a_operand = seen;
      default:  a_operand = pair_main | seen;
    endcase
    b_operand = ({32{sel_latency}} & latched_latency) | ({32{sel_seq}} & latched_seq) |
                ({32{sel_difference}} & difference) | ({32{sel_length}} & {21'd0, latched_length});
    wide_sum  = {1'b0, a_operand, 1'b1} + {1'b0, b_operand, carry_in};
    main_sum  = wide_sum[33:1];
    top_sum   = {1'b0, keep_top ? pair_top : 4'd0} + 5'(joined ? main_sum[32] : top_carry && keep_top);
  end

  always_ff @(posedge clk_core) begin
    result <= {top_sum[3:0], main_sum[31:0]};
    if (pair2.valid && pair2.op == OP_MAIN) begin
      top_carry <= top_sum[4];
      if (pair2.row == 3'd1) bytes_carry <= main_sum[32];
    end
    if (pair2.valid && pair2.op == OP_PRE)
      unique case (pair2.row)
        3'd6: begin
          difference <= main_sum[31:0];
          ahead      <= !main_sum[31];
          hit        <= main_sum[31] && &main_sum[30:5];
        end
        3'd4:    replace_min <= !main_sum[32];
        3'd5:    replace_max <= main_sum[32];
        default: ;
      endcase
    // A frame that fills the window takes one from lost, and a clear or a
    // zeroing copy writes all ones into the minimum.
    if (job == JOB_UPDATE && step == 5'd4 && hit && !duplicate || start_copy || job == JOB_CLEAR)
      difference <= '1;
  end

  // SEQUENCE WINDOW
  // d = s - E. A frame ahead shifts W by d + 1, taking 16 of it at the load,
  // so at most 15 single shifts remain. A frame up to 32 behind loads 2^k
  // with k = E - 1 - s, built the same way, which the W row then ORs in.
  // The W row issues in the last shift cycle and takes the result one stage
  // later. ahead and hit are registered with d, which may later hold ones.
  assign far   = |difference[30:5] || &difference[4:0];
  assign pre16 = difference[4] || &difference[3:0];
  assign seen_count_next = ahead ? seen_count + 4'd1 : seen_count - 4'd1;
  assign window_half     = difference[4] ? pair_main[15:0] : pair_main[31:16];

  always_ff @(posedge clk_core) begin
    if (pair2.valid && pair2.op == OP_PRE && pair2.row == 3'd7) begin
      seen_work     <= '0;
      seen_count    <= ~difference[3:0];
      seen_shifting <= (ahead && !far || hit) && difference[3:0] != 4'hF;
      duplicate     <= hit && window_half[~difference[3:0]];
      if (ahead && !far) seen_work <= pre16 ? {pair_main[15:0], 16'd0} : pair_main;
      if (hit)           seen_work <= difference[4] ? 32'd1 : 32'h0001_0000;
    end else if (seen_shifting) begin
      seen_work  <= {seen_work[30:0], 1'b0};
      seen_count <= seen_count_next;
      if (seen_count_next == 4'd0) seen_shifting <= 1'b0;
    end
    if (!running) seen_shifting <= 1'b0;

    if (pair1.valid && pair1.op == OP_MAIN && pair1.row == 3'd7) seen <= seen_work;
    if (!running || pair2.valid && pair2.op == OP_MAIN && pair2.row == 3'd7) seen <= '0;
  end

  // T ADDER
  // T row 3 holds duplicates [17:0] whole, and its carry runs on through the
  // top bits of rows 0, 1 and 2 while their mains count late frames and bytes.
  always_comb begin
    t_joined = 1'b0;
    unique case (t2.row)
      2'd3:    begin t_carry_in = hit && duplicate; t_joined = 1'b1; end
      2'd0:    t_carry_in = !ahead && !(hit && duplicate);
      2'd1:    t_carry_in = t_main_carry;
      default: t_carry_in = bytes_carry;
    endcase
    t_sum     = {1'b0, t_main} + 17'(t_carry_in);
    t_top_sum = {1'b0, t_top} + 3'(t_joined ? t_sum[16] : t_top_carry);
  end

  always_ff @(posedge clk_core) begin
    t_result <= {t_top_sum[1:0], t_sum[15:0]};
    if (job != JOB_UPDATE) t_result <= '0;
    if (t2.valid && !t2.copy) begin
      t_main_carry <= t_sum[16];
      t_top_carry  <= t_top_sum[2];
    end
  end

  // ENGINE CONTROL
  // A snapshot may start in the cycle in which an update issues its W row,
  // once its T rows are written, since the copy then reads every row after
  // its write and adds after the W row.
  assign seen_issue = issue.valid && issue.op == OP_MAIN && issue.row == 3'd7;
  assign start_copy = snapshot_request &&
                      (job == JOB_IDLE || (job == JOB_UPDATE && (seen_issued || seen_issue) && step >= 5'd13));
  assign copy_done  = job == JOB_COPY && step == 5'd9;

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n) begin
      running       <= 1'b0;
      job           <= JOB_IDLE;
      step          <= 5'd0;
      job_set       <= 7'd0;
      clear_row     <= 3'd0;
      clear_last    <= 1'b0;
      clear_pending <= 1'b1;
      seen_issued   <= 1'b0;
    end else begin
      running <= 1'b1;
      if (step != 5'd31) step <= step + 5'd1;
      if (seen_issue) seen_issued <= 1'b1;

      if (job == JOB_CLEAR && !clear_last) begin
        clear_row <= clear_row + 3'd1;
        if (clear_row == 3'd7) job_set <= job_set + 7'd1;
        clear_last <= clear_row == 3'd7 && job_set == 7'd127;
      end

      if (start_copy) begin
        job     <= JOB_COPY;
        step    <= 5'd0;
        job_set <= snapshot_set;
      end else
        unique case (job)
          JOB_IDLE: begin
            step        <= 5'd0;
            seen_issued <= 1'b0;
            if (update_pending) begin
              job     <= JOB_UPDATE;
              job_set <= update_set;
            end else if (clear_pending) begin
              job           <= JOB_CLEAR;
              clear_pending <= 1'b0;
              clear_row     <= 3'd0;
              clear_last    <= 1'b0;
              job_set       <= 7'd0;
            end
          end
          JOB_UPDATE: if (seen_issued && step >= 5'd14 && !pair1.valid && !pair2.valid && !write_pair) job <= JOB_IDLE;
          JOB_COPY:   if (step == 5'd10) job <= JOB_IDLE;
          default:    if (clear_last && !pair1.valid && !pair2.valid && !write_pair) job <= JOB_IDLE;
        endcase
      if (host_clear_sets) clear_pending <= 1'b1;
    end

  assign clear_running = clear_pending || job == JOB_CLEAR;

  // TAG MAP
  // The host and the event lookup share port B, so a lookup reads an entry
  // before or after a host write of it and never a part of one.
  assign host_tag_issue = host_state == HOST_TAG_READ || host_state == HOST_TAG_WRITE;
  assign lookup_issue   = event_lookup && !lookup_pending && !host_tag_issue;
  assign tag_index      = host_tag_issue ? bus_addr[9:0] : latched_tag;

  always_ff @(posedge clk_core) tag_lane <= tag_index[0];

  assign tag_entry = tag_lane ? ram_do_b[2][16:9] : ram_do_b[2][7:0];

  // Port B of RAM 0 and RAM 1 only writes, and bits 17 and 8 of the tag map
  // are spare.
  logic unused_bits;
  assign unused_bits = ^{ram_do_b[1:0], ram_do_b[2][17], ram_do_b[2][8], wide_sum[0], window_left[31:0]};

  // EVENTS
  assign event_ready = !event_full && running;
  assign window_left = {1'b0, latency_window} - {1'b0, latched_latency};
  assign outside     = window_left[32];
  assign decide      = event_full && !event_lookup && !event_decided && turn_left == 5'd0 && counter_head[0] &&
                       !update_pending && !counters_clear && host_state != HOST_COUNTER_CLEAR;

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n) begin
      event_full     <= 1'b0;
      event_lookup   <= 1'b0;
      lookup_pending <= 1'b0;
      event_decided  <= 1'b0;
      event_hold     <= 1'b0;
      update_pending <= 1'b0;
      update_set     <= 7'd0;
      turn_left      <= 5'd0;
      turn_one       <= '0;
      turn_dropped   <= 3'd0;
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

      if (turn_left != 5'd0) turn_left <= turn_left - 5'd1;

      if (decide) begin
        event_decided <= 1'b1;
        turn_left     <= 5'd18;
        turn_one      <= '0;
        turn_dropped  <= {1'b0, latched_lost};
        unique case (latched_class)
          CLASS_SIGNED, CLASS_UNSIGNED:
            if (clear_running) turn_dropped <= {1'b0, latched_lost} + 3'd1;
            else begin
              turn_one[CNT_FRAMES] <= 1'b1;
              if (latched_class == CLASS_UNSIGNED) turn_one[CNT_UNSIGNED] <= 1'b1;
              else if (!latched_entry[7])          turn_one[CNT_UNMAPPED] <= 1'b1;
              else if (outside)                    turn_one[CNT_OUTSIDE]  <= 1'b1;
              else begin
                update_pending <= 1'b1;
                update_set     <= latched_entry[6:0];
                event_hold     <= 1'b1;
              end
            end
          CLASS_ER:       turn_one[CNT_ER]       <= 1'b1;
          CLASS_OVERSIZE: turn_one[CNT_OVERSIZE] <= 1'b1;
          CLASS_RUNT:     turn_one[CNT_RUNTS]    <= 1'b1;
          CLASS_FCS:      turn_one[CNT_FCS]      <= 1'b1;
          CLASS_DROPPED:  turn_dropped <= {1'b0, latched_lost} + 3'd1;
          default: ;
        endcase
      end

      if (job == JOB_IDLE && update_pending && !start_copy) update_pending <= 1'b0;
      // The update has used the latched operands by step 12.
      if (job == JOB_UPDATE && step == 5'd12) event_hold <= 1'b0;

      if (event_decided && !event_hold && !decide) begin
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

  // PER-PORT COUNTERS
  // The nine counters rotate as eighteen half-words through one 16-bit adder.
  // An event adds its increments in one turn that starts at a low half, and a
  // read takes the two halves as they pass the head.
  always_comb begin
    counter_add = 3'd0;
    if (turn_left != 5'd0)
      if (counter_head[0])                       counter_add = {2'b00, counter_carry};
      else if (counter_head[4:1] == 4'(CNT_DROPPED)) counter_add = turn_dropped;
      else                                       counter_add = {2'b00, turn_one[counter_head[4:1]]};
    counter_sum = {1'b0, counter[0]} + 17'(counter_add);
  end

  // The clear is synchronous only, so it maps to the flops' own reset, and
  // it holds while por does.
  always_ff @(posedge clk_core) begin
    for (int i = 0; i < 17; i++) counter[i] <= counter[i + 1];
    counter[17] <= counter_sum[15:0];
    if (!counter_head[0]) counter_carry <= counter_sum[16];
    if (counters_clear) counter <= '0;
  end

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n) counter_head <= 5'd0;
    else        counter_head <= counter_head == 5'd17 ? 5'd0 : counter_head + 5'd1;

  assign counters_clear = !running || (host_state == HOST_COUNTER_CLEAR && turn_left == 5'd0);

  // SNAPSHOT
  // The copy shifts the pair mains and the T mains into two rings that a read
  // turns until its row is at the head, and the top bits of the pair rows
  // into a register that a read turns by nibbles, so each bit of a read word
  // has few sources.
  assign pair_rotate = host_state == HOST_SET && read_pair && snapshot_head != read_row;
  assign t_rotate    = host_state == HOST_SET && read_t && snapshot_t_head != read_t_row;
  assign tops_rotate = host_state == HOST_SET && !read_pair && !read_t && snapshot_tops_turn != {1'b0, read_tops_turn, 1'b0};

  always_ff @(posedge clk_core) begin
    if ((pair2.valid && pair2.op == OP_COPY) || pair_rotate) begin
      for (int i = 0; i < 7; i++) snapshot_pair[i] <= snapshot_pair[i + 1];
      snapshot_pair[7] <= pair_rotate ? snapshot_pair[0] : pair_main;
    end
    if ((pair2.valid && pair2.op == OP_COPY) || tops_rotate)
      snapshot_tops <= {tops_rotate ? snapshot_tops[3:0] : pair_top, snapshot_tops[31:4]};
    if ((t2.valid && t2.copy) || t_rotate) begin
      for (int i = 0; i < 3; i++) snapshot_t[i] <= snapshot_t[i + 1];
      snapshot_t[3] <= t_rotate ? snapshot_t[0] : t_main;
    end
    if (t2.valid && t2.copy) snapshot_t_top <= {t_top, snapshot_t_top[7:2]};
  end

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n) begin
      snapshot_head      <= 3'd0;
      snapshot_t_head    <= 2'd0;
      snapshot_tops_turn <= 3'd0;
    end else if (copy_done) begin
      snapshot_head      <= 3'd0;
      snapshot_t_head    <= 2'd0;
      snapshot_tops_turn <= 3'd0;
    end else begin
      if (pair_rotate) snapshot_head <= snapshot_head + 3'd1;
      if (t_rotate)    snapshot_t_head <= snapshot_t_head + 2'd1;
      if (tops_rotate) snapshot_tops_turn <= snapshot_tops_turn + 3'd1;
    end

  // HOST REGISTERS
  assign offset      = bus_addr[6:0];
  assign region_port = bus_addr[19:16] == REG_PORT && bus_addr[15:7] == 9'd0;
  assign region_tag  = bus_addr[19:16] == 4'h4 && bus_addr[15:10] == 6'd0;

  // SET_* decode
  // Pair rows 0 to 7 hold frames, bytes, sum, lost, minimum, maximum, E and
  // W. The T ring holds late [15:0], late [31:16], bytes [47:32] and
  // duplicates [15:0]. The tops hold frames [39:32] and, two nibbles on,
  // sum [55:32].
  always_comb begin
    set_pair      = 1'b0;
    set_t         = 1'b0;
    set_tops      = 1'b0;
    set_row       = 3'd0;
    set_t_row     = 2'd0;
    set_tops_turn = 1'b0;
    unique case (offset[4:0])
      5'h08: set_pair = 1'b1;
      5'h09: set_tops = 1'b1;
      5'h0A: begin set_pair = 1'b1; set_row = 3'd1; end
      5'h0B: begin set_t = 1'b1; set_t_row = 2'd2; end
      5'h0C: begin set_pair = 1'b1; set_row = 3'd3; end
      5'h0D: set_t = 1'b1;
      5'h0E: begin set_t = 1'b1; set_t_row = 2'd3; end
      5'h0F: begin set_pair = 1'b1; set_row = 3'd4; end
      5'h10: begin set_pair = 1'b1; set_row = 3'd5; end
      5'h11: begin set_pair = 1'b1; set_row = 3'd2; end
      5'h12: begin set_tops = 1'b1; set_tops_turn = 1'b1; end
      5'h13: begin set_pair = 1'b1; set_row = 3'd6; end
      5'h14: begin set_pair = 1'b1; set_row = 3'd7; end
      default: ;
    endcase
  end

  // One read word from registered one-hot selects.
  always_comb begin
    read_word = '0;
    if (read_window) read_word = read_word | latency_window;
    if (read_status) read_word[0] = read_word[0] | clear_running;
    if (read_head)   read_word = read_word | snapshot_pair[0];
    if (read_t)      read_word[15:0] = read_word[15:0] | snapshot_t[0];
    if (read_late)   read_word[31:16] = read_word[31:16] | snapshot_t[1];
    if (read_tops_low)  read_word[7:0] = read_word[7:0] | snapshot_tops[7:0];
    if (read_tops_high) read_word[23:8] = read_word[23:8] | snapshot_tops[23:8];
    if (read_dup_top)   read_word[23:16] = read_word[23:16] | {snapshot_t_top[5:0], snapshot_t_top[7:6]};
    if (read_tag)    read_word[7:0] = read_word[7:0] | tag_entry;
    if (counter_low) read_word[15:0] = read_word[15:0] | counter[0];
  end

  assign counter_low = host_state == HOST_COUNTER && counter_head == {offset[3:0], 1'b0};

  always_comb
    unique case (host_state)
      HOST_ANSWER, HOST_TAG_WAIT, HOST_TAG_WRITE: answer = 1'b1;
      HOST_COUNTER:       answer = counter_low_done && counter_head == {offset[3:0], 1'b1};
      HOST_SET:           answer = read_pair ? snapshot_head == read_row :
                                   read_t ? snapshot_t_head == read_t_row : snapshot_tops_turn == {1'b0, read_tops_turn, 1'b0};
      HOST_SNAPSHOT:      answer = copy_done;
      HOST_COUNTER_CLEAR: answer = turn_left == 5'd0;
      default:            answer = 1'b0;
    endcase

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n) begin
      host_state       <= HOST_IDLE;
      latency_window   <= WINDOW_RESET;
      snapshot_request <= 1'b0;
      snapshot_zero    <= 1'b0;
      snapshot_set     <= 7'd0;
      host_clear_sets  <= 1'b0;
      counter_low_done <= 1'b0;
      answer_status    <= BUS_OK;
      bus_ack          <= 1'b0;
      bus_status       <= BUS_OK;
      bus_rdata        <= '0;
      read_pair        <= 1'b0;
      read_t           <= 1'b0;
      read_row         <= 3'd0;
      read_t_row       <= 2'd0;
      read_tops_turn   <= 1'b0;
      read_window      <= 1'b0;
      read_status      <= 1'b0;
      read_head        <= 1'b0;
      read_late        <= 1'b0;
      read_tops_low    <= 1'b0;
      read_tops_high   <= 1'b0;
      read_dup_top     <= 1'b0;
      read_tag         <= 1'b0;
    end else begin
      host_clear_sets <= 1'b0;
      bus_ack         <= answer;
      if (start_copy) snapshot_request <= 1'b0;

      if (counter_low) begin
        bus_rdata[15:0]  <= read_word[15:0];
        counter_low_done <= 1'b1;
      end
      if (answer) begin
        bus_status       <= answer_status;
        host_state       <= HOST_IDLE;
        counter_low_done <= 1'b0;
        read_window      <= 1'b0;
        read_status      <= 1'b0;
        read_head        <= 1'b0;
        read_pair        <= 1'b0;
        read_t           <= 1'b0;
        read_late        <= 1'b0;
        read_tops_low    <= 1'b0;
        read_tops_high   <= 1'b0;
        read_dup_top     <= 1'b0;
        read_tag         <= 1'b0;
        if (host_state == HOST_COUNTER) bus_rdata[31:16] <= counter[0];
        else                            bus_rdata <= read_word;
      end
      if (host_state == HOST_TAG_READ) begin
        host_state <= HOST_TAG_WAIT;
        read_tag   <= 1'b1;
      end

      if (host_state == HOST_IDLE && bus_req) begin
        answer_status <= BUS_OK;
        host_state    <= HOST_ANSWER;
        if (region_tag && bus_write) host_state <= HOST_TAG_WRITE;
        else if (region_tag) host_state <= HOST_TAG_READ;
        else if (!region_port) answer_status <= BUS_UNMAPPED;
        else if (offset == 7'h40) begin
          if (bus_write) latency_window <= bus_wdata;
          else           read_window    <= 1'b1;
        end else if (offset == 7'h41 || offset == 7'h43) begin
          if (!bus_write) ;
          else if (clear_running) answer_status <= BUS_REFUSED;
          else if (offset == 7'h41) begin
            host_clear_sets <= bus_wdata[0];
            if (bus_wdata[1]) host_state <= HOST_COUNTER_CLEAR;
          end else begin
            snapshot_request <= 1'b1;
            snapshot_zero    <= bus_wdata[31];
            snapshot_set     <= bus_wdata[6:0];
            host_state       <= HOST_SNAPSHOT;
          end
        end else if (offset == 7'h42 || offset[6:5] == 2'b10 && (set_pair || set_t || set_tops) ||
                     offset >= 7'h60 && offset <= 7'h68) begin
          if (bus_write) answer_status <= BUS_REFUSED;
          else if (offset == 7'h42) read_status <= 1'b1;
          else if (offset[5]) host_state <= HOST_COUNTER;
          else begin
            host_state     <= HOST_SET;
            read_pair      <= set_pair;
            read_t         <= set_t;
            read_row       <= set_row;
            read_t_row     <= set_t_row;
            read_tops_turn <= set_tops_turn;
            read_head      <= set_pair;
            read_late      <= set_t && set_t_row == 2'd0;
            read_dup_top   <= set_t && set_t_row == 2'd3;
            read_tops_low  <= set_tops;
            read_tops_high <= set_tops && set_tops_turn;
          end
        end else answer_status <= BUS_UNMAPPED;
      end
    end
endmodule
