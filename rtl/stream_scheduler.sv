// Stream scheduler of one port: stream table, earliest-due heap, timed start and stop.
/* verilator lint_off UNUSEDPARAM */
module stream_scheduler #(parameter int PORT = 0) (
/* verilator lint_on UNUSEDPARAM */
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bus_req,
  input  logic         bus_write,
  input  logic [19:0]  bus_addr,
  input  logic [31:0]  bus_wdata,
  output logic         bus_ack,
  output logic [1:0]   bus_status,
  output logic [31:0]  bus_rdata,
  input  logic [63:0]  cycle_core,
  input  logic         start_valid,
  input  logic [63:0]  start_cycle,
  input  logic         stop,
  input  logic         table_ready,
  output logic         rel_valid,
  input  logic         rel_ready,
  output logic [6:0]   rel_stream,
  output logic [63:0]  rel_due,
  output logic [31:0]  rel_seq,
  output logic         rel_first,
  output logic         rel_run_first,
  output logic [1:0]   rel_len_mode,
  output logic [10:0]  rel_len,
  output logic [10:0]  rel_len_max,
  input  logic         wb_done,
  input  logic [6:0]   wb_stream,
  output logic         running,
  output logic [127:0] stream_drained,
  output logic         port_drained
);
  import tgen_pkg::*;

  localparam int LEAD_BITS = $clog2(LEAD);

  // The horizon compares below need LEAD to be a power of two
  if (LEAD != 1 << LEAD_BITS) begin : lead_not_power_of_two
    $error("LEAD must be a power of two");
  end

  // TABLE RAM
  // Two ports of 36 bits over eight rows a stream, addressed {field, stream}. Writes
  // go by 9-bit lanes, so a host word never needs the rest of its row.
  localparam logic [2:0] F_KEY    = 3'd0;   // [32:0] due[32:0], [33] in the heap
  localparam logic [2:0] F_HIGH   = 3'd1;   // [31:0] due[63:32], [32] in the heap
  localparam logic [2:0] F_SEQ    = 3'd2;   // [31:0] sequence number
  localparam logic [2:0] F_STATE  = 3'd3;   // [10:0] stepped length, [11] first, [27:12] due fraction
  localparam logic [2:0] F_INT    = 3'd4;   // [23:0] INTERVAL_INT
  localparam logic [2:0] F_FRAC   = 3'd5;   // [15:0] INTERVAL_FRAC, [28:18] LENGTH_STEP
  localparam logic [2:0] F_OFFSET = 3'd6;   // [31:0] START_OFFSET
  localparam logic [2:0] F_LENGTH = 3'd7;   // [23:0] LENGTH, [33:27] winner of tree node n in row n

  // A write leaves the port's read data as it was. The sequencer never has both ports
  // on one row, and the host takes port A only while port B is in another field, so
  // the ports never collide.
  (* no_rw_check *) logic [35:0] table_ram [1024];
  logic [3:0]  a_we, b_we;
  logic [9:0]  a_addr, b_addr;
  logic [35:0] a_wdata, b_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] a_rdata, b_rdata;   // the top bits of a row are never read
  /* verilator lint_on UNUSEDSIGNAL */

  // Block RAMs come up cleared from the bitstream, so only simulation clears here
