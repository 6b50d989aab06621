module seedeater (core_clk, rst_n, scan_en, scan_in, unit_on, write0, write1, shadow_write);
 sg13g2_slgcp_1 \u_core.u_cg_recip.u_gate  (.CLK(core_clk),
    .GATE(unit_on),
    .SCE(scan_en),
    .GCLK(unit_clk));
 sg13g2_buf_4 clkbuf_leaf_1 (.A(unit_clk),
    .X(clknet_leaf_1));
 sg13g2_buf_4 clkbuf_leaf_2 (.A(core_clk),
    .X(clknet_leaf_2));
 sg13g2_buf_1 sel_r0_0 (.A(write0),
    .X(write0_load));
 sg13g2_inv_1 seln_r0_0 (.A(write0),
    .Y(write0_hold));
 sg13g2_a22oi_1 mux_r0_0 (.A1(write0_hold),
    .A2(\u_core.u_recip.row_buffer[0][0] ),
    .B1(\row_data[0] ),
    .B2(write0_load),
    .Y(mux_r0_0_n));
 sg13g2_inv_1 muxinv_r0_0 (.A(mux_r0_0_n),
    .Y(d_r0_0));
 sg13g2_sdfrbpq_1 \u_core.u_recip.row_buffer[0][0]$_DFFE_PP_  (.Q(\u_core.u_recip.row_buffer[0][0] ),
    .CLK(clknet_leaf_1),
    .RESET_B(rst_n),
    .SCD(scan_in),
    .D(d_r0_0),
    .SCE(scan_en));
 sg13g2_buf_1 sel_r1_0 (.A(write1),
    .X(write1_load));
 sg13g2_inv_1 seln_r1_0 (.A(write1),
    .Y(write1_hold));
 sg13g2_a22oi_1 mux_r1_0 (.A1(write1_hold),
    .A2(\u_core.u_recip.row_buffer[1][0] ),
    .B1(\row_data[0] ),
    .B2(write1_load),
    .Y(mux_r1_0_n));
 sg13g2_inv_1 muxinv_r1_0 (.A(mux_r1_0_n),
    .Y(d_r1_0));
 sg13g2_sdfrbpq_1 \u_core.u_recip.row_buffer[1][0]$_DFFE_PP_  (.Q(\u_core.u_recip.row_buffer[1][0] ),
    .CLK(clknet_leaf_1),
    .RESET_B(rst_n),
    .SCD(scan_in),
    .D(d_r1_0),
    .SCE(scan_en));
 sg13g2_buf_1 sel_r0_1 (.A(write0),
    .X(write0_load));
 sg13g2_inv_1 seln_r0_1 (.A(write0),
    .Y(write0_hold));
 sg13g2_a22oi_1 mux_r0_1 (.A1(write0_hold),
    .A2(\u_core.u_recip.row_buffer[0][1] ),
    .B1(\row_data[1] ),
    .B2(write0_load),
    .Y(mux_r0_1_n));
 sg13g2_inv_1 muxinv_r0_1 (.A(mux_r0_1_n),
    .Y(d_r0_1));
 sg13g2_sdfrbpq_1 \u_core.u_recip.row_buffer[0][1]$_DFFE_PP_  (.Q(\u_core.u_recip.row_buffer[0][1] ),
    .CLK(clknet_leaf_1),
    .RESET_B(rst_n),
    .SCD(scan_in),
    .D(d_r0_1),
    .SCE(scan_en));
 sg13g2_buf_1 sel_r1_1 (.A(write1),
    .X(write1_load));
 sg13g2_inv_1 seln_r1_1 (.A(write1),
    .Y(write1_hold));
 sg13g2_a22oi_1 mux_r1_1 (.A1(write1_hold),
    .A2(\u_core.u_recip.row_buffer[1][1] ),
    .B1(\row_data[1] ),
    .B2(write1_load),
    .Y(mux_r1_1_n));
 sg13g2_inv_1 muxinv_r1_1 (.A(mux_r1_1_n),
    .Y(d_r1_1));
 sg13g2_sdfrbpq_1 \u_core.u_recip.row_buffer[1][1]$_DFFE_PP_  (.Q(\u_core.u_recip.row_buffer[1][1] ),
    .CLK(clknet_leaf_1),
    .RESET_B(rst_n),
    .SCD(scan_in),
    .D(d_r1_1),
    .SCE(scan_en));
 sg13g2_buf_1 sel_r0_2 (.A(write0),
    .X(write0_load));
 sg13g2_inv_1 seln_r0_2 (.A(write0),
    .Y(write0_hold));
 sg13g2_a22oi_1 mux_r0_2 (.A1(write0_hold),
    .A2(\u_core.u_recip.row_buffer[0][2] ),
    .B1(\row_data[2] ),
    .B2(write0_load),
    .Y(mux_r0_2_n));
 sg13g2_inv_1 muxinv_r0_2 (.A(mux_r0_2_n),
    .Y(d_r0_2));
 sg13g2_sdfrbpq_1 \u_core.u_recip.row_buffer[0][2]$_DFFE_PP_  (.Q(\u_core.u_recip.row_buffer[0][2] ),
    .CLK(clknet_leaf_1),
    .RESET_B(rst_n),
    .SCD(scan_in),
    .D(d_r0_2),
    .SCE(scan_en));
 sg13g2_buf_1 sel_r1_2 (.A(write1),
    .X(write1_load));
 sg13g2_inv_1 seln_r1_2 (.A(write1),
    .Y(write1_hold));
 sg13g2_a22oi_1 mux_r1_2 (.A1(write1_hold),
    .A2(\u_core.u_recip.row_buffer[1][2] ),
    .B1(\row_data[2] ),
    .B2(write1_load),
    .Y(mux_r1_2_n));
 sg13g2_inv_1 muxinv_r1_2 (.A(mux_r1_2_n),
    .Y(d_r1_2));
 sg13g2_sdfrbpq_1 \u_core.u_recip.row_buffer[1][2]$_DFFE_PP_  (.Q(\u_core.u_recip.row_buffer[1][2] ),
    .CLK(clknet_leaf_1),
    .RESET_B(rst_n),
    .SCD(scan_in),
    .D(d_r1_2),
    .SCE(scan_en));
 sg13g2_buf_1 sel_r0_3 (.A(write0),
    .X(write0_load));
 sg13g2_inv_1 seln_r0_3 (.A(write0),
    .Y(write0_hold));
 sg13g2_a22oi_1 mux_r0_3 (.A1(write0_hold),
    .A2(\u_core.u_recip.row_buffer[0][3] ),
    .B1(\row_data[3] ),
    .B2(write0_load),
    .Y(mux_r0_3_n));
 sg13g2_inv_1 muxinv_r0_3 (.A(mux_r0_3_n),
    .Y(d_r0_3));
 sg13g2_sdfrbpq_1 \u_core.u_recip.row_buffer[0][3]$_DFFE_PP_  (.Q(\u_core.u_recip.row_buffer[0][3] ),
    .CLK(clknet_leaf_1),
    .RESET_B(rst_n),
    .SCD(scan_in),
    .D(d_r0_3),
    .SCE(scan_en));
 sg13g2_buf_1 sel_r1_3 (.A(write1),
    .X(write1_load));
 sg13g2_inv_1 seln_r1_3 (.A(write1),
    .Y(write1_hold));
 sg13g2_a22oi_1 mux_r1_3 (.A1(write1_hold),
    .A2(\u_core.u_recip.row_buffer[1][3] ),
    .B1(\row_data[3] ),
    .B2(write1_load),
    .Y(mux_r1_3_n));
 sg13g2_inv_1 muxinv_r1_3 (.A(mux_r1_3_n),
    .Y(d_r1_3));
 sg13g2_sdfrbpq_1 \u_core.u_recip.row_buffer[1][3]$_DFFE_PP_  (.Q(\u_core.u_recip.row_buffer[1][3] ),
    .CLK(clknet_leaf_1),
    .RESET_B(rst_n),
    .SCD(scan_in),
    .D(d_r1_3),
    .SCE(scan_en));
 sg13g2_buf_1 sel_p_0 (.A(shadow_write),
    .X(shadow_write_load));
 sg13g2_inv_1 seln_p_0 (.A(shadow_write),
    .Y(shadow_write_hold));
 sg13g2_a22oi_1 mux_p_0 (.A1(shadow_write_hold),
    .A2(\u_reg_port.shadow_mask[0] ),
    .B1(\reg_wdata[0] ),
    .B2(shadow_write_load),
    .Y(mux_p_0_n));
 sg13g2_inv_1 muxinv_p_0 (.A(mux_p_0_n),
    .Y(d_p_0));
 sg13g2_sdfrbpq_1 \u_reg_port.shadow_mask[0]$_DFFE_PP_  (.Q(\u_reg_port.shadow_mask[0] ),
    .CLK(clknet_leaf_2),
    .RESET_B(rst_n),
    .SCD(scan_in),
    .D(d_p_0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_core.u_recip.pend_rm[0]$_DFFE_PP_  (.Q(\u_core.u_recip.pend_rm[0] ),
    .CLK(clknet_leaf_2),
    .RESET_B(rst_n),
    .SCD(scan_in),
    .D(\rm_next[0] ),
    .SCE(scan_en));
 sg13g2_buf_1 sel_p_1 (.A(shadow_write),
    .X(shadow_write_load));
 sg13g2_inv_1 seln_p_1 (.A(shadow_write),
    .Y(shadow_write_hold));
 sg13g2_a22oi_1 mux_p_1 (.A1(shadow_write_hold),
    .A2(\u_reg_port.shadow_mask[1] ),
    .B1(\reg_wdata[1] ),
    .B2(shadow_write_load),
    .Y(mux_p_1_n));
 sg13g2_inv_1 muxinv_p_1 (.A(mux_p_1_n),
    .Y(d_p_1));
 sg13g2_sdfrbpq_1 \u_reg_port.shadow_mask[1]$_DFFE_PP_  (.Q(\u_reg_port.shadow_mask[1] ),
    .CLK(clknet_leaf_2),
    .RESET_B(rst_n),
    .SCD(scan_in),
    .D(d_p_1),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_core.u_recip.pend_rm[1]$_DFFE_PP_  (.Q(\u_core.u_recip.pend_rm[1] ),
    .CLK(clknet_leaf_2),
    .RESET_B(rst_n),
    .SCD(scan_in),
    .D(\rm_next[1] ),
    .SCE(scan_en));
endmodule
