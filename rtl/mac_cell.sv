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

  logic signed [7:0]  delay_i_q;
  logic signed [7:0]  delay_q_q;
  logic               delay_valid_q;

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
  always_ff @(posedge clk) begin
    next_reference_re <= reference_re;
    next_reference_im <= reference_im;
  end

  assign next_reference_valid = product_valid_q;
  assign next_reference_start = product_start_q;
  assign next_reference_last = product_last_q;

  // MULTIPLY
  always_ff @(posedge clk) begin
    product_ir_q <= sample_i * reference_re;
    product_qi_q <= sample_q * reference_im;
    product_qr_q <= sample_q * reference_re;
    product_ii_q <= sample_i * reference_im;
    product_start_q <= reference_start;
    product_last_q <= reference_last;
  end

  // CONJUGATE PRODUCT TERMS
  always_ff @(posedge clk) begin
    term_re_q <= 16'(product_ir_q) + 16'(product_qi_q);
    term_im_q <= 16'(product_qr_q) - 16'(product_ii_q);
    term_start_q <= product_start_q;
    term_last_q <= product_last_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
      term_valid_q <= 1'b0;
    end else begin
      product_valid_q <= reference_valid;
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
        sum_re <= sum_re + 24'(term_re_q);
        sum_im <= sum_im + 24'(term_im_q);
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
  assign busy = sample_valid | delay_valid_q | next_sample_valid | reference_valid | product_valid_q
              | term_valid_q | sum_done;

endmodule
