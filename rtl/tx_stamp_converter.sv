// Epoch table and conversion of cycles to time, for the transmit stamp and the receive latency.
module tx_stamp_converter (
  input  logic         clk,
  input  logic         rst_n,            // table and requests, low while rst_core
  input  logic         rst_stamp_n,      // stamp side, low while rst_core or rst_tx
  input  logic         epoch_wr,
  input  logic [46:0]  epoch_index,
  input  logic [95:0]  epoch_base,
  input  logic [35:0]  epoch_rate,
  input  logic [63:0]  cycle_core,
  output logic         table_ready,
  output logic         stamp_open,       // launch may be converted, registered from launch
  input  logic         convert,          // strobe
  input  logic [63:0]  launch,
  output logic         stamp_valid,      // strobe, five to seven cycles after convert
  output logic [31:0]  stamp,
  input  logic         time_req,         // held until time_ack
  input  logic [18:0]  time_cycle,
  output logic         time_ack,
  output logic [31:0]  time_ns
);
  import tgen_pkg::*;

  // EPOCH TABLE
  // Only T_k[63:0] reaches the stamp, which is bits [63:32] of the time.
  // An entry is indexed by epoch bits [1:0] and tagged with bits [5:2]. The
  // time base rewrites every entry each fourth epoch and the table is
  // cleared by rst_core only, because the receive path converts through
  // rst_tx. A stale entry could only pass for current after 64 epochs
  // without a publication.
  localparam int TAG_BITS = 4;

  logic [99:0]               parameters [4];   // {T_k[63:0], R_k}
  logic [3:0][TAG_BITS-1:0]  tag;
  logic [3:0]                present;

  always_ff @(posedge clk)
    if (epoch_wr) parameters[epoch_index[1:0]] <= {epoch_base[63:0], epoch_rate};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      present <= '0;
      tag     <= '0;
    end else if (epoch_wr) begin
      present[epoch_index[1:0]] <= 1'b1;
      tag[epoch_index[1:0]]     <= epoch_index[TAG_BITS+1:2];
    end

  // TABLE COMPLETE
  // Each entry is compared with the tag of the current epoch. The following
  // epoch sits in the next entry under the same tag, except after entry 3,
  // where the tag is one higher.
  logic [TAG_BITS+1:0] current;
  logic [TAG_BITS-1:0] current_tag, next_tag;
  logic [3:0]          same_tag;
  logic                wraps_tag;
  logic                holds_current, holds_following;

  assign current_tag = current[TAG_BITS+1:2];
  assign next_tag    = current_tag + 1'b1;
  assign wraps_tag   = present[0] && tag[0] == next_tag;

  always_comb
    for (int i = 0; i < 4; i++)
      same_tag[i] = present[i] && tag[i] == current_tag;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      current         <= '0;
      holds_current   <= 1'b0;
      holds_following <= 1'b0;
      table_ready     <= 1'b0;
    end else begin
      current         <= cycle_core[TAG_BITS+18:17];
      holds_current   <= same_tag[current[1:0]];
      holds_following <= current[1:0] == 2'd3 ? wraps_tag : same_tag[current[1:0] + 2'd1];
      table_ready     <= holds_current && holds_following;
    end

  // LAUNCH EPOCH
  // The compare with a constant and the increment are built from gates,
  // because the placer adds four cells to every carry chain.
  function automatic logic at_least(logic [EPOCH_BITS-1:0] value, logic [EPOCH_BITS-1:0] limit);
    logic decided, result;
    decided = 1'b0;
    result  = 1'b1;
    for (int i = EPOCH_BITS - 1; i >= 0; i--)
      if (!decided && value[i] != limit[i]) begin
        decided = 1'b1;
        result  = value[i];
      end
    return result;
  endfunction

  function automatic logic [5:0] increment(logic [5:0] value, logic carry_in);
    logic carry;
    carry = carry_in;
    for (int i = 0; i < 6; i++) begin
      increment[i] = value[i] ^ carry;
      carry        = carry && value[i];
    end
  endfunction

  // The chain forms behind = epoch(C_core) - epoch(launch + STAMP_OFFSET) on
  // all 64 bits, and its borrow tells a launch ahead from one of any age
  // behind. Its extra low bit takes the carry of the offset into the epoch.
  localparam int EPOCH_WIDTH = 64 - EPOCH_BITS;

  logic                   offset_carry;
  logic [EPOCH_WIDTH+1:0] behind_sum;
  logic [EPOCH_WIDTH-1:0] behind;
  logic [5:0]             launch_epoch, core_epoch;
  logic                   ahead, launch_held, core_held, far_behind, late_now;
  logic                   stamp_late;    // stamp from the start of the current epoch
  logic [5:0]             late_epoch;

  assign offset_carry = at_least(launch[EPOCH_BITS-1:0], EPOCH_BITS'(2**EPOCH_BITS - STAMP_OFFSET));
  assign behind_sum   = {1'b0, cycle_core[63:EPOCH_BITS], 1'b0} - {1'b0, launch[63:EPOCH_BITS], offset_carry};
  assign ahead        = behind_sum[EPOCH_WIDTH+1];
  assign behind       = behind_sum[EPOCH_WIDTH:1];
  assign launch_epoch = increment(launch[EPOCH_BITS+5:EPOCH_BITS], offset_carry);
  assign core_epoch   = cycle_core[EPOCH_BITS+5:EPOCH_BITS];
  assign launch_held  = present[launch_epoch[1:0]] && tag[launch_epoch[1:0]] == launch_epoch[5:2];
  assign core_held    = present[core_epoch[1:0]] && tag[core_epoch[1:0]] == core_epoch[5:2];
  assign far_behind   = behind[EPOCH_WIDTH-1:2] != '0 || behind[1:0] == 2'd3;
  assign late_now     = !ahead && (far_behind || !launch_held);

  // A launch ahead waits for its entry. A launch three or more epochs behind,
  // or one whose entry is not in the table, is stamped with T_k of the
  // current epoch once that entry is held. The entry of k - 3 is not used
  // even while it is still there, because the entry of k + 1 can replace it
  // before the conversion reads it. No offered launch lies more than two
  // epochs ahead, so the 6-bit match is exact.
  always_ff @(posedge clk or negedge rst_stamp_n)
    if (!rst_stamp_n) begin
      stamp_open <= 1'b0;
      stamp_late <= 1'b0;
    end else begin
      stamp_open <= ahead ? launch_held : !late_now || core_held;
      stamp_late <= late_now;
    end

  always_ff @(posedge clk)
    late_epoch <= core_epoch;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (ahead && -behind > 60)
      $error("tx_stamp_converter: launch %0d epochs ahead of C_core", -behind);
`endif

  // REQUESTS
  // A conversion holds its offset for two cycles and its entry for four, so
  // a new one starts at most every third cycle. The stamp goes first and
  // waits at most two cycles behind a receive conversion.
  logic [4:0]  stage_valid;
  logic [4:0]  stage_stamp;              // the conversion is a stamp
  logic        free, start_stamp, start_time;
  logic        stamp_pending, time_busy, time_open;
  logic [18:0] stamp_cycle, stamp_held;

  assign stamp_cycle = stamp_late ? {late_epoch[1:0], 17'd0} : launch[18:0] + 19'(STAMP_OFFSET);
  assign free        = !stage_valid[0] && !stage_valid[1];
  assign start_stamp = free && (convert || stamp_pending);
  assign start_time  = free && !start_stamp && time_req && !time_busy && time_open;

  // RECEIVE ENTRY
  // A receive cycle lies in the epoch of C_core or the one before, so its
  // epoch is the latest one up to C_core with the cycle's two low epoch bits.
  // C_core itself is used rather than the registered epoch, which lags at an
  // epoch's first cycle.
  // The conversion starts only once the table holds that epoch's entry, which
  // after rst_core can take the whole resend. The check is registered, so it
  // is blocked while a conversion is under way and in the cycle after its
  // answer, when time_cycle may already be the next request's.
  logic [1:0]          time_index;
  logic [TAG_BITS-1:0] time_tag;

  assign time_index = time_cycle[18:17];
  assign time_tag   = time_index > core_epoch[1:0] ? core_epoch[5:2] - 1'b1 : core_epoch[5:2];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) time_open <= 1'b0;
    else        time_open <= time_req && !time_busy && present[time_index] && tag[time_index] == time_tag;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stage_valid   <= '0;
      stage_stamp   <= '0;
      stamp_pending <= 1'b0;
      time_busy     <= 1'b0;
    end else begin
      stage_valid   <= {stage_valid[3:0], start_stamp || start_time};
      stage_stamp   <= {stage_stamp[3:0], start_stamp};
      stamp_pending <= (convert || stamp_pending) && !start_stamp;
      if (stage_valid[0] && !stage_stamp[0]) time_busy <= 1'b1;
      else if (time_ack)                     time_busy <= 1'b0;
    end

  always_ff @(posedge clk)
    if (convert) stamp_held <= stamp_cycle;

  // CONVERSION PIPELINE
  // The entry is taken once per conversion and held, so the later stages
  // read T_k from it and a table write during the conversion cannot mix two
  // entries. Each result holds until the next conversion of its side.
  logic [18:0] cycle_in;
  logic [16:0] offset;
  logic [1:0]  index;
  logic [99:0] entry;
  logic [34:0] product_low, product_high;
  logic [52:0] product;
  logic [63:0] time_now;

  assign cycle_in = !(convert || stamp_pending) ? time_cycle : convert ? stamp_cycle : stamp_held;
  assign time_now = entry[99:36] + 64'(product);

  // The offset loads in every free cycle, and the receive side counts as
  // busy from the first stage, which keeps the start decision out of both
  // enables. A conversion holds the stages busy for the two cycles in which
  // it reads the offset and the index.
  always_ff @(posedge clk) begin
    if (free) begin
      offset <= cycle_in[16:0];
      index  <= cycle_in[18:17];
    end

    if (stage_valid[0])
      entry <= parameters[index];

    product_low  <= offset * entry[17:0];
    product_high <= offset * entry[35:18];
    product      <= 53'(product_low) + (53'(product_high) << 18);

    if (stage_valid[3] && stage_stamp[3])  stamp   <= time_now[63:32];
    if (stage_valid[3] && !stage_stamp[3]) time_ns <= time_now[63:32];
  end

  assign stamp_valid = stage_valid[4] && stage_stamp[4];
  assign time_ack    = stage_valid[4] && !stage_stamp[4];

`ifndef SYNTHESIS
  // Every entry taken must carry the epoch of the cycle it converts. A
  // receive cycle is taken to lie in the epoch of C_core or up to three
  // before.
  logic [5:0] stamp_epoch, receive_epoch;

  always_ff @(posedge clk)
    if (convert) stamp_epoch <= stamp_late ? late_epoch : launch_epoch;

  assign receive_epoch = current - 6'(2'(current[1:0] - index));

  always_ff @(posedge clk)
    if (stage_valid[0]) begin
      if (stage_stamp[0] && !(present[index] && tag[index] == stamp_epoch[5:2] && index == stamp_epoch[1:0]))
        $error("tx_stamp_converter: stamp of epoch %0d (mod 64) converted without its entry", stamp_epoch);
      if (!stage_stamp[0] && !(present[index] && tag[index] == receive_epoch[5:2]))
        $error("tx_stamp_converter: receive cycle of epoch %0d (mod 64) converted without its entry",
               receive_epoch);
    end

  // The stamp side survives neither reset, but the conversion stages survive
  // rst_tx, so a stamp asked for before it may still be under way. The
  // frame stage takes no descriptor soon enough after a reset to meet it.
  always_ff @(posedge clk)
    if (convert && (stamp_pending || (stage_valid & stage_stamp) != '0))
      $error("tx_stamp_converter: stamp requested while another is under way");
`endif

  // The stamp needs only T_k[63:0] and a few bits of the epoch, and the low
  // half of the time only for its carry.
  logic unused_inputs;
  assign unused_inputs = ^{epoch_base[95:64], epoch_index[46:TAG_BITS+2], cycle_core[EPOCH_BITS-1:0], behind_sum[0],
                           time_now[31:0]};
endmodule
