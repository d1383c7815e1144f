`timescale 1ns/1ps

module ais_detector_tb;

  // LIMITS
  localparam int MAX_BEATS = 262144;
  localparam int MAX_DESCRIPTORS = 16384;
  localparam int CELLS = 8;                         // ARRAY_ROWS default of 4
  localparam int ARRAY_LIMIT = 4608 / CELLS;
  localparam int LATENCY_LIMIT = 5600 / CELLS;
  localparam int BEAT_LIMIT = 130;
  localparam int SWEEP_MIN_CYCLES = 512;            // 512 words in each coarse macro, one write per cycle
  localparam int SWEEP_MAX_CYCLES = 4000;
  localparam int INTAKE_WAIT_LIMIT = 256;           // the coarse lane takes a beat at least every 20 cycles
  localparam int ACK_WAIT_LIMIT = 2000;             // clk_cfg cycles
  localparam int DRAIN_QUIET_LIMIT = 100000;
  localparam int TAIL_CYCLES = 3000;

  // REGISTER MAP
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h02;
  localparam logic [7:0] ADDR_PAIR_BOUND = 8'h03;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_ARRAY_CYCLES = 8'h05;
  localparam logic [7:0] ADDR_CANDIDATES = 8'h08;
  localparam logic [7:0] ADDR_QUEUE_DROPS = 8'h09;
  localparam logic [7:0] ADDR_STALE_DROPS = 8'h0A;
  localparam logic [7:0] ADDR_FLAG_DROPS = 8'h0B;
  localparam logic [7:0] ADDR_DUPLICATE_DROPS = 8'h0C;
  localparam logic [7:0] ADDR_DESCRIPTORS = 8'h0D;
  localparam logic [7:0] ADDR_SCRATCH = 8'h10;

  localparam logic [31:0] ID_VALUE = 32'h4149_5300 | CELLS;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0001;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0038_0107;
  localparam logic [31:0] PAIR_BOUND_RESET = 32'h0000_0333;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0007;

  // desc_ready policies
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // DUT PORTS
  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_cfg_n = 1'b1;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [31:0] in_data = '0;
  logic [4:0]  in_tag = '0;
  logic        desc_valid;
  logic        desc_ready = 1'b0;
  logic [63:0] desc_data;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  ais_detector dut (
    .clk_core   (clk_core),
    .clk_cfg    (clk_cfg),
    .rst_core_n (rst_core_n),
    .rst_cfg_n  (rst_cfg_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_tag     (in_tag),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CLOCKS
  real core_period = 12.5;
  real cfg_period = 40.0;
  int  core_cycle = 0;

  bit  core_clock_stopped = 1'b0;                  // holds clk_core low from its next falling edge

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 12.5;
    forever begin
      #(core_period / 2.0);
      if (clk_core || !core_clock_stopped) clk_core = ~clk_core;
    end
  end

  // clk_cfg starts off any clk_core edge and keeps its own phase
  initial begin
    #7.3;
    forever #(cfg_period / 2.0) clk_cfg = ~clk_cfg;
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // FAILURE REPORTING
  bit    keep_going = 1'b0;
  int    failure_count = 0;
  string first_failure = "";

  task automatic fail(input string reason);
    failure_count++;
    if (failure_count == 1) first_failure = reason;
    $display("ERROR: %s (at %0.3f ns, core cycle %0d)", reason, $realtime, core_cycle);
    if (!keep_going) begin
      $display("BENCH FAIL %s", reason);
      $error("%s", reason);
      $finish;
    end
  endtask

  task automatic stop_now(input string reason);
    $display("ERROR: %s (at %0.3f ns, core cycle %0d)", reason, $realtime, core_cycle);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endtask

  int watchdog_limit = 400000;

  always @(posedge clk_core) begin
    if (core_cycle > watchdog_limit) stop_now($sformatf("watchdog: run still going after %0d core cycles", watchdog_limit));
  end

  function automatic logic [31:0] shuffle(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // CASE FILES
  logic [47:0] beat_words [MAX_BEATS];
  logic [63:0] desc_words [MAX_DESCRIPTORS];
  logic [31:0] meta_words [8];
  int          beat_total = 0;
  int          desc_total = 0;
  string       case_name = "";

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) fail({"case file missing: ", path});
    else $fclose(handle);
  endtask

  task automatic load_case(input string name);
    string base;
    int    updates;
    case_name = name;
    base = {"tests/cases/", name};
    require_file({base, ".meta.hex"});
    require_file({base, ".beats.hex"});
    require_file({base, ".desc.hex"});

    for (int i = 0; i < 8; i++) meta_words[i] = 32'hFFFF_FFFF;
    $readmemh({base, ".meta.hex"}, meta_words);
    for (int i = 0; i < 8; i++) begin
      if (meta_words[i] == 32'hFFFF_FFFF) fail($sformatf("%s.meta.hex has no word %0d", name, i));
    end
    beat_total = int'(meta_words[0]);
    desc_total = int'(meta_words[1]);
    if (beat_total < 1 || beat_total >= MAX_BEATS) fail($sformatf("%s: %0d beats is outside the bench's capacity", name, beat_total));
    if (desc_total >= MAX_DESCRIPTORS) fail($sformatf("%s: %0d descriptors is outside the bench's capacity", name, desc_total));
    if (meta_words[1] != meta_words[2] + meta_words[3]) fail($sformatf("%s.meta.hex: descriptor total %0d is not bursts %0d plus updates %0d", name, meta_words[1], meta_words[2], meta_words[3]));

    // beats, with an all-ones sentinel that a well-formed line cannot hold
    for (int i = 0; i <= beat_total; i++) beat_words[i] = '1;
    $readmemh({base, ".beats.hex"}, beat_words);
    for (int i = 0; i < beat_total; i++) begin
      if (beat_words[i][39:37] != 3'd0) fail($sformatf("%s.beats.hex line %0d is malformed or missing", name, i + 1));
    end
    if (beat_words[beat_total][39:37] == 3'd0) fail($sformatf("%s.beats.hex holds more than %0d beats", name, beat_total));

    // expected descriptors
    for (int i = 0; i <= desc_total; i++) desc_words[i] = '1;
    if (desc_total > 0) $readmemh({base, ".desc.hex"}, desc_words);
    updates = 0;
    for (int i = 0; i < desc_total; i++) begin
      if (desc_words[i] == '1) fail($sformatf("%s.desc.hex line %0d is missing", name, i + 1));
      if (desc_words[i][63]) updates++;
    end
    if (desc_words[desc_total] != '1) fail($sformatf("%s.desc.hex holds more than %0d descriptors", name, desc_total));
    if (updates != int'(meta_words[3])) fail($sformatf("%s.desc.hex holds %0d pair updates, meta says %0d", name, updates, meta_words[3]));
    if ((meta_words[6] & ~32'h03FF_03FF) != 0) fail($sformatf("%s.meta.hex THRESHOLD value %08h has bits outside its fields", name, meta_words[6]));
    if ((meta_words[7] & ~32'h0000_03FF) != 0) fail($sformatf("%s.meta.hex PAIR_BOUND value %08h has bits outside its field", name, meta_words[7]));

    $display("case %s: %0d beats, %0d descriptors (%0d bursts, %0d updates)", name, beat_total, desc_total, meta_words[2], meta_words[3]);
  endtask

  // EXPECTED DESCRIPTORS
  int expect_index [int];
  bit expect_seen [MAX_DESCRIPTORS];
  bit accept_any = 1'b0;
  int seen_count = 0;
  int bursts_seen = 0;
  int updates_seen = 0;
  string late_cases[] = '{"late_offset", "late_offset_even", "late_offset_odd"};
  string stronger_cases[] = '{"stronger_second", "stronger_near", "second_under"};
  string lone_cases[] = '{"strong_phantom", "phantom_reach", "phantom_onset", "phantom_data", "phantom_end",
                          "phantom_steady", "phantom_pair_data"};
  int pair_flags_seen = 0;                        // burst descriptors with the pair flag
  int last_progress_cycle = 0;

  function automatic int descriptor_key(input logic [63:0] word);
    return int'({word[63], word[62:58], word[57:34]});
  endfunction

  function automatic string describe(input logic [63:0] word);
    return $sformatf("%016h (kind %0d stream %0d count %0d freq %0d tp %0d amp %0d offset %0d pair %0d pol %0d quality %0d)",
                     word, word[63], word[62:58], word[57:34], $signed(word[33:25]), word[24:23], word[22:11],
                     $signed(word[10:8]), word[7], word[6], word[5:0]);
  endfunction

  task automatic expect_case_descriptors();
    int key;
    expect_index.delete();
    for (int i = 0; i < desc_total; i++) begin
      key = descriptor_key(desc_words[i]);
      if (expect_index.exists(key)) fail($sformatf("%s.desc.hex lists the key of %s twice", case_name, describe(desc_words[i])));
      expect_index[key] = i;
      expect_seen[i] = 1'b0;
    end
    accept_any = 1'b0;
    seen_count = 0;
    bursts_seen = 0;
    updates_seen = 0;
    pair_flags_seen = 0;
  endtask

  task automatic expect_nothing();
    expect_index.delete();
    desc_total = 0;
    accept_any = 1'b0;
    seen_count = 0;
    bursts_seen = 0;
    updates_seen = 0;
    pair_flags_seen = 0;
  endtask

  // LATENCY BOOKKEEPING
  bit measure_latency = 1'b0;
  bit latency_deadline = 1'b0;                    // fail as soon as a burst misses LATENCY_LIMIT
  int accept_cycle_of [int];
  int worst_latency = -1;
  int latency_count = 0;
  int pair_latency_count = 0;
  int early_count = 0;

  function automatic int beat_key(input int stream, input int sample);
    return int'({5'(stream), 23'(sample >> 1)});
  endfunction

  task automatic take_descriptor(input logic [63:0] word, input int present_cycle);
    int key;
    int index;
    int burst;
    int flag_beat;
    int latency;
    last_progress_cycle = core_cycle;
    if (word[63]) updates_seen++;
    else bursts_seen++;
    if (!word[63] && word[7]) pair_flags_seen++;
    if (accept_any) begin
      seen_count++;
      return;
    end

    key = descriptor_key(word);
    if (!expect_index.exists(key)) begin
      fail({"unexpected descriptor ", describe(word)});
      return;
    end
    index = expect_index[key];
    if (expect_seen[index]) begin
      fail({"descriptor sent twice: ", describe(word)});
      return;
    end
    if (word !== desc_words[index]) begin
      fail({"descriptor mismatch: expected ", describe(desc_words[index]), ", seen ", describe(word)});
      return;
    end
    expect_seen[index] = 1'b1;
    seen_count++;
    burst = -1;
    if (!word[63] && truth_enabled) check_truth(word, burst);

    // latency from the beat that holds the burst's last flag sample
    if (measure_latency && !word[63] && burst >= 0) begin
      flag_beat = beat_key(truth_stream[burst], truth_last[burst]);
      latency_count++;
      if (word[7]) pair_latency_count++;
      if (!accept_cycle_of.exists(flag_beat)) begin
        $display("latency: %s left before the beat that holds sample %0d", describe(word), truth_last[burst]);
        early_count++;
        return;
      end
      latency = present_cycle - accept_cycle_of[flag_beat];
      $display("latency %0d cycles for %s", latency, describe(word));
      if (latency > worst_latency) worst_latency = latency;
    end
  endtask

  // CORE RESET AND SWEEP MONITOR
  bit  armed = 1'b0;                                // monitors judge nothing before the first reset
  bit  core_busy = 1'b1;
  int  core_release_count = 0;
  real core_reset_time = 0.0;
  real sweep_end_time = 0.0;
  int  sweep_end_cycle = 0;
  int  stream_beats [32];

  always @(negedge clk_core) begin : core_reset_monitor
    if (!armed) begin
    end else if (!rst_core_n) begin
      core_release_count = 0;
      if (in_ready) fail("in_ready high while rst_core_n is asserted");
    end else if (core_busy) begin
      core_release_count++;
      if (in_ready) begin
        if (core_release_count < SWEEP_MIN_CYCLES) fail($sformatf("in_ready rose %0d cycles after core reset release, too soon for the coarse sweep", core_release_count));
        core_busy = 1'b0;
        sweep_end_time = $realtime;
        sweep_end_cycle = core_cycle;
      end else if (core_release_count > SWEEP_MAX_CYCLES) begin
        stop_now($sformatf("in_ready still low %0d cycles after core reset release", core_release_count));
      end
    end
  end

  // Resets change a quarter cycle after the rising edge, so no transfer predicted on a falling edge is lost.
  task automatic assert_core_reset();
    @(posedge clk_core);
    #(core_period / 4.0);
    rst_core_n = 1'b0;
    core_busy = 1'b1;
    core_reset_time = $realtime;
    for (int s = 0; s < 32; s++) stream_beats[s] = 0;
  endtask

  task automatic release_core_reset(input int hold_cycles);
    repeat (hold_cycles) @(posedge clk_core);
    #(core_period / 4.0);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_core_reset(input int hold_cycles);
    assert_core_reset();
    release_core_reset(hold_cycles);
  endtask

  task automatic wait_sweep_done();
    while (core_busy) @(negedge clk_core);
  endtask

  // INTAKE DRIVER
  bit          intake_enable = 1'b0;
  bit          intake_offering = 1'b0;
  int          intake_next = 0;
  int          intake_limit = 0;                  // beats offered before the driver pauses
  int          intake_idle = 0;
  int          intake_offer_cycle = 0;
  int          accepted_total = 0;
  int          last_accept_cycle = 0;
  longint      back_to_back_cycles = 0;
  int          back_to_back_beats = 0;
  logic [31:0] junk_state = 32'h2545_F491;

  task automatic take_beat();
    logic [4:0] stream;
    int         beat;
    int         accept_cycle;
    stream = beat_words[intake_next][36:32];
    beat = stream_beats[stream] % (1 << 23);
    accept_cycle = core_cycle + 1;
    if (measure_latency) accept_cycle_of[beat_key(int'(stream), 2 * beat)] = accept_cycle;
    if (accepted_total > 0 && beat_words[intake_next][47:40] == 8'd0) begin
      back_to_back_cycles += accept_cycle - last_accept_cycle;
      back_to_back_beats++;
    end
    last_accept_cycle = accept_cycle;
    last_progress_cycle = accept_cycle;
    stream_beats[stream]++;
    accepted_total++;
    intake_next++;
    intake_offering = 1'b0;
    if (intake_next < beat_total) intake_idle = int'(beat_words[intake_next][47:40]);
  endtask

  // Inputs change on the falling edge, so the transfer on the next rising edge is known here.
  always @(negedge clk_core) begin : intake_driver
    if (!intake_enable) begin
      intake_offering = 1'b0;
    end else if (!intake_offering) begin
      if (intake_idle > 0) begin
        intake_idle--;
      end else if (intake_next < intake_limit) begin
        intake_offering = 1'b1;
        intake_offer_cycle = core_cycle;
      end
    end

    if (intake_offering) begin
      in_valid = 1'b1;
      in_tag = beat_words[intake_next][36:32];
      in_data = beat_words[intake_next][31:0];
    end else begin
      junk_state = shuffle(junk_state);
      in_valid = 1'b0;
      in_tag = junk_state[4:0];
      in_data = junk_state;
    end

    if (in_valid && in_ready) begin
      take_beat();
    end else if (intake_offering && !core_busy && core_cycle - intake_offer_cycle > INTAKE_WAIT_LIMIT) begin
      fail($sformatf("in_ready low for %0d cycles outside reset: the intake must never back up", core_cycle - intake_offer_cycle));
      intake_offer_cycle = core_cycle;
    end
  end

  task automatic start_intake();
    intake_next = 0;
    intake_limit = beat_total;
    accepted_total = 0;
    back_to_back_cycles = 0;
    back_to_back_beats = 0;
    intake_idle = int'(beat_words[0][47:40]);
    intake_offering = 1'b0;
    intake_enable = 1'b1;
  endtask

  task automatic wait_intake_done();
    while (intake_next < intake_limit) @(negedge clk_core);
    if (intake_limit == beat_total) intake_enable = 1'b0;
  endtask

  // DESCRIPTOR PORT
  int          ready_mode = READY_HIGH;
  int          stall_left = 0;
  int          ready_run_left = 0;
  bit          ready_level = 1'b1;
  logic [31:0] ready_state = 32'h1F12_3BB5;
  bit          desc_waiting = 1'b0;
  logic [63:0] desc_held = '0;
  bit          desc_presenting = 1'b0;
  int          desc_present_cycle = 0;
  int          presentations = 0;
  int          long_stalls = 0;

  function automatic bit next_ready();
    if (ready_mode == READY_HIGH) return 1'b1;
    if (ready_mode == READY_LOW) return 1'b0;
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    if (ready_run_left == 0) begin
      ready_state = shuffle(ready_state);
      ready_level = ready_state[0];
      ready_run_left = 1 + int'(ready_state[4:1]);
    end
    ready_run_left--;
    return ready_level;
  endfunction

  always @(negedge clk_core) begin : descriptor_monitor
    desc_ready = next_ready();
    if (!armed) begin
    end else if (core_busy) begin
      if (desc_valid) fail("desc_valid high during core reset or before the sweep ends");
      desc_waiting = 1'b0;
      desc_presenting = 1'b0;
    end else begin
      if (desc_waiting) begin
        if (!desc_valid) fail({"desc_valid dropped while waiting for desc_ready, data ", describe(desc_held)});
        else if (desc_data !== desc_held) fail({"desc_data changed while waiting for desc_ready: held ", describe(desc_held), ", now ", describe(desc_data)});
      end
      if (desc_valid && !desc_presenting) begin
        desc_presenting = 1'b1;
        desc_present_cycle = core_cycle;
        presentations++;
        if (ready_mode == READY_RANDOM && presentations % 3 == 1) begin
          ready_state = shuffle(ready_state);
          stall_left = 1000 + int'(ready_state % 5000);
          long_stalls++;
        end
      end
      desc_waiting = desc_valid && !desc_ready;
      desc_held = desc_data;
      if (desc_valid && desc_ready) begin
        take_descriptor(desc_data, desc_present_cycle);
        desc_presenting = 1'b0;
      end
    end
  end

  // REGISTER PORT
  bit          cfg_ack_last = 1'b0;
  int          cfg_ack_rises = 0;
  logic [31:0] cfg_rdata_last = '0;
  real         cfg_ack_rise_time = -1.0;
  int          cfg_edges = 0;                       // rising clk_cfg edges so far
  int          cfg_ack_rise_edge = 0;               // the edge that raised cfg_ack last
  real         cfg_request_time = 0.0;
  real         cfg_ack_seen_time = 0.0;
  logic [31:0] cfg_state = 32'h6A09_E667;

  always @(posedge clk_cfg) cfg_edges++;

  // The host changes its outputs 1 ns after the falling edge, so this sees what the bridge sampled.
  always @(negedge clk_cfg) begin : cfg_monitor
    if (!armed) begin
    end else if (!rst_cfg_n) begin
      if (cfg_ack) fail("cfg_ack high while rst_cfg_n is asserted");
    end else begin
      if (cfg_ack && !cfg_ack_last) begin
        if (!cfg_req) fail("cfg_ack rose while cfg_req was low");
        if (core_busy && $realtime - core_reset_time > 4.0 * cfg_period) fail("cfg_ack rose during core reset or the sweep");
        cfg_ack_rise_time = $realtime;
        cfg_ack_rise_edge = cfg_edges;
        cfg_ack_rises++;
      end
      if (!cfg_ack && cfg_ack_last && cfg_req) fail("cfg_ack fell while cfg_req was high");
      if (cfg_ack && cfg_ack_last && cfg_rdata !== cfg_rdata_last) fail("cfg_rdata changed while cfg_ack was high");
    end
    cfg_ack_last = cfg_ack;
    cfg_rdata_last = cfg_rdata;
  end

  task automatic cfg_scramble();
    cfg_state = shuffle(cfg_state);
    cfg_addr = cfg_state[7:0];
    cfg_we = cfg_state[8];
    cfg_state = shuffle(cfg_state);
    cfg_wdata = cfg_state;
  endtask

  task automatic cfg_raise(input bit write, input logic [7:0] address, input logic [31:0] data);
    @(negedge clk_cfg);
    #1;
    cfg_scramble();
    cfg_we = write;
    cfg_addr = address;
    if (write) cfg_wdata = data;
    cfg_req = 1'b1;
    cfg_request_time = $realtime;
  endtask

  task automatic cfg_finish(output logic [31:0] read_data);
    int waited;
    waited = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
      if (waited > ACK_WAIT_LIMIT) begin
        stop_now($sformatf("register access to %02h got no cfg_ack in %0d clk_cfg cycles", cfg_addr, ACK_WAIT_LIMIT));
      end
    end while (!cfg_ack);
    read_data = cfg_rdata;
    cfg_ack_seen_time = $realtime;
    #1;
    cfg_req = 1'b0;
    cfg_scramble();
    waited = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
      if (waited > ACK_WAIT_LIMIT) stop_now("cfg_ack did not fall after cfg_req fell");
    end while (cfg_ack);
  endtask

  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] read_data);
    cfg_raise(write, address, data);
    cfg_finish(read_data);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    cfg_access(1'b0, address, '0, data);
  endtask

  function automatic string reg_name(input logic [7:0] address);
    case (address)
      ADDR_ID: return "ID";
      ADDR_CONTROL: return "CONTROL";
      ADDR_THRESHOLD: return "THRESHOLD";
      ADDR_PAIR_BOUND: return "PAIR_BOUND";
      ADDR_STATUS: return "STATUS";
      ADDR_ARRAY_CYCLES: return "ARRAY_CYCLES";
      ADDR_CANDIDATES: return "CANDIDATES";
      ADDR_QUEUE_DROPS: return "QUEUE_DROPS";
      ADDR_STALE_DROPS: return "STALE_DROPS";
      ADDR_FLAG_DROPS: return "FLAG_DROPS";
      ADDR_DUPLICATE_DROPS: return "DUPLICATE_DROPS";
      ADDR_DESCRIPTORS: return "DESCRIPTORS";
      ADDR_SCRATCH: return "SCRATCH";
      default: return $sformatf("unmapped %02h", address);
    endcase
  endfunction

  function automatic bit is_mapped(input logic [7:0] address);
    return address <= 8'h05 || (address >= 8'h08 && address <= 8'h0D) || address == ADDR_SCRATCH;
  endfunction

  function automatic logic [31:0] rw_mask(input logic [7:0] address);
    case (address)
      ADDR_CONTROL: return 32'h0000_0001;
      ADDR_THRESHOLD: return 32'h03FF_03FF;
      ADDR_PAIR_BOUND: return 32'h0000_03FF;
      ADDR_SCRATCH: return 32'hFFFF_FFFF;
      default: return 32'h0000_0000;
    endcase
  endfunction

  task automatic check_reg(input logic [7:0] address, input logic [31:0] expected, input string why);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) fail($sformatf("%s: %s reads %08h, expected %08h", why, reg_name(address), value, expected));
  endtask

  // shadow of the RW registers: CONTROL, THRESHOLD, PAIR_BOUND, SCRATCH
  logic [31:0] shadow [4];

  function automatic int shadow_slot(input logic [7:0] address);
    case (address)
      ADDR_CONTROL: return 0;
      ADDR_THRESHOLD: return 1;
      ADDR_PAIR_BOUND: return 2;
      default: return 3;
    endcase
  endfunction

  function automatic logic [7:0] slot_address(input int slot);
    case (slot)
      0: return ADDR_CONTROL;
      1: return ADDR_THRESHOLD;
      2: return ADDR_PAIR_BOUND;
      default: return ADDR_SCRATCH;
    endcase
  endfunction

  task automatic shadow_reset();
    shadow[0] = CONTROL_RESET;
    shadow[1] = THRESHOLD_RESET;
    shadow[2] = PAIR_BOUND_RESET;
    shadow[3] = 32'h0;
  endtask

  task automatic check_rw_registers(input string why);
    for (int slot = 0; slot < 4; slot++) check_reg(slot_address(slot), shadow[slot], why);
    check_reg(ADDR_ID, ID_VALUE, why);
  endtask

  // COUNTERS
  logic [31:0] count_candidates;
  logic [31:0] count_queue_drops;
  logic [31:0] count_stale_drops;
  logic [31:0] count_flag_drops;
  logic [31:0] count_duplicate_drops;
  logic [31:0] count_descriptors;

  task automatic read_counters();
    reg_read(ADDR_CANDIDATES, count_candidates);
    reg_read(ADDR_QUEUE_DROPS, count_queue_drops);
    reg_read(ADDR_STALE_DROPS, count_stale_drops);
    reg_read(ADDR_FLAG_DROPS, count_flag_drops);
    reg_read(ADDR_DUPLICATE_DROPS, count_duplicate_drops);
    reg_read(ADDR_DESCRIPTORS, count_descriptors);
    $display("counters: candidates %0d, queue drops %0d, stale drops %0d, flag drops %0d, duplicate drops %0d, descriptors %0d",
             count_candidates, count_queue_drops, count_stale_drops, count_flag_drops, count_duplicate_drops, count_descriptors);
    if ((count_candidates | count_queue_drops | count_stale_drops | count_flag_drops | count_duplicate_drops | count_descriptors) > 32'hFFFF) begin
      fail("a counter has bits set above bit 15");
    end
  endtask

  // Every candidate that the coarse lane pushes ends exactly once: dropped by the queue, dropped stale, without a flag
  // or as a duplicate, or sent. Up to four may still wait in the flag search for samples that never came.
  task automatic check_counter_balance();
    longint ended;
    if (count_candidates == 32'hFFFF) return;
    ended = longint'(count_queue_drops) + count_stale_drops + count_flag_drops + count_duplicate_drops + count_descriptors;
    if (ended > count_candidates || count_candidates - ended > 4) begin
      fail($sformatf("counters do not balance: %0d candidates, %0d ended as drops or descriptors", count_candidates, ended));
    end
  endtask

  // EXPECTED COUNTS
  // The model's counter values stand in the "counts" object of NAME.summary.json, since the meta file has no words
  // for them.
  bit counts_known = 1'b0;
  int want_candidates;
  int want_queue_drops;
  int want_stale_drops;
  int want_flag_drops;
  int want_duplicate_drops;

  function automatic int find_text(input string text, input string pattern, input int from, input int limit);
    for (int i = from; i + pattern.len() <= limit; i++) begin
      if (text.substr(i, i + pattern.len() - 1) == pattern) return i;
    end
    return -1;
  endfunction

  function automatic int json_count(input string text, input string key, input int from, input int limit);
    int position;
    int value;
    bit digits;
    position = find_text(text, {"\"", key, "\""}, from, limit);
    if (position < 0) return -1;
    position = find_text(text, ":", position, limit);
    if (position < 0) return -1;
    value = 0;
    digits = 1'b0;
    for (int i = position + 1; i < limit; i++) begin
      if (text.getc(i) >= "0" && text.getc(i) <= "9") begin
        value = value * 10 + int'(text.getc(i) - "0");
        digits = 1'b1;
      end else if (digits || (text.getc(i) != " " && text.getc(i) != "\n" && text.getc(i) != "\t")) begin
        break;
      end
    end
    return digits ? value : -1;
  endfunction

  task automatic read_text(input string path, output string text);
    string line;
    int    handle;
    text = "";
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"case file missing: ", path});
      return;
    end
    while ($fgets(line, handle) > 0) text = {text, line};
    $fclose(handle);
  endtask

  task automatic expect_counts(input string name);
    string path;
    string text;
    int    block;
    int    close;
    int    want_bursts;
    int    want_updates;
    counts_known = 1'b0;
    path = {"tests/cases/", name, ".summary.json"};
    read_text(path, text);

    block = find_text(text, "\"counts\"", 0, text.len());
    close = block < 0 ? -1 : find_text(text, "}", block, text.len());
    if (close < 0) begin
      fail({"no counts object in ", path});
      return;
    end
    want_candidates = json_count(text, "candidates", block, close);
    want_queue_drops = json_count(text, "queue_drops", block, close);
    want_stale_drops = json_count(text, "stale_drops", block, close);
    want_flag_drops = json_count(text, "flag_drops", block, close);
    want_duplicate_drops = json_count(text, "duplicate_drops", block, close);
    want_bursts = json_count(text, "descriptors", block, close);
    want_updates = json_count(text, "updates", block, close);
    if (want_candidates < 0 || want_queue_drops < 0 || want_stale_drops < 0 || want_flag_drops < 0 || want_duplicate_drops < 0 || want_bursts < 0 || want_updates < 0) begin
      fail({"incomplete counts object in ", path});
      return;
    end
    if (want_bursts != int'(meta_words[2]) || want_updates != int'(meta_words[3])) begin
      fail($sformatf("%s gives %0d bursts and %0d updates, the meta file %0d and %0d", path, want_bursts, want_updates, meta_words[2], meta_words[3]));
    end
    counts_known = 1'b1;
    $display("case %s expects: candidates %0d, queue drops %0d, stale drops %0d, flag drops %0d, duplicate drops %0d",
             name, want_candidates, want_queue_drops, want_stale_drops, want_flag_drops, want_duplicate_drops);
  endtask

  task automatic check_counts();
    if (!counts_known) return;
    if (count_candidates != want_candidates) fail($sformatf("CANDIDATES reads %0d, the case expects %0d", count_candidates, want_candidates));
    if (count_flag_drops != want_flag_drops) fail($sformatf("FLAG_DROPS reads %0d, the case expects %0d", count_flag_drops, want_flag_drops));
    if (count_duplicate_drops != want_duplicate_drops) fail($sformatf("DUPLICATE_DROPS reads %0d, the case expects %0d", count_duplicate_drops, want_duplicate_drops));

    // With the port blocked, how many candidates wait beyond the queue is the design's own; only the sum is fixed.
    if (want_queue_drops > 0) begin
      if (count_queue_drops + count_stale_drops != want_queue_drops + want_stale_drops) begin
        fail($sformatf("QUEUE_DROPS %0d plus STALE_DROPS %0d is not %0d", count_queue_drops, count_stale_drops, want_queue_drops + want_stale_drops));
      end
      if (count_queue_drops == 0 || count_stale_drops == 0) fail("the overflow case must give both queue and stale drops");
    end else begin
      if (count_queue_drops != want_queue_drops) fail($sformatf("QUEUE_DROPS reads %0d, the case expects %0d", count_queue_drops, want_queue_drops));
      if (count_stale_drops != want_stale_drops) fail($sformatf("STALE_DROPS reads %0d, the case expects %0d", count_stale_drops, want_stale_drops));
    end
  endtask

  // BURST TRUTH
  // The sample count of a burst descriptor must lie within two samples of the flag's last sample of a burst with the
  // right flag on its stream, taken from the "bursts" list of NAME.summary.json.
  bit truth_enabled = 1'b1;
  int truth_stream [$];
  int truth_end [$];
  int truth_last [$];
  bit truth_good [$];
  int truth_hits [$];

  task automatic load_truth(input string name);
    string text;
    int    start;
    int    stop;
    int    position;
    int    next;
    int    bits;
    truth_stream.delete();
    truth_end.delete();
    truth_last.delete();
    truth_good.delete();
    truth_hits.delete();
    truth_enabled = 1'b1;
    read_text({"tests/cases/", name, ".summary.json"}, text);
    start = find_text(text, "\"bursts\"", 0, text.len());
    stop = start < 0 ? -1 : find_text(text, "]", start, text.len());
    if (stop < 0) begin
      fail({"no bursts list in ", name, ".summary.json"});
      return;
    end
    position = start;
    forever begin
      position = find_text(text, "\"stream\"", position, stop);
      if (position < 0) break;
      next = find_text(text, "\"stream\"", position + 1, stop);
      if (next < 0) next = stop;
      bits = find_text(text, "\"flag_bits\"", position, next);
      truth_stream.push_back(json_count(text, "stream", position, next));
      truth_end.push_back(json_count(text, "flag_end", position, next));
      truth_last.push_back(json_count(text, "last_sample", position, next));
      truth_good.push_back(bits >= 0 && find_text(text, "\"01111110\"", bits, bits + 32 < next ? bits + 32 : next) >= 0);
      truth_hits.push_back(0);
      if (truth_stream[$] < 0 || truth_end[$] < 0 || truth_last[$] < 0 || bits < 0) begin
        fail({"malformed burst entry in ", name, ".summary.json"});
        return;
      end
      position = next;
    end
    if (truth_stream.size() == 0) fail({"empty bursts list in ", name, ".summary.json"});
  endtask

  task automatic check_truth(input logic [63:0] word, output int found);
    logic [23:0] difference;
    found = -1;
    for (int i = 0; i < truth_stream.size(); i++) begin
      difference = word[57:34] - 24'(truth_last[i]);
      if (truth_good[i] && truth_stream[i] == int'(word[62:58]) && ($signed(difference) >= -2 && $signed(difference) <= 2)) found = i;
    end
    if (found < 0) begin
      fail({"burst descriptor more than two samples from the last flag sample of every burst with a right flag: ", describe(word)});
      return;
    end
    truth_hits[found]++;
    if (truth_hits[found] > 1) fail($sformatf("a second burst descriptor for the burst of stream %0d with its last flag sample at %0d: %s", truth_stream[found], truth_last[found], describe(word)));
  endtask

  task automatic check_every_burst_found();
    for (int i = 0; i < truth_stream.size(); i++) begin
      if (truth_good[i] && truth_hits[i] != 1) fail($sformatf("burst of stream %0d with its last flag sample at %0d gave %0d descriptors", truth_stream[i], truth_last[i], truth_hits[i]));
    end
  endtask

  // A burst whose flag's last sample has come must leave within LATENCY_LIMIT cycles.
  always @(negedge clk_core) begin : latency_watch
    int flag_beat;
    if (latency_deadline) begin
      for (int i = 0; i < truth_stream.size(); i++) begin
        flag_beat = beat_key(truth_stream[i], truth_last[i]);
        if (truth_good[i] && truth_hits[i] == 0 && accept_cycle_of.exists(flag_beat)
            && core_cycle - accept_cycle_of[flag_beat] > LATENCY_LIMIT) begin
          latency_deadline = 1'b0;
          fail($sformatf("no descriptor for the burst of stream %0d within %0d cycles of the beat that holds its last flag sample %0d",
                         truth_stream[i], LATENCY_LIMIT, truth_last[i]));
        end
      end
    end
  end

  // END OF A CASE
  task automatic drain_descriptors();
    while (seen_count < desc_total) begin
      @(negedge clk_core);
      if (core_cycle - last_progress_cycle > DRAIN_QUIET_LIMIT) begin
        for (int i = 0; i < desc_total; i++) begin
          if (!expect_seen[i]) begin
            fail($sformatf("%0d of %0d expected descriptors never came, first %s", desc_total - seen_count, desc_total, describe(desc_words[i])));
            return;
          end
        end
      end
    end
  endtask

  task automatic wait_pipeline_idle();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
      if (polls > 10000) begin
        fail($sformatf("STATUS stays %08h: queue or descriptor FIFO never empties", status));
        return;
      end
    end while (status[2:1] != 2'b11);
    repeat (TAIL_CYCLES) @(negedge clk_core);
    check_reg(ADDR_STATUS, STATUS_IDLE, "pipeline idle at the end of the case");
  endtask

  task automatic configure_case();
    reg_write(ADDR_THRESHOLD, meta_words[6]);
    reg_write(ADDR_PAIR_BOUND, meta_words[7]);
    shadow[1] = meta_words[6];
    shadow[2] = meta_words[7];
    check_reg(ADDR_THRESHOLD, meta_words[6], "case setup");
    check_reg(ADDR_PAIR_BOUND, meta_words[7], "case setup");
    check_reg(ADDR_CONTROL, shadow[0], "case setup");
  endtask

  task automatic raise_watchdog_for_case(input int extra);
    longint budget;
    budget = extra;
    for (int i = 0; i < beat_total; i++) budget += int'(beat_words[i][47:40]) + BEAT_LIMIT;
    budget += 200000;
    if (core_cycle + budget > 2000000000) budget = 2000000000 - core_cycle;
    watchdog_limit = core_cycle + int'(budget);
  endtask

  task automatic finish_case();
    wait_intake_done();
    drain_descriptors();
    if (ready_mode != READY_HIGH) begin
      stall_left = 0;
      ready_mode = READY_HIGH;
    end
    wait_pipeline_idle();
    if (seen_count != desc_total) fail($sformatf("%0d of %0d descriptors seen", seen_count, desc_total));
    read_counters();
    if (count_descriptors != 32'hFFFF && count_descriptors != bursts_seen) begin
      fail($sformatf("DESCRIPTORS reads %0d, %0d burst descriptors were sent", count_descriptors, bursts_seen));
    end
    if (!accept_any && count_descriptors != meta_words[2] && count_descriptors != 32'hFFFF) begin
      fail($sformatf("DESCRIPTORS reads %0d, the case expects %0d", count_descriptors, meta_words[2]));
    end
    if (!accept_any && updates_seen != int'(meta_words[3])) fail($sformatf("%0d pair updates seen, the case expects %0d", updates_seen, meta_words[3]));
    if (!accept_any) check_counts();
    check_counter_balance();
    check_array_cycles();
    check_rw_registers("end of the case");
    $display("case %s done: %0d beats, %0d descriptors checked at core cycle %0d", case_name, accepted_total, seen_count, core_cycle);
  endtask

  int array_cycles_max = 0;
  int array_cycles_last = 0;
  bit array_uncontended = 1'b1;                   // desc_ready high throughout, so the array never waits

  task automatic check_array_cycles();
    logic [31:0] value;
    reg_read(ADDR_ARRAY_CYCLES, value);
    array_cycles_max = int'(value[25:16]);
    array_cycles_last = int'(value[9:0]);
    if ((value & ~32'h03FF_03FF) != 0) fail($sformatf("ARRAY_CYCLES %08h has bits set outside its fields", value));
    if (array_uncontended && array_cycles_max > ARRAY_LIMIT) fail($sformatf("ARRAY_CYCLES maximum %0d exceeds %0d cycles", array_cycles_max, ARRAY_LIMIT));
    if (array_cycles_last > array_cycles_max) fail($sformatf("ARRAY_CYCLES last %0d exceeds its maximum %0d", array_cycles_last, array_cycles_max));
    if (count_candidates > count_queue_drops && array_cycles_max == 0) fail("candidates reached the array but ARRAY_CYCLES maximum reads 0");
  endtask

  task automatic run_case(input string name);
    load_case(name);
    expect_case_descriptors();
    expect_counts(name);
    load_truth(name);
    configure_case();
    raise_watchdog_for_case(0);
    start_intake();
    finish_case();
  endtask

  // RUN: WORKLOAD
  task automatic run_workload();
    logic [31:0] value;
    real beat_cycles;
    run_case("workload");

    if (back_to_back_beats == 0) fail("workload offers no beats back to back, so beat_cycles cannot be measured");
    beat_cycles = real'(back_to_back_cycles) / real'(back_to_back_beats);
    $display("FIGURE beat_cycles %0.2f", beat_cycles);
    if (beat_cycles > BEAT_LIMIT) fail($sformatf("mean %0.2f cycles per beat exceeds %0d", beat_cycles, BEAT_LIMIT));

    if (array_cycles_max == 0) fail("workload sent no candidate through the array");
    $display("FIGURE array_cycles %0d", array_cycles_max);
    reg_read(ADDR_ID, value);
    $display("FIGURE array_cells %0d", value[7:0]);
    if (value !== ID_VALUE) fail($sformatf("ID reads %08h, expected %08h", value, ID_VALUE));

    // counters and ARRAY_CYCLES clear on a write once traffic has stopped
    for (logic [7:0] address = ADDR_CANDIDATES; address <= ADDR_DESCRIPTORS; address++) begin
      reg_write(address, 32'h0000_5A5A);
      check_reg(address, 32'h0, "counter written");
    end
    reg_write(ADDR_ARRAY_CYCLES, 32'hFFFF_FFFF);
    check_reg(ADDR_ARRAY_CYCLES, 32'(array_cycles_last), "ARRAY_CYCLES written");
  endtask

  // RUN: LATENCY
  task automatic run_latency();
    int first;
    int marked;
    int stream;
    int beat;
    measure_latency = 1'b1;
    accept_cycle_of.delete();
    run_case("latency");

    // the meta's beat index must hold the last flag sample of the case's first burst
    marked = int'(meta_words[4]);
    stream = int'(beat_words[marked][36:32]);
    beat = 0;
    for (int i = 0; i < marked; i++) if (int'(beat_words[i][36:32]) == stream) beat++;
    first = -1;
    for (int i = 0; i < truth_stream.size(); i++) begin
      if (truth_good[i] && (first < 0 || truth_last[i] / 2 * 32 + truth_stream[i] < truth_last[first] / 2 * 32 + truth_stream[first])) first = i;
    end
    if (first < 0 || stream != truth_stream[first] || beat != truth_last[first] / 2) begin
      fail($sformatf("latency case: beat %0d is beat %0d of stream %0d, not the one that holds the first burst's last flag sample", marked, beat, stream));
    end

    check_every_burst_found();
    if (latency_count == 0) fail("latency run measured no burst descriptor");
    if (pair_latency_count == 0) fail("latency run holds no second burst of an overlapping pair");
    if (array_cycles_max > ARRAY_LIMIT) fail("array cycles over the limit in the latency run");

    pulse_core_reset(3);
    wait_sweep_done();
    shadow_reset();
    run_held();

    // one call site, so that the simulator builds the case's code once
    foreach (late_cases[i]) begin
      pulse_core_reset(3);
      wait_sweep_done();
      shadow_reset();
      run_late_offset(late_cases[i]);
    end

    $display("latency: %0d bursts measured, %0d left before the beat that holds their last flag sample", latency_count, early_count);
    $display("FIGURE desc_latency %0d", worst_latency);
    if (worst_latency > LATENCY_LIMIT) fail($sformatf("descriptor latency %0d exceeds %0d cycles", worst_latency, LATENCY_LIMIT));
  endtask

  // A stream whose candidate waits for samples that never come must hold up no other stream: the held case's burst
  // leaves within LATENCY_LIMIT, and no result waits in the array beyond ARRAY_LIMIT.
  task automatic run_held();
    string text;
    int    switch_beat;
    int    switch_value;
    load_case("held");
    expect_case_descriptors();
    expect_counts("held");
    load_truth("held");
    read_text("tests/cases/held.summary.json", text);
    switch_beat = json_count(text, "threshold_beat", 0, text.len());
    switch_value = json_count(text, "threshold_value", 0, text.len());
    if (switch_beat <= 0 || switch_beat >= beat_total || switch_value < 0) fail("held.summary.json gives no THRESHOLD write");
    configure_case();
    raise_watchdog_for_case(0);
    accept_cycle_of.delete();
    latency_deadline = 1'b1;

    start_intake();
    intake_limit = switch_beat;
    wait_intake_done();
    repeat (200) @(negedge clk_core);
    reg_write(ADDR_THRESHOLD, 32'(switch_value));
    shadow[1] = 32'(switch_value);
    intake_limit = beat_total;

    finish_case();
    latency_deadline = 1'b0;
    check_every_burst_found();
  endtask

  // The burst's deciding candidate ends its window short of the flag's last sample, the second sample of a beat, and
  // matches only at offset +1, whose last sample comes with the stream's next beat. Its descriptor must still leave
  // within LATENCY_LIMIT. The window ends three samples short in late_offset (at n0 - 2) and late_offset_even (at
  // n0), and two samples short, on an odd sample, in late_offset_odd.
  task automatic run_late_offset(input string name);
    int measured;
    measured = latency_count;
    accept_cycle_of.delete();
    latency_deadline = 1'b1;
    run_case(name);
    latency_deadline = 1'b0;
    check_every_burst_found();
    if (latency_count == measured) fail($sformatf("%s: the burst's descriptor was not measured", name));
  endtask

  // RUN: PAIRS
  // The duplicates case runs with desc_ready high and then blocked, so that its duplicate is decided once soon after
  // the joint estimate and once long after it, while the flag search waits for the port.
  task automatic run_pairs();
    run_case("pairs");

    pulse_core_reset(3);
    wait_sweep_done();
    shadow_reset();
    run_case("duplicates");

    pulse_core_reset(3);
    wait_sweep_done();
    shadow_reset();
    array_uncontended = 1'b0;
    run_blocked_case("duplicates");

    // duplicate answers that reach the flag search while it reads for another stream
    pulse_core_reset(3);
    wait_sweep_done();
    shadow_reset();
    run_case("duplicate_timing");

    // one of these duplicates is matched in the cycle of its joint answer and decided on the stored answer
    pulse_core_reset(3);
    wait_sweep_done();
    shadow_reset();
    run_case("duplicate_answer");

    // stronger_second: a second burst 1.8 times as strong as the first, whose joint amplitude still comes out
    // below half the first's; stronger_near: 1.24 times as strong, 90 samples after the first's flag, read at a
    // grid point 224 Hz off; second_under: 4.9 dB stronger under the first burst's data, dominating its samples
    foreach (stronger_cases[i])
      run_stronger_pair(stronger_cases[i]);

    // a second burst 6 dB stronger after the first burst's data
    run_second_burst("second_after");
  endtask

  task automatic run_second_burst(input string name);
    pulse_core_reset(3);
    wait_sweep_done();
    shadow_reset();
    run_case(name);
    check_every_burst_found();
    if (pair_flags_seen != 0 || updates_seen != 0) begin
      fail($sformatf("%s: %0d burst descriptors with the pair flag and %0d updates, expected none", name, pair_flags_seen, updates_seen));
    end
  endtask

  task automatic run_stronger_pair(input string name);
    pulse_core_reset(3);
    wait_sweep_done();
    shadow_reset();
    run_case(name);
    check_every_burst_found();
    if (pair_flags_seen != 1 || updates_seen != 1) begin
      fail($sformatf("%s: %0d burst descriptors with the pair flag and %0d updates, expected one each", name, pair_flags_seen, updates_seen));
    end
  endtask

  // RUN: STRONG
  // Long bursts carry 60 data symbols. None of them overlaps another, so none may give a pair or an update, and
  // neither may the bursts of the phantom cases, each alone on its stream.
  task automatic run_strong();
    run_case("strong");
    check_every_burst_found();

    pulse_core_reset(3);
    wait_sweep_done();
    shadow_reset();
    array_uncontended = 1'b0;
    run_case("long_bursts");
    check_every_burst_found();
    if (updates_seen != 0) fail($sformatf("long bursts: %0d update descriptors from single bursts", updates_seen));

    foreach (lone_cases[i])
      run_lone_burst(lone_cases[i]);
  endtask

  task automatic run_lone_burst(input string name);
    pulse_core_reset(3);
    wait_sweep_done();
    shadow_reset();
    run_case(name);
    check_every_burst_found();
    if (updates_seen != 0 || pair_flags_seen != 0) begin
      fail($sformatf("%s: %0d burst descriptors with the pair flag and %0d updates from a single burst", name, pair_flags_seen, updates_seen));
    end
  endtask

  // RUN: CORNERS
  // Two candidates of one stream in flight hold a finished result in the array, so 576 does not apply. Only the
  // superseded_wait burst's earlier candidate decodes its flag, at offset +1, and the burst must give its descriptor.
  task automatic run_corners();
    array_uncontended = 1'b0;
    run_case("corners");
    check_every_burst_found();

    pulse_core_reset(3);
    wait_sweep_done();
    shadow_reset();
    run_case("superseded_wait");
    check_every_burst_found();
  endtask

  // RUN: WRONG FLAG
  // Noise at zero thresholds: candidates that wait for later samples are decided on them, as the model decides.
  task automatic run_wrong_flag();
    run_case("wrong_flag");

    pulse_core_reset(3);
    wait_sweep_done();
    shadow_reset();
    array_uncontended = 1'b0;
    load_case("noise_wait");
    expect_case_descriptors();
    expect_counts("noise_wait");
    truth_enabled = 1'b0;
    configure_case();
    raise_watchdog_for_case(0);
    start_intake();
    finish_case();
  endtask

  // RUN: STALLS
  task automatic run_stalls();
    ready_mode = READY_RANDOM;
    array_uncontended = 1'b0;
    run_case("strong");
    check_every_burst_found();
    $display("stalls: %0d long stalls, %0d presentations", long_stalls, presentations);
    if (long_stalls == 0) fail("stalls run made no long stall");
  endtask

  // RUN: CORE RESET
  task automatic run_core_reset();
    logic [31:0] value;
    load_case("workload");
    expect_case_descriptors();
    load_truth("workload");
    configure_case();
    reg_write(ADDR_SCRATCH, 32'hA5C3_3C5A);
    raise_watchdog_for_case(0);
    start_intake();

    // reset in mid-traffic: the held beat stays offered and must not be taken
    while (intake_next < beat_total / 2) @(negedge clk_core);
    if (seen_count == 0) $display("note: no workload descriptor had left before the core reset");
    $display("core reset at beat %0d, %0d descriptors seen", intake_next, seen_count);
    assert_core_reset();
    expect_nothing();
    release_core_reset(6);
    intake_enable = 1'b0;
    shadow_reset();

    // access in the first clk_cfg cycle after the release: served only after the sweep
    reg_read(ADDR_SCRATCH, value);
    if (cfg_ack_rise_time < sweep_end_time || core_busy) fail("register access after core reset completed before the sweep ended");
    if (value !== 32'h0) fail($sformatf("SCRATCH reads %08h after core reset, expected 0", value));
    check_reg(ADDR_THRESHOLD, THRESHOLD_RESET, "after core reset");
    check_reg(ADDR_DESCRIPTORS, 32'h0, "after core reset");
    check_reg(ADDR_CANDIDATES, 32'h0, "after core reset");

    run_case("strong");
    check_every_burst_found();
  endtask

  // RUN: CFG RESET
  task automatic cfg_reset_trial(input int delay_cycles, input bit write, input logic [7:0] address, input logic [31:0] data);
    logic [31:0] old_value;
    logic [31:0] after;
    bit          acked;
    int          slot;
    int          release_edge;
    slot = shadow_slot(address);
    old_value = shadow[slot];
    cfg_raise(write, address, data);
    repeat (delay_cycles) @(posedge clk_core);
    #(core_period / 4.0);
    rst_cfg_n = 1'b0;
    acked = cfg_ack_rise_time > cfg_request_time;
    cfg_req = 1'b0;
    cfg_scramble();
    repeat (3) @(posedge clk_cfg);
    #5;
    rst_cfg_n = 1'b1;
    release_edge = cfg_edges;

    // the first access follows in the next clk_cfg cycle
    reg_read(address, after);
    check_first_ack_edge(release_edge, $sformatf("%s %s after a cfg reset %0d core cycles into a request", access_kind(1'b0), reg_name(address), delay_cycles));
    if (write) begin
      if (after !== old_value && after !== (data & rw_mask(address))) begin
        fail($sformatf("cfg reset %0d cycles into a write of %08h: %s reads %08h, neither the old %08h nor the written value", delay_cycles, data, reg_name(address), after, old_value));
      end
      if (acked && after !== (data & rw_mask(address))) fail($sformatf("write to %s acknowledged before the cfg reset was lost", reg_name(address)));
      shadow[slot] = after;
    end
    check_rw_registers($sformatf("after cfg reset %0d cycles into a request to %s", delay_cycles, reg_name(address)));
  endtask

  // With clk_core running and the core out of its sweep, a request held from the first cycle after a cfg reset is
  // taken on the fifth rising clk_cfg edge after the release and acknowledged on the ninth. One edge early means the
  // bridge left reset on the first edge.
  localparam int CFG_RESET_ACK_EDGE = 9;

  task automatic check_first_ack_edge(input int release_edge, input string access);
    int edge_number;
    edge_number = cfg_ack_rise_edge - release_edge;
    if (edge_number != CFG_RESET_ACK_EDGE) begin
      fail($sformatf("%s: cfg_ack rose on rising clk_cfg edge %0d after the release, expected edge %0d", access, edge_number, CFG_RESET_ACK_EDGE));
    end
  endtask

  function automatic string access_kind(input bit write);
    if (write) return "write to";
    return "read of";
  endfunction

  // A read of ID is cut by a cfg reset at some point of its handshake, and the next access is raised in the first
  // clk_cfg cycle after the release. That access must be served as its own, so ID's value or an acknowledge that the
  // core still holds for the cut read would show here.
  task automatic cfg_reset_first_access(input int delay_cycles, input bit write, input logic [7:0] address,
                                        input logic [31:0] data);
    logic [31:0] value;
    int          rises;
    int          slot;
    int          release_edge;
    string       access;
    slot = shadow_slot(address);
    access = $sformatf("%s %s in the first cycle after a cfg reset %0d core cycles into a read of ID",
                       access_kind(write), reg_name(address), delay_cycles);

    cfg_raise(1'b0, ADDR_ID, '0);
    repeat (delay_cycles) @(posedge clk_core);
    #(core_period / 4.0);
    rst_cfg_n = 1'b0;
    cfg_req = 1'b0;
    cfg_scramble();
    repeat (3) @(posedge clk_cfg);
    #5;
    rst_cfg_n = 1'b1;
    release_edge = cfg_edges;

    rises = cfg_ack_rises;
    cfg_access(write, address, data, value);
    if (cfg_ack_rises != rises + 1) fail($sformatf("%s: %0d acknowledges", access, cfg_ack_rises - rises));
    check_first_ack_edge(release_edge, access);
    if (write) begin
      shadow[slot] = data & rw_mask(address);
      reg_read(address, value);
    end
    if (value !== shadow[slot]) begin
      fail($sformatf("%s: %s reads %08h, expected %08h%s", access, reg_name(address), value, shadow[slot],
                     value === ID_VALUE ? ", the data of the cut read" : ""));
    end

    // idle, so that a late acknowledge trips the monitor
    repeat (12) @(negedge clk_cfg);
  endtask

  task automatic run_cfg_reset();
    load_case("doppler");
    expect_case_descriptors();
    expect_counts("doppler");
    load_truth("doppler");
    configure_case();
    reg_write(ADDR_SCRATCH, 32'h1234_5678);
    shadow[3] = 32'h1234_5678;
    raise_watchdog_for_case(0);
    start_intake();

    while (intake_next < beat_total / 4) @(negedge clk_core);
    cfg_reset_trial(4, 1'b1, ADDR_SCRATCH, 32'hDEAD_BEEF);
    while (intake_next < beat_total / 2) @(negedge clk_core);
    cfg_reset_trial(8, 1'b1, ADDR_SCRATCH, 32'h0BAD_F00D);
    while (intake_next < 3 * beat_total / 4) @(negedge clk_core);
    cfg_reset_trial(6, 1'b0, ADDR_THRESHOLD, 32'h0);

    // The cut read is acknowledged four clk_cfg edges after the bridge takes it, so the later delays reset the
    // bridge with cfg_ack high. Only SCRATCH is written, because the descriptors depend on the other registers.
    for (int trial = 0; trial < 9; trial++) begin
      case (trial % 3)
        0: cfg_reset_first_access(4 * trial, 1'b0, ADDR_PAIR_BOUND, 32'h0);
        1: cfg_reset_first_access(4 * trial, 1'b0, ADDR_THRESHOLD, 32'h0);
        default: begin
          cfg_state = shuffle(cfg_state);
          cfg_reset_first_access(4 * trial, 1'b1, ADDR_SCRATCH, cfg_state);
        end
      endcase
    end
    check_rw_registers("after the first accesses following cfg resets");
    check_reg(ADDR_THRESHOLD, meta_words[6], "doppler settings after cfg resets");
    check_reg(ADDR_PAIR_BOUND, meta_words[7], "doppler settings after cfg resets");
    finish_case();
  endtask

  // RUN: DROPS
  // In each case desc_ready is low from the end of reset until 2,000 cycles after the last beat's transfer.
  task automatic run_blocked_case(input string name);
    ready_mode = READY_LOW;
    load_case(name);
    expect_case_descriptors();
    expect_counts(name);
    load_truth(name);
    configure_case();
    raise_watchdog_for_case(0);
    start_intake();
    wait_intake_done();
    if (seen_count != 0) fail("a descriptor left while desc_ready was low");
    while (core_cycle < last_accept_cycle + 2000) @(negedge clk_core);
    ready_mode = READY_HIGH;
    finish_case();
  endtask

  task automatic run_drops();
    array_uncontended = 1'b0;
    run_blocked_case("overflow");

    // results wait in the array behind the blocked port while the next candidate is computed
    pulse_core_reset(3);
    wait_sweep_done();
    shadow_reset();
    run_blocked_case("backlog");
    check_every_burst_found();

    // the pair's second result must wait until its first burst, the last entry of a full table, has been sent
    pulse_core_reset(3);
    wait_sweep_done();
    shadow_reset();
    run_blocked_case("held_pair");
    check_every_burst_found();
    if (pair_flags_seen != 1 || updates_seen != 1) begin
      fail($sformatf("held_pair: %0d burst descriptors with the pair flag and %0d updates, expected one each", pair_flags_seen, updates_seen));
    end

    // a later burst's result is ready while the first burst's entry waits with its samples arrived
    pulse_core_reset(3);
    wait_sweep_done();
    shadow_reset();
    run_blocked_case("stalled_pair");
    check_every_burst_found();
    if (pair_flags_seen != 1 || updates_seen != 1) begin
      fail($sformatf("stalled_pair: %0d burst descriptors with the pair flag and %0d updates, expected one each", pair_flags_seen, updates_seen));
    end
  endtask

  // RUN: REGISTERS
  logic [31:0] array_cycles_idle = 32'h0;         // ARRAY_CYCLES once its maximum is cleared

  task automatic check_register_map(input string why);
    logic [31:0] value;
    for (int address = 0; address < 256; address++) begin
      reg_read(8'(address), value);
      case (8'(address))
        ADDR_ID: if (value !== ID_VALUE) fail($sformatf("%s: ID reads %08h", why, value));
        ADDR_STATUS: if (value !== STATUS_IDLE) fail($sformatf("%s: STATUS reads %08h, expected %08h", why, value, STATUS_IDLE));
        ADDR_ARRAY_CYCLES: if (value !== array_cycles_idle) fail($sformatf("%s: ARRAY_CYCLES reads %08h, expected %08h", why, value, array_cycles_idle));
        ADDR_CONTROL, ADDR_THRESHOLD, ADDR_PAIR_BOUND, ADDR_SCRATCH: begin
          if (value !== shadow[shadow_slot(8'(address))]) fail($sformatf("%s: %s reads %08h, expected %08h", why, reg_name(8'(address)), value, shadow[shadow_slot(8'(address))]));
        end
        default: if (value !== 32'h0) fail($sformatf("%s: %s reads %08h, expected 0", why, reg_name(8'(address)), value));
      endcase
    end
  endtask

  task automatic make_noise_case(input int beats, input logic [31:0] seed_value);
    logic [31:0] state;
    state = seed_value;
    for (int i = 0; i < beats; i++) begin
      state = shuffle(state);
      beat_words[i] = {8'd0, 3'd0, 5'(i % 32), state};
    end
    beat_total = beats;
    case_name = "noise";
    expect_nothing();
    accept_any = 1'b1;
  endtask

  task automatic noise_traffic();
    logic [31:0] value;
    logic [31:0] last_candidates;
    logic [31:0] last_max;
    int          reads;

    // thresholds at zero push a candidate on most beats, which overflows the queue
    make_noise_case(3072, 32'h9E37_79B9);
    array_uncontended = 1'b0;
    reg_write(ADDR_THRESHOLD, 32'h0);
    shadow[1] = 32'h0;
    raise_watchdog_for_case(0);
    start_intake();
    last_candidates = 0;
    last_max = 0;
    reads = 0;
    while (intake_next < beat_total) begin
      reg_read(ADDR_CANDIDATES, value);
      if (value < last_candidates) fail($sformatf("CANDIDATES went down from %0d to %0d", last_candidates, value));
      last_candidates = value;
      reg_read(ADDR_ARRAY_CYCLES, value);
      if (value[25:16] < last_max[25:16]) fail("ARRAY_CYCLES maximum went down without a write");
      last_max = value;
      reads++;
    end
    if (last_candidates == 0) fail("noise at zero thresholds pushed no candidate");
    intake_enable = 1'b0;
    drain_quiet(20000);
    wait_pipeline_idle();
    read_counters();
    if (count_descriptors != bursts_seen) fail($sformatf("DESCRIPTORS reads %0d, %0d burst descriptors were sent", count_descriptors, bursts_seen));
    if (count_queue_drops == 0) fail("noise traffic did not overflow the candidate queue");
    check_counter_balance();
    check_array_cycles();

    // counters and the array maximum clear on a write
    for (logic [7:0] address = ADDR_CANDIDATES; address <= ADDR_DESCRIPTORS; address++) begin
      reg_write(address, 32'hFFFF_FFFF);
      check_reg(address, 32'h0, "counter written after traffic");
    end
    reg_write(ADDR_ARRAY_CYCLES, 32'h0);
    check_reg(ADDR_ARRAY_CYCLES, 32'(array_cycles_last), "ARRAY_CYCLES written after traffic");

    // detection off: no candidate at all
    reg_write(ADDR_CONTROL, 32'h0);
    shadow[0] = 32'h0;
    make_noise_case(640, 32'h7F4A_7C15);
    raise_watchdog_for_case(0);
    start_intake();
    wait_intake_done();
    drain_quiet(2000);
    check_reg(ADDR_CANDIDATES, 32'h0, "detect_enable low");
    if (seen_count != 0) fail("descriptors sent with detect_enable low");

    // candidates that waited for samples in the flag search may have ended meanwhile
    for (logic [7:0] address = ADDR_CANDIDATES; address <= ADDR_DESCRIPTORS; address++) reg_write(address, 32'h0);
    array_cycles_idle = 32'(array_cycles_last);
    reg_write(ADDR_CONTROL, CONTROL_RESET);
    reg_write(ADDR_THRESHOLD, THRESHOLD_RESET);
    shadow[0] = CONTROL_RESET;
    shadow[1] = THRESHOLD_RESET;
    $display("noise traffic: %0d counter reads during traffic", reads);
  endtask

  task automatic drain_quiet(input int quiet_cycles);
    int mark;
    mark = core_cycle;
    while (core_cycle - mark < quiet_cycles || core_cycle - last_progress_cycle < quiet_cycles) @(negedge clk_core);
  endtask

  // Core reset a set number of clk_core cycles after cfg_req rises, across the request's way through the bridge and
  // the synchronizer. A request acknowledged after the sweep must have been done after it.
  task automatic core_reset_sweep();
    logic [31:0] data;
    logic [31:0] value;
    logic [7:0]  address;
    int          slot;
    int          after_sweep;
    int          before_reset;
    int          in_window;
    real         ack_seen;
    real         ack_rise;
    after_sweep = 0;
    before_reset = 0;
    in_window = 0;
    for (int delay = 0; delay < 24; delay++) begin
      slot = 1 + delay % 3;
      address = slot_address(slot);
      cfg_state = shuffle(cfg_state);
      data = (cfg_state | 32'h1) & rw_mask(address);
      if (data == shadow[slot]) data = data ^ 32'h2;
      fork
        reg_write(address, data);
        begin
          @(posedge cfg_req);
          repeat (delay) @(posedge clk_core);
          pulse_core_reset(3);
        end
      join
      ack_seen = cfg_ack_seen_time;
      ack_rise = cfg_ack_rise_time;
      wait_sweep_done();
      shadow_reset();
      reg_read(address, value);
      // An acknowledge before the sweep ends comes from an access made before the reset, which the reset undid.
      if (ack_rise > sweep_end_time) begin
        after_sweep++;
        if (value !== data) fail($sformatf("core reset %0d cycles after cfg_req rose: write of %08h to %s acknowledged after the sweep, reads %08h", delay, data, reg_name(address), value));
      end else begin
        if (ack_seen < core_reset_time) before_reset++;
        else in_window++;
        if (value !== shadow[slot]) fail($sformatf("core reset %0d cycles after cfg_req rose: write to %s acknowledged before the sweep ended, reads %08h, expected its reset value %08h", delay, reg_name(address), value, shadow[slot]));
      end
      if (value === data) shadow[slot] = data;
      check_rw_registers($sformatf("core reset %0d cycles after a write request", delay));
    end
    $display("core reset against writes: %0d acknowledged after the sweep, %0d before the reset, %0d in between", after_sweep, before_reset, in_window);
    if (after_sweep == 0) fail("no core reset trial caught a write before its acknowledge");
    if (before_reset == 0) fail("no core reset trial came after an acknowledge");
  endtask

  task automatic cfg_reset_sweep();
    logic [31:0] data;
    logic [7:0]  address;
    // distinct values in every RW register first
    for (int slot = 0; slot < 4; slot++) begin
      cfg_state = shuffle(cfg_state);
      shadow[slot] = cfg_state & rw_mask(slot_address(slot));
      reg_write(slot_address(slot), shadow[slot]);
    end
    check_rw_registers("before the cfg reset trials");
    for (int delay = 0; delay < 24; delay++) begin
      address = slot_address(delay % 4);
      cfg_state = shuffle(cfg_state);
      data = cfg_state;
      if ((data & rw_mask(address)) == shadow[delay % 4]) data = ~data;
      cfg_reset_trial(delay, 1'b1, address, data);
    end
  endtask

  // The core acknowledges a read, clk_core stops, and a cfg reset leaves the core's acknowledge high behind the
  // bridge. The next access is raised settle_cycles after the release and clk_core runs again 24 clk_cfg cycles
  // later. The core cannot serve anything while its clock is stopped, so an acknowledge before then belongs to the
  // earlier read, and the access must return its own register or land.
  task automatic cfg_reset_core_stopped(input int settle_cycles, input logic [7:0] earlier_address, input bit write,
                                        input logic [7:0] address, input logic [31:0] data);
    logic [31:0] value;
    int          rises;
    int          slot;
    int          acknowledges;
    int          waited;
    real         request_time;
    real         restart_time;
    real         ack_time;
    string       access;
    slot = shadow_slot(address);
    access = $sformatf("%s %s %s after a cfg reset with clk_core stopped behind a read of %s",
                       access_kind(write), reg_name(address),
                       settle_cycles == 0 ? "in the first clk_cfg cycle" : $sformatf("%0d clk_cfg cycles", settle_cycles),
                       reg_name(earlier_address));

    cfg_raise(1'b0, earlier_address, '0);
    waited = 0;
    while (!cfg_ack) begin
      @(negedge clk_cfg);
      waited++;
      if (waited > ACK_WAIT_LIMIT) stop_now($sformatf("read of %s got no cfg_ack in %0d clk_cfg cycles", reg_name(earlier_address), ACK_WAIT_LIMIT));
    end
    if (cfg_rdata !== shadow[shadow_slot(earlier_address)]) begin
      fail($sformatf("%s reads %08h before the stopped-clock trial, expected %08h", reg_name(earlier_address), cfg_rdata,
                     shadow[shadow_slot(earlier_address)]));
    end
    // A low clk_core stays low from here, so wait for a falling edge only when it is high.
    core_clock_stopped = 1'b1;
    if (clk_core) @(negedge clk_core);
    #1;
    rst_cfg_n = 1'b0;
    cfg_req = 1'b0;
    cfg_scramble();
    repeat (3) @(posedge clk_cfg);
    #5;
    rst_cfg_n = 1'b1;

    repeat (settle_cycles) @(posedge clk_cfg);
    rises = cfg_ack_rises;
    cfg_raise(write, address, data);
    request_time = cfg_request_time;
    fork
      cfg_finish(value);
      begin
        repeat (24) @(negedge clk_cfg);
        restart_time = $realtime;
        core_clock_stopped = 1'b0;
      end
    join
    ack_time = cfg_ack_rise_time;
    acknowledges = cfg_ack_rises - rises;

    // outcome first, then how the acknowledge came
    if (write) begin
      shadow[slot] = data & rw_mask(address);
      reg_read(address, value);
    end
    if (value !== shadow[slot]) begin
      fail($sformatf("%s: %s reads %08h, expected %08h%s", access, reg_name(address), value, shadow[slot],
                     ack_time < restart_time ? $sformatf(", acknowledged %0.1f ns after the request while clk_core was stopped", ack_time - request_time) : ""));
    end
    if (ack_time < restart_time) fail($sformatf("%s: cfg_ack rose %0.1f ns after the request while clk_core was stopped", access, ack_time - request_time));
    if (acknowledges != 1) fail($sformatf("%s: %0d acknowledges", access, acknowledges));
    check_rw_registers($sformatf("after a %s", access));
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] patterns [6];

    // first access, issued in the first clk_cfg cycle after both resets end
    reg_read(ADDR_STATUS, value);
    if (core_busy || cfg_ack_rise_time < sweep_end_time) fail("first register access completed before the sweep ended");
    if (value !== STATUS_IDLE) fail($sformatf("STATUS reads %08h after the sweep, expected %08h", value, STATUS_IDLE));

    shadow_reset();
    check_register_map("reset values");

    // RW fields
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'h0000_0000;
    patterns[2] = 32'hA5A5_A5A5;
    patterns[3] = 32'h5A5A_5A5A;
    patterns[4] = 32'h3C96_0F71;
    patterns[5] = 32'hC369_F08E;
    for (int slot = 0; slot < 4; slot++) begin
      for (int p = 0; p < 6; p++) begin
        reg_write(slot_address(slot), patterns[p]);
        shadow[slot] = patterns[p] & rw_mask(slot_address(slot));
        check_rw_registers($sformatf("after writing %08h to %s", patterns[p], reg_name(slot_address(slot))));
      end
    end
    shadow[0] = 32'h1;
    reg_write(ADDR_CONTROL, 32'h1);

    // RO and unmapped writes are ignored
    for (int address = 0; address < 256; address++) begin
      if (rw_mask(8'(address)) == 0) reg_write(8'(address), 32'hFFFF_FFFF);
    end
    check_register_map("after writes to read-only and unmapped addresses");

    noise_traffic();
    check_register_map("after noise traffic");
    core_reset_sweep();
    cfg_reset_sweep();

    // stopped clk_core: after the synchronizers settle, then in the first cycle after the release
    shadow[3] = 32'h5EC0_17ED;
    reg_write(ADDR_SCRATCH, shadow[3]);
    shadow[2] = 32'h0000_02A6;
    reg_write(ADDR_PAIR_BOUND, shadow[2]);
    cfg_reset_core_stopped(8, ADDR_SCRATCH, 1'b0, ADDR_PAIR_BOUND, '0);
    cfg_reset_core_stopped(0, ADDR_SCRATCH, 1'b0, ADDR_PAIR_BOUND, '0);
    cfg_reset_core_stopped(0, ADDR_PAIR_BOUND, 1'b1, ADDR_SCRATCH, 32'h0C1E_A2ED);
  endtask

  // MAIN
  initial begin : main
    string test_name;
    int    seed;
    keep_going = $test$plusargs("keep_going");
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    ready_state = shuffle(32'h1F12_3BB5 ^ (seed * 32'h9E37_79B9));
    if (ready_state == 0) ready_state = 32'h1F12_3BB5;
    cfg_state = shuffle(cfg_state ^ seed);
    for (int s = 0; s < 32; s++) stream_beats[s] = 0;
    shadow_reset();
    $display("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, core_period);
    if (test_name == "drops") ready_mode = READY_LOW;

    // Both resets start released and fall after a few cycles. A synchronized reset that is low from time 0 has no
    // falling edge, and flops behind a clock gate that only such a reset enables would never be cleared.
    repeat (4) @(posedge clk_cfg);
    #1;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    core_busy = 1'b1;
    core_reset_time = $realtime;
    armed = 1'b1;
    repeat (6) @(posedge clk_cfg);
    @(posedge clk_core);
    #(core_period / 4.0);
    rst_core_n = 1'b1;
    @(posedge clk_cfg);
    #5;
    rst_cfg_n = 1'b1;

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "doppler": run_case("doppler");
      "strong": run_strong();
      "pairs": run_pairs();
      "wrong_flag": run_wrong_flag();
      "corners": run_corners();
      "stalls": run_stalls();
      "core_reset": run_core_reset();
      "cfg_reset": run_cfg_reset();
      "drops": run_drops();
      "registers": run_registers();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    if (failure_count > 0) begin
      $display("BENCH FAIL %0d checks failed, first: %s", failure_count, first_failure);
      $error("%s", first_failure);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
