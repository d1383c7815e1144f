`timescale 1ns/1ps

module scan_shift_tb;

  // chain lengths, clocks and flop order, written from the chain list
  `include "scan_chains.svh"

  localparam real HALF_PERIOD = 25.0;               // 20 MHz shift clock
  localparam int RANDOM_BITS = 256;
  localparam int MAX_CYCLES = 3 * MAX_LENGTH + RANDOM_BITS;
  localparam int REPORT_LIMIT = 8;

  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic [8:0]  scan_in = '0;
  wire  [8:0]  scan_out;
  wire         in_ready;
  wire         desc_valid;
  wire  [63:0] desc_data;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;

  // Shift mode: every flop takes SCD, every clock gate is open and the raw resets reach
  // the flops. The functional inputs stay unknown, so that no path from them into a chain
  // can hide.
  ais_detector dut (
    .clk_core   (clk_core),
    .clk_cfg    (clk_cfg),
    .rst_core_n (1'b1),
    .rst_cfg_n  (1'b1),
    .in_valid   (1'bx),
    .in_ready   (in_ready),
    .in_data    ({32{1'bx}}),
    .in_tag     ({5{1'bx}}),
    .desc_valid (desc_valid),
    .desc_ready (1'bx),
    .desc_data  (desc_data),
    .cfg_req    (1'bx),
    .cfg_we     (1'bx),
    .cfg_addr   ({8{1'bx}}),
    .cfg_wdata  ({32{1'bx}}),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  `include "macros.svh"

  // PATTERNS
  // Each chain takes a walking one and a walking zero of one chain length each, then
  // pseudo-random bits from its own LFSR, then zeros until the last random bit is out.
  // The random part is kept short because a shift cycle in which every flop toggles sets
  // all logic in motion and takes Icarus several times as long as a quiet one.
  logic stream [CHAINS][MAX_CYCLES];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] lfsr;
      int length;
      length = chain_length(chain);
      lfsr = 32'h1D87_2B41 ^ (32'h9E37_79B9 * (chain + 1));
      for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
        if (cycle < length) begin
          stream[chain][cycle] = (cycle == 0);
        end else if (cycle < 2 * length) begin
          stream[chain][cycle] = (cycle != length);
        end else if (cycle < 2 * length + RANDOM_BITS) begin
          lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
          stream[chain][cycle] = lfsr[0];
        end else begin
          stream[chain][cycle] = 1'b0;
        end
      end
    end
  end

  // CHECKS
  int errors[CHAINS];
  int order_errors[CHAINS];
  int first_one[CHAINS];
  int shifted[CHAINS];

  // The walking bit sits in flop position cycle - 1 of the chain list, counted from
  // scan_in, so every listed flop is seen holding it exactly once.
  task automatic check_position(input int chain, input int cycle);
    int length;
    int position;
    logic value;
    logic expected;
    length = chain_length(chain);
    if (cycle >= 1 && cycle <= length) begin
      position = cycle - 1;
      expected = 1'b1;
    end else if (cycle > length && cycle <= 2 * length) begin
      position = cycle - length - 1;
      expected = 1'b0;
    end else begin
      return;
    end
    value = flop_state(chain, position);
    if (value !== expected) begin
      if (order_errors[chain] < REPORT_LIMIT) begin
        $display("chain %0d: listed flop %0d holds %b before shift %0d, expected the walking %b", chain,
                 position, value, cycle, expected);
      end
      order_errors[chain]++;
    end
  endtask

  // SHIFT
  // One clock at a time, so that a flop on the wrong clock breaks its chain.
  task automatic shift(input bit cfg_clock);
    int cycles;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_on_cfg(chain) == cfg_clock && 3 * chain_length(chain) + RANDOM_BITS > cycles) begin
        cycles = 3 * chain_length(chain) + RANDOM_BITS;
      end
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_on_cfg(chain) != cfg_clock) begin
          continue;
        end
        check_position(chain, cycle);
        if (first_one[chain] < 0 && scan_out[chain] === 1'b1) begin
          first_one[chain] = cycle;
        end
        if (cycle >= chain_length(chain) && scan_out[chain] !== stream[chain][cycle - chain_length(chain)]) begin
          if (errors[chain] < REPORT_LIMIT) begin
            $display("chain %0d: scan_out %b before shift %0d, expected %b (bit %0d in)", chain, scan_out[chain],
                     cycle, stream[chain][cycle - chain_length(chain)], cycle - chain_length(chain));
          end
          errors[chain]++;
        end
        scan_in[chain] = stream[chain][cycle];
      end
      #(HALF_PERIOD);
      if (cfg_clock) begin
        clk_cfg = 1'b1;
      end else begin
        clk_core = 1'b1;
      end
      #(HALF_PERIOD);
      clk_core = 1'b0;
      clk_cfg = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_on_cfg(chain) == cfg_clock) begin
        shifted[chain] = cycles;
      end
    end
  endtask

  initial begin
    bit failed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      order_errors[chain] = 0;
      first_one[chain] = -1;
    end

    #(HALF_PERIOD);
    shift(1'b0);
    shift(1'b1);

    // REPORT
    failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d on %0s: %0d flops, %0d shifts, first one out after %0d shifts, %0d scan_out errors, %0d flops out of order",
               chain, chain_on_cfg(chain) ? "clk_cfg" : "clk_core", chain_length(chain), shifted[chain],
               first_one[chain], errors[chain], order_errors[chain]);
      if (errors[chain] != 0 || order_errors[chain] != 0) begin
        failed = 1'b1;
      end
    end
    if (failed) begin
      $display("SCAN FAIL");
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
