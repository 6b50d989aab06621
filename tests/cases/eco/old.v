module top(clk, rst_n, a, b, y);
  input clk;
  input rst_n;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire q1;
  wire q2;
  nand2 _1_ (.A(a), .B(b), .Y(n1));
  dff \r1$_DFF_PP0_  (.D(n1), .CLK(clk), .RESET_B(rst_n), .Q(q1));
  inv _2_ (.A(q1), .Y(n2));
  dff \r2$_DFF_PP1_  (.D(n2), .CLK(clk), .RESET_B(rst_n), .Q(q2));
  buf _3_ (.A(q2), .X(y));
endmodule
