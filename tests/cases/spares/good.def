VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN seedeater ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
PINS 2 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
COMPONENTS 13 ;
    - flop0 sg13g2_sdfrbpq_1 + PLACED ( 10080 11340 ) N ;
    - flop1 sg13g2_sdfrbpq_1 + PLACED ( 30240 11340 ) N ;
    - reader sg13g2_a22oi_1 + PLACED ( 50400 49140 ) N ;
    - u_reg_port.u_id.g_bit\[0\].u_high sg13g2_tiehi + PLACED ( 53280 49140 ) N ;
    - u_reg_port.u_id.g_bit\[0\].u_low sg13g2_tielo + PLACED ( 55200 49140 ) N ;
    - u_reg_port.u_id.g_bit\[1\].u_high sg13g2_tiehi + PLACED ( 57120 49140 ) N ;
    - u_reg_port.u_id.g_bit\[1\].u_low sg13g2_tielo + PLACED ( 59040 49140 ) N ;
    - spare_c0_nand2_1_0 sg13g2_nand2_1 + FIXED ( 100320 98280 ) N ;
    - spare_c0_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + FIXED ( 102240 98280 ) N ;
    - spare_c0_tielo_0 sg13g2_tielo + FIXED ( 119040 98280 ) N ;
    - spare_c0_tie_0 sg13g2_tielo + FIXED ( 120960 98280 ) N ;
    - FILLER_0 sg13g2_fill_1 + PLACED ( 199000 199000 ) N ;
    - far_inv sg13g2_inv_1 + PLACED ( 150240 150360 ) N ;
END COMPONENTS
NETS 10 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop0 SCD ) ;
    - q0 ( flop0 Q ) ( flop1 SCD ) ;
    - scan_out[0] ( flop1 Q ) ( PIN scan_out[0] ) ;
    - u_reg_port.u_id.id\[0\] ( u_reg_port.u_id.g_bit\[0\].u_low L_LO ) ( reader A1 ) ;
    - u_reg_port.u_id.id\[1\] ( u_reg_port.u_id.g_bit\[1\].u_high L_HI ) ( reader A2 ) ;
    - _001_ ( u_reg_port.u_id.g_bit\[0\].u_high L_HI ) ;
    - _002_ ( u_reg_port.u_id.g_bit\[1\].u_low L_LO ) ;
    - spare_c0_tie_0_net ( spare_c0_tie_0 L_LO ) ( spare_c0_nand2_1_0 A ) ( spare_c0_nand2_1_0 B )
      ( spare_c0_sdfrbpq_1_0 D ) ( spare_c0_sdfrbpq_1_0 CLK ) ( spare_c0_sdfrbpq_1_0 RESET_B )
      ( spare_c0_sdfrbpq_1_0 SCD ) ( spare_c0_sdfrbpq_1_0 SCE ) ;
    - far ( far_inv Y ) ;
END NETS
END DESIGN
