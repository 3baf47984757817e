// LFSR113 draws and the ranged mapping (r * R) >> b of one port.
module engine_random (
  input  logic         clk, rst_n,
  input  logic         seed_load,
  input  logic [127:0] seed,                 // {z4, z3, z2, z1}
  input  logic         job_start,            // taken when ready is high
  input  logic         job_whole,            // words straight from the generator, one lane each
  input  logic [63:0]  job_range_m1,         // R - 1, all ones in the low word for whole-field jobs
  input  logic [1:0]   job_digits_m1,        // draws less one
  output logic         ready,
  output logic         done,                 // strobe with the last lane, jobs finish in the order they started
  output logic         result_valid,
  output logic         result_pair,          // lanes 0 and 1 of a ranged result
  output logic [1:0]   result_lane,
  output logic [31:0]  result_low, result_high
);

  // GENERATOR
  // The output word of a step is formed from the next state, so the draw is
  // pre-shifted in the cycle of its step. No seed load ever meets a step in
  // progress.
  logic [31:0] z1, z2, z3, z4, z1_next, z2_next, z3_next, z4_next, draw_word;
  logic        draw_pop;

  always_comb begin
    z1_next   = ((z1 & 32'hFFFF_FFFE) << 18) ^ (((z1 << 6)  ^ z1) >> 13);
    z2_next   = ((z2 & 32'hFFFF_FFF8) << 2)  ^ (((z2 << 2)  ^ z2) >> 27);
    z3_next   = ((z3 & 32'hFFFF_FFF0) << 7)  ^ (((z3 << 13) ^ z3) >> 21);
    z4_next   = ((z4 & 32'hFFFF_FF80) << 13) ^ (((z4 << 3)  ^ z4) >> 12);
    draw_word = z1_next ^ z2_next ^ z3_next ^ z4_next;
  end

  always_ff @(posedge clk)
    if (seed_load)
      {z4, z3, z2, z1} <= seed;
    else if (draw_pop)
      {z4, z3, z2, z1} <= {z4_next, z3_next, z2_next, z1_next};

  // JOB CONTROL
  // A job is taken in the idle state or in the last draw of the job before,
  // so draws of back-to-back jobs follow each other without a gap.
  typedef enum logic {IDLE, DRAW} state_t;
  state_t      state;
  logic        whole;
  logic [63:0] range_m1;
  logic [1:0]  digit, digit_last;
  logic [4:0]  pre_shift, shift;             // 32k - b, of the job taken and of the job drawn

  // Position of the top set bit in a tree of 4-bit groups. Only the position
  // modulo 32 matters: pre_shift = (16 - bitlen(R - 1)) mod 32.
  function automatic logic [1:0] top_of_four(input logic [3:1] x);   // bit 0 set or none
    if (x[3])      return 2'd3;
    else if (x[2]) return 2'd2;
    else if (x[1]) return 2'd1;
    else           return 2'd0;
  endfunction

  logic [15:0] nibble_any;
  logic [1:0]  nibble_top [16];
  logic [3:1]  group_any;                    // group 0 only matters when the others are empty
  logic [1:0]  group_index;
  logic [3:0]  group_top [4];
  logic [4:0]  top_position;                 // modulo 32

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      nibble_any[n] = |job_range_m1[4*n +: 4];
      nibble_top[n] = top_of_four(job_range_m1[4*n + 1 +: 3]);
    end
    for (int g = 1; g < 4; g++)
      group_any[g] = |nibble_any[4*g +: 4];
    for (int g = 0; g < 4; g++) begin
      group_top[g] = {top_of_four(nibble_any[4*g + 1 +: 3]), nibble_top[4*g + 32'(top_of_four(nibble_any[4*g + 1 +: 3]))]};
    end
    group_index  = top_of_four(group_any);
    top_position = {group_index[0], group_top[group_index]};
  end

  assign pre_shift = job_whole ? 5'd0 : (nibble_any == '0) ? 5'd16 : 5'd15 - top_position;

  assign ready    = (state == IDLE) || (digit == digit_last);
  assign draw_pop = (state == DRAW);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state      <= IDLE;
      whole      <= 1'b0;
      digit      <= '0;
      digit_last <= '0;
    end else if (ready) begin
      state <= IDLE;
      if (job_start) begin
        state      <= DRAW;
        whole      <= job_whole;
        digit      <= 2'd0;
        digit_last <= job_digits_m1;
      end
    end else
      digit <= digit + 2'd1;

  // no reset, so the zero upper bits of a length job can be a synchronous clear
  always_ff @(posedge clk)
    if (ready && job_start) begin
      range_m1 <= job_range_m1;
      shift    <= pre_shift;
    end

  // pre-shifted draws
  // Every word of a whole-field job starts its own product, so it leaves
  // unshifted as bits 63:32 of r * 2^32. The draw is not cut to b bits
  // because the pre-shift drops the bits above b of the last word.
  logic        draw_first;
  logic [30:0] draw_previous;                // bit 0 never reaches the digit
  logic [63:0] range_digit;
  logic        digit_valid, digit_first, digit_final, digit_whole;
  logic [1:0]  digit_lane;
  logic [31:0] digit_word;

  assign draw_first = (digit == 2'd0) || whole;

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

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      digit_valid <= 1'b0;
    else
      digit_valid <= draw_pop;

  always_ff @(posedge clk)
    if (draw_pop) begin
      draw_previous <= draw_word[31:1];
      digit_first   <= draw_first;
      digit_final   <= (digit == digit_last);
      digit_whole   <= whole;
      digit_lane    <= digit;
      digit_word    <= funnel({draw_word, draw_first ? 31'd0 : draw_previous}, ~shift);
      if (draw_first)
        range_digit <= range_m1;
    end

  // MAPPING PIPELINE
  // Digits are pre-shifted so that bit b of the product lands on a 32-bit
  // boundary, which leaves a fixed shift at the end. The product d * R is
  // formed as d * (R - 1) + d, with d added in the free low bits of the half
  // sums, so R = 2^64 needs no wider operand.
  typedef struct packed {
    logic        valid, first, final_digit, whole;
    logic [1:0]  lane;
    logic [31:0] word;
  } digit_t;

  digit_t      product_tag, half_tag;
  /* verilator lint_off UNUSEDSIGNAL */        // the last stage uses part of the tag, and the low sum bits only carry
  digit_t      term_tag;
  logic [95:0] accumulator_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] product [2][4];
  logic [79:0] half_sum [2];
  logic [95:0] term;
  logic [63:0] accumulator_high;             // bits 95:32 of the last sum, or 0 before a first digit

  assign accumulator_next = 96'(accumulator_high) + term;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      product_tag  <= '0;
      half_tag     <= '0;
      term_tag     <= '0;
      done         <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      product_tag  <= '{digit_valid, digit_first, digit_final, digit_whole, digit_lane, digit_word};
      half_tag     <= product_tag;
      term_tag     <= half_tag;
      done         <= term_tag.valid && term_tag.final_digit;
      result_valid <= term_tag.valid && (term_tag.whole || term_tag.final_digit);
    end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++)
      for (int q = 0; q < 4; q++)
        product[h][q] <= 32'(digit_word[16*h +: 16]) * 32'(range_digit[16*q +: 16]);

    half_sum[0] <= {16'd0, product[0][2], product[0][0]} + {product[0][3], product[0][1], product_tag.word[15:0]};
    half_sum[1] <= {16'd0, product[1][2], product[1][0]} + {product[1][3], product[1][1], product_tag.word[31:16]};

    term <= 96'(half_sum[0]) + {half_sum[1], 16'd0};

    // The carry into the next digit is cleared a cycle ahead when a first
    // digit follows, which keeps the gating off the adder input.
    if (half_tag.valid && half_tag.first)
      accumulator_high <= '0;
    else if (term_tag.valid)
      accumulator_high <= accumulator_next[95:32];

    result_pair <= !term_tag.whole;
    result_lane <= term_tag.whole ? term_tag.lane : 2'd0;
    result_low  <= accumulator_next[63:32];
    result_high <= accumulator_next[95:64];
  end
endmodule
