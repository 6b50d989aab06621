set "::so::activity(core_clk)" {2e+08 0.5}
set "::so::activity(u_core.u_recip.g_row\[3\].row_entry\[0\]$_DFF_P_.CLK)" {1e+06 0.01}
set "::so::activity(u_core.u_recip.g_row\[3\].row_entry\[1\]$_DFF_P_.CLK)" {1e+06 0.01}
set "::so::activity(u_core.free\[0\]$_DFF_P_.CLK)" {2e+08 0.5}
