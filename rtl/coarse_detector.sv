// Coarse detector: one time-shared lane scores nine Doppler hypotheses per beat against the AIS training and flag.
module coarse_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [4:0]  beat_stream,
  input  logic [31:0] beat_data,
  input  logic [22:0] beat_index,
  input  logic        detect_enable,
  input  logic [9:0]  threshold_total,
  input  logic [9:0]  threshold_flag,
  output logic        sweep_done,
  output logic        candidate_push,
  output logic [31:0] candidate_word0,
  output logic [31:0] candidate_word1,
  output logic        candidate_event
);

  // TABLES
  function automatic logic signed [3:0] rotation_cos(input logic [3:0] h);
    case (h)
      4'd0:    rotation_cos = -4'sd4;
      4'd1:    rotation_cos = -4'sd2;
      4'd2:    rotation_cos = 4'sd1;
      4'd3:    rotation_cos = 4'sd4;
      4'd4:    rotation_cos = 4'sd5;
      4'd5:    rotation_cos = 4'sd4;
      4'd6:    rotation_cos = 4'sd1;
      4'd7:    rotation_cos = -4'sd2;
      default: rotation_cos = -4'sd4;
    endcase
  endfunction

  function automatic logic signed [3:0] rotation_sin(input logic [3:0] h);
    case (h)
      4'd0:    rotation_sin = -4'sd3;
      4'd1:    rotation_sin = -4'sd5;
      4'd2:    rotation_sin = -4'sd5;
      4'd3:    rotation_sin = -4'sd3;
      4'd4:    rotation_sin = 4'sd0;
      4'd5:    rotation_sin = 4'sd3;
      4'd6:    rotation_sin = 4'sd5;
      4'd7:    rotation_sin = 4'sd5;
      default: rotation_sin = 4'sd3;
    endcase
  endfunction

  // Code {sign, big} to the level -3, -1, +1 or +3.
  function automatic logic signed [2:0] level(input logic [1:0] code);
    case (code)
      2'b00:   level = 3'sd1;
      2'b01:   level = 3'sd3;
      2'b10:   level = -3'sd1;
      default: level = -3'sd3;
    endcase
  endfunction

  // v_h of a history entry {qi code, qq code}
  function automatic logic signed [5:0] rotate(input logic [3:0] h, input logic [3:0] entry);
    logic signed [5:0] in_phase;
    logic signed [5:0] quadrature;
    in_phase = 6'(level(entry[3:2]));
    quadrature = 6'(level(entry[1:0]));
    rotate = quadrature * 6'(rotation_cos(h)) - in_phase * 6'(rotation_sin(h));
  endfunction

  // Running-sum bytes after reset: six entries of code 0, 6*(C - S).
  function automatic logic [31:0] reset_sums(input logic [3:0] h);
    logic signed [7:0] sum;
    sum = 8'sd6 * (8'(rotation_cos(h)) - 8'(rotation_sin(h)));
    reset_sums = {4{sum}};
  endfunction

  // CLOCK GATE
  logic       lane_clk;
  logic       handshake;
  logic       lane_enable;
  logic       sweeping;      // reset sweep in progress
  logic [9:0] sweep_address; // 512 is the closing cycle with no access
  logic [4:0] step;          // 0 idle, 1..16 frame of a beat, 17..20 its tail when no beat follows

  assign handshake = beat_valid & beat_ready;
  assign lane_enable = sweeping | (step != 5'd0) | handshake;

  clock_gate lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  // SWEEP AND FRAME CONTROL
  // A beat is taken when idle, at step 16 (the next frame overlaps this one's tail) or at step 20.
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_address <= '0;
      sweep_done <= 1'b0;
      beat_ready <= 1'b0;
      step <= '0;
    end else begin
      if (sweeping) begin
        sweep_address <= sweep_address + 10'd1;
        if (sweep_address[9]) begin
          sweeping <= 1'b0;
          sweep_done <= 1'b1;
          beat_ready <= 1'b1;
        end
      end

      if (handshake) begin
        step <= 5'd1;
        beat_ready <= 1'b0;
      end else if (step == 5'd20) begin
        step <= 5'd0;
      end else if (step != 5'd0) begin
        step <= step + 5'd1;
        if (step == 5'd15 || step == 5'd19) begin
          beat_ready <= 1'b1;
        end else if (step == 5'd16) begin
          beat_ready <= 1'b0;
        end
      end
    end
  end

  // BEAT REGISTERS
  logic [4:0]  stream_q;
  logic [22:0] index_q;
  logic [15:0] sample_q;       // second sample of the beat, the evaluated one
  logic [1:0]  symbol_phase;   // t mod 4
  logic [1:0]  phase_next;
  logic [1:0]  phase_after;
  logic [1:0]  phase_before;

  always_ff @(posedge lane_clk) begin
    if (handshake) begin
      stream_q <= beat_stream;
      index_q <= beat_index;
      sample_q <= beat_data[31:16];
    end
  end

  assign symbol_phase = index_q[2:1];

  // MACRO PORTS
  logic        c0_enable;
  logic        c0_write;
  logic [2:0]  c0_slot;
  logic [31:0] c0_write_data;
  logic [31:0] c0_read_data;
  logic        c1_enable;
  logic        c1_write;
  logic [2:0]  c1_slot;
  logic [31:0] c1_write_data;
  logic [31:0] c1_read_data;
  logic        c1_last_push;   // c1 addresses the stream's last-push word
  logic [8:0]  c0_address;
  logic [8:0]  c1_address;

  // Write-back data, defined below
  logic [31:0] updated_word_q;
  logic [31:0] history0_q;
  logic [27:0] history1_q;
  logic [31:0] history2_q;
  logic [3:0]  symbol_q;
  logic        decide_q;
  logic        push_now;
  logic [4:0]  tail_stream_q;
  logic [22:0] tail_index_q;
  logic [9:0]  best_magnitude_q;
  logic [9:0]  last_magnitude_q;   // |M_last| of the beat's stream, from step 16

  // Schedule of coarse0 (BH beat history, Hn history word n, Rh running sums of hypothesis h):
  // 1 read BH, 2 read H0, 3 read R0, 4 read H1, 5 read R2, 6 write BH, 7 read R4, 8 write R0,
  // 9 read R6, 10 write R2, 11 read R8, 12 write R4, 13 write H1, 14 write R6, 15 write H0, 16 write R8.
  always_comb begin
    c0_enable = 1'b0;
    c0_write = 1'b0;
    c0_slot = 3'd0;
    c0_write_data = updated_word_q;
    if (sweeping) begin
      c0_enable = ~sweep_address[9];
      c0_write = 1'b1;
      c0_slot = sweep_address[2:0];
      c0_write_data = (sweep_address[2:0] <= 3'd4) ? reset_sums({sweep_address[2:0], 1'b0}) : 32'd0;
    end else begin
      case (step)
        5'd1:  begin c0_enable = 1'b1; c0_slot = 3'd7; end
        5'd2:  begin c0_enable = 1'b1; c0_slot = 3'd5; end
        5'd3:  begin c0_enable = 1'b1; c0_slot = 3'd0; end
        5'd4:  begin c0_enable = 1'b1; c0_slot = 3'd6; end
        5'd5:  begin c0_enable = 1'b1; c0_slot = 3'd1; end
        5'd6:  begin c0_enable = 1'b1; c0_write = 1'b1; c0_slot = 3'd7; c0_write_data = {16'd0, sample_q}; end
        5'd7:  begin c0_enable = 1'b1; c0_slot = 3'd2; end
        5'd8:  begin c0_enable = 1'b1; c0_write = 1'b1; c0_slot = 3'd0; end
        5'd9:  begin c0_enable = 1'b1; c0_slot = 3'd3; end
        5'd10: begin c0_enable = 1'b1; c0_write = 1'b1; c0_slot = 3'd1; end
        5'd11: begin c0_enable = 1'b1; c0_slot = 3'd4; end
        5'd12: begin c0_enable = 1'b1; c0_write = 1'b1; c0_slot = 3'd2; end
        5'd13: begin c0_enable = 1'b1; c0_write = 1'b1; c0_slot = 3'd6; c0_write_data = {history1_q, history0_q[31:28]}; end
        5'd14: begin c0_enable = 1'b1; c0_write = 1'b1; c0_slot = 3'd3; end
        5'd15: begin c0_enable = 1'b1; c0_write = 1'b1; c0_slot = 3'd5; c0_write_data = {history0_q[27:0], symbol_q}; end
        5'd16: begin c0_enable = 1'b1; c0_write = 1'b1; c0_slot = 3'd4; end
        default: ;
      endcase
    end
  end

  // Schedule of coarse1 (LP last-push word): 1 read H2, 2 read H3, 3 free for the previous beat's LP write,
  // 4 read R1, 5 write H3, 6 read R3, 7 write H2, 8 read R5, 9 write R1, 10 read R7, 11 write R3, 12 read LP,
  // 13 write R5, 15 write R7. The LP write follows the decision, 19 steps after the beat was taken.
  always_comb begin
    c1_enable = 1'b0;
    c1_write = 1'b0;
    c1_slot = 3'd0;
    c1_last_push = 1'b0;
    c1_write_data = updated_word_q;
    if (sweeping) begin
      c1_enable = ~sweep_address[9];
      c1_write = 1'b1;
      c1_slot = sweep_address[2:0];
      c1_write_data = (sweep_address[2:0] <= 3'd3) ? reset_sums({sweep_address[2:0], 1'b1}) : 32'd0;
    end else if (decide_q) begin
      c1_enable = push_now;
      c1_write = 1'b1;
      c1_last_push = 1'b1;
      c1_write_data = {1'b1, best_magnitude_q, tail_index_q[20:0]};
    end else begin
      case (step)
        5'd1:  begin c1_enable = 1'b1; c1_slot = 3'd4; end
        5'd2:  begin c1_enable = 1'b1; c1_slot = 3'd5; end
        5'd4:  begin c1_enable = 1'b1; c1_slot = 3'd0; end
        5'd5:  begin c1_enable = 1'b1; c1_write = 1'b1; c1_slot = 3'd5; c1_write_data = {c1_read_data[27:0], history2_q[31:28]}; end
        5'd6:  begin c1_enable = 1'b1; c1_slot = 3'd1; end
        5'd7:  begin c1_enable = 1'b1; c1_write = 1'b1; c1_slot = 3'd4; c1_write_data = {history2_q[27:0], c0_read_data[31:28]}; end
        5'd8:  begin c1_enable = 1'b1; c1_slot = 3'd2; end
        5'd9:  begin c1_enable = 1'b1; c1_write = 1'b1; c1_slot = 3'd0; end
        5'd10: begin c1_enable = 1'b1; c1_slot = 3'd3; end
        5'd11: begin c1_enable = 1'b1; c1_write = 1'b1; c1_slot = 3'd1; end
        5'd12: begin c1_enable = 1'b1; c1_last_push = 1'b1; end
        5'd13: begin c1_enable = 1'b1; c1_write = 1'b1; c1_slot = 3'd2; end
        5'd15: begin c1_enable = 1'b1; c1_write = 1'b1; c1_slot = 3'd3; end
        default: ;
      endcase
    end
  end

  // Address s*16 + p*8 + i; the last-push word sits in the p = 0 half at i = 6.
  always_comb begin
    if (sweeping) begin
      c0_address = sweep_address[8:0];
      c1_address = sweep_address[8:0];
    end else begin
      c0_address = {stream_q, index_q[0], c0_slot};
      if (c1_last_push) begin
        c1_address = {(decide_q ? tail_stream_q : stream_q), 1'b0, 3'd6};
      end else begin
        c1_address = {stream_q, index_q[0], c1_slot};
      end
    end
  end

  sram_512x32 coarse0 (
    .clk          (lane_clk),
    .enable       (c0_enable),
    .write_enable (c0_write),
    .address      (c0_address),
    .write_data   (c0_write_data),
    .read_data    (c0_read_data)
  );

  sram_512x32 coarse1 (
    .clk          (lane_clk),
    .enable       (c1_enable),
    .write_enable (c1_write),
    .address      (c1_address),
    .write_data   (c1_write_data),
    .read_data    (c1_read_data)
  );

  // HISTORY CAPTURE
  // H2 arrives at step 4, H0 and H3 at step 5, H1 at step 7, the last-push word at step 15.
  logic signed [5:0] sum_qq_q;     // qq levels of entries 0..6
  logic signed [5:0] sum_qi_q;
  logic signed [3:0] change_qq_q;  // qq level of entry 7 minus that of entry 31
  logic signed [3:0] change_qi_q;
  logic signed [5:0] sum_qq;
  logic signed [5:0] sum_qi;

  always_comb begin
    sum_qq = '0;
    sum_qi = '0;
    for (int j = 0; j < 7; j++) begin
      sum_qq = sum_qq + 6'(level(c0_read_data[4*j +: 2]));
      sum_qi = sum_qi + 6'(level(c0_read_data[4*j+2 +: 2]));
    end
  end

  always_ff @(posedge lane_clk) begin
    if (step == 5'd4) begin
      history2_q <= c1_read_data;
    end
    if (step == 5'd5) begin
      history0_q <= c0_read_data;
      sum_qq_q <= sum_qq;
      sum_qi_q <= sum_qi;
      change_qq_q <= 4'(level(c0_read_data[29:28])) - 4'(level(c1_read_data[29:28]));
      change_qi_q <= 4'(level(c0_read_data[31:30])) - 4'(level(c1_read_data[31:30]));
    end
    if (step == 5'd7) begin
      history1_q <= c0_read_data[27:0];
    end
  end

  // QUANTIZER
  // d = x * conj(y), y from the beat history. y is taken into a register of its own at step 4, so that the
  // multipliers work from local operands.
  logic signed [7:0]  x_re;
  logic signed [7:0]  x_im;
  logic signed [7:0]  y_re_q;
  logic signed [7:0]  y_im_q;
  logic signed [15:0] re_re_q;
  logic signed [15:0] im_im_q;
  logic signed [15:0] im_re_q;
  logic signed [15:0] re_im_q;
  logic signed [16:0] product_re_q;
  logic signed [16:0] product_im_q;
  logic               negative_re;
  logic               negative_im;
  logic [15:0]        ones_re;        // |d_re| - negative_re
  logic [15:0]        ones_im;
  logic signed [19:0] re_over_im;     // 5|re| - 8|im|
  logic signed [19:0] im_over_re;     // 5|im| - 8|re|
  logic               big_re;
  logic               big_im;

  assign x_re = sample_q[7:0];
  assign x_im = sample_q[15:8];

  // Sum of two products from a low byte and the upper nine bits added for both carries
  function automatic logic [16:0] add_products(input logic [16:0] a, input logic [16:0] b, input logic carry);
    logic [8:0] low;
    logic [8:0] high [2];
    low = 9'(a[7:0]) + 9'(b[7:0]) + 9'(carry);
    high[0] = a[16:8] + b[16:8];
    high[1] = a[16:8] + b[16:8] + 9'd1;
    return {high[low[8]], low[7:0]};
  endfunction

  always_ff @(posedge lane_clk) begin
    y_re_q <= c0_read_data[7:0];
    y_im_q <= c0_read_data[15:8];

    re_re_q <= x_re * y_re_q;
    im_im_q <= x_im * y_im_q;
    im_re_q <= x_im * y_re_q;
    re_im_q <= x_re * y_im_q;

    product_re_q <= add_products(17'(re_re_q), 17'(im_im_q), 1'b0);
    product_im_q <= add_products(17'(im_re_q), ~17'(re_im_q), 1'b1);
  end

  // The absolute values are taken as ones' complements, and the missing 1 of a negative component enters
  // the ratio tests as a constant, so that no negation adder precedes them.
  assign negative_re = product_re_q[16];
  assign negative_im = product_im_q[16];
  assign ones_re = product_re_q[15:0] ^ {16{negative_re}};
  assign ones_im = product_im_q[15:0] ^ {16{negative_im}};
  assign re_over_im = $signed({2'b00, ones_re, 2'b00}) + $signed({4'b0000, ones_re})
                    - $signed({1'b0, ones_im, 3'b000})
                    + (negative_re ? 20'sd5 : 20'sd0) - (negative_im ? 20'sd8 : 20'sd0);
  assign im_over_re = $signed({2'b00, ones_im, 2'b00}) + $signed({4'b0000, ones_im})
                    - $signed({1'b0, ones_re, 3'b000})
                    + (negative_im ? 20'sd5 : 20'sd0) - (negative_re ? 20'sd8 : 20'sd0);
  assign big_re = (re_over_im > 20'sd0);
  assign big_im = ~big_re & (im_over_re > 20'sd0);

  // BH is read at step 1 and reaches the quantizer input at step 4, so q is final at the end of step 7.
  always_ff @(posedge lane_clk) begin
    if (step == 5'd7) begin
      symbol_q <= {negative_re, big_re, negative_im, big_im};
    end
  end

  // LANE
  // Hypothesis h enters stage 0 at step 6+h, its updated word is written back at step 8+h, and stage 4 folds it
  // into the best one at step 10+h.
  logic               lane_valid;
  logic [3:0]         lane_h;
  logic [3:0]         lane_valid_q;
  logic [3:0]         lane_h_q [4];
  logic [31:0]        lane_word_q;
  logic signed [6:0]  delta_q;          // v_h(entry 7) - v_h(entry 31)
  logic [7:0]         updated_byte;
  logic signed [8:0]  flag_history_q;   // v_h summed over entries 0..6
  logic signed [9:0]  pattern_sum_q;    // T(h)
  logic signed [5:0]  current_value;    // v_h(q)
  logic signed [8:0]  flag_q;           // F(h)
  logic signed [8:0]  flag_negative_q;  // -F(h)
  logic signed [10:0] metric_positive;
  logic signed [10:0] metric_negative;
  logic [9:0]         magnitude_q;      // |M(h)|
  logic               polarity_q;       // M(h) < 0
  logic signed [8:0]  signed_flag_q;    // s*F(h)
  logic               pass;
  logic               better;
  logic [3:0]         best_h_q;
  logic               best_polarity_q;
  logic               best_pass_q;
  logic               best_beats_last_q;  // |M| of the best > |M_last|, final with the last hypothesis

  assign lane_valid = (step >= 5'd6) && (step <= 5'd14);
  assign lane_h = 4'(step - 5'd6);

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid_q <= '0;
      decide_q <= 1'b0;
    end else begin
      lane_valid_q <= {lane_valid_q[2:0], lane_valid};
      decide_q <= lane_valid_q[3] && (lane_h_q[3] == 4'd8);
    end
  end

  always_ff @(posedge lane_clk) begin
    lane_h_q[0] <= lane_h;
    for (int k = 1; k < 4; k++) begin
      lane_h_q[k] <= lane_h_q[k-1];
    end
  end

  // Stage 0: even hypotheses come from coarse0, odd ones from coarse1.
  always_ff @(posedge lane_clk) begin
    lane_word_q <= lane_h[0] ? c1_read_data : c0_read_data;
    delta_q <= 7'(change_qq_q) * 7'(rotation_cos(lane_h)) - 7'(change_qi_q) * 7'(rotation_sin(lane_h));
  end

  // Stage 1: R_{t mod 4} += delta, and the flag's history part
  assign updated_byte = lane_word_q[8*symbol_phase +: 8] + 8'(delta_q);

  // Bytes are written through constant selects, because a variable part-select write becomes a shift by
  // a negative amount in the Yosys netlist and Verilator simulates that shift wrongly.
  always_ff @(posedge lane_clk) begin
    for (int m = 0; m < 4; m++) begin
      updated_word_q[8*m +: 8] <= (symbol_phase == 2'(m)) ? updated_byte : lane_word_q[8*m +: 8];
    end
    flag_history_q <= 9'(sum_qq_q) * 9'(rotation_cos(lane_h_q[0])) - 9'(sum_qi_q) * 9'(rotation_sin(lane_h_q[0]));
  end

  // Stage 2: T = R_t + R_(t-1) - R_(t+1) - R_(t+2), and F = v_h(q) - history part in both signs
  assign phase_next = symbol_phase + 2'd1;
  assign phase_after = symbol_phase + 2'd2;
  assign phase_before = symbol_phase + 2'd3;
  assign current_value = rotate(lane_h_q[1], symbol_q);

  always_ff @(posedge lane_clk) begin
    pattern_sum_q <= 10'($signed(updated_word_q[8*symbol_phase +: 8]))
                   + 10'($signed(updated_word_q[8*phase_before +: 8]))
                   - 10'($signed(updated_word_q[8*phase_next +: 8]))
                   - 10'($signed(updated_word_q[8*phase_after +: 8]));
    flag_q <= 9'(current_value) - flag_history_q;
    flag_negative_q <= flag_history_q - 9'(current_value);
  end

  // Stage 3: M = T + F; both signs are formed so that |M| needs no second adder.
  assign metric_positive = 11'(pattern_sum_q) + 11'(flag_q);
  assign metric_negative = 11'(flag_negative_q) - 11'(pattern_sum_q);

  always_ff @(posedge lane_clk) begin
    polarity_q <= metric_positive[10];
    magnitude_q <= metric_positive[10] ? metric_negative[9:0] : metric_positive[9:0];
    signed_flag_q <= metric_positive[10] ? flag_negative_q : flag_q;
  end

  // Stage 4: hypotheses arrive in ascending order, so a strictly larger |M| is needed to replace the best.
  // Whether the best beats the last push is kept beside it, so that the decision needs no compare.
  assign pass = (magnitude_q >= threshold_total) && (11'(signed_flag_q) >= $signed({1'b0, threshold_flag}));
  assign better = (lane_h_q[3] == 4'd0) || (magnitude_q > best_magnitude_q);

  always_ff @(posedge lane_clk) begin
    if (lane_valid_q[3]) begin
      if (better) begin
        best_h_q <= lane_h_q[3];
        best_magnitude_q <= magnitude_q;
        best_polarity_q <= polarity_q;
        best_pass_q <= pass;
        best_beats_last_q <= magnitude_q > last_magnitude_q;
      end else begin
        best_beats_last_q <= best_magnitude_q > last_magnitude_q;
      end
    end
  end

  // SUPPRESSION
  logic        last_valid_q;
  logic        last_near_q;       // (b - b_last) mod 2^21 <= 8
  logic [16:0] index_before_q;    // b[20:4] - 1
  logic [4:0]  low_distance;      // b[3:0] - b_last[3:0], borrow in bit 4
  logic        upper_match;

  // The distance is tested without a 21-bit subtraction: the upper bits of b_last must equal those of b,
  // or those of b minus one when the low four bits borrow.
  assign low_distance = {1'b0, index_q[3:0]} - {1'b0, c1_read_data[3:0]};
  assign upper_match = low_distance[4] ? (c1_read_data[20:4] == index_before_q)
                                       : (c1_read_data[20:4] == index_q[20:4]);

  always_ff @(posedge lane_clk) begin
    index_before_q <= index_q[20:4] - 17'd1;
  end

  always_ff @(posedge lane_clk) begin
    if (step == 5'd15) begin
      last_valid_q <= c1_read_data[31];
      last_magnitude_q <= c1_read_data[30:21];
      last_near_q <= upper_match & (low_distance[3:0] <= 4'd8);
      tail_stream_q <= stream_q;
      tail_index_q <= index_q;
    end
  end

  // DECISION AND CANDIDATE RECORD
  // The decision falls at step 19, which is step 3 of a frame taken at step 16.
  assign push_now = decide_q && detect_enable && best_pass_q
                  && !(last_valid_q && last_near_q && !best_beats_last_q);

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_push <= 1'b0;
      candidate_event <= 1'b0;
      candidate_word0 <= '0;
      candidate_word1 <= '0;
    end else begin
      candidate_push <= push_now;
      candidate_event <= push_now;
      if (push_now) begin
        candidate_word0 <= {tail_stream_q, best_h_q, tail_index_q[0], best_polarity_q, best_magnitude_q, 11'd0};
        candidate_word1 <= {8'd0, tail_index_q, 1'b0};
      end
    end
  end

endmodule
