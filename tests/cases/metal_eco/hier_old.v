/* two ID bits, 0b01, from a wrapper module kept apart */
module top(sel, id_out);
  input sel;
  output [1:0] id_out;
  wire _1_;
  wire _2_;
  id_straps \u_id  (.id({ _2_, _1_ }));
  sg13g2_nand2_1 _10_ (.A(sel), .B(_1_), .Y(id_out[0]));
  sg13g2_nand2_1 _11_ (.A(sel), .B(_2_), .Y(id_out[1]));
endmodule
module id_straps(id);
  output [1:0] id;
  wire _3_;
  wire _4_;
  sg13g2_tiehi \g_bit[0].u_high  (.L_HI(id[0]));
  sg13g2_tielo \g_bit[0].u_low  (.L_LO(_3_));
  sg13g2_tiehi \g_bit[1].u_high  (.L_HI(_4_));
  sg13g2_tielo \g_bit[1].u_low  (.L_LO(id[1]));
endmodule
