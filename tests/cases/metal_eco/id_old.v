/* three ID bits, 0b101, each from a pair of ties */
module top(sel, data, id_out);
  input sel;
  input [1:0] data;
  output [2:0] id_out;
  wire \u_id.g_bit[0].high_net ;
  wire \u_id.g_bit[0].low_net ;
  wire \u_id.g_bit[1].high_net ;
  wire \u_id.g_bit[1].low_net ;
  wire \u_id.g_bit[2].high_net ;
  wire \u_id.g_bit[2].low_net ;
  wire _1_;
  wire _2_;
  sg13g2_tiehi \u_id.g_bit[0].u_high  (.L_HI(\u_id.g_bit[0].high_net ));
  sg13g2_tielo \u_id.g_bit[0].u_low  (.L_LO(\u_id.g_bit[0].low_net ));
  sg13g2_tiehi \u_id.g_bit[1].u_high  (.L_HI(\u_id.g_bit[1].high_net ));
  sg13g2_tielo \u_id.g_bit[1].u_low  (.L_LO(\u_id.g_bit[1].low_net ));
  sg13g2_tiehi \u_id.g_bit[2].u_high  (.L_HI(\u_id.g_bit[2].high_net ));
  sg13g2_tielo \u_id.g_bit[2].u_low  (.L_LO(\u_id.g_bit[2].low_net ));
  sg13g2_nand2_1 _10_ (.A(sel), .B(\u_id.g_bit[0].high_net ), .Y(id_out[0]));
  sg13g2_nand2_1 _11_ (.A(sel), .B(\u_id.g_bit[1].low_net ), .Y(id_out[1]));
  sg13g2_nand2_1 _12_ (.A(sel), .B(\u_id.g_bit[2].high_net ), .Y(_1_));
  sg13g2_inv_1 _13_ (.A(_1_), .Y(_2_));
  sg13g2_nor2_1 _14_ (.A(_2_), .B(data[1]), .Y(id_out[2]));
endmodule
