// Amplitude of a fine result, alone or solved jointly with the last burst sent on its stream.
module joint_estimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        result_accept,
  output logic        result_ready,
  input  logic [4:0]  result_stream,
  input  logic [23:0] result_end,
  input  logic [8:0]  result_frequency,
  input  logic        result_polarity,
  input  logic [23:0] result_c_re,
  input  logic [23:0] result_c_im,
  input  logic [9:0]  pair_bound,
  output logic [4:0]  table_stream,
  input  logic        table_valid,
  input  logic [23:0] table_end,
  input  logic [8:0]  table_frequency,
  input  logic        table_polarity,
  input  logic [23:0] table_c_re,
  input  logic [23:0] table_c_im,
  output logic        joint_valid,
  output logic        joint_pair,
  output logic        joint_duplicate,
  output logic [11:0] joint_amp,
  output logic [11:0] joint_amp_first
);

  localparam int LANES = 2;
  localparam int ISSUES = 128 / LANES;
  localparam int WIDTH = 38;      // products and numerators
  localparam int SUM_WIDTH = 22;  // R, exact modulo 2^22
  localparam int STEPS = 12;      // quotient bits

  // Tick of each step, counted from the accept (tick 1 is the cycle after it)
  localparam int TICK_PAIR = 2;
  localparam int TICK_SINGLE = 3;
  localparam int TICK_FIRST_ISSUE = 4;
  localparam int TICK_LAST_ACCUMULATE = TICK_FIRST_ISSUE + ISSUES + 2;
  localparam int TICK_RESOLVE = TICK_LAST_ACCUMULATE + 1;
  localparam int TICK_DIVIDE_SECOND = TICK_RESOLVE + 15;
  localparam int TICK_DIVIDE_FIRST = TICK_DIVIDE_SECOND + STEPS;
  localparam int TICK_LAST = TICK_DIVIDE_FIRST + STEPS;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DONE
  } state_t;

  state_t state;

  // NCO step floor((128*f + 1) / 3) = 128*floor(f/3) + {0, 43, 85}[f mod 3].
  // f = 16h + l = 15h + (h + l), so floor(f/3) = 5h + floor((h + l)/3). The last division is a table of the
  // biased sum, because a divider array and its multiply-back did not fit the cycle after placement.
  function automatic logic [767:0] third_entries();
    logic [767:0] entries;
    for (int biased = 0; biased < 64; biased++) begin
      case (biased % 3)
        1:       entries[12*biased +: 12] = {5'(biased / 3), 7'd43};
        2:       entries[12*biased +: 12] = {5'(biased / 3), 7'd85};
        default: entries[12*biased +: 12] = {5'(biased / 3), 7'd0};
      endcase
    end
    return entries;
  endfunction

  localparam logic [767:0] THIRDS = third_entries();  // {floor(b/3), fraction of b mod 3} for b = 0..63

  // first half of the step: {5h - 6, biased sum}
  function automatic logic [13:0] nco_fold(input logic [8:0] frequency);
    logic signed [7:0] high;
    logic signed [7:0] folded;
    logic [5:0]        biased;
    logic signed [7:0] base;
    high = 8'($signed(frequency[8:4]));
    folded = high + 8'(frequency[3:0]);
    biased = 6'(folded + 8'sd18);  // 2..48
    base = high * 8'sd5 - 8'sd6;
    return {base, biased};
  endfunction

  function automatic logic [15:0] nco_finish(input logic [13:0] fold);
    logic signed [7:0] base;
    logic [5:0]        biased;
    logic [4:0]        quotient;
    logic [6:0]        fraction;
    logic signed [7:0] third;
    {base, biased} = fold;
    {quotient, fraction} = THIRDS[12*biased +: 12];
    third = base + 8'(quotient);
    return {9'(third), fraction};
  endfunction

  // {carry out, sum}
  function automatic logic [40:0] add(input logic [39:0] a, input logic [39:0] b, input logic carry_in);
    return {1'b0, a} + {1'b0, b} + 41'(carry_in);
  endfunction

  // a + b + first + second, with a half-adder row in front; a and b must stay below 2^39
  function automatic logic [40:0] add_bits(input logic [39:0] a, input logic [39:0] b, input logic first,
                                           input logic second);
    return add(a ^ b, {a[38:0] & b[38:0], first}, second);
  endfunction

  // Baugh-Wooley rows of a 7 x 7 signed product with the sign bits inverted; the product is the row sum - 8064
  function automatic logic [13:0] product_row(input logic [6:0] multiplicand, input logic [6:0] multiplier,
                                              input int i);
    logic [13:0] row;
    row = '0;
    for (int j = 0; j < 7; j++)
      row[i + j] = (multiplicand[j] & multiplier[i]) ^ ((i == 6) != (j == 6));
    return row;
  endfunction

  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b,
                                                  input logic [WIDTH-1:0] c);
    logic [WIDTH-1:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {a ^ b ^ c, majority[WIDTH-2:0], 1'b0};
  endfunction

  // a*b + c*d + extra + 16128 in carry-save form (all rows non-negative, sum below 2^15)
  function automatic logic [2*WIDTH-1:0] product_pair(input logic [6:0] a, input logic [6:0] b, input logic [6:0] c,
                                                      input logic [6:0] d, input logic [6:0] extra);
    logic [WIDTH-1:0] rows [15];
    logic [WIDTH-1:0] level1 [10];
    logic [WIDTH-1:0] level2 [7];
    logic [WIDTH-1:0] level3 [5];
    logic [WIDTH-1:0] level4 [4];
    logic [WIDTH-1:0] level5 [3];
    for (int i = 0; i < 7; i++) begin
      rows[i] = WIDTH'(product_row(a, b, i));
      rows[7 + i] = WIDTH'(product_row(c, d, i));
    end
    rows[14] = WIDTH'(extra);
    for (int i = 0; i < 5; i++)
      {level1[2*i], level1[2*i+1]} = compress(rows[3*i], rows[3*i+1], rows[3*i+2]);
    for (int i = 0; i < 3; i++)
      {level2[2*i], level2[2*i+1]} = compress(level1[3*i], level1[3*i+1], level1[3*i+2]);
    level2[6] = level1[9];
    for (int i = 0; i < 2; i++)
      {level3[2*i], level3[2*i+1]} = compress(level2[3*i], level2[3*i+1], level2[3*i+2]);
    level3[4] = level2[6];
    {level4[0], level4[1]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    level4[3] = level3[4];
    {level5[0], level5[1]} = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    return compress(level5[0], level5[1], level5[2]);
  endfunction

  // CLOCK GATE
  logic gated_clk;
  logic gate_enable;

  assign gate_enable = result_accept | (state != IDLE);

  clock_gate unit_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // CAPTURE
  // The table read port of flag_search registers the stream at the accept, so its fields arrive in tick 1.
  logic [6:0]         tick;
  logic               table_cycle;  // tick 1, decoded a cycle early
  logic               fold_second;  // tick 1 as well, for the step pipeline alone
  logic               table_hit;
  logic [23:0]        end_second;
  logic [23:0]        end_first;
  logic [8:0]         frequency_second;
  logic [8:0]         frequency_first;
  logic               polarity_first;
  logic               polarity_second;
  logic signed [23:0] c1_re;
  logic signed [23:0] c1_im;
  logic signed [23:0] c2_re;
  logic signed [23:0] c2_im;
  logic [6:0]         separation;
  logic               pair;
  logic [15:0]        step_first;
  logic [15:0]        step_second;
  logic [13:0]        step_fold;
  logic [15:0]        step_value;

  assign table_stream = result_stream;

  // NCO STEPS
  // One step pipeline of two stages is shared. The new burst's step is folded in tick 1 and the first burst's
  // in tick 2, and each is finished a tick later. The select has a flop of its own, because table_cycle
  // already drives every capture enable.
  assign step_value = nco_finish(step_fold);

  always_ff @(posedge gated_clk) begin
    fold_second <= (state == IDLE);
    step_fold <= nco_fold(fold_second ? frequency_second : frequency_first);
  end

  always_ff @(posedge gated_clk) begin
    if (state == IDLE) begin
      end_second <= result_end;
      frequency_second <= result_frequency;
      polarity_second <= result_polarity;
      c2_re <= $signed(result_c_re);
      c2_im <= $signed(result_c_im);
    end

    if (table_cycle) begin
      table_hit <= table_valid;
      end_first <= table_end;
      frequency_first <= table_frequency;
      polarity_first <= table_polarity;
      c1_re <= $signed(table_c_re);
      c1_im <= $signed(table_c_im);
    end

    // pair: 0 < (e2 - e1) mod 2^24 < 128, the high part compared against e1 and e1 + 1 for the borrow
    if (tick == 7'(TICK_PAIR)) begin
      logic borrow;
      logic [16:0] first_next;
      borrow = end_second[6:0] < end_first[6:0];
      first_next = end_first[23:7] + 17'd1;
      separation <= end_second[6:0] - end_first[6:0];
      pair <= table_hit && (end_second[6:0] != end_first[6:0])
              && (borrow ? (end_second[23:7] == first_next) : (end_second[23:7] == end_first[23:7]));
      step_second <= step_value;
    end

    if (tick == 7'(TICK_SINGLE))
      step_first <= step_value;
  end

  // REFERENCE LANES
  // Lane l of issue k takes n = 2k + l for the first burst and m = n - D for the second. All 128 terms are
  // issued whatever D, and a term with n < D is zeroed, which keeps the pair's answer a fixed number of cycles
  // after the accept. The second burst's NCO starts at its lane's first m >= 0, which is 0 or 1 by the parity
  // of D, and advances only on valid terms, so no D * step product is needed.
  logic [$clog2(ISSUES)-1:0] issue_count;

  logic [9:0]  phase_first  [LANES];
  logic [9:0]  phase_second [LANES];
  logic [9:0]  rom_first    [LANES];
  logic [9:0]  rom_second   [LANES];
  logic [LANES-1:0] lane_valid;
  logic [7:0]  index_second [LANES];  // n - D for this lane's next issue, negative while n < D
  logic [15:0] run_first    [LANES];  // n * step_first
  logic [15:0] run_second   [LANES];  // (n - D) * step_second once n >= D

  logic signed [6:0] ref_first_re  [LANES];
  logic signed [6:0] ref_first_im  [LANES];
  logic signed [6:0] ref_second_re [LANES];
  logic signed [6:0] ref_second_im [LANES];

  logic [14:0] term_re_sum   [LANES];
  logic [14:0] term_re_carry [LANES];
  logic [14:0] term_im_sum   [LANES];
  logic [14:0] term_im_carry [LANES];

  logic issue_active;
  logic advance;

  assign issue_active = (state == RUN) && (tick >= 7'(TICK_FIRST_ISSUE)) && (tick < 7'(TICK_FIRST_ISSUE + ISSUES));
  assign advance = (state == RUN) && (tick > 7'(TICK_FIRST_ISSUE)) && (tick <= 7'(TICK_FIRST_ISSUE + ISSUES));

  always_ff @(posedge gated_clk) begin
    if (state != RUN)
      issue_count <= '0;
    else if (issue_active)
      issue_count <= issue_count + 1'b1;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [6:0]  index_first;
    logic [40:0] angle_first;
    logic [40:0] angle_second;
    logic signed [6:0] rom_first_re;
    logic signed [6:0] rom_first_im;
    logic signed [6:0] rom_second_re;
    logic signed [6:0] rom_second_im;
    logic [40:0] next_first;
    logic [40:0] next_second;
    logic [2*WIDTH-1:0] product_re;
    logic [2*WIDTH-1:0] product_im;

    // r1 * conj(r2): re = r1re*r2re + r1im*r2im, im = r1im*r2re - r1re*r2im with -r1re = ~r1re + 1;
    // the extra r2im goes in with its sign bit inverted (+64), taken out with the row constants
    assign product_re = product_pair(ref_first_re[lane], ref_second_re[lane], ref_first_im[lane],
                                     ref_second_im[lane], '0);
    assign product_im = product_pair(ref_first_im[lane], ref_second_re[lane], ~ref_first_re[lane],
                                     ref_second_im[lane], {~ref_second_im[lane][6], ref_second_im[lane][5:0]});

    assign index_first = {issue_count, 1'(lane)};

    pattern_rom first_pattern (
      .index (index_first),
      .phase (rom_first[lane])
    );

    pattern_rom second_pattern (
      .index (index_second[lane][6:0]),
      .phase (rom_second[lane])
    );

    // Only bits 15:6 of the angle are needed: the phase term has six zero low bits, so no carry comes from below.
    // Negation of the phase is an inversion plus a carry of one.
    assign angle_first = add(40'(phase_first[lane] ^ {10{polarity_first}}), 40'(run_first[lane][15:6]),
                             polarity_first);
    assign angle_second = add(40'(phase_second[lane] ^ {10{polarity_second}}), 40'(run_second[lane][15:6]),
                              polarity_second);

    sincos_rom first_sincos (
      .angle     (angle_first[9:2]),
      .cos_value (rom_first_re),
      .sin_value (rom_first_im)
    );

    sincos_rom second_sincos (
      .angle     (angle_second[9:2]),
      .cos_value (rom_second_re),
      .sin_value (rom_second_im)
    );

    assign next_first = add(40'(run_first[lane]), 40'({step_first[14:0], 1'b0}), 1'b0);
    assign next_second = add(40'(run_second[lane]), 40'({step_second[14:0], 1'b0}), 1'b0);

    always_ff @(posedge gated_clk) begin
      phase_first[lane] <= rom_first[lane];
      phase_second[lane] <= rom_second[lane];
      lane_valid[lane] <= !index_second[lane][7];

      ref_first_re[lane] <= rom_first_re;
      ref_first_im[lane] <= rom_first_im;
      ref_second_re[lane] <= lane_valid[lane] ? rom_second_re : '0;
      ref_second_im[lane] <= lane_valid[lane] ? rom_second_im : '0;

      term_re_sum[lane] <= product_re[WIDTH +: 15];
      term_re_carry[lane] <= product_re[0 +: 15];
      term_im_sum[lane] <= product_im[WIDTH +: 15];
      term_im_carry[lane] <= product_im[0 +: 15];

      if (tick == 7'(TICK_SINGLE))
        index_second[lane] <= 8'(lane) - {1'b0, separation};
      else if (issue_active)
        index_second[lane] <= index_second[lane] + 8'(LANES);

      if (tick == 7'(TICK_FIRST_ISSUE))
        run_second[lane] <= (1'(lane) ^ separation[0]) ? step_second : '0;
      else if (advance && lane_valid[lane])
        run_second[lane] <= next_second[15:0];

      if (tick == 7'(TICK_FIRST_ISSUE))
        run_first[lane] <= (lane == 0) ? '0 : step_first;
      else if (advance)
        run_first[lane] <= next_first[15:0];
    end
  end

  // CONTROL DECODE
  logic [17:0] schedule;  // schedule[i] in tick TICK_RESOLVE + i

  // ACCUMULATION
  // R stays in carry-save form over the issues. Each term adds 16128 + 64 (im) through the row constants,
  // which the starting value takes out.
  localparam logic [SUM_WIDTH-1:0] START_RE = SUM_WIDTH'(-128 * 16128);
  localparam logic [SUM_WIDTH-1:0] START_IM = SUM_WIDTH'(-128 * (16128 + 64));

  logic                 accumulate;
  logic [SUM_WIDTH-1:0] total_re_sum;
  logic [SUM_WIDTH-1:0] total_re_carry;
  logic [SUM_WIDTH-1:0] total_im_sum;
  logic [SUM_WIDTH-1:0] total_im_carry;

  assign accumulate = (state == RUN) && (tick > 7'(TICK_FIRST_ISSUE + 2))
                      && (tick <= 7'(TICK_LAST_ACCUMULATE));

  function automatic logic [2*SUM_WIDTH-1:0] accumulate_rows(input logic [SUM_WIDTH-1:0] sum,
                                                             input logic [SUM_WIDTH-1:0] carry,
                                                             input logic [14:0] lane_sum [LANES],
                                                             input logic [14:0] lane_carry [LANES]);
    logic [WIDTH-1:0] level1 [4];
    logic [WIDTH-1:0] level2 [3];
    logic [2*WIDTH-1:0] result;
    {level1[0], level1[1]} = compress(WIDTH'(lane_sum[0]), WIDTH'(lane_carry[0]), WIDTH'(lane_sum[1]));
    {level1[2], level1[3]} = compress(WIDTH'(lane_carry[1]), WIDTH'(sum), WIDTH'(carry));
    {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
    level2[2] = level1[3];
    result = compress(level2[0], level2[1], level2[2]);
    return {result[WIDTH +: SUM_WIDTH], result[0 +: SUM_WIDTH]};
  endfunction

  always_ff @(posedge gated_clk) begin
    if (state != RUN) begin
      total_re_sum <= START_RE;
      total_re_carry <= '0;
      total_im_sum <= START_IM;
      total_im_carry <= '0;
    end else if (accumulate) begin
      {total_re_sum, total_re_carry} <= accumulate_rows(total_re_sum, total_re_carry, term_re_sum, term_re_carry);
      {total_im_sum, total_im_carry} <= accumulate_rows(total_im_sum, total_im_carry, term_im_sum, term_im_carry);
    end
  end

  // PRODUCTS
  // One 12 x 25 multiply-add a cycle. R is resolved first by loading its carry-save pair into the product
  // register, so the numerator adder gives it. rho = (R * 1057) >> 19 follows, which equals (R * 2114) >> 20
  // with a multiplier that fits 12 bits. Then den = 2^20 - rho_re^2 - rho_im^2, num2 re and im, and num1 re and
  // im take two cycles each: the first adds the c term (or 2^20), the second the first one's carry-save result.
  localparam logic [11:0] RHO_SCALE = 12'd1057;

  logic signed [11:0]  multiplier;
  logic signed [24:0]  operand;
  logic signed [23:0]  addend;
  logic                negate;
  logic                chained;        // second cycle of a component
  logic                denominator_cycle;
  logic [11:0]         rho_re;
  logic [11:0]         rho_im;
  logic [WIDTH-1:0]    partial_sum;
  logic [WIDTH-1:0]    partial_carry;
  logic [WIDTH-1:0]    rows [9];
  logic [WIDTH-1:0]    level1 [6];
  logic [WIDTH-1:0]    level2 [4];
  logic [WIDTH-1:0]    level3 [3];
  logic [2*WIDTH-1:0]  level4;
  logic [5:0]          booth_sign;

  // -sum of 2^(25 + 2j) over the six rows, for their inverted top bits
  localparam logic [WIDTH-1:0] BOOTH_BIAS = WIDTH'(-(64'd1365 << 25));

  // one radix-4 Booth row: {sign, row}, the row's sign extension replaced by an inverted top bit
  function automatic logic [26:0] booth_row(input logic [11:0] multiplier_value, input logic [24:0] multiplicand,
                                            input logic negate_row, input int j);
    logic high;
    logic middle;
    logic low;
    logic one;
    logic two;
    logic row_sign;
    logic [25:0] value;
    high = multiplier_value[2*j+1];
    middle = multiplier_value[2*j];
    low = (j == 0) ? 1'b0 : multiplier_value[2*j-1];
    one = middle ^ low;
    two = (high & !middle & !low) | (!high & middle & low);
    row_sign = high ^ negate_row;
    value = one ? {multiplicand[24], multiplicand} : two ? {multiplicand, 1'b0} : '0;
    value = row_sign ? ~value : value;
    return {row_sign, ~value[25], value[24:0]};
  endfunction

  always_comb begin
    logic [26:0] row;
    for (int j = 0; j < 6; j++) begin
      row = booth_row(multiplier, operand, negate, j);
      booth_sign[j] = row[26];
      rows[j] = WIDTH'(row[25:0]) << (2 * j);
    end
    // each row's +1 for a negative digit goes into a free low bit of the next row
    for (int j = 1; j < 6; j++)
      rows[j][2*j-2] = booth_sign[j-1];
    rows[6] = BOOTH_BIAS;
    rows[6][10] = booth_sign[5];
    rows[6][20] = denominator_cycle;
    rows[7] = chained ? partial_sum : WIDTH'($signed({addend, 10'b0}));
    rows[8] = chained ? partial_carry : '0;
  end

  always_comb begin
    for (int i = 0; i < 3; i++)
      {level1[2*i], level1[2*i+1]} = compress(rows[3*i], rows[3*i+1], rows[3*i+2]);
    for (int i = 0; i < 2; i++)
      {level2[2*i], level2[2*i+1]} = compress(level1[3*i], level1[3*i+1], level1[3*i+2]);
    {level3[0], level3[1]} = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    level4 = compress(level3[0], level3[1], level3[2]);
  end

  // ABSOLUTE VALUE
  // The stage keeps the ones' complement and the sign, and the magnitude adders add the sign back in, because
  // the borrow chain of a full negate does not fit the stage after placement. |num| < 2^37, so nothing wraps.
  logic [WIDTH-1:0] numerator;
  logic [36:0]      numerator_ones;

  assign numerator_ones = numerator[36:0] ^ {37{numerator[WIDTH-1]}};

  // DENOMINATOR
  // den = 2^20 - rr comes out of the numerator adder.
  // rr > pair_bound << 10 is den + (pair_bound << 10) - 2^20 < 0 (this also covers rr >= 2^20).
  logic [20:0] divisor;
  logic        duplicate;

  always_comb begin
    logic [40:0] total;
    total = add(40'(numerator[25:0]), 40'({6'h3f, pair_bound, 10'b0}), 1'b0);
    duplicate = total[25];
  end

  // PRODUCT REGISTER AND OPERANDS
  always_ff @(posedge gated_clk) begin
    case (1'b1)
      schedule[0]: {partial_sum, partial_carry} <= {WIDTH'(total_re_sum), WIDTH'(total_re_carry)};
      schedule[1]: {partial_sum, partial_carry} <= {WIDTH'(total_im_sum), WIDTH'(total_im_carry)};
      default:     {partial_sum, partial_carry} <= level4;
    endcase
    numerator <= partial_sum + partial_carry;

    if (schedule[5])
      rho_re <= numerator[30:19];
    if (schedule[6])
      rho_im <= numerator[30:19];
    if (schedule[9])
      divisor <= numerator[20:0];

    // operands of the next cycle's step
    case (1'b1)
      schedule[2], schedule[3]: multiplier <= RHO_SCALE;
      schedule[5], schedule[6]: multiplier <= numerator[30:19];
      schedule[8], schedule[10], schedule[12], schedule[14]: multiplier <= rho_im;
      default: multiplier <= rho_re;
    endcase
    chained <= schedule[6] | schedule[8] | schedule[10] | schedule[12] | schedule[14];
    negate <= !(schedule[2] | schedule[3] | schedule[8] | schedule[14]);
    denominator_cycle <= schedule[5];
    case (1'b1)
      schedule[2], schedule[3]: operand <= 25'($signed(numerator[21:0]));
      schedule[5], schedule[6]: operand <= 25'($signed(numerator[30:19]));
      schedule[7]:  operand <= 25'(c1_re);
      schedule[8]:  operand <= 25'(c1_im);
      schedule[9]:  operand <= 25'(c1_im);
      schedule[10]: operand <= 25'(c1_re);
      schedule[11]: operand <= 25'(c2_re);
      schedule[12]: operand <= 25'(c2_im);
      schedule[13]: operand <= 25'(c2_im);
      default:      operand <= 25'(c2_re);
    endcase
    case (1'b1)
      schedule[7]:  addend <= c2_re;
      schedule[9]:  addend <= c2_im;
      schedule[11]: addend <= c1_re;
      schedule[13]: addend <= c1_im;
      default:      addend <= '0;
    endcase
  end

  // MAGNITUDE
  // mag = max + (min >> 1): the comparison and both sums are formed side by side.
  logic [36:0] abs_re;    // ones' complement when re_increment is set
  logic [36:0] abs_im;
  logic        re_increment;
  logic        im_increment;
  logic [37:0] level;
  logic [37:0] magnitude;

  always_comb begin
    logic [40:0] re_major;
    logic [40:0] im_major;
    logic [40:0] difference;
    re_major = add_bits(40'(abs_re), 40'(abs_im[36:1]), re_increment, abs_im[0] & im_increment);
    im_major = add_bits(40'(abs_im), 40'(abs_re[36:1]), im_increment, abs_re[0] & re_increment);
    difference = add_bits(40'({1'b0, abs_re}), 40'({1'b1, ~abs_im}), re_increment, !im_increment);
    level = difference[37] ? im_major[37:0] : re_major[37:0];
  end

  always_ff @(posedge gated_clk) begin
    if (table_cycle) begin
      abs_re <= 37'(c2_re ^ {24{c2_re[23]}});
      abs_im <= 37'(c2_im ^ {24{c2_im[23]}});
      re_increment <= c2_re[23];
      im_increment <= c2_im[23];
    end else if (schedule[11] || schedule[15]) begin
      abs_re <= numerator_ones;
      re_increment <= numerator[WIDTH-1];
    end else if (schedule[13] || schedule[17]) begin
      abs_im <= numerator_ones;
      im_increment <= numerator[WIDTH-1];
    end
    magnitude <= level;
  end

  // DIVIDER
  // amp = min(4095, floor(2 * mag / den)): twelve radix-2 steps from remainder mag >> 11 with the low bits of
  // 2 * mag shifted in. A remainder not below den at the start means the quotient saturates. The new burst's
  // quotient goes first. Its last step keeps only the quotient bit, so the same cycle loads the first burst's
  // magnitude, which has waited in the magnitude register since its numerator was formed.
  logic [20:0] remainder;
  logic [11:0] dividend;
  logic [11:0] quotient_second;
  logic [11:0] quotient_first;
  logic [6:0]  pieces;
  logic        saturated;
  logic        load_second;
  logic        load_first;
  logic        step_second_active;
  logic        step_first_active;

  // a - b as {no borrow, difference} through a Kogge-Stone carry network, because a ripple borrow does not fit
  // the divider's cycle
  function automatic logic [22:0] subtract(input logic [21:0] a, input logic [21:0] b);
    logic [21:0] generate_bits;
    logic [21:0] propagate_bits;
    logic [21:0] group_generate;
    logic [21:0] group_propagate;
    generate_bits = a & ~b;
    propagate_bits = a ^ ~b;
    group_generate = generate_bits;
    group_generate[0] = generate_bits[0] | propagate_bits[0];
    group_propagate = propagate_bits;
    for (int span = 1; span < 22; span = span * 2) begin
      for (int i = 21; i >= span; i--) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - span]);
        group_propagate[i] = group_propagate[i] & group_propagate[i - span];
      end
    end
    return {group_generate[21], propagate_bits ^ {group_generate[20:0], 1'b1}};
  endfunction

  function automatic logic [21:0] radix2_step(input logic [20:0] remainder_value, input logic dividend_bit,
                                              input logic [20:0] divisor_value);
    logic [22:0] difference;
    logic [21:0] shifted;
    shifted = {remainder_value, dividend_bit};
    difference = subtract(shifted, {1'b0, divisor_value});
    // {digit, next remainder}
    return difference[22] ? {1'b1, difference[20:0]} : {1'b0, shifted[20:0]};
  endfunction

  // (mag >> 11) >= den in 7-bit pieces, {upper bits set, greater by piece, equal by piece}, combined a cycle later
  function automatic logic [6:0] compare_pieces(input logic [37:0] value, input logic [20:0] divisor_value);
    logic [2:0] greater;
    logic [2:0] equal;
    for (int k = 0; k < 3; k++) begin
      greater[k] = value[11 + 7*k +: 7] > divisor_value[7*k +: 7];
      equal[k] = value[11 + 7*k +: 7] == divisor_value[7*k +: 7];
    end
    return {value[37:32] != '0, greater, equal};
  endfunction

  function automatic logic saturates(input logic [6:0] piece_bits);
    logic [2:0] greater;
    logic [2:0] equal;
    {greater, equal} = piece_bits[5:0];
    return piece_bits[6] || greater[2] || (equal[2] && (greater[1] || (equal[1] && (greater[0] || equal[0]))));
  endfunction

  assign load_second = (tick == 7'(TICK_DIVIDE_SECOND));
  assign load_first = (tick == 7'(TICK_DIVIDE_FIRST));
  assign step_second_active = (state == RUN) && (tick > 7'(TICK_DIVIDE_SECOND)) && (tick <= 7'(TICK_DIVIDE_FIRST));
  assign step_first_active = (state == RUN) && (tick > 7'(TICK_DIVIDE_FIRST)) && (tick <= 7'(TICK_LAST));

  always_ff @(posedge gated_clk) begin
    logic [21:0] step_result;
    step_result = radix2_step(remainder, dividend[11], divisor);

    if (load_second || load_first) begin
      remainder <= magnitude[31:11];
      dividend <= {magnitude[10:0], 1'b0};
      pieces <= compare_pieces(magnitude, divisor);
    end else begin
      remainder <= step_result[20:0];
      dividend <= {dividend[10:0], 1'b0};
    end
    saturated <= saturates(pieces);

    if (tick == 7'(TICK_SINGLE))
      quotient_second <= (magnitude[37:21] != '0) ? 12'hfff : magnitude[20:9];
    else if (step_second_active)
      quotient_second <= (load_first && saturated) ? 12'hfff : {quotient_second[10:0], step_result[21]};

    if (step_first_active)
      quotient_first <= (tick == 7'(TICK_LAST) && saturated) ? 12'hfff : {quotient_first[10:0], step_result[21]};
  end

  // STATE
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      tick <= '0;
      table_cycle <= 1'b0;
      schedule <= '0;
      joint_duplicate <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (result_accept) begin
            state <= RUN;
            tick <= 7'd1;
            joint_duplicate <= 1'b0;
          end
        RUN: begin
          tick <= tick + 7'd1;
          if (((tick == 7'(TICK_SINGLE)) && !pair) || (schedule[9] && duplicate) || (tick == 7'(TICK_LAST)))
            state <= DONE;
          if (schedule[9])
            joint_duplicate <= duplicate;
        end
        default:
          state <= IDLE;
      endcase
      table_cycle <= (state == IDLE) && result_accept;
      schedule <= (state == RUN) ? {schedule[16:0], tick == 7'(TICK_RESOLVE - 1)} : '0;
    end
  end

  assign result_ready = (state == IDLE);
  assign joint_valid = (state == DONE);
  assign joint_pair = pair;
  assign joint_amp = quotient_second;
  assign joint_amp_first = quotient_first;

  // The pair bound keeps |rho|^2 below 2^20, so a divider never starts with a zero divisor.
  divisor_nonzero: assert property (@(posedge clk) disable iff (!rst_n) !schedule[10] || joint_duplicate || (divisor != '0));

endmodule
