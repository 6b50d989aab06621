module seedeater (core_clk,
    reg_rdata,
    reg_wdata,
    sym_data);
 input core_clk;
 output [0:0] reg_rdata;
 input [0:0] reg_wdata;
 output [0:0] sym_data;

 wire \lane0_q ;
 wire \lane1_q ;
 wire \window_q0 ;
 wire \window_q1 ;
 wire \pivot_q0 ;
 wire \pivot_q1 ;
 wire _001_;
 wire _002_;
 wire _003_;
 wire _004_;
 wire \hold_q ;
 wire \mode_q ;
 wire _006_;

 sg13g2_sdfrbpq_1 \u_core.u_lanes.g_lane[0].u_lane.ep02_acc[0]$_DFF_P_  (.Q(\lane0_q ),
    .CLK(core_clk),
    .RESET_B(core_clk),
    .SCD(\lane0_q ),
    .D(_001_),
    .SCE(core_clk));
 sg13g2_sdfrbpq_1 \u_core.u_lanes.g_lane[1].u_lane.ep02_acc[0]$_DFF_P_  (.Q(\lane1_q ),
    .CLK(core_clk),
    .RESET_B(core_clk),
    .SCD(\lane1_q ),
    .D(_002_),
    .SCE(core_clk));
 sg13g2_inv_1 _101_ (.A(\window_q0 ),
    .Y(_001_));
 sg13g2_buf_1 _102_ (.A(\pivot_q0 ),
    .X(_002_));
 sg13g2_sdfrbpq_1 \u_core.u_recip.z_window0[0][0]$_DFFE_PP_  (.Q(\window_q0 ),
    .CLK(core_clk),
    .RESET_B(core_clk),
    .SCD(\window_q0 ),
    .D(\lane0_q ),
    .SCE(core_clk));
 sg13g2_sdfrbpq_1 \u_core.u_recip.z_window0[0][1]$_DFFE_PP_  (.Q(\window_q1 ),
    .CLK(core_clk),
    .RESET_B(core_clk),
    .SCD(\window_q1 ),
    .D(\window_q0 ),
    .SCE(core_clk));
 sg13g2_sdfrbpq_1 \u_core.u_recip.pivot_buffer[0][0]$_DFFE_PP_  (.Q(\pivot_q0 ),
    .CLK(core_clk),
    .RESET_B(core_clk),
    .SCD(\pivot_q0 ),
    .D(\pivot_q1 ),
    .SCE(core_clk));
 sg13g2_sdfrbpq_1 \u_core.u_recip.pivot_buffer[0][1]$_DFFE_PP_  (.Q(\pivot_q1 ),
    .CLK(core_clk),
    .RESET_B(core_clk),
    .SCD(\pivot_q1 ),
    .D(_003_),
    .SCE(core_clk));
 sg13g2_nand9_1 _103_ (.A(\lane1_q ),
    .B(\pivot_q0 ),
    .Y(_003_));
 sg13g2_sdfrbpq_1 \u_reg_port.rdata_reg[0]$_DFFE_PP0P_  (.Q(reg_rdata[0]),
    .CLK(core_clk),
    .RESET_B(core_clk),
    .SCD(reg_rdata[0]),
    .D(_004_),
    .SCE(core_clk));
 sg13g2_buf_1 _104_ (.A(reg_wdata[0]),
    .X(_004_));
 sg13g2_sdfrbpq_1 \u_cdc.cfg_hold[0]$_DFFE_PP_  (.Q(\hold_q ),
    .CLK(core_clk),
    .RESET_B(core_clk),
    .SCD(\hold_q ),
    .D(reg_rdata[0]),
    .SCE(core_clk));
 sg13g2_sdfrbpq_1 \u_core.u_sequencer.mode[0]$_DFF_P_  (.Q(\mode_q ),
    .CLK(core_clk),
    .RESET_B(core_clk),
    .SCD(\mode_q ),
    .D(\hold_q ),
    .SCE(core_clk));
 sg13g2_buf_1 _105_ (.A(\mode_q ),
    .X(sym_data[0]));
 RM_IHPSG13_1P_1024x64_c2_bm_bist \u_core.u_factor_bank[0].u_macro  (.A_DIN({\pivot_q1 ,
    \pivot_q0 }),
    .A_CLK(core_clk),
    .A_DOUT({_006_}));
endmodule
