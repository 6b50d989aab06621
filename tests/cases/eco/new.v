module top(clk, rst_n, a, b, y);
  input clk;
  input rst_n;
  input a;
  input b;
  output y;
  wire n1;
  wire n1b;
  wire n2;
  wire n3;
  wire q1;
  wire q2;
  wire q3;
  wire q3n;
  wire n4;
  wire n5;
  wire q4;
  inv _7_ (.A(a), .Y(n1b));
  nor2 _8_ (.A(n1b), .B(n3), .Y(n1));
  inv _9_ (.A(b), .Y(n3));
  dff \r1$_DFF_PP0_  (.D(n1), .CLK(clk), .RESET_B(rst_n), .Q(q1));
  buf _4_ (.A(q1), .X(n2));
  dff \r2$_DFF_PP0_  (.D(n2), .CLK(clk), .RESET_B(rst_n), .Q(q2));
  nand2 _5_ (.A(q1), .B(q2), .Y(q3n));
  dff \r3$_DFF_PP0_  (.D(q3n), .CLK(clk), .RESET_B(rst_n), .Q(q3));
  inv _6_ (.A(q2), .Y(y));
  nand2 _10_ (.A(a), .B(b), .Y(n4));
  nor2 _11_ (.A(n4), .B(q3), .Y(n5));
  dff \r4$_DFF_PP0_  (.D(n5), .CLK(clk), .RESET_B(rst_n), .Q(q4));
endmodule
