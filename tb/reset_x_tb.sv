`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_HALF_PERIOD = 6.25;          // 80 MHz
  localparam real CFG_HALF_PERIOD = 20.0;           // 25 MHz
  localparam real CFG_PHASE = 3.1;                  // keeps the clocks' edges apart
  localparam real ASSERT_TIME = 7.0;                // just after a clk_core edge
  localparam real CORE_RELEASE_TIME = 412.3;
  localparam real CFG_RELEASE_TIME = 451.7;
  localparam real SETTLE_TIME = 3.0;                // reset tree and flop delay, before the next clock edge
  localparam int RUN_CYCLES = 1500;                 // clk_core cycles after the release, past the sweep

  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_core_n = 1'bx;
  logic        rst_cfg_n = 1'bx;
  logic        in_valid = 1'bx;
  logic        desc_ready = 1'bx;
  logic        cfg_req = 1'bx;
  wire         in_ready;
  wire         desc_valid;
  wire  [63:0] desc_data;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  wire  [8:0]  scan_out;

  // Data inputs stay unknown throughout. The handshake inputs are unknown until their
  // domain leaves reset, as the neighbours come out of the same reset. scan_en and
  // test_mode are tied low in the functional mode.
  ais_detector dut (
    .clk_core   (clk_core),
    .clk_cfg    (clk_cfg),
    .rst_core_n (rst_core_n),
    .rst_cfg_n  (rst_cfg_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    ({32{1'bx}}),
    .in_tag     ({5{1'bx}}),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .cfg_req    (cfg_req),
    .cfg_we     (1'bx),
    .cfg_addr   ({8{1'bx}}),
    .cfg_wdata  ({32{1'bx}}),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ({9{1'bx}}),
    .scan_out   (scan_out)
  );

  `include "macros.svh"

  // CLOCKS
  always #(CORE_HALF_PERIOD) clk_core = ~clk_core;

  initial begin
    #(CFG_PHASE);
    forever #(CFG_HALF_PERIOD) clk_cfg = ~clk_cfg;
  end

  // RESETS
  initial begin
    #(ASSERT_TIME);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
  end

  initial begin
    #(CORE_RELEASE_TIME);
    rst_core_n = 1'b1;
    in_valid = 1'b0;
    desc_ready = 1'b1;
  end

  initial begin
    #(CFG_RELEASE_TIME);
    rst_cfg_n = 1'b1;
    cfg_req = 1'b0;
  end

  // CHECKS
  // Control outputs and cfg_rdata, which a cfg reset clears, are checked from the assertion
  // on. The first check comes before any clock edge can load a register through its D
  // input, so a register that has lost its reset is seen even where its logic would clear
  // it one cycle later. No beat, descriptor or access is started, so only in_ready may
  // rise, when the sweep ends.
  int errors = 0;
  bit checking = 1'b0;
  int cycles_after_release = -1;
  int ready_cycle = -1;

  task automatic check_outputs(input string when);
    if ($isunknown(in_ready) || $isunknown(desc_valid) || $isunknown(cfg_ack) || $isunknown(cfg_rdata)) begin
      if (errors < 10) begin
        $display("%0.1f ns %0s: in_ready %b desc_valid %b cfg_ack %b cfg_rdata %h", $realtime, when, in_ready,
                 desc_valid, cfg_ack, cfg_rdata);
      end
      errors++;
    end else if (desc_valid !== 1'b0 || cfg_ack !== 1'b0 || cfg_rdata !== 32'd0
                 || (in_ready === 1'b1 && cycles_after_release < 0)) begin
      if (errors < 10) begin
        $display("%0.1f ns %0s: in_ready %b desc_valid %b cfg_ack %b cfg_rdata %h, expected the reset levels",
                 $realtime, when, in_ready, desc_valid, cfg_ack, cfg_rdata);
      end
      errors++;
    end
  endtask

  initial begin
    #(ASSERT_TIME + SETTLE_TIME);
    checking = 1'b1;
    check_outputs("in reset");
  end

  always @(in_ready or desc_valid or cfg_ack or cfg_rdata) begin
    if (checking) begin
      check_outputs("output change");
    end
  end

  always @(posedge clk_core) begin
    if (checking) begin
      check_outputs("clk_core edge");
    end
    if (rst_core_n === 1'b1) begin
      cycles_after_release++;
    end
    if (ready_cycle < 0 && in_ready === 1'b1) begin
      ready_cycle = cycles_after_release;
    end
  end

  always @(posedge clk_cfg) begin
    if (checking) begin
      check_outputs("clk_cfg edge");
    end
  end

  // REPORT
  initial begin
    int unknown_bits;
    wait (cycles_after_release == RUN_CYCLES);
    check_outputs("end");

    unknown_bits = 0;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      unknown_bits += $isunknown(desc_data[bit_index]);
    end
    $display("in_ready rose %0d clk_core cycles after the core reset release", ready_cycle);
    $display("not checked: desc_data has %0d unknown bits, scan_out %b", unknown_bits, scan_out);
    if (ready_cycle < 0) begin
      $display("in_ready never rose: the sweep did not end within %0d cycles", RUN_CYCLES);
      errors++;
    end
    if (errors != 0) begin
      $display("RESET FAIL: %0d errors", errors);
      $fatal(1, "reset check failed");
    end
    $display("RESET PASS");
    $finish;
  end

endmodule
