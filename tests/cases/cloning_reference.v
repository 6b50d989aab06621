module lanes(clk, d, e, y);
  input clk;
  input [1:0] d;
  input e;
  output [3:0] y;
  wire [1:0] \u_lanes.bc_pre ;
  wire \u_lanes.bc_go ;
  wire \u_lanes.held ;
  \$dff  #(
    .CLK_POLARITY(1'h1),
    .WIDTH(32'd2)
  ) _1_ (
    .CLK(clk),
    .D(d),
    .Q(\u_lanes.bc_pre )
  );
  \$dff  #(
    .CLK_POLARITY(1'h1),
    .WIDTH(32'd1)
  ) _2_ (
    .CLK(clk),
    .D(e),
    .Q(\u_lanes.bc_go )
  );
  \$dff  #(
    .CLK_POLARITY(1'h1),
    .WIDTH(32'd1)
  ) _3_ (
    .CLK(clk),
    .D(e),
    .Q(\u_lanes.held )
  );
  assign y = { \u_lanes.bc_pre , \u_lanes.bc_go , \u_lanes.held };
endmodule
