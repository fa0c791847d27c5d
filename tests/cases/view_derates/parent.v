module parent (clk, d, q);
  input clk;
  input d;
  output q;
  wire d0;
  BUFx2_ASAP7_75t_R input_buffer (.A(d), .Y(d0));
  block u_block (.clk(clk), .d(d0), .q(q));
endmodule
