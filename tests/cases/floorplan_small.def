VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN seedeater ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2493600 2169720 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 4950 BY 1 STEP 480 0 ;
COMPONENTS 35 ;
    - u_core.u_factor_bank\[0\].u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 10080 1821920 ) N + HALO 10000 10000 10000 10000 ;
    - u_core.u_factor_bank\[1\].u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 804560 1821920 ) N + HALO 10000 10000 10000 10000 ;
    - u_core.u_factor_bank\[2\].u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 1599040 1519560 ) N + HALO 10000 10000 10000 10000 ;
    - u_core.u_factor_bank\[3\].u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 10080 11340 ) FS + HALO 10000 10000 10000 10000 ;
    - u_core.u_factor_bank\[4\].u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 804560 11340 ) FS + HALO 10000 10000 10000 10000 ;
    - u_core.u_factor_bank\[5\].u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 1599040 11340 ) FS + HALO 10000 10000 10000 10000 ;
    - u_stream_banks.u_gram_bank\[0\].u_sram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 10080 1239980 ) FS + HALO 10000 10000 10000 10000 ;
    - u_stream_banks.u_gram_bank\[1\].u_sram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 10080 1530950 ) N + HALO 10000 10000 10000 10000 ;
    - u_stream_banks.u_mf_bank\[0\].u_sram.u_macro RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 10080 447430 ) FS + HALO 10000 10000 10000 10000 ;
    - u_stream_banks.u_mf_bank\[1\].u_sram.u_macro RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 10080 883520 ) N + HALO 10000 10000 10000 10000 ;
    - u_core.chain0_a_reg sg13g2_sdfrbpq_1 + PLACED ( 600000 400000 ) N ;
    - u_core.chain0_b_reg sg13g2_sdfrbpq_1 + PLACED ( 620000 403780 ) N ;
    - u_core.chain1_a_reg sg13g2_sdfrbpq_1 + PLACED ( 800000 400000 ) N ;
    - u_core.chain1_b_reg sg13g2_sdfrbpq_1 + PLACED ( 820000 403780 ) N ;
    - u_core.chain2_a_reg sg13g2_sdfrbpq_1 + PLACED ( 1000000 400000 ) N ;
    - u_core.chain2_b_reg sg13g2_sdfrbpq_1 + PLACED ( 1020000 403780 ) N ;
    - u_core.chain3_a_reg sg13g2_sdfrbpq_1 + PLACED ( 1200000 400000 ) N ;
    - u_core.chain3_b_reg sg13g2_sdfrbpq_1 + PLACED ( 1220000 403780 ) N ;
    - u_core.chain4_a_reg sg13g2_sdfrbpq_1 + PLACED ( 1400000 400000 ) N ;
    - u_core.chain4_b_reg sg13g2_sdfrbpq_1 + PLACED ( 1420000 403780 ) N ;
    - u_core.chain5_a_reg sg13g2_sdfrbpq_1 + PLACED ( 1600000 400000 ) N ;
    - u_core.chain5_b_reg sg13g2_sdfrbpq_1 + PLACED ( 1620000 403780 ) N ;
    - u_core.chain6_a_reg sg13g2_sdfrbpq_1 + PLACED ( 1800000 400000 ) N ;
    - u_core.chain6_b_reg sg13g2_sdfrbpq_1 + PLACED ( 1820000 403780 ) N ;
    - u_core.chain7_a_reg sg13g2_sdfrbpq_1 + PLACED ( 2000000 400000 ) N ;
    - u_core.chain7_b_reg sg13g2_sdfrbpq_1 + PLACED ( 2020000 403780 ) N ;
    - scan_in[0]_buffer sg13g2_buf_4 + PLACED ( 2389440 11340 ) N ;
    - clkbuf_0_core_clk sg13g2_buf_16 + PLACED ( 1200000 600000 ) N ;
    - clkbuf_1_0__f_core_clk sg13g2_buf_8 + PLACED ( 1400000 600000 ) N ;
    - u_core.u_lane_gate.u_gate sg13g2_slgcp_1 + PLACED ( 1300000 600000 ) N ;
    - clkbuf_0_ctl_clk sg13g2_buf_8 + PLACED ( 2000000 600000 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 810000 420000 ) N ;
    - u_core.scan_inv_a sg13g2_inv_1 + PLACED ( 1010000 420000 ) N ;
    - u_core.scan_inv_b sg13g2_inv_1 + PLACED ( 1012000 420000 ) N ;
    - u_core.lockup6 sg13g2_dlhq_1 + PLACED ( 1810000 420000 ) N ;
END COMPONENTS
PINS 23 ;
    - gram_data[0] + NET gram_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -360 ) ( 100 360 )
        + PLACED ( 360 1481135 ) N ;
    - mf_data[0] + NET mf_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -360 ) ( 100 360 )
        + PLACED ( 360 833705 ) N ;
    - sym_data[0] + NET sym_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2493240 933680 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2386520 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2389520 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2391520 360 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2393520 360 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2395520 360 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2397520 360 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2399520 360 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2401520 360 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2403520 360 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2405520 360 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2407520 360 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2409520 360 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2411520 360 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2413520 360 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2415520 360 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2417520 360 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2419520 360 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2421520 360 ) N ;
    - ctl_clk + NET ctl_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2423520 360 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2000 -1000000 ) ( 2000 1000000 )
        + PLACED ( 100000 1080000 ) N ;
