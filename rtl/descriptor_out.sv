// Four-entry descriptor FIFO in front of the registered east port.
module descriptor_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sweep_done,
  input  logic        push_valid,
  output logic        push_ready,
  input  logic [63:0] push_data,
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [63:0] desc_data,
  output logic        empty
);

  logic [63:0] storage [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  fill;
  logic        push;
  logic        load;
  logic [2:0]  next_fill;
  logic        next_valid;

  assign push_ready = !fill[2];
  assign push = push_valid && push_ready;

  // desc_ready feeds the load enable without a register so that a descriptor is never sent twice
  assign load = (!desc_valid || desc_ready) && (fill != '0) && sweep_done;
  assign next_fill = fill + 3'(push) - 3'(load);
  assign next_valid = load || (desc_valid && !desc_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      desc_valid <= 1'b0;
      empty <= 1'b1;
    end else begin
      if (push)
        write_pointer <= write_pointer + 2'd1;
      if (load)
        read_pointer <= read_pointer + 2'd1;
      fill <= next_fill;
      desc_valid <= next_valid;
      empty <= (next_fill == '0) && !next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      storage[write_pointer] <= push_data;
    if (load)
      desc_data <= storage[read_pointer];
  end

endmodule
