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

  localparam int LANES = 4;
  localparam int WIDTH = 38;  // products and numerators

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DONE
  } state_t;

  state_t state;

  // NCO step floor((128*f + 1) / 3) = 128*floor(f/3) + {0, 43, 85}[f mod 3].
  // f = 16h + l = 15h + (h + l), so floor(f/3) = 5h + floor((h + l)/3) with a short final division.
  function automatic logic [15:0] nco_step(input logic [8:0] frequency);
    logic signed [7:0] high;
    logic signed [7:0] folded;
    logic [5:0]        biased;
    logic [4:0]        quotient;
    logic [1:0]        remainder;
    logic signed [7:0] third;
    logic [6:0]        fraction;
    high = 8'($signed(frequency[8:4]));
    folded = high + 8'(frequency[3:0]);
    biased = 6'(folded + 8'sd18);  // 2..48
    quotient = 5'(biased / 6'd3);
    remainder = 2'(biased - 6'(quotient * 2'd3));
    third = high * 8'sd5 + 8'(quotient) - 8'sd6;
    case (remainder)
      2'd1:    fraction = 7'd43;
      2'd2:    fraction = 7'd85;
      default: fraction = 7'd0;
    endcase
    return {9'(third), fraction};
  endfunction

  function automatic logic [23:0] absolute(input logic [23:0] value);
    return value[23] ? 24'(~value + 24'd1) : value;
  endfunction

  // Baugh-Wooley row i of a 7 x 7 signed product
  function automatic logic [14:0] product_row(input logic [6:0] multiplicand, input logic [6:0] multiplier,
                                              input int i);
    logic [14:0] row;
    row = '0;
    for (int j = 0; j < 7; j++)
      row[i + j] = (multiplicand[j] & multiplier[i]) ^ ((i == 6) != (j == 6));
    return row;
  endfunction

  // a*b + c*d + extra, all rows summed in one tree
  function automatic logic [14:0] product_pair(input logic [6:0] a, input logic [6:0] b, input logic [6:0] c,
                                               input logic [6:0] d, input logic [14:0] extra);
    logic [14:0] total;
    total = 15'h4100 + extra;
    for (int i = 0; i < 7; i++)
      total = total + product_row(a, b, i) + product_row(c, d, i);
    return total;
  endfunction

  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b,
                                                  input logic [WIDTH-1:0] c);
    logic [WIDTH-1:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {a ^ b ^ c, majority[WIDTH-2:0], 1'b0};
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
  logic [5:0]         tick;
  logic [10:0]        schedule;  // schedule[i] in tick 37 + i
  logic               table_hit;
  logic [23:0]        end_second;
  logic [23:0]        end_first;
  logic [6:0]         separation;
  logic [8:0]         frequency_first;
  logic               polarity_first;
  logic               polarity_second;
  logic [15:0]        step_first;
  logic [15:0]        step_second;
  logic [15:0]        triple_second;
  logic [15:0]        offset_second;  // D * step_second
  logic signed [23:0] c1_re;
  logic signed [23:0] c1_im;
  logic signed [23:0] c2_re;
  logic signed [23:0] c2_im;
  logic               pair;
  logic [23:0]        end_difference;

  assign table_stream = result_stream;
  assign end_difference = end_second - end_first;

  always_ff @(posedge gated_clk) begin
    if (state == IDLE) begin
      end_second <= result_end;
      end_first <= table_end;
      separation <= result_end[6:0] - table_end[6:0];
      table_hit <= table_valid;
      frequency_first <= table_frequency;
      polarity_first <= table_polarity;
      polarity_second <= result_polarity;
      step_second <= nco_step(result_frequency);
      c1_re <= $signed(table_c_re);
      c1_im <= $signed(table_c_im);
      c2_re <= $signed(result_c_re);
      c2_im <= $signed(result_c_im);
    end

    if (tick == 6'd1) begin
      pair <= table_hit && (end_difference[23:7] == '0) && (separation != '0);
      step_first <= nco_step(frequency_first);
      triple_second <= step_second + {step_second[14:0], 1'b0};
      offset_second <= 16'(separation * step_second);
    end
  end

  // REFERENCE LANES
  // Lane l of issue k takes n = 4k + l for the first burst and m = n - D for the second, so only the second
  // burst's NCO depends on D. Terms with n < D are zeroed.
  logic       issue;
  logic [4:0] issue_count;
  logic       angle_valid;
  logic       product_valid;
  logic       sum_valid;
  logic       accumulate_valid;

  logic [9:0]  phase_first  [LANES];
  logic [9:0]  phase_second [LANES];
  logic [9:0]  rom_first    [LANES];
  logic [9:0]  rom_second   [LANES];
  logic [LANES-1:0] lane_valid;
  logic [15:0] run_first    [LANES];  // (4k + l) * step_first
  logic [15:0] run_second   [LANES];  // (4k + l - D) * step_second

  logic signed [6:0] ref_first_re  [LANES];
  logic signed [6:0] ref_first_im  [LANES];
  logic signed [6:0] ref_second_re [LANES];
  logic signed [6:0] ref_second_im [LANES];

  logic [14:0] term_re [LANES];
  logic [14:0] term_im [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [6:0]  index_first;
    logic [7:0]  index_second;
    logic [9:0]  angle_first;
    logic [9:0]  angle_second;
    logic signed [6:0] rom_first_re;
    logic signed [6:0] rom_first_im;
    logic signed [6:0] rom_second_re;
    logic signed [6:0] rom_second_im;
    logic [15:0] lane_first;
    logic [15:0] lane_second;

    assign index_first = {issue_count, 2'(lane)};
    assign index_second = {1'b0, index_first} - {1'b0, separation};

    pattern_rom first_pattern (
      .index (index_first),
      .phase (rom_first[lane])
    );

    pattern_rom second_pattern (
      .index (index_second[6:0]),
      .phase (rom_second[lane])
    );

    // Only bits 15:6 of the angle are needed: the phase term has six zero low bits, so no carry comes from below.
    // Negation of the phase is an inversion plus a carry of one.
    assign angle_first = (phase_first[lane] ^ {10{polarity_first}}) + 10'(polarity_first) + run_first[lane][15:6];
    assign angle_second = (phase_second[lane] ^ {10{polarity_second}}) + 10'(polarity_second)
                          + run_second[lane][15:6];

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

    case (lane)
      0: begin : g_zero
        assign lane_first = '0;
        assign lane_second = '0;
      end
      1: begin : g_one
        assign lane_first = step_first;
        assign lane_second = step_second;
      end
      2: begin : g_two
        assign lane_first = {step_first[14:0], 1'b0};
        assign lane_second = {step_second[14:0], 1'b0};
      end
      default: begin : g_three
        assign lane_first = step_first + {step_first[14:0], 1'b0};
        assign lane_second = triple_second;
      end
    endcase

    always_ff @(posedge gated_clk) begin
      phase_first[lane] <= rom_first[lane];
      phase_second[lane] <= rom_second[lane];
      lane_valid[lane] <= !index_second[7];

      ref_first_re[lane] <= rom_first_re;
      ref_first_im[lane] <= rom_first_im;
      ref_second_re[lane] <= lane_valid[lane] ? rom_second_re : '0;
      ref_second_im[lane] <= lane_valid[lane] ? rom_second_im : '0;

      // r1 * conj(r2): re = r1re*r2re + r1im*r2im, im = r1im*r2re - r1re*r2im with -r1re = ~r1re + 1
      term_re[lane] <= product_pair(ref_first_re[lane], ref_second_re[lane], ref_first_im[lane],
                                    ref_second_im[lane], '0);
      term_im[lane] <= product_pair(ref_first_im[lane], ref_second_re[lane], ~ref_first_re[lane],
                                    ref_second_im[lane], 15'($signed(ref_second_im[lane])));

      if (tick == 6'd2) begin
        run_first[lane] <= lane_first;
        run_second[lane] <= lane_second - offset_second;
      end else if (angle_valid) begin
        run_first[lane] <= run_first[lane] + {step_first[13:0], 2'b0};
        run_second[lane] <= run_second[lane] + {step_second[13:0], 2'b0};
      end
    end
  end

  // LANE SUMS AND ACCUMULATION
  // The accumulators hold R * 2114, so rho is a plain bit field of them.
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [33:0] scaled_re;
  logic signed [33:0] scaled_im;
  logic signed [11:0] rho_re;
  logic signed [11:0] rho_im;

  assign rho_re = scaled_re[31:20];
  assign rho_im = scaled_im[31:20];

  always_ff @(posedge gated_clk) begin
    sum_re <= 17'($signed(term_re[0])) + 17'($signed(term_re[1])) + 17'($signed(term_re[2]))
              + 17'($signed(term_re[3]));
    sum_im <= 17'($signed(term_im[0])) + 17'($signed(term_im[1])) + 17'($signed(term_im[2]))
              + 17'($signed(term_im[3]));

    if (state == IDLE) begin
      scaled_re <= '0;
      scaled_im <= '0;
    end else if (accumulate_valid) begin
      scaled_re <= scaled_re + (34'(sum_re) <<< 11) + (34'(sum_re) <<< 6) + (34'(sum_re) <<< 1);
      scaled_im <= scaled_im + (34'(sum_im) <<< 11) + (34'(sum_im) <<< 6) + (34'(sum_im) <<< 1);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue <= 1'b0;
      issue_count <= '0;
      angle_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      accumulate_valid <= 1'b0;
    end else begin
      if (state != RUN) begin
        issue <= 1'b0;
        issue_count <= '0;
      end else if (tick == 6'd1) begin
        issue <= 1'b1;
      end else if (issue) begin
        issue_count <= issue_count + 5'd1;
        if (issue_count == 5'd31)
          issue <= 1'b0;
      end
      angle_valid <= issue && (state == RUN);
      product_valid <= angle_valid && (state == RUN);
      sum_valid <= product_valid && (state == RUN);
      accumulate_valid <= sum_valid && (state == RUN);
    end
  end

  // PRODUCTS
  // Two 12 x 25 multipliers, rho_re * operand_a and rho_im * operand_b, one numerator component a cycle:
  // radix-4 Booth rows reduced to carry-save form, then the carry-propagate add, the addend and the absolute value.
  logic signed [24:0]  operand_a;
  logic signed [24:0]  operand_b;
  logic                negate_a;
  logic                negate_b;
  logic                denominator_cycle;
  logic signed [33:0]  addend;
  logic [WIDTH-1:0]    partial_sum;
  logic [WIDTH-1:0]    partial_carry;
  logic [WIDTH-1:0]    rows [13];
  logic [WIDTH-1:0]    level1 [9];
  logic [WIDTH-1:0]    level2 [6];
  logic [WIDTH-1:0]    level3 [4];
  logic [WIDTH-1:0]    level4 [3];
  logic [2*WIDTH-1:0]  level5;
  logic [5:0]          sign_a;
  logic [5:0]          sign_b;

  // one radix-4 Booth row: {sign, row}, the row's sign extension replaced by an inverted top bit
  function automatic logic [26:0] booth_row(input logic [11:0] multiplier, input logic [24:0] multiplicand,
                                            input logic negate, input int j);
    logic high;
    logic middle;
    logic low;
    logic one;
    logic two;
    logic sign;
    logic [25:0] value;
    high = multiplier[2*j+1];
    middle = multiplier[2*j];
    low = (j == 0) ? 1'b0 : multiplier[2*j-1];
    one = middle ^ low;
    two = (high & !middle & !low) | (!high & middle & low);
    sign = high ^ negate;
    value = one ? {multiplicand[24], multiplicand} : two ? {multiplicand, 1'b0} : '0;
    value = sign ? ~value : value;
    return {sign, ~value[25], value[24:0]};
  endfunction

  always_comb begin
    logic [26:0] row_a;
    logic [26:0] row_b;
    for (int j = 0; j < 6; j++) begin
      row_a = booth_row(rho_re, operand_a, negate_a, j);
      row_b = booth_row(rho_im, operand_b, negate_b, j);
      sign_a[j] = row_a[26];
      sign_b[j] = row_b[26];
      rows[j] = WIDTH'(row_a[25:0]) << (2 * j);
      rows[6 + j] = WIDTH'(row_b[25:0]) << (2 * j);
    end
    // each sign correction goes into a free low bit of the other multiplier's next row
    for (int j = 1; j < 6; j++) begin
      rows[j][2*j-2] = sign_b[j-1];
      rows[6 + j][2*j-2] = sign_a[j-1];
    end
    // -sum of 2^(26 + 2j), the two top sign corrections and 2^20 for the denominator
    rows[12] = {12'haab, 26'b0};
    rows[12][10] = sign_a[5] ^ sign_b[5];
    rows[12][11] = sign_a[5] & sign_b[5];
    rows[12][20] = denominator_cycle;
  end

  always_comb begin
    for (int i = 0; i < 4; i++)
      {level1[2*i], level1[2*i+1]} = compress(rows[3*i], rows[3*i+1], rows[3*i+2]);
    level1[8] = rows[12];
    for (int i = 0; i < 3; i++)
      {level2[2*i], level2[2*i+1]} = compress(level1[3*i], level1[3*i+1], level1[3*i+2]);
    for (int i = 0; i < 2; i++)
      {level3[2*i], level3[2*i+1]} = compress(level2[3*i], level2[3*i+1], level2[3*i+2]);
    {level4[0], level4[1]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    level5 = compress(level4[0], level4[1], level4[2]);
  end

  // ABSOLUTE VALUE
  // Both signs are formed in parallel so that no negation follows the sum.
  logic [WIDTH-1:0] addend_wide;
  logic [WIDTH-1:0] numerator;
  logic [WIDTH-1:0] negated;
  logic [36:0]      numerator_abs;

  assign addend_wide = WIDTH'(addend);
  assign numerator = partial_sum + partial_carry + addend_wide;
  assign negated = ~partial_sum + ~partial_carry + ~addend_wide + WIDTH'(3);
  assign numerator_abs = numerator[WIDTH-1] ? negated[36:0] : numerator[36:0];

  // DENOMINATOR
  // den = 2^20 - rr arrives in carry-save form; its odd multiples for the radix-8 dividers are formed from it.
  // rr > pair_bound << 10 is den + (pair_bound << 10) - 2^20 < 0 (this also covers rr >= 2^20).
  logic [22:0] den_sum;
  logic [22:0] den_carry;
  logic [25:0] bound_test;
  logic [20:0] divisor;
  logic [22:0] divisor_3;
  logic [22:0] divisor_5;
  logic [22:0] divisor_7;
  logic        duplicate;

  assign den_sum = partial_sum[22:0];
  assign den_carry = partial_carry[22:0];
  assign bound_test = partial_sum[25:0] + partial_carry[25:0] + {6'h3f, pair_bound, 10'b0};

  always_ff @(posedge gated_clk) begin
    {partial_sum, partial_carry} <= level5;

    if (schedule[6]) begin
      divisor <= 21'(den_sum + den_carry);
      divisor_3 <= den_sum + den_carry + {den_sum[21:0], 1'b0} + {den_carry[21:0], 1'b0};
      divisor_5 <= den_sum + den_carry + {den_sum[20:0], 2'b0} + {den_carry[20:0], 2'b0};
      divisor_7 <= {den_sum[19:0], 3'b0} + {den_carry[19:0], 3'b0} + ~den_sum + ~den_carry + 23'd2;
    end

    // operands for the next cycle's component
    negate_a <= 1'b1;
    negate_b <= 1'b1;
    denominator_cycle <= schedule[4];
    case (1'b1)
      schedule[0]: begin
        operand_a <= 25'(c1_re);
        operand_b <= 25'(c1_im);
        negate_b <= 1'b0;
      end
      schedule[1]: begin
        operand_a <= 25'(c1_im);
        operand_b <= 25'(c1_re);
      end
      schedule[2]: begin
        operand_a <= 25'(c2_re);
        operand_b <= 25'(c2_im);
      end
      schedule[3]: begin
        operand_a <= 25'(c2_im);
        operand_b <= 25'(c2_re);
        negate_b <= 1'b0;
      end
      default: begin
        operand_a <= 25'(rho_re);
        operand_b <= 25'(rho_im);
      end
    endcase

    case (1'b1)
      schedule[1]: addend <= {c2_re, 10'b0};
      schedule[2]: addend <= {c2_im, 10'b0};
      schedule[3]: addend <= {c1_re, 10'b0};
      schedule[4]: addend <= {c1_im, 10'b0};
      default:     addend <= '0;
    endcase
  end

  // MAGNITUDE
  logic [36:0] abs_re;
  logic [36:0] abs_im;
  logic [37:0] level;
  logic [37:0] level_re_major;
  logic [37:0] level_im_major;

  assign level_re_major = {1'b0, abs_re} + {2'b0, abs_im[36:1]};
  assign level_im_major = {1'b0, abs_im} + {2'b0, abs_re[36:1]};
  assign level = (abs_re >= abs_im) ? level_re_major : level_im_major;

  always_ff @(posedge gated_clk) begin
    if (tick == 6'd1) begin
      abs_re <= 37'(absolute(c2_re));
      abs_im <= 37'(absolute(c2_im));
    end else if (schedule[2] || schedule[4]) begin
      abs_re <= numerator_abs;
    end else if (schedule[3] || schedule[5]) begin
      abs_im <= numerator_abs;
    end
  end

  // DIVIDERS
  // amp = min(4095, floor(2 * mag / den)): four radix-8 steps from remainder mag >> 11 with the low bits of 2 * mag
  // shifted in. A remainder not below den at the start means the quotient saturates.
  logic [26:0] remainder_second;
  logic [26:0] remainder_first;
  logic [11:0] quotient_second;
  logic [11:0] quotient_first;
  logic        saturated_second;
  logic        saturated_first;
  logic [20:0] next_remainder_second;
  logic [20:0] next_remainder_first;
  logic [2:0]  digit_second;
  logic [2:0]  digit_first;

  function automatic logic [23:0] radix8_step(input logic [20:0] remainder, input logic [2:0] dividend_bits,
                                              input logic [20:0] divisor_one, input logic [22:0] divisor_three,
                                              input logic [22:0] divisor_five, input logic [22:0] divisor_seven);
    logic [23:0] shifted;
    logic [23:0] multiple [8];
    logic [24:0] difference [8];
    logic [2:0]  digit;
    logic [20:0] kept;
    shifted = {remainder, dividend_bits};
    multiple[0] = '0;
    multiple[1] = 24'(divisor_one);
    multiple[2] = 24'({divisor_one, 1'b0});
    multiple[3] = 24'(divisor_three);
    multiple[4] = 24'({divisor_one, 2'b0});
    multiple[5] = 24'(divisor_five);
    multiple[6] = {divisor_three, 1'b0};
    multiple[7] = 24'(divisor_seven);
    digit = '0;
    kept = shifted[20:0];
    for (int d = 0; d < 8; d++) begin
      difference[d] = {1'b0, shifted} - {1'b0, multiple[d]};
      if (!difference[d][24]) begin
        digit = 3'(d);
        kept = difference[d][20:0];
      end
    end
    return {kept, digit};
  endfunction

  assign {next_remainder_second, digit_second} = radix8_step(remainder_second[20:0], quotient_second[11:9],
                                                             divisor, divisor_3, divisor_5, divisor_7);
  assign {next_remainder_first, digit_first} = radix8_step(remainder_first[20:0], quotient_first[11:9],
                                                           divisor, divisor_3, divisor_5, divisor_7);

  always_ff @(posedge gated_clk) begin
    if (tick == 6'd2)
      quotient_second <= (level[37:21] != '0) ? 12'hfff : level[20:9];
    else if (schedule[4])
      {remainder_second, quotient_second} <= {level, 1'b0};
    else if (schedule[7] || schedule[8] || schedule[9]) begin
      remainder_second <= 27'(next_remainder_second);
      quotient_second <= {quotient_second[8:0], digit_second};
    end else if (schedule[10]) begin
      quotient_second <= saturated_second ? 12'hfff : {quotient_second[8:0], digit_second};
    end

    if (schedule[6])
      {remainder_first, quotient_first} <= {level, 1'b0};
    else if (schedule[7] || schedule[8] || schedule[9]) begin
      remainder_first <= 27'(next_remainder_first);
      quotient_first <= {quotient_first[8:0], digit_first};
    end else if (schedule[10]) begin
      quotient_first <= saturated_first ? 12'hfff : {quotient_first[8:0], digit_first};
    end

    if (schedule[7]) begin
      saturated_second <= remainder_second >= 27'(divisor);
      saturated_first <= remainder_first >= 27'(divisor);
    end
  end

  // STATE
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      tick <= '0;
      schedule <= '0;
      joint_duplicate <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (result_accept) begin
            state <= RUN;
            tick <= 6'd1;
            joint_duplicate <= 1'b0;
          end
        RUN: begin
          tick <= tick + 6'd1;
          if (((tick == 6'd2) && !pair) || (schedule[7] && joint_duplicate) || schedule[10])
            state <= DONE;
          if (schedule[6])
            joint_duplicate <= bound_test[25];
        end
        default:
          state <= IDLE;
      endcase
      schedule <= (state == RUN) ? {schedule[9:0], tick == 6'd36} : '0;
    end
  end

  assign result_ready = (state == IDLE);
  assign joint_valid = (state == DONE);
  assign joint_pair = pair;
  assign joint_amp = quotient_second;
  assign joint_amp_first = quotient_first;

  // The pair bound keeps |rho|^2 below 2^20, so a divider never starts with a zero divisor.
  divisor_nonzero: assert property (@(posedge clk) disable iff (!rst_n) !schedule[7] || joint_duplicate || (divisor != '0));

endmodule
