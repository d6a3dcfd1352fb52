module cells_case (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;
  wire n3;
  DFFHQNx1_ASAP7_75t_L \u_hub.u_tlb.hit$_DFF_P_  (.CLK(clk), .D(n1), .QN(n2));
  INVx1_ASAP7_75t_R g1 (.A(d), .Y(n1));
  INVx1_ASAP7_75t_R g2 (.A(n2), .Y(q));
  AND2x2_ASAP7_75t_R g3 (.A(n2), .B(d), .Y(n3));
endmodule
