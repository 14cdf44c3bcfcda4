// Image buffer on the withdrawn 1024 x 64 shape

module icb_engine(clk, enable, write, address, write_data, read_data);
  input clk;
  input enable;
  input write;
  input [9:0] address;
  input [63:0] write_data;
  output [63:0] read_data;
  wire read;

  sg13g2_inv_1 read_cell (.A(write), .Y(read));
  RM_IHPSG13_1P_1024x64_c2_bm_bist \store_a.buffer[0].ram.macro  (
    .A_CLK(clk),
    .A_MEN(enable),
    .A_WEN(write),
    .A_REN(read),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DOUT(read_data)
  );
endmodule
