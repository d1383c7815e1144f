// Flag confirmation at five symbol offsets, duplicate removal and descriptor emission.
module flag_search (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        result_accept,
  output logic        result_ready,
  input  logic [4:0]  result_stream,
  input  logic [23:0] result_end,
  input  logic [8:0]  result_frequency,
  input  logic        result_polarity,
  input  logic [1:0]  result_timing_phase,
  input  logic [23:0] result_c_re,
  input  logic [23:0] result_c_im,
  input  logic [5:0]  result_quality,
  input  logic        joint_valid,
  input  logic        joint_pair,
  input  logic        joint_duplicate,
  input  logic [11:0] joint_amp,
  input  logic [11:0] joint_amp_first,
  input  logic [4:0]  table_stream,
  output logic        table_valid,
  output logic [23:0] table_end,
  output logic [8:0]  table_frequency,
  output logic        table_polarity,
  output logic [23:0] table_c_re,
  output logic [23:0] table_c_im,
  input  logic [23:0] count_value,
  output logic        read_request,
  output logic [4:0]  read_stream,
  output logic [22:0] read_beat,
  input  logic        read_grant,
  input  logic        read_valid,
  input  logic [31:0] read_data,
  output logic        desc_push_valid,
  input  logic        desc_push_ready,
  output logic [63:0] desc_push_data,
  output logic        stale_event,
  output logic        flag_drop_event,
  output logic        duplicate_event,
  output logic        descriptor_event
);

  localparam int ENTRIES = 4;
  localparam int STREAMS = 32;
  localparam int SAMPLES = 14;  // x[e - 44 + 4j], j = 0..13
  localparam int EXTRA = 3;     // x[e - 5], x[e - 1] and x[e + 3] after them, for an even e
  localparam int EARLY = 5;     // x[e - 34], x[e - 30], x[e - 6], x[e - 2] and x[e + 2], for an odd e

  typedef enum logic [3:0] {
    IDLE,
    LOOKUP,
    MARGIN,
    EVALUATE,
    READ,
    RECHECK,
    RECHECK_MARGIN,
    DECIDE,
    MATCH,
    DUPLICATE,
    PUSH_BURST,
    PUSH_UPDATE,
    FINISH,
    DROP_STALE,
    DROP_FLAG,
    DROP_DUPLICATE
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

  // offsets in search order 0, -1, +1, +1, -2, +2; the first +1 moves some symbol ends early (see the flag match)
  function automatic logic [2:0] offset_of(input logic [2:0] order);
    case (order)
      3'd1:    return 3'b111;
      3'd2:    return 3'b001;
      3'd3:    return 3'b001;
      3'd4:    return 3'b110;
      3'd5:    return 3'b010;
      default: return 3'b000;
    endcase
  endfunction

  // Carry-select adder in 4-bit blocks, so that no carry ripples through more than a block before a select
  function automatic logic [23:0] add(input logic [23:0] a, input logic [23:0] b, input logic carry_in);
    logic [23:0] sum;
    logic        carry;
    carry = carry_in;
    for (int k = 0; k < 6; k++) begin
      logic [4:0] plain;
      logic [5:0] raised;
      plain = {1'b0, a[4*k +: 4]} + {1'b0, b[4*k +: 4]};
      raised = {1'b0, a[4*k +: 4], 1'b1} + {1'b0, b[4*k +: 4], 1'b1};
      sum[4*k +: 4] = carry ? raised[4:1] : plain[3:0];
      carry = plain[4] | (carry & raised[5]);
    end
    return sum;
  endfunction

  // CLOCK GATE
  logic gated_clk;
  logic gate_enable;
  logic [ENTRIES-1:0] entry_valid;

  assign gate_enable = result_accept | joint_valid | (|entry_valid) | (state != IDLE)
                       | stale_event | flag_drop_event | duplicate_event | descriptor_event;

  clock_gate unit_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // CANDIDATE ENTRIES
  logic [4:0]  entry_stream    [ENTRIES];
  logic [23:0] entry_end       [ENTRIES];
  logic [8:0]  entry_frequency [ENTRIES];
  logic        entry_polarity  [ENTRIES];
  logic [1:0]  entry_timing    [ENTRIES];
  logic [21:0] entry_c_re      [ENTRIES];
  logic [21:0] entry_c_im      [ENTRIES];
  logic [5:0]  entry_quality   [ENTRIES];
  logic [2:0]  entry_order     [ENTRIES];  // next offset to try, index into the search order
  logic [ENTRIES-1:0] entry_waiting;         // went back for samples, not read since
  logic [ENTRIES-1:0] entry_superseded;      // another entry of its stream has written the table
  logic [ENTRIES-1:0] entry_joint_done;
  logic [ENTRIES-1:0] entry_pair;
  logic [ENTRIES-1:0] entry_duplicate;
  logic [11:0] entry_amp       [ENTRIES];
  logic [11:0] entry_amp_first [ENTRIES];

  logic [1:0]  free_index;
  logic        free_found;
  logic        stream_busy;
  logic [1:0]  joint_index;
  logic [1:0]  current;
  logic [1:0]  last_served;

  always_comb begin
    free_found = 1'b0;
    free_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        free_found = 1'b1;
        free_index = 2'(i);
      end
    end
    stream_busy = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      logic [7:0] apart;  // (e - e_i + 1) mod 256
      apart = result_end[7:0] - entry_end[i][7:0] + 8'd1;
      if (entry_valid[i] && (entry_stream[i] == result_stream) && (!entry_waiting[i] || (apart > 8'd8)))
        stream_busy = 1'b1;
    end
  end

  logic [1:0] pick;
  logic       pick_found;

  // A result is held while its stream has an entry that is not waiting for samples, so that the joint estimator never
  // reads a table word that an entry under decision may still replace. Beside a waiting entry it is taken only when
  // its window end lies from one sample before to seven after the entry's. Otherwise the entry's samples have
  // arrived and it may send a burst of its own, so the result waits for that decision. Eight bits of the ends
  // suffice, because an entry 255 or more samples back is stale at its next test. The table index register is
  // loaded for the engine when it picks an entry, so no result is taken in that cycle.
  assign result_ready = free_found && !stream_busy && !((state == IDLE) && pick_found);

  // LAST-BURST TABLE
  // The correlation sums stay below 2^21 in magnitude (128 x 128 x 90 at most, because |cos| + |sin| <= 90
  // in the sine table), so c is kept in 22 bits and sign-extended on the read port.
  localparam int TABLE_WIDTH = 98;  // e, o, f, pol, tp, c_re, c_im, quality, level, early

  logic [STREAMS-1:0]     last_valid;
  logic [TABLE_WIDTH-1:0] last_burst [STREAMS];
  logic [TABLE_WIDTH-1:0] table_word;
  logic [TABLE_WIDTH-1:0] finished_word;
  logic [4:0]             table_index;  // register: the accepted result's stream, or the engine's
  logic [2:0]             table_offset;
  logic [1:0]             table_timing;
  logic [5:0]             table_quality;
  logic [21:0]            table_c_re_stored;
  logic [21:0]            table_c_im_stored;
  logic [7:0]             table_level;
  logic                   table_early;

  // One read port for the joint estimator and the engine, as a plain multiplexer tree from a register. The joint
  // estimator takes its fields in the cycle after the accept.
  always_ff @(posedge gated_clk) begin
    if (result_accept)
      table_index <= table_stream;
    else if ((state == IDLE) && pick_found)
      table_index <= entry_stream[pick];
  end

  always_comb begin
    logic [TABLE_WIDTH-1:0] node [2*STREAMS-1];
    for (int s = 0; s < STREAMS; s++)
      node[STREAMS - 1 + s] = last_burst[s];
    for (int n = STREAMS - 2; n >= 0; n--) begin
      int depth;
      depth = (n >= 15) ? 0 : (n >= 7) ? 1 : (n >= 3) ? 2 : (n >= 1) ? 3 : 4;
      node[n] = table_index[depth] ? node[2*n + 2] : node[2*n + 1];
    end
    table_word = node[0];
  end

  assign table_valid = last_valid[table_index];
  assign {table_end, table_offset, table_frequency, table_polarity, table_timing, table_c_re_stored,
          table_c_im_stored, table_quality, table_level, table_early} = table_word;
  assign table_c_re = 24'($signed(table_c_re_stored));
  assign table_c_im = 24'($signed(table_c_im_stored));

  // current candidate and its stream's last burst
  logic [4:0]  count_stream;
  logic [4:0]  stream;
  logic [23:0] window_end;
  logic [2:0]  order;
  logic        previous_valid;
  logic [23:0] previous_flag_end;  // e1 in MARGIN, the last burst's count from EVALUATE on
  logic [2:0]  previous_offset;
  logic        previous_early;
  logic [8:0]  previous_frequency;
  logic        previous_polarity;
  logic [1:0]  previous_timing;
  logic [5:0]  previous_quality;
  logic [7:0]  previous_level;     // the last burst's envelope sum from bit 3 up

  assign stream = count_stream;
  assign read_stream = count_stream;
  assign window_end = entry_end[current];
  assign order = entry_order[current];

  // ROUND-ROBIN PICK

  always_comb begin
    pick_found = 1'b0;
    pick = '0;
    for (int step = ENTRIES; step >= 1; step--) begin
      if (entry_valid[2'(last_served + 2'(step))]) begin
        pick_found = 1'b1;
        pick = 2'(last_served + 2'(step));
      end
    end
  end

  // SAMPLE TESTS
  // The ring's count lookup is registered before the subtraction. Fresh: count - (e - 44) <= 192, that is
  // count_margin in -45 .. 147.
  logic [23:0] count_sampled;
  logic [23:0] count_margin;  // count - 1 - e = count + ~e
  logic        stale;
  logic [5:0]  arrived;
  logic [5:0]  arrived_q;
  logic        short_end;  // even e: the first try of offset +1 reads up to x[e + 3], a beat's second sample
                           // odd e: it reads up to x[e + 2]

  assign short_end = !window_end[0];

  assign stale = !(((count_margin[23:8] == '0) && (count_margin[7:0] <= 8'd147))
                   || ((&count_margin[23:6]) && (count_margin[5:0] >= 6'd19)));

  // Arrival is read only when the candidate is fresh, so the margin's low nine bits hold it exactly.
  always_comb
    for (int i = 0; i < 6; i++) begin
      logic signed [8:0] needed;
      needed = 9'($signed({offset_of(3'(i)), 2'b0})) - ((i == 2) ? (short_end ? 9'sd1 : 9'sd2) : 9'sd0);
      arrived[i] = $signed(count_margin[8:0]) >= needed;
    end

  // SAMPLE READS AND LEVELS
  // Reads are spaced at least two cycles apart, so each sample spends two cycles in every unit: z = x * conj(y)
  // as two dot products with y split into nibbles, then w = z_im*cos - z_re*sin with z split at bit 9.
  // -x_i is formed as ~x_i + 1, the extra y_q being added with the imaginary dot product.
  logic [4:0]         issued;
  logic [4:0]         received;
  logic [4:0]         sample_total;
  logic [5:0]         extra_stage;  // the extra samples in the level pipeline
  logic [3:0]         extra_levels; // levels of the last four extra samples
  logic signed [7:0]  sample_i;
  logic signed [7:0]  sample_q;
  logic signed [7:0]  current_i;
  logic signed [7:0]  current_q;
  logic signed [7:0]  previous_i;
  logic signed [7:0]  previous_q;
  logic signed [7:0]  dot_first;   // x_i, then x_q
  logic signed [7:0]  dot_second;  // x_q, then ~x_i
  logic signed [12:0] product_low_first;
  logic signed [12:0] product_low_second;
  logic signed [11:0] product_high_first;
  logic signed [11:0] product_high_second;
  logic signed [7:0]  product_extra;
  logic signed [12:0] dot_low;
  logic signed [12:0] dot_high;
  logic signed [7:0]  dot_extra;
  logic signed [16:0] z_value;
  logic signed [6:0]  rom_cos;
  logic signed [6:0]  rom_sin;
  logic signed [6:0]  rotate_factor;
  logic signed [14:0] weighted_high;
  logic signed [16:0] weighted_low;
  logic signed [23:0] weighted_sin;
  logic signed [24:0] discriminant;
  logic [5:0]         level_stage;
  logic [12:0]        levels;  // levels[13 - j] is the level at x[e - 44 + 4j]
  logic [7:0]         rotate_angle;

  assign sample_total = short_end ? 5'(SAMPLES + EXTRA) : 5'(SAMPLES + EARLY);
  assign {sample_q, sample_i} = (window_end[0] || (received >= 5'(SAMPLES))) ? read_data[31:16] : read_data[15:0];
  assign discriminant = 25'($signed({weighted_high, 9'b0})) + 25'(weighted_low) - 25'(weighted_sin);

  sincos_rom rotation (
    .angle     (rotate_angle),
    .cos_value (rom_cos),
    .sin_value (rom_sin)
  );

  always_ff @(posedge gated_clk) begin
    if (read_valid) begin
      current_i <= sample_i;
      current_q <= sample_q;
      previous_i <= current_i;
      previous_q <= current_q;
      dot_first <= sample_i;
      dot_second <= sample_q;
    end else if (level_stage[0]) begin
      dot_first <= current_q;
      dot_second <= ~current_i;
    end

    // Each unit result is read in the next cycle only, so these registers load every cycle.
    // products by nibbles of y
    // The products are registered before the dot product add because the two do not fit one stage after placement.
    product_low_first <= dot_first * $signed({1'b0, previous_i[3:0]});
    product_low_second <= dot_second * $signed({1'b0, previous_q[3:0]});
    product_high_first <= dot_first * $signed(previous_i[7:4]);
    product_high_second <= dot_second * $signed(previous_q[7:4]);
    product_extra <= level_stage[1] ? previous_q : '0;

    // dot products
    dot_low <= product_low_first + product_low_second;
    dot_high <= 13'(product_high_first) + 13'(product_high_second);
    dot_extra <= product_extra;
    z_value <= 17'($signed({dot_high, 4'b0})) + 17'(dot_low) + 17'(dot_extra);

    // z_re * sin, then z_im * cos
    rotate_factor <= level_stage[2] ? rom_sin : rom_cos;
    weighted_high <= $signed(z_value[16:9]) * rotate_factor;
    weighted_low <= $signed({1'b0, z_value[8:0]}) * rotate_factor;
    weighted_sin <= 24'($signed({weighted_high, 9'b0})) + 24'(weighted_low);
    if (extra_stage[5])
      extra_levels <= {extra_levels[2:0], !discriminant[24]};
    else if (level_stage[5])
      levels <= {levels[11:0], !discriminant[24]};
  end

  // ENVELOPE
  // mag(x) over the first ten samples, x[e - 44 .. e - 8], which have arrived whenever any offset is decided. It
  // is taken from the registered sample in the cycle after each read returns.
  logic        envelope_load;
  logic        envelope_first;
  logic        envelope_second;
  logic        envelope_fifth;
  logic        envelope_tenth;
  logic [7:0]  envelope_max;
  logic [7:0]  envelope_min;
  logic [10:0] envelope_sum;
  logic [9:0]  envelope_half;   // sum of the first five
  logic [8:0]  envelope_lead;   // sum of the first two
  logic [7:0]  envelope_last;
  logic        envelope_steady;
  logic        data_reach;      // window ends less than 800 samples after the last burst's flag
  logic        single_result;
  logic        samples_above;   // sum > amp
  logic        burst_onset;

  always_ff @(posedge gated_clk) begin
    logic [7:0] abs_i;
    logic [7:0] abs_q;
    logic [7:0] magnitude;
    abs_i = current_i[7] ? 8'(-current_i) : 8'(current_i);
    abs_q = current_q[7] ? 8'(-current_q) : 8'(current_q);
    magnitude = (abs_i > abs_q) ? abs_i + (abs_q >> 1) : abs_q + (abs_i >> 1);

    envelope_load <= read_valid && (received < 5'd10);
    envelope_first <= (received == '0);
    envelope_second <= (received == 5'd1);
    envelope_fifth <= (received == 5'd4);
    envelope_tenth <= (received == 5'd9);
    if (envelope_load) begin
      envelope_max <= (envelope_first || (magnitude > envelope_max)) ? magnitude : envelope_max;
      envelope_min <= (envelope_first || (magnitude < envelope_min)) ? magnitude : envelope_min;
      envelope_sum <= (envelope_first ? '0 : envelope_sum) + 11'(magnitude);
      if (envelope_second)
        envelope_lead <= 9'(envelope_sum + 11'(magnitude));
      if (envelope_fifth)
        envelope_half <= 10'(envelope_sum + 11'(magnitude));
      if (envelope_tenth)
        envelope_last <= magnitude;
    end
  end

  // A flag on a burst's ramp: the samples before it rise from noise, the last five over four times the first five.
  // A ramp that reaches full power within a symbol leaves noise only in the first samples, so a single burst is
  // also taken for an onset when its first two samples carry less than 1/32 of the sum and its amplitude lies
  // below the sum. Two bursts of one stream can beat down to a near-zero envelope at any sample, so the lead test
  // spares a pair, and the amplitude keeps the first burst of a pair whose second starts under its training.
  assign single_result = entry_joint_done[current] && !entry_pair[current] && !entry_duplicate[current];
  assign burst_onset = (({1'b0, envelope_half, 2'b0} + 13'(envelope_half)) < 13'(envelope_sum))
                       || (single_result && ({envelope_lead, 5'b0} < 14'(envelope_sum)) && samples_above);

  // FLAG MATCH
  logic [13:1] level_at;
  logic [13:2] change;
  logic [5:0]  matched;
  logic [5:0]  candidates;
  logic [2:0]  chosen;
  logic        chosen_found;

  // flag bits 0,1,1,1,1,1,1,0: a level change, six symbols without one, then a change
  function automatic logic flag_at(input logic [13:2] levels_changed, input int first);
    return levels_changed[first + 1] && !(|levels_changed[first + 2 +: 6]) && levels_changed[first + 8];
  endfunction

  always_comb begin
    for (int j = 1; j <= 13; j++)
      level_at[j] = levels[13 - j];
    for (int j = 2; j <= 13; j++)
      change[j] = level_at[j] ^ level_at[j - 1];
  end

  assign matched[0] = flag_at(change, 3);
  assign matched[1] = flag_at(change, 2);
  // The first try of offset +1 takes its early levels from the extra samples: a_6 and a_7 at x[e - 1] and x[e + 3]
  // for an even e, and a_-1, a_6 and a_7 at x[e - 30], x[e - 2] and x[e + 2] for an odd e. An odd e keeps a_0 .. a_5
  // on the plain grid, because symbols 0 .. 6 of the flag share one level and a grid two samples late does no harm.
  assign matched[2] = (short_end ? change[5] : (extra_levels[3] != level_at[5])) && !(|change[10:6])
                      && (extra_levels[1] == level_at[10]) && (extra_levels[0] != extra_levels[1]);
  assign matched[3] = flag_at(change, 4);
  assign matched[4] = flag_at(change, 1);
  assign matched[5] = flag_at(change, 5);

  // The first offset from the entry's order on that matched or still lacks samples. An offset that lacks samples
  // is waited for and never taken, because the ring reads zeros for a beat it does not hold yet and zeros can
  // give the flag pattern.
  always_comb begin
    for (int i = 0; i < 6; i++)
      candidates[i] = (3'(i) >= order) && (!arrived_q[i] || matched[i]);
    chosen_found = 1'b0;
    chosen = '0;
    for (int i = 5; i >= 0; i--) begin
      if (candidates[i]) begin
        chosen_found = 1'b1;
        chosen = 3'(i);
      end
    end
  end

  // DESCRIPTOR FIELDS
  // |a7 - a7_1| <= 8 is (e - a7_1 + t) mod 2^24 <= 16 with t = 4*o + 8 in 0 .. 16. That needs e - a7_1 within
  // -16 .. 16, and the data test needs it within 0 .. 799, so only its low ten bits take part in an addition: the
  // high part is tested for 0 or -1 by comparing e[23:10] with a7_1[23:10] and with each of them plus one.
  logic [2:0]  offset_found;
  logic        early_found;     // the odd window's first try of offset +1, whose count is a7 - 1
  logic [4:0]  flag_step;       // count - e
  logic [23:0] flag_end;
  logic [9:0]  low_difference;  // (e - a7_1) mod 1024
  logic        high_zero;       // (e - a7_1) >> 10 is 0
  logic        high_ones;       // (e - a7_1) >> 10 is -1
  logic [10:0] distance;        // low_difference + t
  logic        near_previous;
  logic        joint_here;
  logic        duplicate_result;
  logic [11:0] amp_result;
  logic        pair_result;
  logic        first_burst_data;

  assign offset_found = offset_of(order);
  assign early_found = (order == 3'd2) && window_end[0];
  assign flag_step = early_found ? 5'd3 : {offset_found, 2'b0};
  assign flag_end = add(window_end, 24'($signed(flag_step)), 1'b0);
  assign distance = 11'(low_difference) + 11'($signed(flag_step)) + 11'd8;
  assign joint_here = joint_valid && (joint_index == current);
  assign duplicate_result = entry_joint_done[current] ? entry_duplicate[current] : joint_duplicate;
  assign amp_result = entry_joint_done[current] ? entry_amp[current] : joint_amp;
  assign pair_result = entry_joint_done[current] ? entry_pair[current] : joint_pair;

  // LAST BURST'S DATA
  // A match within reach of the last burst's flag lies in that burst's own data when the samples before it have
  // the steady envelope of one signal at the last burst's stored level and the new burst's amplitude stays below
  // 1.2 times their sum, or when they open at that level and end in the noise. Two bursts of a pair can beat down
  // to a near-zero envelope at any sample, so the end of the data is looked for only under a single answer.
  logic samples_level;   // 64 * level1 <= 9 * sum and sum <= 9 * level1
  logic samples_ended;   // 8 * last < level1 and lead >= level1
  logic amp_below;       // 5 * amp < 6 * sum

  assign samples_above = {1'b0, envelope_sum} > amp_result;
  assign amp_below = (15'({amp_result, 2'b0}) + 15'(amp_result))
                     < (15'({envelope_sum, 2'b0}) + 15'({envelope_sum, 1'b0}));
  assign first_burst_data = data_reach && ((envelope_steady && samples_level && amp_below)
                                            || (samples_ended && !pair_result));

  always_comb begin
    if (state == PUSH_UPDATE)
      desc_push_data = {1'b1, stream, previous_flag_end, previous_frequency, previous_timing,
                        entry_amp_first[current], previous_offset, 1'b1, previous_polarity, previous_quality};
    else
      desc_push_data = {1'b0, stream, flag_end, entry_frequency[current], entry_timing[current],
                        entry_amp[current], offset_found, entry_pair[current], entry_polarity[current],
                        entry_quality[current]};
  end

  assign desc_push_valid = (state == PUSH_BURST) || (state == PUSH_UPDATE);
  assign finished_word = {window_end, offset_found, entry_frequency[current], entry_polarity[current],
                          entry_timing[current], entry_c_re[current], entry_c_im[current], entry_quality[current],
                          envelope_sum[10:3], early_found};

  // STATE
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (pick_found)
            state <= LOOKUP;
        LOOKUP:
          state <= MARGIN;
        MARGIN:
          state <= EVALUATE;
        EVALUATE:
          if (stale)
            state <= DROP_STALE;
          else if (entry_superseded[current])
            state <= DROP_DUPLICATE;
          else if (arrived[order])
            state <= READ;
          else
            state <= IDLE;
        READ:
          if ((received == sample_total) && (level_stage == '0))
            state <= RECHECK;
        RECHECK:
          state <= RECHECK_MARGIN;
        RECHECK_MARGIN:
          state <= DECIDE;
        DECIDE:
          if (stale)
            state <= DROP_STALE;
          else if (!chosen_found)
            state <= DROP_FLAG;
          else if (arrived_q[chosen])
            state <= burst_onset ? DROP_FLAG : MATCH;
          else
            state <= IDLE;
        MATCH:
          state <= DUPLICATE;
        DUPLICATE:
          if (near_previous)
            state <= DROP_DUPLICATE;
          else if (entry_joint_done[current] || joint_here)
            state <= (duplicate_result || first_burst_data) ? DROP_DUPLICATE : PUSH_BURST;
        PUSH_BURST:
          if (desc_push_ready)
            state <= entry_pair[current] ? PUSH_UPDATE : FINISH;
        PUSH_UPDATE:
          if (desc_push_ready)
            state <= FINISH;
        default:
          state <= IDLE;
      endcase
    end
  end

  // ENTRY VALID AND TABLE VALID
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      last_valid <= '0;
      read_request <= 1'b0;
      level_stage <= '0;
      extra_stage <= '0;
      stale_event <= 1'b0;
      flag_drop_event <= 1'b0;
      duplicate_event <= 1'b0;
      descriptor_event <= 1'b0;
    end else begin
      if (result_accept)
        entry_valid[free_index] <= 1'b1;
      if ((state == FINISH) || (state == DROP_STALE) || (state == DROP_FLAG) || (state == DROP_DUPLICATE))
        entry_valid[current] <= 1'b0;
      if (state == FINISH)
        last_valid[count_stream] <= 1'b1;

      // every grant drops the request for a cycle
      if (state == EVALUATE)
        read_request <= !stale && !entry_superseded[current] && arrived[order];
      else if (read_request && read_grant)
        read_request <= 1'b0;
      else if ((state == READ) && (issued != sample_total))
        read_request <= 1'b1;

      level_stage <= {level_stage[4:0], read_valid && (received != '0)};
      extra_stage <= {extra_stage[4:0], read_valid && (received >= 5'(SAMPLES))};

      stale_event <= (state == DROP_STALE);
      flag_drop_event <= (state == DROP_FLAG);
      duplicate_event <= (state == DROP_DUPLICATE);
      descriptor_event <= (state == PUSH_BURST) && desc_push_ready;
    end
  end

  // DATAPATH
  always_ff @(posedge gated_clk) begin
    // Loaded in every cycle and read only in the cycle after MARGIN and RECHECK_MARGIN, so no enable is needed.
    count_margin <= add(count_sampled, ~window_end, 1'b0);

    // SUPERSEDED ENTRIES
    // Entries of one stream in the table together cover the same flag, and the joint answer of the later ones was
    // formed before the others' bursts entered the table. Whichever of them sends a burst first supersedes the
    // others.
    if (state == EVALUATE)
      entry_waiting[current] <= !arrived[order];
    if (state == DECIDE)
      entry_waiting[current] <= !arrived_q[chosen];

    if (state == FINISH)
      for (int i = 0; i < ENTRIES; i++)
        if (entry_valid[i] && (2'(i) != current) && (entry_stream[i] == count_stream))
          entry_superseded[i] <= 1'b1;

    if (result_accept) begin
      entry_stream[free_index] <= result_stream;
      entry_end[free_index] <= result_end;
      entry_frequency[free_index] <= result_frequency;
      entry_polarity[free_index] <= result_polarity;
      entry_timing[free_index] <= result_timing_phase;
      entry_c_re[free_index] <= result_c_re[21:0];
      entry_c_im[free_index] <= result_c_im[21:0];
      entry_quality[free_index] <= result_quality;
      entry_order[free_index] <= '0;
      entry_joint_done[free_index] <= 1'b0;
      entry_waiting[free_index] <= 1'b0;
      entry_superseded[free_index] <= 1'b0;
      joint_index <= free_index;
    end

    if (joint_valid) begin
      entry_joint_done[joint_index] <= 1'b1;
      entry_pair[joint_index] <= joint_pair && !joint_duplicate;
      entry_duplicate[joint_index] <= joint_duplicate;
      entry_amp[joint_index] <= joint_amp;
      entry_amp_first[joint_index] <= joint_amp_first;
    end

    case (state)
      IDLE:
        if (pick_found) begin
          current <= pick;
          count_stream <= entry_stream[pick];
        end
      LOOKUP: begin
        previous_level <= table_level;
        count_sampled <= count_value;
        rotate_angle <= 8'(nco_step(entry_frequency[current]) >> 6);
        previous_valid <= table_valid;
        previous_flag_end <= table_end;
        previous_offset <= table_offset;
        previous_early <= table_early;
        previous_frequency <= table_frequency;
        previous_polarity <= table_polarity;
        previous_timing <= table_timing;
        previous_quality <= table_quality;
      end
      MARGIN:
        previous_flag_end <= add(previous_flag_end, previous_early ? 24'd3 : 24'($signed({previous_offset, 2'b0})),
                                 1'b0);
      EVALUATE: begin
        arrived_q <= arrived;
        begin
          logic borrow;
          logic equal;
          logic previous_next;
          logic current_next;
          borrow = window_end[9:0] < previous_flag_end[9:0];
          equal = window_end[23:10] == previous_flag_end[23:10];
          previous_next = window_end[23:10] == 14'(previous_flag_end[23:10] + 14'd1);
          current_next = 14'(window_end[23:10] + 14'd1) == previous_flag_end[23:10];
          low_difference <= window_end[9:0] - previous_flag_end[9:0];
          high_zero <= borrow ? previous_next : equal;
          high_ones <= borrow ? equal : current_next;
        end
        last_served <= current;
        read_beat <= 23'(add(window_end, 24'(-44), 1'b0) >> 1);
        issued <= '0;
        received <= '0;
      end
      READ: begin
        if (read_request && read_grant) begin
          // after x[e + 8], back to the beat of x[e - 5] (even e) or x[e - 34] (odd e), and for an odd e on from
          // x[e - 30] to x[e - 6]
          if (issued == 5'd13)
            read_beat <= read_beat - (short_end ? 23'd7 : 23'd21);
          else if ((issued == 5'd15) && !short_end)
            read_beat <= read_beat + 23'd12;
          else
            read_beat <= read_beat + 23'd2;
          issued <= issued + 5'd1;
        end
        if (read_valid)
          received <= received + 5'd1;
      end
      RECHECK:
        count_sampled <= count_value;
      DECIDE:
        if (!stale && chosen_found)
          entry_order[current] <= chosen;
      MATCH: begin
        near_previous <= previous_valid && ((high_zero && (distance <= 11'd16))
                                            || (high_ones && (distance >= 11'd1024) && (distance <= 11'd1040)));
        envelope_steady <= {envelope_max - envelope_min, 5'b0} < 13'(envelope_sum);
        samples_level <= (15'({previous_level, 6'b0}) <= (15'({envelope_sum, 3'b0}) + 15'(envelope_sum)))
                         && (12'(envelope_sum) <= (12'({previous_level, 3'b0}) + 12'(previous_level)));
        samples_ended <= ({envelope_last, 3'b0} < 11'(previous_level)) && (9'(previous_level) <= envelope_lead);
        data_reach <= previous_valid && high_zero && (low_difference < 10'd800);
      end
      default: ;
    endcase
  end

  // RANGE CHECK
  // Both tables keep c in 22 bits, so a wider correlation sum would come back from the table changed.
  c_in_range: assert property (@(posedge clk) disable iff (!rst_n)
                               result_accept |-> ((result_c_re[23:21] == {3{result_c_re[21]}})
                                                  && (result_c_im[23:21] == {3{result_c_im[21]}})));

  // LAST-BURST TABLE WRITE
  // Each stream's word sits behind its own clock gate in place of an enable in every one of the table's flops,
  // because scan flops with an enable are 40% wider and did not legalize at the east column's density.
  for (genvar s = 0; s < STREAMS; s++) begin : g_table
    logic table_enable;
    logic table_clk;

    assign table_enable = (state == FINISH) && (count_stream == 5'(s));

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (table_enable),
      .test_enable (test_enable),
      .gated_clk   (table_clk)
    );

    logic [TABLE_WIDTH-1:0] word_q;

    always_ff @(posedge table_clk) begin
      word_q <= finished_word;
    end

    assign last_burst[s] = word_q;
  end

endmodule