END PINS
BLOCKAGES 7 ;
    - PLACEMENT RECT ( 2193600 1869720 ) ( 2493600 2169720 ) ;
    - PLACEMENT RECT ( 1589040 1866020 ) ( 2193600 2158380 ) ;
    - LAYER Metal1 RECT ( 2193600 1869720 ) ( 2493600 2169720 ) ;
    - LAYER Metal2 RECT ( 2193600 1869720 ) ( 2493600 2169720 ) ;
    - LAYER Metal3 RECT ( 2193600 1869720 ) ( 2493600 2169720 ) ;
    - LAYER Metal4 RECT ( 2193600 1869720 ) ( 2493600 2169720 ) ;
    - LAYER Metal5 RECT ( 2193600 1869720 ) ( 2493600 2169720 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 100000 11340 ) ( 100000 2158380 )
      NEW Metal5 2000 + SHAPE STRIPE ( 10080 500000 ) ( 426720 500000 ) + USE POWER ;
END SPECIALNETS
NETS 35 ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_in[0]_buffer A ) + USE SIGNAL ;
    - scan_in[0]_buffered ( scan_in[0]_buffer X ) ( u_core.chain0_a_reg SCD ) + USE SIGNAL ;
    - u_core.chain0_a ( u_core.chain0_a_reg Q ) ( u_core.chain0_b_reg SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_core.chain0_b_reg Q ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_core.chain1_a_reg SCD ) + USE SIGNAL ;
    - u_core.chain1_a ( u_core.chain1_a_reg Q ) ( hold1 A ) + USE SIGNAL ;
    - hold_net1 ( hold1 X ) ( u_core.chain1_b_reg SCD ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_core.chain1_b_reg Q ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_core.chain2_a_reg SCD ) + USE SIGNAL ;
    - u_core.chain2_a ( u_core.chain2_a_reg Q ) ( u_core.scan_inv_a A ) + USE SIGNAL ;
    - u_core.chain2_a_n ( u_core.scan_inv_a Y ) ( u_core.scan_inv_b A ) + USE SIGNAL ;
    - u_core.chain2_a_p ( u_core.scan_inv_b Y ) ( u_core.chain2_b_reg SCD ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_core.chain2_b_reg Q ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_core.chain3_a_reg SCD ) + USE SIGNAL ;
    - u_core.chain3_a ( u_core.chain3_a_reg Q ) ( u_core.chain3_b_reg SCD ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_core.chain3_b_reg Q ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_core.chain4_a_reg SCD ) + USE SIGNAL ;
    - u_core.chain4_a ( u_core.chain4_a_reg Q ) ( u_core.chain4_b_reg SCD ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( u_core.chain4_b_reg Q ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_core.chain5_a_reg SCD ) + USE SIGNAL ;
    - u_core.chain5_a ( u_core.chain5_a_reg Q ) ( u_core.chain5_b_reg SCD ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( u_core.chain5_b_reg Q ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_core.chain6_a_reg SCD ) + USE SIGNAL ;
    - u_core.chain6_a ( u_core.chain6_a_reg Q ) ( u_core.lockup6 D ) + USE SIGNAL ;
    - u_core.chain6_lockup ( u_core.lockup6 Q ) ( u_core.chain6_b_reg SCD ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( u_core.chain6_b_reg Q ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_core.chain7_a_reg SCD ) + USE SIGNAL ;
    - u_core.chain7_a ( u_core.chain7_a_reg Q ) ( u_core.chain7_b_reg SCD ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( u_core.chain7_b_reg Q ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) + USE CLOCK ;
    - clknet_0_core_clk ( clkbuf_0_core_clk X ) ( u_core.u_lane_gate.u_gate CLK ) ( u_core.lockup6 GATE ) ( u_core.chain0_a_reg CLK ) ( u_core.chain0_b_reg CLK ) ( u_core.chain1_a_reg CLK ) ( u_core.chain1_b_reg CLK ) ( u_core.chain2_a_reg CLK ) ( u_core.chain2_b_reg CLK ) + USE CLOCK ;
    - u_core.gclk ( u_core.u_lane_gate.u_gate GCLK ) ( clkbuf_1_0__f_core_clk A ) + USE CLOCK ;
    - clknet_1_0__leaf_core_clk ( clkbuf_1_0__f_core_clk X ) ( u_core.chain3_a_reg CLK ) ( u_core.chain3_b_reg CLK ) ( u_core.chain4_a_reg CLK ) ( u_core.chain4_b_reg CLK ) ( u_core.chain5_a_reg CLK ) ( u_core.chain5_b_reg CLK ) ( u_core.chain6_a_reg CLK ) ( u_core.chain6_b_reg CLK ) + USE CLOCK ;
    - ctl_clk ( PIN ctl_clk ) ( clkbuf_0_ctl_clk A ) + USE CLOCK ;
    - clknet_0_ctl_clk ( clkbuf_0_ctl_clk X ) ( u_core.chain7_a_reg CLK ) ( u_core.chain7_b_reg CLK ) + USE CLOCK ;
END NETS
END DESIGN
