module dfe_lane_mem (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [2:0]  read_address,
  output logic [29:0] read_re,
  output logic [29:0] read_im,
  input  logic        write_enable,
  input  logic [2:0]  write_address,
  input  logic [29:0] write_re,
  input  logic [29:0] write_im
);

  logic [1:0] unused_spare_re;
  logic [1:0] unused_spare_im;

  // real parts in the low half of the word, imaginary parts in the high half
  dfe_sram u_sram_re (
    .clk(clk),
    .read_enable(read_enable),
    .read_address({5'b00000, read_address}),
    .read_data({unused_spare_re, read_re}),
    .write_enable(write_enable),
    .write_address({5'b00000, write_address}),
    .write_data({2'b00, write_re})
  );

  dfe_sram u_sram_im (
    .clk(clk),
    .read_enable(read_enable),
    .read_address({5'b00000, read_address}),
    .read_data({unused_spare_im, read_im}),
    .write_enable(write_enable),
    .write_address({5'b00000, write_address}),
    .write_data({2'b00, write_im})
  );

endmodule
