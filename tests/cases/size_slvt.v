// Gate netlist with one SLVT cell, which the size report must refuse
module size_slvt (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;
  INVx1_ASAP7_75t_R u_inv (.A(d), .Y(n1));
  NAND2xp5_ASAP7_75t_SL u_nand (.A(n1), .B(d), .Y(n2));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n2), .QN(q));
endmodule
