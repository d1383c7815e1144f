// Fine timing and frequency search of a candidate on a two-column systolic MAC array.
module fine_correlator #(
  parameter int ARRAY_ROWS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,

  input  logic               candidate_valid,
  output logic               candidate_ready,
  input  logic [31:0]        candidate_word0,
  input  logic [31:0]        candidate_word1,

  output logic [4:0]         lookup_stream,
  input  logic [23:0]        lookup_count,

  output logic               read_request,
  output logic [4:0]         read_stream,
  output logic [22:0]        read_beat,
  input  logic               read_grant,
  input  logic               read_valid,
  input  logic [31:0]        read_data,

  output logic               result_valid,
  input  logic               result_ready,
  output logic [4:0]         result_stream,
  output logic [23:0]        result_end,
  output logic signed [8:0]  result_frequency,
  output logic               result_polarity,
  output logic [1:0]         result_timing_phase,
  output logic signed [23:0] result_c_re,
  output logic signed [23:0] result_c_im,
  output logic [24:0]        result_magnitude,
  output logic [5:0]         result_quality,

  output logic               stale_event,
  output logic [9:0]         array_cycles,
  output logic               array_cycles_valid
);

  localparam int COLUMNS = 2;
  localparam int PASSES = 4;                           // a pass covers two frequency points
  localparam int WINDOW = 128;                         // samples a correlation
  localparam int PASS_STEPS = WINDOW + ARRAY_ROWS - 1; // samples fed a pass
  localparam int PASS_BEATS = (PASS_STEPS + 1) / 2;    // beats read a pass
  localparam int READOUTS = PASSES * ARRAY_ROWS;       // row results a candidate
  localparam int PREFETCH_DEPTH = 8;
  localparam int STALE_LIMIT = 63;

  // ELABORATION CHECK
  // The four rows are the four timing indices of the grid. Another size needs the 4,096 MACs spread evenly
  // over the cells, which is not built. The run-time assertion repeats the check for simulators that only
  // warn on elaboration errors.
  if (ARRAY_ROWS != 4) begin : g_unsupported_rows
    $error("fine_correlator: ARRAY_ROWS = %0d is not supported, only 4", ARRAY_ROWS);
    initial begin
      assert (ARRAY_ROWS == 4) else $fatal(1, "fine_correlator: ARRAY_ROWS = %0d is not supported", ARRAY_ROWS);
    end
  end

  typedef enum logic [2:0] {
    IDLE,
    LOOKUP,
    CHECK,
    RUN,
    SELECT,
    OUTPUT
  } state_t;

  state_t state_q;

  logic control_clk;
  logic control_enable;
  logic accept;
  logic finish;
  logic drop;

  // CONTROL CLOCK GATE
  assign control_enable = (state_q != IDLE) | candidate_valid | stale_event | array_cycles_valid
                        | (result_valid & result_ready);

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  // CANDIDATE
  logic [4:0]  stream_q;
  logic [3:0]  hypothesis_q;
  logic        polarity_q;
  logic [6:0]  metric_q;        // |M| >> 3
  logic [23:0] start_count_q;   // n0

  assign candidate_ready = (state_q == IDLE);
  assign accept = candidate_valid & candidate_ready;

  always_ff @(posedge control_clk) begin
    if (accept) begin
      stream_q <= candidate_word0[31:27];
      hypothesis_q <= candidate_word0[26:23];
      polarity_q <= candidate_word0[21];
      metric_q <= candidate_word0[20:14];
      start_count_q <= candidate_word1[23:0];
    end
  end

  assign lookup_stream = stream_q;
  assign read_stream = stream_q;

  // FREQUENCY POINTS
  // f of point fp: h_idx 4 gives -21 + 6*fp. Otherwise fp 0..3 lie around fh with pol_c and fp 4..7 around
  // fa = fh - 192*sign(fh) with the inverted polarity, at offsets -15, -5, 5, 15.
  logic              centre_hypothesis;   // h_idx 4: no polarity ambiguity
  logic signed [8:0] centre_frequency;    // fh
  logic signed [8:0] alias_frequency;     // fa

  assign centre_hypothesis = (hypothesis_q == 4'd4);
  assign centre_frequency = 9'(hypothesis_q) * 9'd40 - 9'd160;
  assign alias_frequency = (hypothesis_q < 4'd4) ? centre_frequency + 9'sd192 : centre_frequency - 9'sd192;

  // Three lookups: the step pipeline of each column and the result.
  logic [2:0]        lookup_point [3];
  logic signed [8:0] lookup_frequency [3];

  always_comb begin
    for (int lookup = 0; lookup < 3; lookup++) begin
      if (centre_hypothesis) begin
        lookup_frequency[lookup] = 9'(lookup_point[lookup]) * 9'd6 - 9'd21;
      end else if (lookup_point[lookup][2]) begin
        lookup_frequency[lookup] = alias_frequency + 9'(lookup_point[lookup][1:0]) * 9'd10 - 9'd15;
      end else begin
        lookup_frequency[lookup] = centre_frequency + 9'(lookup_point[lookup][1:0]) * 9'd10 - 9'd15;
      end
    end
  end

  function automatic logic point_polarity(input logic alias_point);
    return polarity_q ^ (alias_point & ~centre_hypothesis);
  endfunction

  // NCO STEPS
  // step(f) = floor((128f + 1) / 3) = 128 * floor(f / 3) + {0, 43, 85}[f mod 3]. The floor division uses
  // (683f + 256) >> 11, which is exact for |f| < 256. The three stages switch to the next pass's points once
  // the current pass has issued its last reference (k > 128), so the new steps are ready before the new pass
  // first adds one (k = 2), at least four steps later.
  logic [1:0]         step_pass;
  logic signed [8:0]  step_frequency_q [COLUMNS];
  logic signed [8:0]  third_frequency_q [COLUMNS];
  logic signed [8:0]  third_q [COLUMNS];
  logic signed [19:0] third_product [COLUMNS];
  logic [1:0]         third_remainder [COLUMNS];
  logic [6:0]         remainder_step [COLUMNS];
  logic [15:0]        step_q [COLUMNS];
  logic [1:0]         feed_pass_q;
  logic [7:0]         feed_step_q;        // k: sample k of the pass enters row 0 next

  assign step_pass = (feed_step_q > 8'(WINDOW)) ? feed_pass_q + 2'd1 : feed_pass_q;
  assign lookup_point[0] = {step_pass, 1'b0};
  assign lookup_point[1] = {step_pass, 1'b1};

  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      third_product[column] = 20'(step_frequency_q[column]) * 20'sd683 + 20'sd256;
      third_remainder[column] = 2'(third_frequency_q[column] - 9'(third_q[column] * 9'sd3));
      case (third_remainder[column])
        2'd1: remainder_step[column] = 7'd43;
        2'd2: remainder_step[column] = 7'd85;
        default: remainder_step[column] = 7'd0;
      endcase
    end
  end

  always_ff @(posedge control_clk) begin
    if (state_q != IDLE) begin
      for (int column = 0; column < COLUMNS; column++) begin
        step_frequency_q[column] <= lookup_frequency[column];
        third_frequency_q[column] <= step_frequency_q[column];
        third_q[column] <= 9'(third_product[column] >>> 11);
        step_q[column] <= {third_q[column], remainder_step[column]};
      end
    end
  end

  // STALE CHECK
  logic [23:0] count_q;
  logic [23:0] count_age;
  logic        stale_now;
  logic        post_sample;
  logic        post_sampled_q;
  logic        post_checked_q;
  logic        post_stale_q;
  logic        reads_returned;

  assign count_age = count_q - start_count_q;
  assign stale_now = count_age > 24'(STALE_LIMIT);
  assign post_sample = (state_q == RUN) & reads_returned & ~post_sampled_q;

  always_ff @(posedge control_clk) begin
    if ((state_q == LOOKUP) | post_sample) begin
      count_q <= lookup_count;
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      post_sampled_q <= 1'b0;
      post_checked_q <= 1'b0;
      post_stale_q <= 1'b0;
    end else if (state_q == CHECK) begin
      post_sampled_q <= 1'b0;
      post_checked_q <= 1'b0;
      post_stale_q <= 1'b0;
    end else if (state_q == RUN) begin
      if (post_sample) begin
        post_sampled_q <= 1'b1;
      end
      if (post_sampled_q & ~post_checked_q) begin
        post_checked_q <= 1'b1;
        post_stale_q <= stale_now;
      end
    end
  end

  // RING READS
  // A request is raised only while a prefetch slot is free for its data, so read_valid is always taken.
  logic [1:0]  read_pass_q;
  logic [6:0]  read_offset_q;     // beat of read_beat within its pass
  logic [3:0]  reserved_q;        // beats requested and not yet fed
  logic        read_slot_free;
  logic        read_last;
  logic        read_issue;
  logic        prefetch_pop;
  logic [3:0]  prefetch_fill_q;
  logic [22:0] candidate_beat;

  assign candidate_beat = start_count_q[23:1];
  assign read_slot_free = ~read_request | read_grant;
  assign read_last = (read_pass_q == 2'd3) & (read_offset_q == 7'(PASS_BEATS - 1));
  assign read_issue = (state_q == RUN) & read_slot_free & ~read_last & (reserved_q < 4'(PREFETCH_DEPTH));
  assign reads_returned = read_last & ~read_request & (reserved_q == prefetch_fill_q);

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      reserved_q <= '0;
    end else begin
      if ((state_q == CHECK) & ~stale_now) begin
        read_request <= 1'b1;
      end else if (read_slot_free) begin
        read_request <= read_issue;
      end
      if ((state_q == CHECK) & ~stale_now) begin
        reserved_q <= 4'd1;
      end else begin
        reserved_q <= reserved_q + 4'(read_issue) - 4'(prefetch_pop);
      end
    end
  end

  // Every pass reads beats b - 65 .. b (samples n0 - 130 .. n0 + 1).
  always_ff @(posedge control_clk) begin
    if (state_q == CHECK) begin
      read_pass_q <= 2'd0;
      read_offset_q <= 7'd0;
      read_beat <= candidate_beat - 23'd65;
    end else if (read_issue) begin
      if (read_offset_q == 7'(PASS_BEATS - 1)) begin
        read_pass_q <= read_pass_q + 2'd1;
        read_offset_q <= 7'd0;
        read_beat <= candidate_beat - 23'd65;
      end else begin
        read_offset_q <= read_offset_q + 7'd1;
        read_beat <= read_beat + 23'd1;
      end
    end
  end

  // PREFETCH BUFFER
  logic [31:0] prefetch_q [PREFETCH_DEPTH];
  logic [2:0]  prefetch_write_q;
  logic [2:0]  prefetch_read_q;
  logic [31:0] prefetch_head;

  assign prefetch_head = prefetch_q[prefetch_read_q];

  always_ff @(posedge control_clk) begin
    if (read_valid) begin
      prefetch_q[prefetch_write_q] <= read_data;
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_write_q <= '0;
      prefetch_read_q <= '0;
      prefetch_fill_q <= '0;
    end else begin
      if (read_valid) begin
        prefetch_write_q <= prefetch_write_q + 3'd1;
      end
      if (prefetch_pop) begin
        prefetch_read_q <= prefetch_read_q + 3'd1;
      end
      prefetch_fill_q <= prefetch_fill_q + 4'(read_valid) - 4'(prefetch_pop);
    end
  end

  // ARRAY STEP
  // The whole array, its feed and the reference generators advance together, and hold while the next
  // sample has not arrived, because a bubble would break the sample-reference alignment between rows.
  logic       step_enable;
  logic       feeding_q;          // samples of the candidate still to feed
  logic       feed_high;

  assign step_enable = (state_q == RUN) & (~feeding_q | (prefetch_fill_q != 4'd0));
  assign feed_high = ~feed_step_q[0];
  assign prefetch_pop = step_enable & feeding_q & feed_high;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      feeding_q <= 1'b0;
      feed_step_q <= '0;
      feed_pass_q <= '0;
    end else if ((state_q == CHECK) & ~stale_now) begin
      feeding_q <= 1'b1;
      feed_step_q <= '0;
      feed_pass_q <= '0;
    end else if (step_enable & feeding_q) begin
      if (feed_step_q == 8'(PASS_STEPS - 1)) begin
        feed_step_q <= '0;
        feed_pass_q <= feed_pass_q + 2'd1;
        if (feed_pass_q == 2'd3) begin
          feeding_q <= 1'b0;
        end
      end else begin
        feed_step_q <= feed_step_q + 8'd1;
      end
    end
  end

  // SAMPLE FEED
  // The first sample of every pass (n0 - 129) has an odd index, the high half of its beat.
  logic signed [7:0] feed_i_q;
  logic signed [7:0] feed_q_q;
  logic              feed_valid_q;

  always_ff @(posedge control_clk) begin
    if (step_enable) begin
      feed_i_q <= feed_high ? prefetch_head[23:16] : prefetch_head[7:0];
      feed_q_q <= feed_high ? prefetch_head[31:24] : prefetch_head[15:8];
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_valid_q <= 1'b0;
    end else if (step_enable) begin
      feed_valid_q <= feeding_q;
    end
  end

  // REFERENCE GENERATORS
  // Three stages (pattern phase and NCO, angle, sine and cosine) run ahead of the sample feed, so that
  // reference n leaves them with sample n of the pass.
  logic [6:0]  pattern_index;
  logic [9:0]  pattern_phase;
  logic        issue_valid;
  logic [9:0]  phase_q;
  logic        phase_valid_q;
  logic        phase_start_q;
  logic        phase_last_q;
  logic [15:0] nco_q [COLUMNS];
  logic [7:0]  angle_q [COLUMNS];
  logic        angle_valid_q;
  logic        angle_start_q;
  logic        angle_last_q;
  logic        pass_polarity;
  logic signed [6:0] cos_value [COLUMNS];
  logic signed [6:0] sin_value [COLUMNS];
  logic signed [6:0] reference_re_q [COLUMNS];
  logic signed [6:0] reference_im_q [COLUMNS];
  logic        reference_valid_q;
  logic        reference_start_q;
  logic        reference_last_q;

  assign pattern_index = 7'(feed_step_q - 8'd1);
  assign issue_valid = feeding_q & (feed_step_q >= 8'd1) & (feed_step_q <= 8'(WINDOW));
  assign pass_polarity = point_polarity(feed_pass_q[1]);

  pattern_rom u_pattern (
    .index (pattern_index),
    .phase (pattern_phase)
  );

  always_ff @(posedge control_clk) begin
    if (step_enable) begin
      phase_q <= pattern_phase;
      phase_start_q <= feed_step_q == 8'd1;
      phase_last_q <= feed_step_q == 8'(WINDOW);
      angle_start_q <= phase_start_q;
      angle_last_q <= phase_last_q;
      reference_start_q <= angle_start_q;
      reference_last_q <= angle_last_q;
      for (int column = 0; column < COLUMNS; column++) begin
        if (feed_step_q == 8'd1) begin
          nco_q[column] <= '0;
        end else begin
          nco_q[column] <= nco_q[column] + step_q[column];
        end
        if (pass_polarity) begin
          angle_q[column] <= 8'((nco_q[column][15:6] - phase_q) >> 2);
        end else begin
          angle_q[column] <= 8'((nco_q[column][15:6] + phase_q) >> 2);
        end
        reference_re_q[column] <= cos_value[column];
        reference_im_q[column] <= sin_value[column];
      end
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_valid_q <= 1'b0;
      angle_valid_q <= 1'b0;
      reference_valid_q <= 1'b0;
    end else if (step_enable) begin
      phase_valid_q <= issue_valid;
      angle_valid_q <= phase_valid_q;
      reference_valid_q <= angle_valid_q;
    end
  end

  for (genvar column = 0; column < COLUMNS; column++) begin : g_sincos
    sincos_rom u_sincos (
      .angle     (angle_q[column]),
      .cos_value (cos_value[column]),
      .sin_value (sin_value[column])
    );
  end

  // MAC ARRAY
  // Row r computes timing index ARRAY_ROWS-1-r, column c of pass k frequency point 2k + c.
  logic signed [7:0]  row_sample_i [ARRAY_ROWS+1];
  logic signed [7:0]  row_sample_q [ARRAY_ROWS+1];
  logic               row_sample_valid [ARRAY_ROWS+1];
  logic signed [6:0]  row_reference_re [ARRAY_ROWS+1][COLUMNS];
  logic signed [6:0]  row_reference_im [ARRAY_ROWS+1][COLUMNS];
  logic               row_reference_valid [ARRAY_ROWS+1][COLUMNS];
  logic               row_reference_start [ARRAY_ROWS+1][COLUMNS];
  logic               row_reference_last [ARRAY_ROWS+1][COLUMNS];
  logic signed [23:0] cell_sum_re [ARRAY_ROWS][COLUMNS];
  logic signed [23:0] cell_sum_im [ARRAY_ROWS][COLUMNS];
  logic               cell_done [ARRAY_ROWS][COLUMNS];
  logic               cell_busy [ARRAY_ROWS][COLUMNS];
  logic               row_clk [ARRAY_ROWS];
  logic               row_enable [ARRAY_ROWS];

  assign row_sample_i[0] = feed_i_q;
  assign row_sample_q[0] = feed_q_q;
  assign row_sample_valid[0] = feed_valid_q;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column_feed
    assign row_reference_re[0][column] = reference_re_q[column];
    assign row_reference_im[0][column] = reference_im_q[column];
    assign row_reference_valid[0][column] = reference_valid_q;
    assign row_reference_start[0][column] = reference_start_q;
    assign row_reference_last[0][column] = reference_last_q;
  end

  for (genvar row = 0; row < ARRAY_ROWS; row++) begin : g_row
    logic signed [7:0] unused_sample_i;
    logic signed [7:0] unused_sample_q;
    logic              unused_sample_valid;

    assign row_enable[row] = step_enable & (cell_busy[row][0] | cell_busy[row][1]);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (row_enable[row]),
      .test_enable (test_enable),
      .gated_clk   (row_clk[row])
    );

    // Column 0 carries the samples down; column 1's copy is left unconnected.
    mac_cell u_cell0 (
      .clk                  (row_clk[row]),
      .rst_n                (rst_n),
      .sample_i             (row_sample_i[row]),
      .sample_q             (row_sample_q[row]),
      .sample_valid         (row_sample_valid[row]),
      .reference_re         (row_reference_re[row][0]),
      .reference_im         (row_reference_im[row][0]),
      .reference_valid      (row_reference_valid[row][0]),
      .reference_start      (row_reference_start[row][0]),
      .reference_last       (row_reference_last[row][0]),
      .next_sample_i        (row_sample_i[row+1]),
      .next_sample_q        (row_sample_q[row+1]),
      .next_sample_valid    (row_sample_valid[row+1]),
      .next_reference_re    (row_reference_re[row+1][0]),
      .next_reference_im    (row_reference_im[row+1][0]),
      .next_reference_valid (row_reference_valid[row+1][0]),
      .next_reference_start (row_reference_start[row+1][0]),
      .next_reference_last  (row_reference_last[row+1][0]),
      .sum_re               (cell_sum_re[row][0]),
      .sum_im               (cell_sum_im[row][0]),
      .sum_done             (cell_done[row][0]),
      .busy                 (cell_busy[row][0])
    );

    mac_cell u_cell1 (
      .clk                  (row_clk[row]),
      .rst_n                (rst_n),
      .sample_i             (row_sample_i[row]),
      .sample_q             (row_sample_q[row]),
      .sample_valid         (row_sample_valid[row]),
      .reference_re         (row_reference_re[row][1]),
      .reference_im         (row_reference_im[row][1]),
      .reference_valid      (row_reference_valid[row][1]),
      .reference_start      (row_reference_start[row][1]),
      .reference_last       (row_reference_last[row][1]),
      .next_sample_i        (unused_sample_i),
      .next_sample_q        (unused_sample_q),
      .next_sample_valid    (unused_sample_valid),
      .next_reference_re    (row_reference_re[row+1][1]),
      .next_reference_im    (row_reference_im[row+1][1]),
      .next_reference_valid (row_reference_valid[row+1][1]),
      .next_reference_start (row_reference_start[row+1][1]),
      .next_reference_last  (row_reference_last[row+1][1]),
      .sum_re               (cell_sum_re[row][1]),
      .sum_im               (cell_sum_im[row][1]),
      .sum_done             (cell_done[row][1]),
      .busy                 (cell_busy[row][1])
    );
  end

  // READOUT
  // A row's sum is final for one step after its last accumulate; rows finish one step apart, in row order.
  logic               readout_capture;
  logic [3:0]         readout_count_q;   // {pass, row} of the next row result
  logic signed [23:0] readout_re [COLUMNS];
  logic signed [23:0] readout_im [COLUMNS];

  always_comb begin
    readout_capture = 1'b0;
    for (int column = 0; column < COLUMNS; column++) begin
      readout_re[column] = '0;
      readout_im[column] = '0;
    end
    for (int row = 0; row < ARRAY_ROWS; row++) begin
      if (cell_done[row][0]) begin
        readout_capture = step_enable;
        for (int column = 0; column < COLUMNS; column++) begin
          readout_re[column] = readout_re[column] | cell_sum_re[row][column];
          readout_im[column] = readout_im[column] | cell_sum_im[row][column];
        end
      end
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_count_q <= '0;
    end else if (state_q == CHECK) begin
      readout_count_q <= '0;
    end else if (readout_capture) begin
      readout_count_q <= readout_count_q + 4'd1;
    end
  end

  // MAGNITUDE
  // Three stages: absolute values, ordering, then max + min/2. The sign and absolute value of each
  // component travel with the magnitude so that the best point's C can be rebuilt.
  logic [23:0] abs_re_q [3][COLUMNS];
  logic [23:0] abs_im_q [3][COLUMNS];
  logic        negative_re_q [3][COLUMNS];
  logic        negative_im_q [3][COLUMNS];
  logic [3:0]  point_index_q [3];
  logic        magnitude_valid_q [3];
  logic        swap_q [COLUMNS];
  logic [24:0] magnitude_q [COLUMNS];

  // The data stages load every cycle, because each is read only in the cycle after its valid flag.
  always_ff @(posedge control_clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      negative_re_q[0][column] <= readout_re[column][23];
      negative_im_q[0][column] <= readout_im[column][23];
      abs_re_q[0][column] <= readout_re[column][23] ? 24'(-readout_re[column]) : 24'(readout_re[column]);
      abs_im_q[0][column] <= readout_im[column][23] ? 24'(-readout_im[column]) : 24'(readout_im[column]);
      swap_q[column] <= abs_im_q[0][column] > abs_re_q[0][column];
      if (swap_q[column]) begin
        magnitude_q[column] <= 25'(abs_im_q[1][column]) + 25'(abs_re_q[1][column] >> 1);
      end else begin
        magnitude_q[column] <= 25'(abs_re_q[1][column]) + 25'(abs_im_q[1][column] >> 1);
      end
    end
    point_index_q[0] <= readout_count_q;
    for (int stage = 1; stage < 3; stage++) begin
      abs_re_q[stage] <= abs_re_q[stage-1];
      abs_im_q[stage] <= abs_im_q[stage-1];
      negative_re_q[stage] <= negative_re_q[stage-1];
      negative_im_q[stage] <= negative_im_q[stage-1];
      point_index_q[stage] <= point_index_q[stage-1];
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        magnitude_valid_q[stage] <= 1'b0;
      end
    end else begin
      magnitude_valid_q[0] <= readout_capture;
      magnitude_valid_q[1] <= magnitude_valid_q[0];
      magnitude_valid_q[2] <= magnitude_valid_q[1];
    end
  end

  // PEAK SEARCH PER COLUMN
  // A column sees its four frequency points one after the other, each in falling timing index, so a tie
  // goes to the newer point only within the same frequency point (the lower q). The neighbour at ti+1 is
  // the column's previous magnitude, the one at ti-1 its next.
  logic [1:0]  point_timing;
  logic [1:0]  point_pass;
  logic        point_first;
  logic        point_last;
  logic        point_wins [COLUMNS];
  logic [24:0] best_magnitude_q [COLUMNS];
  logic [1:0]  best_timing_q [COLUMNS];
  logic [1:0]  best_pass_q [COLUMNS];
  logic [23:0] best_abs_re_q [COLUMNS];
  logic [23:0] best_abs_im_q [COLUMNS];
  logic        best_negative_re_q [COLUMNS];
  logic        best_negative_im_q [COLUMNS];
  logic [24:0] best_previous_q [COLUMNS];   // magnitude at ti-1
  logic [24:0] best_next_q [COLUMNS];       // magnitude at ti+1
  logic        best_waiting_q [COLUMNS];    // ti-1 still to come
  logic [24:0] last_magnitude_q [COLUMNS];

  assign point_timing = ~point_index_q[2][1:0];
  assign point_pass = point_index_q[2][3:2];
  assign point_first = (point_index_q[2] == 4'd0);
  assign point_last = (point_index_q[2] == 4'(READOUTS - 1));

  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      point_wins[column] = point_first | (magnitude_q[column] > best_magnitude_q[column])
                         | ((magnitude_q[column] == best_magnitude_q[column]) & (point_pass == best_pass_q[column]));
    end
  end

  always_ff @(posedge control_clk) begin
    if (magnitude_valid_q[2]) begin
      for (int column = 0; column < COLUMNS; column++) begin
        last_magnitude_q[column] <= magnitude_q[column];
        if (point_wins[column]) begin
          best_magnitude_q[column] <= magnitude_q[column];
          best_timing_q[column] <= point_timing;
          best_pass_q[column] <= point_pass;
          best_abs_re_q[column] <= abs_re_q[2][column];
          best_abs_im_q[column] <= abs_im_q[2][column];
          best_negative_re_q[column] <= negative_re_q[2][column];
          best_negative_im_q[column] <= negative_im_q[2][column];
          best_next_q[column] <= (point_timing == 2'd3) ? '0 : last_magnitude_q[column];
          best_previous_q[column] <= '0;
          best_waiting_q[column] <= (point_timing != 2'd0);
        end else if (best_waiting_q[column]) begin
          best_previous_q[column] <= magnitude_q[column];
          best_waiting_q[column] <= 1'b0;
        end
      end
    end
  end

  // BEST POINT
  logic       pick_upper_q;   // column 1 holds the best point
  logic [4:0] column_point [COLUMNS];

  assign column_point[0] = {best_pass_q[0], 1'b0, best_timing_q[0]};
  assign column_point[1] = {best_pass_q[1], 1'b1, best_timing_q[1]};

  always_ff @(posedge control_clk) begin
    if (state_q == SELECT) begin
      pick_upper_q <= (best_magnitude_q[1] > best_magnitude_q[0])
                    | ((best_magnitude_q[1] == best_magnitude_q[0]) & (column_point[1] < column_point[0]));
    end
  end

  // RESULT
  logic [24:0]        final_magnitude;
  logic [1:0]         final_timing;
  logic [2:0]         final_point;
  logic signed [25:0] rise;       // m_next - m_prev
  logic signed [25:0] fall;       // m_prev - m_next
  logic signed [25:0] phase_threshold;
  logic [1:0]         timing_phase;
  logic               result_load;

  assign final_magnitude = best_magnitude_q[pick_upper_q];
  assign final_timing = best_timing_q[pick_upper_q];
  assign final_point = {best_pass_q[pick_upper_q], pick_upper_q};
  assign lookup_point[2] = final_point;
  assign rise = 26'(best_next_q[pick_upper_q]) - 26'(best_previous_q[pick_upper_q]);
  assign fall = 26'(best_previous_q[pick_upper_q]) - 26'(best_next_q[pick_upper_q]);
  assign phase_threshold = 26'(final_magnitude >> 2);
  assign timing_phase = (rise > phase_threshold) ? 2'b01 : (fall > phase_threshold) ? 2'b11 : 2'b00;

  assign drop = ((state_q == CHECK) & stale_now) | ((state_q == OUTPUT) & post_stale_q);
  assign result_load = (state_q == OUTPUT) & ~post_stale_q & (~result_valid | result_ready);
  assign finish = drop | result_load;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_stream <= '0;
      result_end <= '0;
      result_frequency <= '0;
      result_polarity <= 1'b0;
      result_timing_phase <= '0;
      result_c_re <= '0;
      result_c_im <= '0;
      result_magnitude <= '0;
      result_quality <= '0;
    end else begin
      if (result_load) begin
        result_valid <= 1'b1;
        result_stream <= stream_q;
        result_end <= start_count_q - 24'd2 + 24'(final_timing);
        result_frequency <= lookup_frequency[2];
        result_polarity <= point_polarity(final_point[2]);
        result_timing_phase <= timing_phase;
        if (best_negative_re_q[pick_upper_q]) begin
          result_c_re <= -best_abs_re_q[pick_upper_q];
        end else begin
          result_c_re <= best_abs_re_q[pick_upper_q];
        end
        if (best_negative_im_q[pick_upper_q]) begin
          result_c_im <= -best_abs_im_q[pick_upper_q];
        end else begin
          result_c_im <= best_abs_im_q[pick_upper_q];
        end
        result_magnitude <= final_magnitude;
        result_quality <= metric_q[6] ? 6'd63 : metric_q[5:0];
      end else if (result_ready) begin
        result_valid <= 1'b0;
      end
    end
  end

  // CYCLE COUNT
  logic [9:0] cycle_count_q;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count_q <= '0;
      array_cycles <= '0;
      array_cycles_valid <= 1'b0;
      stale_event <= 1'b0;
    end else begin
      if (accept) begin
        cycle_count_q <= 10'd1;
      end else if ((state_q != IDLE) & (cycle_count_q != 10'h3ff)) begin
        cycle_count_q <= cycle_count_q + 10'd1;
      end
      if (finish) begin
        array_cycles <= cycle_count_q;
      end
      array_cycles_valid <= finish;
      stale_event <= drop;
    end
  end

  // STATE
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (accept) begin
            state_q <= LOOKUP;
          end
        end
        LOOKUP: begin
          state_q <= CHECK;
        end
        CHECK: begin
          state_q <= stale_now ? IDLE : RUN;
        end
        RUN: begin
          if (magnitude_valid_q[2] & point_last) begin
            state_q <= SELECT;
          end
        end
        SELECT: begin
          state_q <= OUTPUT;
        end
        OUTPUT: begin
          if (finish) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

endmodule
