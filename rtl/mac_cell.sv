// Complex multiply-accumulate cell of the fine correlator array.
module mac_cell (
  input  logic               clk,
  input  logic               rst_n,

  input  logic signed [7:0]  sample_i,
  input  logic signed [7:0]  sample_q,
  input  logic               sample_valid,
  input  logic signed [6:0]  reference_re,
  input  logic signed [6:0]  reference_im,
  input  logic               reference_valid,
  input  logic               reference_start,
  input  logic               reference_last,

  output logic signed [7:0]  next_sample_i,
  output logic signed [7:0]  next_sample_q,
  output logic               next_sample_valid,
  output logic signed [6:0]  next_reference_re,
  output logic signed [6:0]  next_reference_im,
  output logic               next_reference_valid,
  output logic               next_reference_start,
  output logic               next_reference_last,

  output logic signed [23:0] sum_re,
  output logic signed [23:0] sum_im,
  output logic               sum_done,
  output logic               busy
);

  logic signed [7:0]  delay_i_q;      // also the multiplier's sample operand
  logic signed [7:0]  delay_q_q;
  logic               delay_valid_q;
  logic               operand_valid_q;
  logic               operand_start_q;
  logic               operand_last_q;

  logic signed [14:0] product_ir_q;   // xi * ref_re
  logic signed [14:0] product_qi_q;   // xq * ref_im
  logic signed [14:0] product_qr_q;   // xq * ref_re
  logic signed [14:0] product_ii_q;   // xi * ref_im
  logic               product_valid_q;
  logic               product_start_q;
  logic               product_last_q;

  logic signed [15:0] term_re_q;
  logic signed [15:0] term_im_q;
  logic               term_valid_q;
  logic               term_start_q;
  logic               term_last_q;

  // SAMPLE TO THE NEXT ROW
  // Two registers against one on the reference path, so the next row sees the sample one step later
  // relative to its reference, which makes it one timing offset earlier.
  always_ff @(posedge clk) begin
    delay_i_q <= sample_i;
    delay_q_q <= sample_q;
    next_sample_i <= delay_i_q;
    next_sample_q <= delay_q_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid_q <= 1'b0;
      next_sample_valid <= 1'b0;
    end else begin
      delay_valid_q <= sample_valid;
      next_sample_valid <= delay_valid_q;
    end
  end

  // REFERENCE TO THE NEXT ROW
  // The reference register doubles as the multiplier's reference operand.
  always_ff @(posedge clk) begin
    next_reference_re <= reference_re;
    next_reference_im <= reference_im;
    operand_start_q <= reference_start;
    operand_last_q <= reference_last;
  end

  assign next_reference_valid = operand_valid_q;
  assign next_reference_start = operand_start_q;
  assign next_reference_last = operand_last_q;

  // MULTIPLY
  // Operands come from this cell's own registers, so that the wire from the previous row ends at a
  // register and the multiplier has the whole cycle.
  always_ff @(posedge clk) begin
    product_ir_q <= delay_i_q * next_reference_re;
    product_qi_q <= delay_q_q * next_reference_im;
    product_qr_q <= delay_q_q * next_reference_re;
    product_ii_q <= delay_i_q * next_reference_im;
    product_start_q <= operand_start_q;
    product_last_q <= operand_last_q;
  end

  // BYTE ADDERS
  // Sums are put together from bytes added side by side, the upper bytes for both carries, so that no
  // carry ripples through more than one byte before the select.
  function automatic logic [15:0] add_term(input logic [15:0] a, input logic [15:0] b, input logic carry);
    logic [8:0] low;
    logic [7:0] high [2];
    low = 9'(a[7:0]) + 9'(b[7:0]) + 9'(carry);
    high[0] = a[15:8] + b[15:8];
    high[1] = a[15:8] + b[15:8] + 8'd1;
    return {high[low[8]], low[7:0]};
  endfunction

  function automatic logic [23:0] add_sum(input logic [23:0] sum, input logic [15:0] term);
    logic [8:0] low;
    logic [8:0] middle [2];
    logic [8:0] middle_chosen;
    logic [7:0] high [2];
    low = 9'(sum[7:0]) + 9'(term[7:0]);
    middle[0] = 9'(sum[15:8]) + 9'(term[15:8]);
    middle[1] = 9'(sum[15:8]) + 9'(term[15:8]) + 9'd1;
    middle_chosen = middle[low[8]];
    high[0] = sum[23:16] + {8{term[15]}};
    high[1] = sum[23:16] + {8{term[15]}} + 8'd1;
    return {high[middle_chosen[8]], middle_chosen[7:0], low[7:0]};
  endfunction

  // CONJUGATE PRODUCT TERMS
  always_ff @(posedge clk) begin
    term_re_q <= add_term(16'(product_ir_q), 16'(product_qi_q), 1'b0);
    term_im_q <= add_term(16'(product_qr_q), ~16'(product_ii_q), 1'b1);
    term_start_q <= product_start_q;
    term_last_q <= product_last_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
      term_valid_q <= 1'b0;
    end else begin
      operand_valid_q <= reference_valid;
      product_valid_q <= operand_valid_q;
      term_valid_q <= product_valid_q;
    end
  end

  // ACCUMULATE
  always_ff @(posedge clk) begin
    if (term_valid_q) begin
      if (term_start_q) begin
        sum_re <= 24'(term_re_q);
        sum_im <= 24'(term_im_q);
      end else begin
        sum_re <= add_sum(sum_re, term_re_q);
        sum_im <= add_sum(sum_im, term_im_q);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_done <= 1'b0;
    end else begin
      sum_done <= term_valid_q & term_last_q;
    end
  end

  // ROW ACTIVITY
  assign busy = sample_valid | delay_valid_q | next_sample_valid | reference_valid | operand_valid_q
              | product_valid_q | term_valid_q | sum_done;

endmodule
