// Candidate queue: FIFO of 128 two-word candidate records in one 256x32 macro, with a registered head.
module candidate_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [31:0] push_word0,
  input  logic [31:0] push_word1,
  output logic        pop_valid,
  input  logic        pop_ready,
  output logic [31:0] pop_word0,
  output logic [31:0] pop_word1,
  output logic        queue_drop_event,
  output logic        empty
);

  // OCCUPANCY
  // count_q holds every record in the queue: in the macro, being read, and in the head register.
  logic [7:0] count_q;
  logic [7:0] stored_q;        // records in the macro not yet read
  logic [6:0] write_entry_q;
  logic [6:0] read_entry_q;
  logic       full;
  logic       accept;
  logic       pop_fire;
  logic       bypass;
  logic       store;
  logic       second_write_q;  // word1 of the last stored record goes in this cycle
  logic       fetch_second_q;  // word0 of the head has been requested, word1 not yet
  logic [2:0] tag_valid_q;     // reads in flight, oldest in bit 2
  logic [2:0] tag_second_q;    // the read in flight is word1
  logic       fetching;
  logic       head_free;
  logic       port_free;
  logic       fetch_first;
  logic       fetch_second;
  logic [7:0] count_next;

  assign full = count_q[7];
  assign accept = push & ~full;
  assign pop_fire = pop_valid & pop_ready;
  assign fetching = fetch_second_q | (|tag_valid_q);
  assign head_free = ~pop_valid | pop_fire;

  // A record goes straight to the head register when nothing older is waiting.
  assign bypass = accept & head_free & ~fetching & (stored_q == 8'd0);
  assign store = accept & ~bypass;

  // Writes take the port first; a read waits for a free cycle.
  assign port_free = ~store & ~second_write_q;
  assign fetch_first = port_free & head_free & ~fetching & (stored_q != 8'd0);
  assign fetch_second = port_free & fetch_second_q;

  assign count_next = count_q + 8'(accept) - 8'(pop_fire);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      stored_q <= '0;
      write_entry_q <= '0;
      read_entry_q <= '0;
      second_write_q <= 1'b0;
      fetch_second_q <= 1'b0;
      tag_valid_q <= '0;
      tag_second_q <= '0;
      queue_drop_event <= 1'b0;
      empty <= 1'b1;
    end else begin
      count_q <= count_next;
      empty <= (count_next == 8'd0);
      queue_drop_event <= push & full;
      second_write_q <= store;

      if (second_write_q) begin
        write_entry_q <= write_entry_q + 7'd1;
      end

      if (fetch_second) begin
        read_entry_q <= read_entry_q + 7'd1;
      end

      stored_q <= stored_q + 8'(second_write_q) - 8'(fetch_second);

      if (fetch_first) begin
        fetch_second_q <= 1'b1;
      end else if (fetch_second) begin
        fetch_second_q <= 1'b0;
      end

      tag_valid_q <= {tag_valid_q[1:0], fetch_first | fetch_second};
      tag_second_q <= {tag_second_q[1:0], fetch_second};
    end
  end

  // MACRO
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [31:0] ram_write_data;
  logic [31:0] ram_read_data;

  assign ram_enable = store | second_write_q | fetch_first | fetch_second;
  assign ram_write = store | second_write_q;
  assign ram_write_data = second_write_q ? push_word1 : push_word0;

  always_comb begin
    if (ram_write) begin
      ram_address = {write_entry_q, second_write_q};
    end else begin
      ram_address = {read_entry_q, fetch_second};
    end
  end

  sram_256x32 queue (
    .clk          (clk),
    .enable       (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .read_data    (ram_read_data)
  );

  // HEAD REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_valid <= 1'b0;
      pop_word0 <= '0;
      pop_word1 <= '0;
    end else begin
      if (bypass) begin
        pop_valid <= 1'b1;
        pop_word0 <= push_word0;
        pop_word1 <= push_word1;
      end else begin
        if (pop_fire) begin
          pop_valid <= 1'b0;
        end
        if (tag_valid_q[2] && !tag_second_q[2]) begin
          pop_word0 <= ram_read_data;
        end
        if (tag_valid_q[2] && tag_second_q[2]) begin
          pop_word1 <= ram_read_data;
          pop_valid <= 1'b1;
        end
      end
    end
  end

endmodule
