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

  typedef enum logic [3:0] {
    IDLE,
    SINGLE_ABS,
    SINGLE_MAG,
    SETUP,
    MAC,
    PRODUCT_FIRST,
    PRODUCT_SECOND,
    MAG_SECOND,
    DIVIDE,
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

  function automatic logic [35:0] magnitude(input logic [35:0] a, input logic [35:0] b);
    return (a >= b) ? a + (b >> 1) : b + (a >> 1);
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
  logic signed [23:0] c2_re;
  logic signed [23:0] c2_im;
  logic               polarity_first;
  logic               polarity_second;
  logic [15:0]        step_first;
  logic [15:0]        step_second;
  logic [7:0]         first_index;   // n = D + 4k
  logic [6:0]         second_index;  // m = 4k
  logic [6:0]         separation;    // D
  logic [23:0]        end_difference;
  logic               pair_found;

  assign end_difference = result_end - table_end;
  assign pair_found = table_valid && (end_difference[23:7] == '0) && (end_difference[6:0] != '0);
  assign table_stream = result_stream;

  // REFERENCE LANES
  localparam int LANES = 4;

  logic       issue;
  logic       fetch_valid;
  logic       angle_valid;
  logic       product_valid;
  logic [3:0] fetch_lanes;
  logic [3:0] angle_lanes;
  logic [15:0] base_first;
  logic [15:0] base_second;
  logic [15:0] triple_first;
  logic [15:0] triple_second;

  logic [9:0] phase_first  [LANES];
  logic [9:0] phase_second [LANES];
  logic [9:0] rom_first    [LANES];
  logic [9:0] rom_second   [LANES];

  logic signed [6:0] ref_first_re  [LANES];
  logic signed [6:0] ref_first_im  [LANES];
  logic signed [6:0] ref_second_re [LANES];
  logic signed [6:0] ref_second_im [LANES];
  logic signed [6:0] rom_first_re  [LANES];
  logic signed [6:0] rom_first_im  [LANES];
  logic signed [6:0] rom_second_re [LANES];
  logic signed [6:0] rom_second_im [LANES];

  logic signed [13:0] term_re [LANES];
  logic signed [13:0] term_im [LANES];

  logic signed [21:0] cross_re;
  logic signed [21:0] cross_im;

  assign issue = ((state == SETUP) || (state == MAC)) && !first_index[7];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [15:0] lane_first;
    logic [15:0] lane_second;
    logic [15:0] angle_first;
    logic [15:0] angle_second;
    logic [7:0]  lane_index_first;

    assign lane_index_first = first_index + 8'(lane);

    pattern_rom first_pattern (
      .index (lane_index_first[6:0]),
      .phase (rom_first[lane])
    );

    pattern_rom second_pattern (
      .index (second_index + 7'(lane)),
      .phase (rom_second[lane])
    );

    always_comb begin
      case (lane)
        0:       lane_first = '0;
        1:       lane_first = step_first;
        2:       lane_first = {step_first[14:0], 1'b0};
        default: lane_first = triple_first;
      endcase
      case (lane)
        0:       lane_second = '0;
        1:       lane_second = step_second;
        2:       lane_second = {step_second[14:0], 1'b0};
        default: lane_second = triple_second;
      endcase
    end

    // Negation is folded in as an inversion plus a carry of one.
    assign angle_first = ({phase_first[lane], 6'b0} ^ {16{polarity_first}}) + 16'(polarity_first)
                         + base_first + lane_first;
    assign angle_second = ({phase_second[lane], 6'b0} ^ {16{polarity_second}}) + 16'(polarity_second)
                          + base_second + lane_second;

    sincos_rom first_sincos (
      .angle     (angle_first[15:8]),
      .cos_value (rom_first_re[lane]),
      .sin_value (rom_first_im[lane])
    );

    sincos_rom second_sincos (
      .angle     (angle_second[15:8]),
      .cos_value (rom_second_re[lane]),
      .sin_value (rom_second_im[lane])
    );

    always_ff @(posedge gated_clk) begin
      if (issue) begin
        phase_first[lane] <= rom_first[lane];
        phase_second[lane] <= rom_second[lane];
      end
      if (fetch_valid) begin
        ref_first_re[lane] <= rom_first_re[lane];
        ref_first_im[lane] <= rom_first_im[lane];
        ref_second_re[lane] <= rom_second_re[lane];
        ref_second_im[lane] <= rom_second_im[lane];
      end
      if (angle_valid) begin
        if (angle_lanes[lane]) begin
          term_re[lane] <= ref_first_re[lane] * ref_second_re[lane] + ref_first_im[lane] * ref_second_im[lane];
          term_im[lane] <= ref_first_im[lane] * ref_second_re[lane] - ref_first_re[lane] * ref_second_im[lane];
        end else begin
          term_re[lane] <= '0;
          term_im[lane] <= '0;
        end
      end
    end
  end

  // PIPELINE CONTROL
  logic [8:0] lane_ends [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      lane_ends[lane] = {1'b0, first_index} + 9'(lane);
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      angle_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      fetch_valid <= issue;
      angle_valid <= fetch_valid;
      product_valid <= angle_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      for (int lane = 0; lane < LANES; lane++)
        fetch_lanes[lane] <= !lane_ends[lane][7];
    end
    if (fetch_valid)
      angle_lanes <= fetch_lanes;
  end

  // RHO AND NUMERATORS
  logic signed [33:0] scaled_re;
  logic signed [33:0] scaled_im;
  logic signed [11:0] rho_re;
  logic signed [11:0] rho_im;
  logic [23:0]        rho_square;
  logic [23:0]        square_second;
  logic [20:0]        divisor;
  logic [21:0]        divisor_triple;
  logic [35:0]        abs_re;
  logic [35:0]        abs_im;
  logic [35:0]        level;
  logic               pipeline_empty;
  logic [2:0]         divide_count;

  assign scaled_re = cross_re * 34'sd2114;
  assign scaled_im = cross_im * 34'sd2114;
  assign pipeline_empty = !issue && !fetch_valid && !angle_valid && !product_valid;

  // Three-multiplier complex products, rho*c1 then conj(rho)*c2, from operand registers loaded a cycle ahead:
  //   k1 = c_re*(rho_re +- rho_im), k2 = rho_re*(c_im - c_re), k3 = rho_im*(c_re + c_im)
  //   rho*c1 = (k1 - k3) + j(k1 + k2), conj(rho)*c2 = (k1 + k3) + j(k1 + k2)
  logic signed [23:0] c1_re;
  logic signed [23:0] c1_im;
  logic signed [24:0] operand_first;
  logic signed [24:0] operand_second;
  logic signed [24:0] operand_third;
  logic signed [12:0] rho_mixed;
  logic signed [36:0] gauss_first;
  logic signed [36:0] gauss_second;
  logic signed [36:0] gauss_third;
  logic signed [37:0] scaled_c_re;
  logic signed [37:0] scaled_c_im;
  logic signed [37:0] numerator_re;
  logic signed [37:0] numerator_im;
  logic signed [37:0] negated_re;
  logic signed [37:0] negated_im;
  logic signed [37:0] cross_term;
  logic signed [23:0] square_operand;

  // second burst: c2*1024 - rho*c1, first burst: c1*1024 - conj(rho)*c2
  assign scaled_c_re = (state == PRODUCT_SECOND) ? 38'($signed({c2_re, 10'b0})) : 38'($signed({c1_re, 10'b0}));
  assign scaled_c_im = (state == PRODUCT_SECOND) ? 38'($signed({c2_im, 10'b0})) : 38'($signed({c1_im, 10'b0}));
  assign cross_term = (state == PRODUCT_SECOND) ? 38'(gauss_third) : -38'(gauss_third);

  // Both signs are formed in parallel so that the magnitude needs no negation after the sum.
  assign numerator_re = scaled_c_re - 38'(gauss_first) + cross_term;
  assign numerator_im = scaled_c_im - 38'(gauss_first) - 38'(gauss_second);
  assign negated_re = 38'(gauss_first) - cross_term - scaled_c_re;
  assign negated_im = 38'(gauss_first) + 38'(gauss_second) - scaled_c_im;

  // one squarer from a register loaded with rho_re, then rho_im
  logic [23:0] rho_power_sum;

  assign rho_power_sum = rho_square + square_second;

  assign level = magnitude(abs_re, abs_im);

  // |rho|^2 >= 2^20 always exceeds the bound, whose largest value is 1023 << 10.
  logic duplicate;
  assign duplicate = rho_power_sum > {4'b0, pair_bound, 10'b0};

  // DIVIDERS
  logic [24:0] remainder_second;
  logic [24:0] remainder_first;
  logic [11:0] quotient_second;
  logic [11:0] quotient_first;
  logic        saturated_second;
  logic        saturated_first;
  logic [24:0] next_remainder_second;
  logic [24:0] next_remainder_first;
  logic [11:0] next_quotient_second;
  logic [11:0] next_quotient_first;
  logic        saturate_second;
  logic        saturate_first;

  function automatic logic [36:0] radix4_step(input logic [24:0] remainder, input logic [11:0] quotient,
                                              input logic saturated, input logic [20:0] divisor_one,
                                              input logic [21:0] divisor_three);
    logic [22:0] shifted;
    logic [23:0] less_one;
    logic [23:0] less_two;
    logic [23:0] less_three;
    logic [1:0]  digit;
    logic [22:0] kept;
    shifted = {remainder[20:0], quotient[11:10]};
    less_one = {1'b0, shifted} - {3'b0, divisor_one};
    less_two = {1'b0, shifted} - {2'b0, divisor_one, 1'b0};
    less_three = {1'b0, shifted} - {2'b0, divisor_three};
    if (saturated || !less_three[23]) begin
      digit = 2'd3;
      kept = less_three[22:0];
    end else if (!less_two[23]) begin
      digit = 2'd2;
      kept = less_two[22:0];
    end else if (!less_one[23]) begin
      digit = 2'd1;
      kept = less_one[22:0];
    end else begin
      digit = 2'd0;
      kept = shifted;
    end
    return {2'b0, kept, quotient[9:0], digit};
  endfunction

  // A quotient of 4096 or more is detected on the first step and forces every digit to 3.
  assign saturate_second = (divide_count == 3'd0) ? (remainder_second >= {4'b0, divisor}) : saturated_second;
  assign saturate_first = (divide_count == 3'd1) ? (remainder_first >= {4'b0, divisor}) : saturated_first;
  assign {next_remainder_second, next_quotient_second} =
    radix4_step(remainder_second, quotient_second, saturate_second, divisor, divisor_triple);
  assign {next_remainder_first, next_quotient_first} =
    radix4_step(remainder_first, quotient_first, saturate_first, divisor, divisor_triple);

  // STATE
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (result_accept)
            state <= pair_found ? SETUP : SINGLE_ABS;
        SINGLE_ABS:
          state <= SINGLE_MAG;
        SINGLE_MAG:
          state <= DONE;
        SETUP:
          state <= MAC;
        MAC:
          if (pipeline_empty)
            state <= PRODUCT_FIRST;
        PRODUCT_FIRST:
          state <= PRODUCT_SECOND;
        PRODUCT_SECOND:
          state <= MAG_SECOND;
        MAG_SECOND:
          state <= duplicate ? DONE : DIVIDE;
        DIVIDE:
          if (divide_count == 3'd6)
            state <= DONE;
        default:
          state <= IDLE;
      endcase
    end
  end

  // DATAPATH
  always_ff @(posedge gated_clk) begin
    case (state)
      IDLE:
        if (result_accept) begin
          c2_re <= $signed(result_c_re);
          c2_im <= $signed(result_c_im);
          polarity_second <= result_polarity;
          step_second <= nco_step(result_frequency);
          polarity_first <= table_polarity;
          c1_re <= $signed(table_c_re);
          c1_im <= $signed(table_c_im);
          step_first <= nco_step(table_frequency);
          separation <= end_difference[6:0];
          first_index <= {1'b0, end_difference[6:0]};
          second_index <= '0;
          joint_pair <= pair_found;
          joint_duplicate <= 1'b0;
        end
      SINGLE_ABS: begin
        abs_re <= {12'b0, absolute(c2_re)};
        abs_im <= {12'b0, absolute(c2_im)};
      end
      SINGLE_MAG:
        quotient_second <= (level[35:21] != '0) ? 12'hfff : level[20:9];
      SETUP: begin
        base_first <= 16'(separation * step_first);
        base_second <= '0;
        triple_first <= step_first + {step_first[14:0], 1'b0};
        triple_second <= step_second + {step_second[14:0], 1'b0};
        cross_re <= '0;
        cross_im <= '0;
      end
      MAC:
        if (pipeline_empty) begin
          rho_re <= scaled_re[31:20];
          rho_im <= scaled_im[31:20];
          rho_mixed <= 13'($signed(scaled_re[31:20])) + 13'($signed(scaled_im[31:20]));
          square_operand <= 24'($signed(scaled_re[31:20]));
          operand_first <= 25'(c1_re);
          operand_second <= 25'(c1_im) - 25'(c1_re);
          operand_third <= 25'(c1_re) + 25'(c1_im);
        end
      PRODUCT_FIRST: begin
        rho_square <= 24'(square_operand * square_operand);
        square_operand <= 24'(rho_im);
        rho_mixed <= 13'(rho_re) - 13'(rho_im);
        operand_first <= 25'(c2_re);
        operand_second <= 25'(c2_im) - 25'(c2_re);
        operand_third <= 25'(c2_re) + 25'(c2_im);
      end
      PRODUCT_SECOND:
        square_second <= 24'(square_operand * square_operand);
      MAG_SECOND: begin
        joint_duplicate <= duplicate;
        divisor <= 21'h100000 - 21'(rho_power_sum);
        divisor_triple <= 22'h300000 - 22'(rho_power_sum) - {21'(rho_power_sum), 1'b0};
      end
      default: ;
    endcase

    if (issue) begin
      first_index <= first_index + 8'd4;
      second_index <= second_index + 7'd4;
    end

    if (fetch_valid) begin
      base_first <= base_first + {step_first[13:0], 2'b0};
      base_second <= base_second + {step_second[13:0], 2'b0};
    end

    if (product_valid) begin
      cross_re <= cross_re + 22'(term_re[0]) + 22'(term_re[1]) + 22'(term_re[2]) + 22'(term_re[3]);
      cross_im <= cross_im + 22'(term_im[0]) + 22'(term_im[1]) + 22'(term_im[2]) + 22'(term_im[3]);
    end

    if ((state == PRODUCT_FIRST) || (state == PRODUCT_SECOND)) begin
      gauss_first <= operand_first * rho_mixed;
      gauss_second <= operand_second * rho_re;
      gauss_third <= operand_third * rho_im;
    end

    if ((state == PRODUCT_SECOND) || (state == MAG_SECOND)) begin
      abs_re <= 36'(numerator_re[37] ? negated_re : numerator_re);
      abs_im <= 36'(numerator_im[37] ? negated_im : numerator_im);
    end

    if (state == MAG_SECOND)
      {remainder_second, quotient_second} <= {level, 1'b0};
    else if ((state == DIVIDE) && (divide_count <= 3'd5)) begin
      remainder_second <= next_remainder_second;
      quotient_second <= next_quotient_second;
      saturated_second <= saturate_second;
    end

    if ((state == DIVIDE) && (divide_count == 3'd0))
      {remainder_first, quotient_first} <= {level, 1'b0};
    else if ((state == DIVIDE) && (divide_count != 3'd0)) begin
      remainder_first <= next_remainder_first;
      quotient_first <= next_quotient_first;
      saturated_first <= saturate_first;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      divide_count <= '0;
    else if (state == DIVIDE)
      divide_count <= divide_count + 3'd1;
    else
      divide_count <= '0;
  end

  assign result_ready = (state == IDLE);
  assign joint_valid = (state == DONE);
  assign joint_amp = quotient_second;
  assign joint_amp_first = quotient_first;

  // The pair bound keeps |rho|^2 below 2^20, so the divisor is never zero.
  divisor_nonzero: assert property (@(posedge clk) disable iff (!rst_n) (state != DIVIDE) || (divisor != '0));

endmodule
