VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN seedeater ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2673120 2324700 ) ;
COMPONENTS 13 ;
    - _101_ sg13g2_inv_1 + PLACED ( 800000 700000 ) N ;
    - _102_ sg13g2_buf_1 + PLACED ( 1900000 700000 ) N ;
    - u_core.u_recip.z_window0\[0\]\[0\]\$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 500000 500000 ) N ;
    - u_core.u_recip.z_window0\[0\]\[1\]\$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 520000 500000 ) N ;
    - u_core.u_recip.pivot_buffer\[0\]\[0\]\$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 2400000 500000 ) N ;
    - u_core.u_recip.pivot_buffer\[0\]\[1\]\$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 2420000 520000 ) N ;
    - _103_ sg13g2_nand2_1 + PLACED ( 2410000 600000 ) N ;
    - u_reg_port.rdata_reg\[0\]\$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 2300000 1100000 ) N ;
    - _104_ sg13g2_buf_1 + PLACED ( 2300000 1050000 ) N ;
    - u_cdc.cfg_hold\[0\]\$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 2200000 1200000 ) N ;
    - u_core.u_sequencer.mode\[0\]\$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 1800000 700000 ) N ;
    - _105_ sg13g2_buf_1 + PLACED ( 2600000 1000000 ) N ;
    - u_core.u_factor_bank\[0\].u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 1599040 11340 ) MX ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -70 -500 ) ( 70 500 )
        + PLACED ( 2400000 500 ) N ;
    - reg_rdata[0] + NET reg_rdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -70 -500 ) ( 70 500 )
        + PLACED ( 2410000 500 ) N ;
    - reg_wdata[0] + NET reg_wdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -70 -500 ) ( 70 500 )
        + PLACED ( 2420000 500 ) N ;
    - sym_data[0] + NET sym_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -70 ) ( 500 70 )
        + PLACED ( 2672620 1000000 ) N ;
END PINS
END DESIGN
