VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lanes ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 16 ;
    - u_lanes.bc_pre\[0\]$_DFF_P_ SCANFLOP + PLACED ( 10000 10000 ) N ;
    - u_lanes.bc_pre\[0\]$_DFF_P__clone1 SCANFLOP + PLACED ( 60000 10000 ) N ;
    - u_lanes.bc_pre\[1\]$_DFF_P_ SCANFLOP + PLACED ( 10000 20000 ) N ;
    - u_lanes.bc_go$_DFF_P_ SCANFLOP + PLACED ( 10000 30000 ) N ;
    - u_lanes.bc_go$_DFF_P__7 TIEHI + PLACED ( 12000 30000 ) N ;
    - u_lanes.held$_DFF_P_ SCANFLOP + PLACED ( 10000 40000 ) N ;
    - pre_buffer BUF + PLACED ( 20000 10000 ) N ;
    - pre_inverter INV + PLACED ( 30000 10000 ) N ;
    - load1 NAND + PLACED ( 20000 20000 ) N ;
    - load2 NAND + PLACED ( 22000 20000 ) N ;
    - load3 NAND + PLACED ( 24000 20000 ) N ;
    - load4 NAND + PLACED ( 26000 20000 ) N ;
    - load5 NAND + PLACED ( 28000 20000 ) N ;
    - load6 NAND + PLACED ( 60000 20000 ) N ;
    - load7 NAND + PLACED ( 62000 20000 ) N ;
    - load8 NAND + PLACED ( 64000 20000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - d[0] + NET d[0] + DIRECTION INPUT + USE SIGNAL ;
    - d[1] + NET d[1] + DIRECTION INPUT + USE SIGNAL ;
    - e + NET e + DIRECTION INPUT + USE SIGNAL ;
    - y[3] + NET pre1_q + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 16 ;
    - clk ( PIN clk ) ( u_lanes.bc_pre\[0\]$_DFF_P_ CLK ) ( u_lanes.bc_pre\[0\]$_DFF_P__clone1 CLK )
      ( u_lanes.bc_pre\[1\]$_DFF_P_ CLK ) ( u_lanes.bc_go$_DFF_P_ CLK ) ( u_lanes.held$_DFF_P_ CLK ) + USE SIGNAL ;
    - d[0] ( PIN d[0] ) ( u_lanes.bc_pre\[0\]$_DFF_P_ D ) ( u_lanes.bc_pre\[0\]$_DFF_P__clone1 D ) + USE SIGNAL ;
    - d[1] ( PIN d[1] ) ( u_lanes.bc_pre\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - e ( PIN e ) ( u_lanes.bc_go$_DFF_P_ D ) ( u_lanes.held$_DFF_P_ D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_lanes.bc_pre\[0\]$_DFF_P_ SCE ) ( u_lanes.bc_pre\[0\]$_DFF_P__clone1 SCE )
      ( u_lanes.bc_pre\[1\]$_DFF_P_ SCE ) ( u_lanes.bc_go$_DFF_P_ SCE ) ( u_lanes.held$_DFF_P_ SCE ) + USE SIGNAL ;
    - reset_high ( u_lanes.bc_go$_DFF_P__7 L_HI ) ( u_lanes.bc_pre\[0\]$_DFF_P_ RESET_B ) ( u_lanes.bc_pre\[0\]$_DFF_P__clone1 RESET_B )
      ( u_lanes.bc_pre\[1\]$_DFF_P_ RESET_B ) ( u_lanes.bc_go$_DFF_P_ RESET_B ) ( u_lanes.held$_DFF_P_ RESET_B ) + USE SIGNAL ;
    - u_lanes.bc_pre\[0\] ( u_lanes.bc_pre\[0\]$_DFF_P_ Q ) ( load1 A ) ( load2 A ) ( pre_buffer A )
      ( u_lanes.bc_pre\[1\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - pre_buffered ( pre_buffer X ) ( load3 A ) ( load4 A ) ( pre_inverter A ) + USE SIGNAL ;
    - pre_inverted ( pre_inverter Y ) ( load5 B ) + USE SIGNAL ;
    - clone1_q ( u_lanes.bc_pre\[0\]$_DFF_P__clone1 Q ) ( load6 A ) ( load7 A ) ( u_lanes.bc_go$_DFF_P_ SCD ) + USE SIGNAL ;
    - clone1_qn ( u_lanes.bc_pre\[0\]$_DFF_P__clone1 Q_N ) ( load8 A ) + USE SIGNAL ;
    - pre1_q ( u_lanes.bc_pre\[1\]$_DFF_P_ Q ) ( load1 B ) ( load2 B ) ( PIN y[3] )
      ( u_lanes.bc_pre\[0\]$_DFF_P__clone1 SCD ) + USE SIGNAL ;
    - go_q ( u_lanes.bc_go$_DFF_P_ Q ) ( load3 B ) ( u_lanes.held$_DFF_P_ SCD ) + USE SIGNAL ;
    - held_q ( u_lanes.held$_DFF_P_ Q ) ( load4 B ) ( u_lanes.bc_pre\[0\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - load_out ( load1 Y ) ( load5 A ) ( load6 B ) ( load7 B ) ( load8 B ) + USE SIGNAL ;
    - unused ( load2 Y ) + USE SIGNAL ;
END NETS
END DESIGN
