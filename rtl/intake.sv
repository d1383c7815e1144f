// Input skid buffer that takes beats from the input port and offers them to the coarse lane.
module intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sweep_done,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic [4:0]  in_tag,

  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [4:0]  beat_stream,
  output logic [31:0] beat_data
);

  logic [1:0]  count_q;
  logic [4:0]  stream_q [2];   // entry 0 is the head
  logic [31:0] data_q [2];
  logic        push;
  logic        pop;
  logic [1:0]  count_next;

  assign push = in_valid & in_ready;
  assign pop = beat_valid & beat_ready;
  assign count_next = count_q + 2'(push) - 2'(pop);

  // OCCUPANCY
  // Ready is registered, so it is raised only when the buffer will still have room after the next edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      in_ready <= 1'b0;
    end else begin
      count_q <= count_next;
      in_ready <= sweep_done & (count_next != 2'd2);
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (push && (count_q == 2'd0 || (count_q == 2'd1 && pop))) begin
      stream_q[0] <= in_tag;
      data_q[0] <= in_data;
    end else if (pop && count_q == 2'd2) begin
      stream_q[0] <= stream_q[1];
      data_q[0] <= data_q[1];
    end

    if (push && count_q == 2'd1 && !pop) begin
      stream_q[1] <= in_tag;
      data_q[1] <= in_data;
    end
  end

  assign beat_valid = count_q != 2'd0;
  assign beat_stream = stream_q[0];
  assign beat_data = data_q[0];

endmodule