`ifndef SYNTHESIS
  initial
    for (int i = 0; i < 1024; i++)
      table_ram[i] = '0;
`endif

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++)
      if (a_we[lane]) table_ram[a_addr][9*lane +: 9] <= a_wdata[9*lane +: 9];
    if (a_we == 4'd0) a_rdata <= table_ram[a_addr];
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++)
      if (b_we[lane]) table_ram[b_addr][9*lane +: 9] <= b_wdata[9*lane +: 9];
    if (b_we == 4'd0) b_rdata <= table_ram[b_addr];
  end

`ifndef SYNTHESIS
  // The model above returns defined data where the block RAM would not
  always @(posedge clk or negedge rst_n)
    if (rst_n && a_addr == b_addr && (a_we != 4'd0 || b_we != 4'd0))
      $error("stream_scheduler: both table ports on row %0d with a write", a_addr);
`endif

  // TOURNAMENT TREE
  // Every stream is a leaf, leaf s being node 128 + s, and node n < 128 holds the
  // stream that wins its subtree, in lane 3 of LENGTH row n. A stream out of the heap
  // has its KEY row flag clear and loses to every stream in it. Node 1 is the head.
  logic       tree_we;       // a pick of the replay or the build
  logic [6:0] tree_waddr, tree_wdata;

  // STREAM ENABLE RAM
  // Rows 0 to 3 hold STREAM_ENABLE and rows 4 to 7 the copy taken at a start, one bit
  // a stream. A reset clears rows 0 to 3 and a start copies them, a row a cycle.
  logic [31:0] enable_ram [8];
  logic        enable_we;
  logic [2:0]  enable_waddr, enable_raddr;
  logic [31:0] enable_wdata, enable_rdata;
  logic        enable_clear, enable_copy, enable_busy;
  logic [1:0]  enable_step;

  always_ff @(posedge clk)
    if (enable_we) enable_ram[enable_waddr] <= enable_wdata;

  assign enable_rdata = enable_ram[enable_raddr];
  assign enable_busy  = enable_clear || enable_copy;

  // STATE
  typedef enum logic [4:0] {
    S_IDLE,
    S_FETCH_KEY,
    S_FETCH_SEQ,
    S_FETCH_INT,
    S_FETCH_FRAC,
    S_FETCH_DONE,
    S_REMOVE,
    S_RELEASE,
    S_UPDATE,
    S_WALK_ROW,
    S_WALK_LOOK,
    S_WALK,
    S_WALK_READ,
    S_WALK_DATA,
    S_WALK_KEY,
    S_WALK_STATE,
    S_WALK_NEXT,
    S_BUILD_TREE,
    S_BUILD_LEFT,
    S_BUILD_RIGHT,
    S_BUILD_DATA,
    S_BUILD_PICK
  } state_t;

  state_t      state;

  logic        head_valid, head_loaded;
  logic [6:0]  head_stream;              // copy of node 1

  logic        stop_pending, start_pending;
  logic [63:0] start_at;
  logic        run_active, run_first;
  logic        walk_active, build_active;
  logic [6:0]  walk_index;
  logic        walk_enabled;             // the copy's bit of walk_index
  logic [6:0]  build_node;

  // Replay of one leaf's path to the root, a level a cycle in four stages: read the
  // sibling's winner from the tree, read its KEY row, take the key, and play it against
  // the path's winner so far, which goes into the parent four cycles later
  logic [3:0]  update_step;
  logic [6:0]  update_stream;
  logic        update_release;           // a release, else a removal
  logic [7:0]  path_node;                // the read stage's node
  logic [6:0]  path_late;                // the pick stage's parent
  logic        pick_force;               // the pick stage takes the sibling
  logic [3:0]  tree_delay_valid;
  logic [6:0]  tree_delay_node [4];
  logic [6:0]  tree_delay_stream [4];

  logic [32:0] winner_due, sibling_due;
  logic [6:0]  winner_stream, sibling_stream, sibling_next;
  logic        winner_live, sibling_live;

  // Head fields and the adder operands, which also serve the build. The operands have
  // no reset, so that their clears take no LUT.
  logic [63:0] base_due;                 // head due, zero during a walk
  logic [15:0] base_fraction;
  logic [63:0] walk_base;                // start cycle during a walk, zero otherwise
  logic [31:0] step_int;                 // interval, or the start offset during a walk
  logic [15:0] step_fraction;
  logic [31:0] head_sequence;
  logic [10:0] head_current_length;
  logic        head_first;
  logic [23:0] head_length;              // LENGTH word
  logic [10:0] head_step;

  logic        lookup_bit, head_fresh;   // enable lookup of the walk or the head

  assign running = run_active;

  // HORIZON
  // One carry chain of a + ~b = a - b - 1 serves the head's due and, in the cycle of a
  // start strobe, the start cycle, with LEAD = 2^12 checked on the result, because
  // due - C <= LEAD when due - C - 1 is negative or below 2^12, and start - C > LEAD
  // when start - C - 1 is positive and reaches 2^12. The release compare is registered
  // and reads as not reached after a strobe, so a release can come two core cycles
  // late, which does not reach the wire.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] ahead;   // the low bits fall under LEAD
  /* verilator lint_on UNUSEDSIGNAL */
  logic        ahead_negative, ahead_near;
  logic        due_reached, start_in_time;

  assign ahead_negative = ahead[63];
  assign ahead_near     = ahead[62:LEAD_BITS] == '0;
  assign start_in_time  = !ahead_negative && !ahead_near;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) due_reached <= 1'b0;
    else        due_reached <= !start_valid && (ahead_negative || ahead_near);

  // DRAIN TRACKING
  logic        fire;
  logic        mark_valid, mark_in, mark_ready;
  logic [6:0]  mark_stream;
  logic        sweep_request, sweeping;
  logic        flight_full;
  logic        drain_clearing;
  logic [2:0]  lookup_group;
  logic [15:0] lookup_word;
  logic        lookup_drained;
  logic [6:0]  bus_stream;

  assign fire = rel_valid && rel_ready;

  sched_drain u_drain (
    .clk           (clk),
    .rst_n         (rst_n),
    .push          (fire),
    .push_stream   (head_stream),
    .full          (flight_full),
    .wb_done       (wb_done),
    .wb_stream     (wb_stream),
    .mark_valid    (mark_valid),
    .mark_in       (mark_in),
    .mark_stream   (mark_stream),
    .mark_ready    (mark_ready),
    .sweep         (sweep_request),
    .sweeping      (sweeping),
    .clearing      (drain_clearing),
    .lookup_group  (lookup_group),
    .lookup_word   (lookup_word),
    .all_drained   (port_drained),
    .drained       (stream_drained)
  );

  // RELEASE ARITHMETIC
  // One adder advances the due time of a release and places a stream at a start
  logic [79:0] due_sum;
  logic [11:0] step_sum;
  logic [10:0] next_length;
  logic [10:0] length_min, length_max;
  logic [1:0]  length_mode;

  assign length_min  = head_length[10:0];
  assign length_max  = head_length[21:11];
  assign length_mode = head_length[23:22];

  // The horizon compare shares the adder's unit, on a chain of its own
  sched_due_adder u_adder (
    .first     ({base_due, base_fraction}),
    .other     ({walk_base, 16'd0}),
    .second    ({32'd0, step_int, step_fraction}),
    .sum       (due_sum),
    .pick_start(start_valid),
    .due       (base_due),
    .start     (start_cycle),
    .cycle     (cycle_core),
    .ahead     (ahead)
  );
  assign step_sum = {1'b0, head_current_length} + {1'b0, head_step};

  always_comb begin
    next_length = head_current_length;
    if (walk_active)
      next_length = length_min;
    else if (length_mode == LEN_STEPPED)
      next_length = (step_sum <= {1'b0, length_max}) ? step_sum[10:0] : length_min;
  end

  // Rows a release or a placement writes, with the heap flag of the key rows
  logic        live;
  logic [35:0] key_row, high_row, sequence_row, state_row;

  assign key_row      = {2'd0, live, due_sum[48:16]};
  assign high_row     = {3'd0, live, due_sum[79:48]};
  assign sequence_row = {4'd0, walk_active ? 32'd0 : head_sequence + 32'd1};
  assign state_row    = {8'd0, due_sum[15:0], walk_active, next_length};

  // MATCH
  // Keys are {due, stream}, so ordering them by due breaks ties by the lower stream
  // number. The dues in the heap lie less than 2^32 cycles apart, so the low 33 due
  // bits ordered by the sign of their wrapped difference give the true order.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [39:0] key_difference;   // only the sign is used
  /* verilator lint_on UNUSEDSIGNAL */
  logic        sibling_wins;
  logic [6:0]  pick_stream;
  logic        pick_live;

  assign key_difference = {sibling_due, sibling_stream} - {winner_due, winner_stream};
  assign sibling_wins   = pick_force || sibling_live && (!winner_live || key_difference[39]);
  assign pick_stream    = sibling_wins ? sibling_stream : winner_stream;
  assign pick_live      = sibling_wins ? sibling_live : winner_live;

  // BUS DECODE
  logic [3:0]  bus_word;
  logic        bus_port_area, bus_stream_area, bus_enable_area, bus_drained_area;
  logic        bus_status_reg, bus_stop_reg;
  logic        bus_row_read, bus_row_write, bus_refuse;
  logic [2:0]  bus_field;
  logic [1:0]  enable_word;

  assign bus_stream       = bus_addr[10:4];
  assign bus_word         = bus_addr[3:0];
  assign enable_word      = bus_addr[1:0];
  assign bus_port_area    = bus_addr[19:16] == REG_PORT;
  assign bus_stream_area  = bus_addr[19:16] == REG_STREAM && bus_addr[15:11] == 5'd0 && bus_word >= 4'd4;
  assign bus_enable_area  = bus_port_area && bus_addr[15:2] == 14'h0004;
  assign bus_drained_area = bus_port_area && bus_addr[15:2] == 14'h0005;
  assign bus_status_reg   = bus_port_area && bus_addr[15:0] == 16'h0000;
  assign bus_stop_reg     = bus_port_area && bus_addr[15:0] == 16'h0018;

  always_comb
    case (bus_word)
      4'd4:    bus_field = F_INT;
      4'd5:    bus_field = F_FRAC;
      4'd6:    bus_field = F_OFFSET;
      4'd7:    bus_field = F_LENGTH;
      4'd8:    bus_field = F_FRAC;
      4'd12:   bus_field = F_SEQ;
      4'd13:   bus_field = F_STATE;
      4'd14:   bus_field = F_KEY;
      default: bus_field = F_HIGH;
    endcase

  // A write to a stream is carried out in the cycle of its drained check
  assign bus_row_read  = bus_stream_area && !bus_write && (bus_word <= 4'd8 || bus_word >= 4'd12);
  assign bus_row_write = bus_stream_area && bus_write && bus_word <= 4'd8;
  assign bus_refuse    = bus_stream_area && bus_write && (bus_word >= 4'd12 || !lookup_drained);

  // Host words sit at bit 0 of their row, and the step at bit 18. Bits of a written
  // lane that no word shows keep whatever the host wrote, except bits 24 to 26 of an
  // interval row, which its word shows.
  logic [35:0] bus_row;
  logic [3:0]  bus_lanes;

  always_comb begin
    bus_row   = {4'd0, bus_wdata};
    bus_lanes = 4'b1111;
    case (bus_word)
      4'd4:    begin bus_row[26:24] = '0; bus_lanes = 4'b0111; end
      4'd7:    bus_lanes = 4'b0111;
      4'd5:    bus_lanes = 4'b0011;
      4'd8:    begin bus_row[28:18] = bus_wdata[10:0]; bus_lanes = 4'b1100; end
      default: ;
    endcase
  end

  // Row answers, with a due shown only for a stream in the heap. A row is answered
  // from the key stage's copy of port A a cycle after it is read, so that the block
  // RAM's output delay stays off the answer's path.
  logic [31:0] row_answer;
  logic [33:0] held_row;
  logic [3:0]  answer_word;
  logic        answer_placed, answer_live;
  logic [6:0]  answer_stream;

  assign held_row    = {sibling_live, sibling_due};
  assign answer_live = answer_placed && (answer_word == 4'd14 ? held_row[33] : held_row[32]);

  always_comb
    case (answer_word)
      4'd5:         row_answer = {16'd0, held_row[15:0]};
      4'd7:         row_answer = {8'd0, held_row[23:0]};
      4'd8:         row_answer = {21'd0, held_row[28:18]};
      4'd13:        row_answer = {21'd0, held_row[10:0]};
      4'd14, 4'd15: row_answer = answer_live ? held_row[31:0] : 32'd0;
      4'd9, 4'd10, 4'd11: row_answer = 32'd0;
      default:      row_answer = held_row[31:0];
    endcase

  // PORT A SHARE
  // The host takes port A in every cycle in which the sequencer leaves it. The
  // sequencer holds it for at most nine cycles in a row, during a release, and the walk
  // holds it for the two cycles after the mark of an enabled stream.
  logic seq_uses_a;

  always_comb
    case (state)
      S_IDLE, S_FETCH_FRAC, S_FETCH_DONE, S_REMOVE, S_WALK_ROW, S_WALK_LOOK, S_WALK_NEXT,
      S_BUILD_TREE, S_BUILD_DATA, S_BUILD_PICK:
        seq_uses_a = 1'b0;
      S_UPDATE:    seq_uses_a = update_step <= 4'd6 || update_step == 4'd7 && update_release;
      S_WALK:      seq_uses_a = !walk_enabled;
      default:     seq_uses_a = 1'b1;
    endcase

  // DRAINED WORDS
  // A STREAM_DRAINED word is read from the copy's two groups in two cycles, and waits
  // while the sweep after a reset rewrites the copy
  logic gather_active;

  assign lookup_group = bus_addr[16] ? bus_stream[6:4] : {enable_word, gather_active};

  // The drained bit of a host write is looked up a cycle before the write goes, and the
  // copy is written a cycle after the mark, so the bit may be two cycles old. This is
  // safe because a stream joins the heap only by the walk's mark, and the walk holds
  // port A for the two cycles after it.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) lookup_drained <= 1'b0;
    else        lookup_drained <= lookup_word[bus_stream[3:0]] || drain_clearing;

  // BUS SEQUENCER
  // A request waits in bus_pending, an answer without a row goes out in the cycle
  // after it, and a row access takes the first free cycle of port A.
  logic bus_pending, bus_reading, bus_answering;
  logic bus_enable_port;   // the request reads or writes the enable RAM this cycle
  logic bus_row_go;
  logic bus_meets_b;   // port B may be on the host's row
  logic stop_write;

  // Port B can meet the host only on a length word, which holds the tree, or on the
  // state word that a release writes last. Host writes go only to drained streams,
  // whose words the sequencer does not read.
  always_comb
    case (state)
      S_UPDATE:     bus_meets_b = bus_field == F_LENGTH || bus_field == F_STATE && update_step == 4'd13;
      S_BUILD_TREE, S_BUILD_LEFT, S_BUILD_PICK:
                    bus_meets_b = bus_field == F_LENGTH;
      default:      bus_meets_b = 1'b0;
    endcase

  assign bus_enable_port = bus_pending && bus_enable_area && !enable_busy && state != S_WALK_ROW
                           && !(bus_write && start_valid);
  assign bus_row_go      = bus_pending && !bus_reading && !bus_answering && (bus_row_read || bus_row_write)
                           && !bus_refuse && !seq_uses_a && !bus_meets_b;
  assign stop_write      = bus_pending && bus_write && bus_stop_reg;

  logic [1:0]  direct_status;
  logic [31:0] direct_data;
  logic        direct_ready;

  always_comb begin
    direct_status = BUS_UNMAPPED;
    direct_data   = '0;
    direct_ready  = 1'b1;
    if (bus_status_reg) begin
      direct_status = bus_write ? BUS_REFUSED : BUS_OK;
      direct_data   = {29'd0, port_drained, table_ready, run_active};
    end else if (bus_enable_area) begin
      direct_status = BUS_OK;
      direct_data   = bus_write ? 32'd0 : enable_rdata;
      direct_ready  = bus_enable_port;
    end else if (bus_drained_area) begin
      direct_status = bus_write ? BUS_REFUSED : BUS_OK;
      direct_data   = bus_write ? 32'd0 : {lookup_word, bus_rdata[15:0]};
      direct_ready  = bus_write || gather_active;
    end else if (bus_stop_reg) begin
      direct_status = BUS_OK;
    end else if (bus_stream_area) begin
      direct_status = bus_refuse ? BUS_REFUSED : BUS_OK;
      direct_ready  = bus_refuse || (bus_word >= 4'd9 && bus_word <= 4'd11);
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      bus_pending   <= 1'b0;
      bus_reading   <= 1'b0;
      bus_answering <= 1'b0;
      answer_placed <= 1'b0;
      bus_ack       <= 1'b0;
      bus_status    <= BUS_OK;
      bus_rdata     <= '0;
      answer_word   <= '0;
      answer_stream <= '0;
      gather_active <= 1'b0;
    end else begin
      bus_ack <= 1'b0;
      if (bus_req) bus_pending <= 1'b1;

      if (bus_pending && bus_drained_area && !bus_write && !drain_clearing) begin
        gather_active <= !gather_active;
        if (!gather_active) bus_rdata[15:0] <= lookup_word;
      end

      if (bus_reading) begin
        bus_reading   <= 1'b0;
        bus_answering <= 1'b1;
        answer_placed <= run_active && (!walk_active || answer_stream < walk_index);
      end

      if (bus_answering) begin
        bus_answering <= 1'b0;
        bus_pending   <= 1'b0;
        bus_ack       <= 1'b1;
        bus_status    <= BUS_OK;
        bus_rdata     <= row_answer;
      end else if (bus_row_go) begin
        answer_word   <= bus_word;
        answer_stream <= bus_stream;
        if (bus_write) begin
          bus_pending <= 1'b0;
          bus_ack     <= 1'b1;
          bus_status  <= BUS_OK;
          bus_rdata   <= '0;
        end else begin
          bus_reading <= 1'b1;
        end
      end else if (bus_pending && !(bus_row_read || bus_row_write) || bus_pending && bus_refuse) begin
        if (direct_ready) begin
          bus_pending <= 1'b0;
          bus_ack     <= 1'b1;
          bus_status  <= direct_status;
          bus_rdata   <= direct_data;
        end
      end
    end

  // ENABLE RAM CONTROL
  logic start_taken;

  assign start_taken = !stop && !stop_write && start_valid && start_in_time;

  always_comb begin
    if (enable_busy)          enable_raddr = {1'b0, enable_step};
    else if (state == S_WALK_ROW) enable_raddr = {1'b1, walk_index[6:5]};
    else if (bus_enable_port) enable_raddr = {1'b0, enable_word};
    else                      enable_raddr = {1'b0, head_stream[6:5]};

    enable_we    = 1'b0;
    enable_waddr = {1'b0, enable_step};
    enable_wdata = '0;
    if (enable_clear) begin
      enable_we = 1'b1;
    end else if (enable_copy) begin
      enable_we    = 1'b1;
      enable_waddr = {1'b1, enable_step};
      enable_wdata = enable_rdata;
    end else if (bus_enable_port && bus_write) begin
      enable_we    = 1'b1;
      enable_waddr = {1'b0, enable_word};
      enable_wdata = bus_wdata;
    end
  end

  // A start that meets a clear runs its copy once the clear is done
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      enable_clear <= 1'b1;
      enable_copy  <= 1'b0;
      enable_step  <= '0;
    end else begin
      if (enable_busy) begin
        enable_step <= enable_step + 2'd1;
        if (enable_step == 2'd3) begin
          if (enable_clear) enable_clear <= 1'b0;
          else              enable_copy  <= 1'b0;
        end
      end
      if (start_taken) begin
        enable_copy <= 1'b1;
        if (!enable_clear) enable_step <= '0;
      end
    end

  // ENABLE LOOKUP
  // One row of the enable RAM is held in a register, the copy row during a walk and
  // the head's row otherwise, so a lookup needs the RAM's port only once a row.
  logic [31:0] lookup_row;
  logic [1:0]  lookup_row_index;
  logic        lookup_head_valid;
  logic        head_enabled;

  assign lookup_bit   = lookup_row[walk_active ? walk_index[4:0] : head_stream[4:0]];
  assign head_fresh   = lookup_head_valid && lookup_row_index == head_stream[6:5];
  assign head_enabled = head_fresh && lookup_bit;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      lookup_row        <= '0;
      lookup_row_index  <= '0;
      lookup_head_valid <= 1'b0;
    end else if (state == S_WALK_ROW && !enable_busy) begin
      lookup_row        <= enable_rdata;
      lookup_head_valid <= 1'b0;
    end else if (!enable_busy && !bus_enable_port && !walk_active) begin
      lookup_row        <= enable_rdata;
      lookup_row_index  <= head_stream[6:5];
      lookup_head_valid <= 1'b1;
    end

  // PORT CONTROL
  logic       arm_ok;
  logic [6:0] read_stream;   // the stream whose KEY row the read stage fetches

  assign arm_ok = head_valid && head_enabled && due_reached && table_ready && !flight_full
                  && !stop_pending && !start_pending;

  // The read stage takes a leaf's sibling, a child leaf or a winner that port B has
  // just read from the tree
  always_comb begin
    read_stream = b_rdata[33:27];
    if (state == S_UPDATE && update_step == 4'd0)
      read_stream = {update_stream[6:1], !update_stream[0]};
    else if (build_node[6] && (state == S_BUILD_LEFT || state == S_BUILD_RIGHT))
      read_stream = {build_node[5:0], state == S_BUILD_RIGHT};
  end

  always_comb begin
    a_we        = 4'd0;
    b_we        = 4'd0;
    a_addr      = {F_KEY, read_stream};
    b_addr      = {F_HIGH, update_stream};
    a_wdata     = key_row;
    b_wdata     = high_row;
    live        = update_release;
    tree_we     = 1'b0;
    tree_waddr  = path_late;
    tree_wdata  = pick_stream;
    mark_valid  = 1'b0;
    mark_in     = 1'b0;
    mark_stream = head_stream;

    case (state)
      // A disabled head leaves the heap before its path is replayed
      S_REMOVE: mark_valid = 1'b1;

      // The fetch finds the head in update_stream, which follows it outside a replay
      S_FETCH_KEY: a_addr = {F_KEY, update_stream};
      S_FETCH_SEQ: begin
        a_addr = {F_SEQ, update_stream};
        b_addr = {F_STATE, update_stream};
      end
      S_FETCH_INT: begin
        a_addr = {F_INT, update_stream};
        b_addr = {F_LENGTH, update_stream};
      end
      S_FETCH_FRAC: b_addr = {F_FRAC, update_stream};

      // The key and high rows of the released or removed stream
      S_RELEASE: begin
        a_addr = {F_KEY, update_stream};
        a_we   = 4'b1111;
        b_we   = 4'b1111;
      end

      // Port B reads the tree in steps 0 to 5 and writes the picks in steps 6 to 12, and
      // the sequence and state rows of a release follow in steps 7 and 13
      S_UPDATE: begin
        tree_we = update_step >= 4'd2 && update_step <= 4'd8;
        if (update_step <= 4'd5) begin
          b_addr  = {F_LENGTH, path_node[7:2], !path_node[1]};
        end else if (update_step <= 4'd12) begin
          b_addr  = {F_LENGTH, tree_delay_node[3]};
          b_wdata = {2'd0, tree_delay_stream[3], 27'd0};
          b_we    = {tree_delay_valid[3], 3'd0};
        end else if (update_release) begin
          b_addr  = {F_STATE, update_stream};
          b_wdata = state_row;
          b_we    = 4'b1111;
        end
        if (update_step == 4'd7 && update_release) begin
          a_addr  = {F_SEQ, update_stream};
          a_wdata = sequence_row;
          a_we    = 4'b1111;
        end
      end

      // Every stream is marked. An enabled one is read and placed, and a disabled one
      // loses its heap flag.
      S_WALK: begin
        mark_valid  = 1'b1;
        mark_in     = walk_enabled;
        mark_stream = walk_index;
        a_addr      = {F_KEY, walk_index};
        b_addr      = {F_HIGH, walk_index};
        live        = 1'b0;
        if (!walk_enabled) begin
          a_we = 4'b1111;
          b_we = 4'b1111;
        end
      end
      S_WALK_READ: begin
        a_addr = {F_OFFSET, walk_index};
        b_addr = {F_LENGTH, walk_index};
      end
      S_WALK_KEY: begin
        a_addr = {F_KEY, walk_index};
        b_addr = {F_HIGH, walk_index};
        live   = 1'b1;
        a_we   = 4'b1111;
        b_we   = 4'b1111;
      end
      S_WALK_STATE: begin
        a_addr  = {F_SEQ, walk_index};
        b_addr  = {F_STATE, walk_index};
        a_wdata = sequence_row;
        b_wdata = state_row;
        a_we    = 4'b1111;
        b_we    = 4'b1111;
      end

      // Node n plays its children 2n and 2n + 1, which are leaves from node 64 on
      S_BUILD_TREE: b_addr = {F_LENGTH, build_node[5:0], 1'b0};
      S_BUILD_LEFT: b_addr = {F_LENGTH, build_node[5:0], 1'b1};
      S_BUILD_PICK: begin
        tree_we    = 1'b1;
        tree_waddr = build_node;
        b_addr     = {F_LENGTH, build_node};
        b_wdata    = {2'd0, pick_stream, 27'd0};
        b_we       = 4'b1000;
      end

      default: ;
    endcase

    // The host's turn on port A
    if (!seq_uses_a && bus_row_go) begin
      a_addr  = {bus_field, bus_stream};
      a_wdata = bus_row;
      a_we    = bus_write ? bus_lanes : 4'd0;
    end
  end

  assign sweep_request = state == S_IDLE && !fire && stop_pending;
  assign pick_force    = state == S_BUILD_DATA;

  // OUTPUTS TO THE ENGINE
  assign rel_stream    = head_stream;
  assign rel_due       = base_due;
  assign rel_seq       = head_sequence;
  assign rel_first     = head_first;
  assign rel_run_first = run_first;
  assign rel_len_mode  = length_mode;
  assign rel_len       = (length_mode == LEN_STEPPED) ? head_current_length : length_min;
  assign rel_len_max   = length_max;

  // SEQUENCER
  logic walk_last;
  logic fetch_next;   // a replay that ends goes straight to the fetch of the new head

  assign walk_last  = walk_index == 7'd127;
  assign fetch_next = !stop_pending && !start_pending && !stop && !stop_write && !start_taken;

`ifndef SYNTHESIS
  initial begin
    base_due      = '0;
    base_fraction = '0;
    walk_base     = '0;
    step_int      = '0;
    step_fraction = '0;
  end
`endif

  // Adder operands
  always_ff @(posedge clk) begin
    if (state == S_IDLE && !fire && !stop_pending && start_pending && !sweeping) begin
      base_due      <= '0;
      base_fraction <= '0;
      step_fraction <= '0;
    end else if (state == S_FETCH_SEQ) begin
      base_due <= {b_rdata[31:0], a_rdata[31:0]};
    end else if (state == S_FETCH_INT) begin
      base_fraction <= b_rdata[27:12];
    end else if (state == S_FETCH_DONE) begin
      step_fraction <= b_rdata[15:0];
    end

    if (state == S_FETCH_FRAC || state == S_WALK_DATA) step_int <= a_rdata[31:0];

    if (state == S_IDLE && !fire && stop_pending || state == S_WALK_NEXT && walk_last)
      walk_base <= '0;
    else if (state == S_IDLE && !fire && start_pending && !sweeping)
      walk_base <= start_at;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state               <= S_IDLE;
      head_valid          <= 1'b0;
      head_stream         <= '0;
      head_loaded         <= 1'b0;
      stop_pending        <= 1'b0;
      start_pending       <= 1'b0;
      start_at            <= '0;
      run_active          <= 1'b0;
      run_first           <= 1'b0;
      walk_active         <= 1'b0;
      build_active        <= 1'b0;
      walk_index          <= '0;
      walk_enabled        <= 1'b0;
      build_node          <= '0;
      update_step         <= '0;
      update_stream       <= '0;
      update_release      <= 1'b0;
      path_node           <= '0;
      path_late           <= '0;
      tree_delay_valid    <= '0;
      for (int i = 0; i < 4; i++) begin
        tree_delay_node[i]   <= '0;
        tree_delay_stream[i] <= '0;
      end
      winner_due          <= '0;
      winner_stream       <= '0;
      winner_live         <= 1'b0;
      sibling_due         <= '0;
      sibling_stream      <= '0;
      sibling_next        <= '0;
      sibling_live        <= 1'b0;
      head_sequence       <= '0;
      head_current_length <= '0;
      head_first          <= 1'b0;
      head_length         <= '0;
      head_step           <= '0;
      rel_valid           <= 1'b0;
    end else begin
      if (fire)
        rel_valid <= 1'b0;
      else if (rel_valid && (!table_ready || head_fresh && !lookup_bit))
        rel_valid <= 1'b0;

      // The read and key stages run every cycle, and only their users look at them
      sibling_next   <= read_stream;
      sibling_due    <= a_rdata[32:0];
      sibling_live   <= a_rdata[33];
      sibling_stream <= sibling_next;
      path_node      <= {1'b0, path_node[7:1]};
      path_late      <= path_node[6:0];

      // Picks of a replay wait four cycles for port B
      tree_delay_valid     <= {tree_delay_valid[2:0], state == S_UPDATE && tree_we};
      tree_delay_node[0]   <= tree_waddr;
      tree_delay_stream[0] <= tree_wdata;
      for (int i = 1; i < 4; i++) begin
        tree_delay_node[i]   <= tree_delay_node[i-1];
        tree_delay_stream[i] <= tree_delay_stream[i-1];
      end

      // The replay's stream is the head's outside a replay and from its last step on
      if (state != S_RELEASE && (state != S_UPDATE || update_step == 4'd13))
        update_stream <= head_stream;

      // The head follows node 1, and a new head is fetched before it is armed
      if (tree_we && tree_waddr == 7'd1) begin
        head_stream <= tree_wdata;
        head_valid  <= pick_live;
        run_active  <= pick_live;
        head_loaded <= 1'b0;
      end

      if ((state == S_UPDATE && update_step >= 4'd2 && update_step <= 4'd8 || state == S_BUILD_DATA)
          && sibling_wins) begin
        winner_due    <= sibling_due;
        winner_stream <= sibling_stream;
        winner_live   <= sibling_live;
      end

      case (state)
        S_IDLE:
          if (fire) begin
            // The released stream's new key starts the replay from its leaf
            state          <= S_RELEASE;
            update_step    <= '0;
            update_release <= 1'b1;
            run_first      <= 1'b0;
            winner_due     <= due_sum[48:16];
            winner_stream  <= head_stream;
            winner_live    <= 1'b1;
          end else if (stop_pending) begin
            stop_pending <= 1'b0;
            walk_active  <= 1'b0;
            build_active <= 1'b0;
            run_active   <= 1'b0;
            head_valid   <= 1'b0;
            head_loaded  <= 1'b0;
          end else if (start_pending && !sweeping) begin
            start_pending <= 1'b0;
            walk_active   <= 1'b1;
            walk_index    <= '0;
            build_active  <= 1'b0;
            run_active    <= 1'b1;
            run_first     <= 1'b1;
            head_valid    <= 1'b0;
            head_loaded   <= 1'b0;
            state         <= S_WALK_ROW;
          end else if (start_pending) begin
            state <= S_IDLE;
          end else if (walk_active) begin
            state <= S_WALK;
          end else if (build_active) begin
            if (build_node[6]) state <= S_BUILD_LEFT;
            else               state <= S_BUILD_TREE;
          end else if (head_valid && !head_loaded) begin
            state <= S_FETCH_KEY;
          end else if (head_valid && head_loaded && head_fresh && !lookup_bit && !rel_valid) begin
            state <= S_REMOVE;
          end else if (arm_ok && head_loaded && !rel_valid) begin
            rel_valid <= 1'b1;
          end

        // FETCH
        // Key and high, sequence and state, interval and length, then fraction and step
        S_FETCH_KEY: state <= S_FETCH_SEQ;

        S_FETCH_SEQ: state <= S_FETCH_INT;

        S_FETCH_INT: begin
          head_sequence       <= a_rdata[31:0];
          head_current_length <= b_rdata[10:0];
          head_first          <= b_rdata[11];
          state               <= S_FETCH_FRAC;
        end

        S_FETCH_FRAC: begin
          head_length <= b_rdata[23:0];
          state       <= S_FETCH_DONE;
        end

        S_FETCH_DONE: begin
          head_step     <= b_rdata[28:18];
          head_loaded   <= 1'b1;
          if (arm_ok && !fire) rel_valid <= 1'b1;
          state         <= S_IDLE;
        end

        // PATH REPLAY
        // Reads in steps 0 to 6, picks in steps 2 to 8, the last one into node 1
        S_RELEASE: begin
          state     <= S_UPDATE;
          path_node <= {1'b1, update_stream};
        end

        S_UPDATE: begin
          update_step <= update_step + 4'd1;
          if (update_step == 4'd13) begin
            if (fetch_next && head_valid) state <= S_FETCH_KEY;
            else                          state <= S_IDLE;
          end
        end

        S_REMOVE:
          if (mark_ready) begin
            state          <= S_RELEASE;
            update_step    <= '0;
            update_release <= 1'b0;
            winner_stream  <= head_stream;
            winner_live    <= 1'b0;
          end


        // WALK
        S_WALK_ROW: if (!enable_busy) state <= S_WALK_LOOK;

        S_WALK_LOOK: begin
          walk_enabled <= lookup_bit;
          state        <= S_WALK;
        end

        S_WALK:
          if (mark_ready) begin
            if (walk_enabled) state <= S_WALK_READ;
            else              state <= S_WALK_NEXT;
          end

        S_WALK_READ: state <= S_WALK_DATA;

        S_WALK_DATA: begin
          head_length <= b_rdata[23:0];
          state       <= S_WALK_KEY;
        end

        S_WALK_KEY: state <= S_WALK_STATE;

        S_WALK_STATE: state <= S_WALK_NEXT;

        S_WALK_NEXT: begin
          walk_index <= walk_index + 7'd1;
          if (walk_last) begin
            walk_active  <= 1'b0;
            build_active <= 1'b1;
            build_node   <= 7'd127;
            state        <= S_IDLE;
          end else if (stop_pending || start_pending) begin
            state <= S_IDLE;
          end else begin
            if (walk_index[4:0] == 5'd31) state <= S_WALK_ROW;
            else                          state <= S_WALK_LOOK;
          end
        end

        // BUILD
        // Nodes 127 down to 1, each from its two children, four cycles a node from node
        // 64 on and five below, which first read their children from the tree
        S_BUILD_TREE: state <= S_BUILD_LEFT;

        S_BUILD_LEFT: state <= S_BUILD_RIGHT;

        S_BUILD_RIGHT: state <= S_BUILD_DATA;

        S_BUILD_DATA: state <= S_BUILD_PICK;

        S_BUILD_PICK: begin
          build_node <= build_node - 7'd1;
          if (build_node == 7'd1) begin
            build_active <= 1'b0;
            state        <= S_IDLE;
          end else if (stop_pending || start_pending) begin
            state <= S_IDLE;
          end else if (build_node[6] && build_node != 7'd64) begin
            state <= S_BUILD_LEFT;
          end else begin
            state <= S_BUILD_TREE;
          end
        end

        default: state <= S_IDLE;
      endcase

      // Stop and start strobes override the sequencer, so no release is armed after them
      if (stop || stop_write) begin
        stop_pending  <= 1'b1;
        start_pending <= 1'b0;
        rel_valid     <= 1'b0;
      end else if (start_taken) begin
        start_pending <= 1'b1;
        start_at      <= start_cycle;
        rel_valid     <= 1'b0;
      end
    end

endmodule
