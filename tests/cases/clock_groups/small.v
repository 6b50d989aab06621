module seedeater (core_clk);
 input core_clk;
 sg13g2_buf_16 clkbuf_0_core_clk (.A(core_clk),
    .X(clknet_0_core_clk));
 sg13g2_slgcp_1 \u_core.u_recip.g_row[3].u_cg.u_gate  (.GATE(enable),
    .SCE(scan_en),
    .CLK(clknet_0_core_clk),
    .GCLK(row_clk));
 sg13g2_buf_8 clkbuf_0_row_clk (.A(row_clk),
    .X(clknet_0_row_clk));
 sg13g2_sdfrbpq_1 \u_core.u_recip.g_row[3].row_entry[0]$_DFF_P_  (.Q(q0),
    .CLK(clknet_0_row_clk),
    .D(d0));
 sg13g2_sdfrbpq_1 \u_core.u_recip.g_row[3].row_entry[1]$_DFF_P_  (.Q(q1),
    .CLK(clknet_0_row_clk),
    .D(d1));
 sg13g2_sdfrbpq_1 \u_core.free[0]$_DFF_P_  (.Q(q2),
    .CLK(clknet_0_core_clk),
    .D(d2));
endmodule
