// A point whose old net n_old (an AO21) takes an AND with input a: the push-in moves it
// into the AO21 by a new net on the early pin B.
module pushin_case (a, b, c, y);
  input a;
  input b;
  input c;
  output y;
  wire n_old;
  AO21x1_ASAP7_75t_R u_d (.A1(a), .A2(b), .B(c), .Y(n_old));
  INVx1_ASAP7_75t_R u_sink (.A(n_old), .Y(y));
endmodule
