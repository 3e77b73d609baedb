module tied (clk, d, q);
  input clk;
  input d;
  output q;
  wire high;
  sg13g2_tiehi tie (.L_HI(high));
  sg13g2_dfrbp_1 flop (.CLK(clk), .D(d), .Q(q), .RESET_B(high));
endmodule
