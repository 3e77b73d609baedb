module cleared (clk, reset_n, d, q);
  input clk;
  input reset_n;
  input d;
  output q;
  sg13g2_dfrbp_1 flop (.CLK(clk), .D(d), .Q(q), .RESET_B(reset_n));
endmodule
