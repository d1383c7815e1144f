// 512x32 single-port SRAM wrapper around the OpenRAM macro, with registered inputs and output.
module sram_512x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic        enable_q;
  logic        write_enable_q;
  logic [8:0]  address_q;
  logic [31:0] write_data_q;
  logic        read_issued_q;   // macro sampled a read on the last edge
  logic [31:0] macro_dout;
  logic [31:0] unused_dout1;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    enable_q <= enable;
    write_enable_q <= write_enable;
    address_q <= address;
    write_data_q <= write_data;
  end

  // MACRO
  sky130_sram_2kbyte_1rw1r_32x512_8 macro (
    .clk0   (clk),
    .csb0   (~enable_q),
    .web0   (~write_enable_q),
    .wmask0 (4'hf),
    .addr0  (address_q),
    .din0   (write_data_q),
    .dout0  (macro_dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (unused_dout1)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    read_issued_q <= enable_q & ~write_enable_q;
  end

  always_ff @(posedge clk) begin
    if (read_issued_q) begin
      read_data <= macro_dout;
    end
  end

endmodule
