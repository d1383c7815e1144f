// Per-stream ring of the last 96 beats in six SRAM macros, with one write and two prioritized read ports.
module sample_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        write_valid,
  input  logic [4:0]  write_stream,
  input  logic [31:0] write_data,

  input  logic [4:0]  lookup0_stream,
  output logic [23:0] lookup0_count,
  input  logic [4:0]  lookup1_stream,
  output logic [23:0] lookup1_count,
  input  logic [4:0]  lookup2_stream,
  output logic [23:0] lookup2_count,

  input  logic        read0_request,
  input  logic [4:0]  read0_stream,
  input  logic [22:0] read0_beat,
  output logic        read0_grant,
  output logic        read0_valid,
  output logic [31:0] read0_data,

  input  logic        read1_request,
  input  logic [4:0]  read1_stream,
  input  logic [22:0] read1_beat,
  output logic        read1_grant,
  output logic        read1_valid,
  output logic [31:0] read1_data
);

  localparam int RING_BEATS = 96;
  localparam int MACROS = 6;

  // Slot of a beat within its stream's ring. The 18-bit quotient is reduced modulo 3 digit by digit
  // (4 = 1 mod 3) because a generic modulo would synthesize to a divider.
  function automatic logic [1:0] mod3_add(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    if (sum >= 3'd3) begin
      sum = sum - 3'd3;
    end
    return sum[1:0];
  endfunction

  function automatic logic [1:0] mod3_digit(input logic [1:0] d);
    return (d == 2'd3) ? 2'd0 : d;
  endfunction

  function automatic logic [1:0] mod3_of_18(input logic [17:0] value);
    logic [1:0] level0 [9];
    logic [1:0] level1 [5];
    logic [1:0] level2 [3];
    for (int i = 0; i < 9; i++) begin
      level0[i] = mod3_digit(value[2*i +: 2]);
    end
    for (int i = 0; i < 4; i++) begin
      level1[i] = mod3_add(level0[2*i], level0[2*i+1]);
    end
    level1[4] = level0[8];
    level2[0] = mod3_add(level1[0], level1[1]);
    level2[1] = mod3_add(level1[2], level1[3]);
    level2[2] = level1[4];
    return mod3_add(mod3_add(level2[0], level2[1]), level2[2]);
  endfunction

  // macro = slot mod 6 (one-hot), row = slot / 6
  function automatic logic [MACROS-1:0] slot_macro(input logic [22:0] beat);
    logic [6:0] slot;
    logic [2:0] remainder;
    slot = {mod3_of_18(beat[22:5]), beat[4:0]};
    remainder = 3'(slot % 7'd6);
    return MACROS'(1) << remainder;
  endfunction

  function automatic logic [3:0] slot_row(input logic [22:0] beat);
    logic [6:0] slot;
    slot = {mod3_of_18(beat[22:5]), beat[4:0]};
    return 4'(slot / 7'd6);
  endfunction

  // Beat b is held when (beats - 1 - b) mod 2^23 is below the fill.
  function automatic logic beat_held(input logic [22:0] beats, input logic full, input logic [22:0] beat);
    logic [22:0] age;
    logic [6:0]  fill;
    age = beats - 23'd1 - beat;
    fill = full ? 7'(RING_BEATS) : beats[6:0];
    return (age[22:7] == '0) && (age[6:0] < fill);
  endfunction

  // STREAM STATE
  // Each stream's count sits behind its own clock gate, which replaces an enable mux on every bit.
  logic [22:0] beats [32];   // beats received
  logic [31:0] full;         // fill has reached 96 beats, else fill = beats

  logic [22:0] write_beats;
  logic        write_full;
  logic [22:0] next_beats;
  logic        next_full;

  assign write_beats = beats[write_stream];
  assign write_full = full[write_stream];
  assign next_beats = write_beats + 23'd1;
  assign next_full = write_full | (write_beats == 23'(RING_BEATS - 1));

  for (genvar s = 0; s < 32; s++) begin : g_stream
    logic stream_enable;
    logic stream_clk;

    assign stream_enable = (write_valid & (write_stream == 5'(s))) | ~rst_n;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (stream_enable),
      .test_enable (test_enable),
      .gated_clk   (stream_clk)
    );

    logic [22:0] beats_q;
    logic        full_q;

    always_ff @(posedge stream_clk or negedge rst_n) begin
      if (!rst_n) begin
        beats_q <= '0;
        full_q <= 1'b0;
      end else begin
        beats_q <= next_beats;
        full_q <= next_full;
      end
    end

    assign beats[s] = beats_q;
    assign full[s] = full_q;
  end

  // COUNT LOOKUPS
  assign lookup0_count = {beats[lookup0_stream], 1'b0};
  assign lookup1_count = {beats[lookup1_stream], 1'b0};
  assign lookup2_count = {beats[lookup2_stream], 1'b0};

  // WRITE STAGE
  logic              write_pending_q;
  logic [MACROS-1:0] write_macro_q;
  logic [8:0]        write_address_q;
  logic [31:0]       write_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending_q <= 1'b0;
    end else begin
      write_pending_q <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      write_macro_q <= slot_macro(write_beats);
      write_address_q <= {write_stream, slot_row(write_beats)};
      write_data_q <= write_data;
    end
  end

  // READ ARBITRATION
  logic [MACROS-1:0] write_hit;
  logic [MACROS-1:0] read0_macro;
  logic [MACROS-1:0] read1_macro;
  logic [8:0]        read0_address;
  logic [8:0]        read1_address;
  logic [MACROS-1:0] read0_hit;
  logic [MACROS-1:0] read1_hit;

  assign write_hit = write_pending_q ? write_macro_q : '0;
  assign read0_macro = slot_macro(read0_beat);
  assign read1_macro = slot_macro(read1_beat);
  assign read0_address = {read0_stream, slot_row(read0_beat)};
  assign read1_address = {read1_stream, slot_row(read1_beat)};

  // The write wins its macro, then port 0, then port 1.
  assign read0_grant = read0_request & ~|(read0_macro & write_hit);
  assign read1_grant = read1_request & ~|(read1_macro & (write_hit | (read0_request ? read0_macro : '0)));
  assign read0_hit = read0_grant ? read0_macro : '0;
  assign read1_hit = read1_grant ? read1_macro : '0;

  // MACROS
  logic [MACROS-1:0] ram_enable;
  logic [8:0]        ram_address [MACROS];
  logic [31:0]       ram_read_data [MACROS];

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      ram_enable[m] = write_hit[m] | read0_hit[m] | read1_hit[m];
      if (write_hit[m]) begin
        ram_address[m] = write_address_q;
      end else if (read0_hit[m]) begin
        ram_address[m] = read0_address;
      end else begin
        ram_address[m] = read1_address;
      end
    end
  end

  sram_512x32 ring0 (
    .clk          (clk),
    .enable       (ram_enable[0]),
    .write_enable (write_hit[0]),
    .address      (ram_address[0]),
    .write_data   (write_data_q),
    .read_data    (ram_read_data[0])
  );

  sram_512x32 ring1 (
    .clk          (clk),
    .enable       (ram_enable[1]),
    .write_enable (write_hit[1]),
    .address      (ram_address[1]),
    .write_data   (write_data_q),
    .read_data    (ram_read_data[1])
  );

  sram_512x32 ring2 (
    .clk          (clk),
    .enable       (ram_enable[2]),
    .write_enable (write_hit[2]),
    .address      (ram_address[2]),
    .write_data   (write_data_q),
    .read_data    (ram_read_data[2])
  );

  sram_512x32 ring3 (
    .clk          (clk),
    .enable       (ram_enable[3]),
    .write_enable (write_hit[3]),
    .address      (ram_address[3]),
    .write_data   (write_data_q),
    .read_data    (ram_read_data[3])
  );

  sram_512x32 ring4 (
    .clk          (clk),
    .enable       (ram_enable[4]),
    .write_enable (write_hit[4]),
    .address      (ram_address[4]),
    .write_data   (write_data_q),
    .read_data    (ram_read_data[4])
  );

  sram_512x32 ring5 (
    .clk          (clk),
    .enable       (ram_enable[5]),
    .write_enable (write_hit[5]),
    .address      (ram_address[5]),
    .write_data   (write_data_q),
    .read_data    (ram_read_data[5])
  );

  // READ PIPELINES
  // Each stage carries the valid bit and the macro select, already cleared for a beat that is not held.
  localparam int SRAM_LATENCY = 3;

  logic [SRAM_LATENCY-1:0] read0_pending_q;
  logic [SRAM_LATENCY-1:0] read1_pending_q;
  logic [MACROS-1:0]       read0_select_q [SRAM_LATENCY];
  logic [MACROS-1:0]       read1_select_q [SRAM_LATENCY];
  logic                    read0_held;
  logic                    read1_held;

  assign read0_held = beat_held(beats[read0_stream], full[read0_stream], read0_beat);
  assign read1_held = beat_held(beats[read1_stream], full[read1_stream], read1_beat);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read0_pending_q <= '0;
      read1_pending_q <= '0;
      read0_valid <= 1'b0;
      read1_valid <= 1'b0;
    end else begin
      read0_pending_q <= {read0_pending_q[SRAM_LATENCY-2:0], read0_grant};
      read1_pending_q <= {read1_pending_q[SRAM_LATENCY-2:0], read1_grant};
      read0_valid <= read0_pending_q[SRAM_LATENCY-1];
      read1_valid <= read1_pending_q[SRAM_LATENCY-1];
    end
  end

  always_ff @(posedge clk) begin
    read0_select_q[0] <= read0_held ? read0_hit : '0;
    read1_select_q[0] <= read1_held ? read1_hit : '0;
    for (int i = 1; i < SRAM_LATENCY; i++) begin
      read0_select_q[i] <= read0_select_q[i-1];
      read1_select_q[i] <= read1_select_q[i-1];
    end
  end

  logic [31:0] read0_word;
  logic [31:0] read1_word;

  always_comb begin
    read0_word = '0;
    read1_word = '0;
    for (int m = 0; m < MACROS; m++) begin
      read0_word = read0_word | (read0_select_q[SRAM_LATENCY-1][m] ? ram_read_data[m] : '0);
      read1_word = read1_word | (read1_select_q[SRAM_LATENCY-1][m] ? ram_read_data[m] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (read0_pending_q[SRAM_LATENCY-1]) begin
      read0_data <= read0_word;
    end
    if (read1_pending_q[SRAM_LATENCY-1]) begin
      read1_data <= read1_word;
    end
  end

endmodule
