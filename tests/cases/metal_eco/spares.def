VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 40000 ) ;
COMPONENTS 9 ;
    - u_id.g_bit\[0\].u_high sg13g2_tiehi + PLACED ( 4800 3780 ) N ;
    - u_id.g_bit\[0\].u_low sg13g2_tielo + PLACED ( 6720 3780 ) N ;
    - _10_ sg13g2_nand2_1 + PLACED ( 9600 3780 ) N ;
    - _11_ sg13g2_nand2_1 + PLACED ( 100000 3780 ) N ;
    - spare_near.u_low sg13g2_tielo + PLACED ( 110000 3780 ) N ;
    - spare_far.u_low sg13g2_tielo + PLACED ( 190000 3780 ) N ;
    - spare_near.u_inv sg13g2_inv_1 + PLACED ( 112000 3780 ) N ;
    - spare_used.u_low sg13g2_tielo + PLACED ( 104000 3780 ) N ;
    - FILLER_0 sg13g2_fill_2 + PLACED ( 0 3780 ) N ;
END COMPONENTS
NETS 4 ;
    - hi0 ( u_id.g_bit\[0\].u_high L_HI ) ( _10_ B ) + USE SIGNAL
      + ROUTED Metal2 ( 5000 5000 ) ( 9800 * ) ;
    - lo0 ( u_id.g_bit\[0\].u_low L_LO ) + USE SIGNAL ;
    - hi1 ( _11_ B ) ( u_id.g_bit\[0\].u_high L_HI ) + USE SIGNAL ;
    - busy ( spare_used.u_low L_LO ) ( _11_ A ) + USE SIGNAL ;
END NETS
END DESIGN
