module hold_case (clk, d, q);
 input clk;
 input d;
 output q;
 wire n1;
 wire n2;
 BUFx2_ASAP7_75t_R input1 (.A(d), .Y(n1));
 BUFx4_ASAP7_75t_R hold1 (.A(n1), .Y(n2));
 DFFHQNx1_ASAP7_75t_R q_reg (.CLK(clk),
    .D(n2),
