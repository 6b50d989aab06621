VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lanes ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 51 ;
    - u_lanes.bc_pre\[0\]$_DFF_P_ SCANFLOP + PLACED ( 10000 10000 ) N ;
    - u_lanes.bc_pre\[0\]$_DFF_P__clone1 SCANFLOP + PLACED ( 60000 10000 ) N ;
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
    - fanout1 BUF + PLACED ( 60000 50000 ) N ;
    - fanout2 BUF + PLACED ( 70000 50000 ) N ;
    - fanout3 BUF + PLACED ( 80000 50000 ) N ;
    - far1 NAND + PLACED ( 41000 60000 ) N ;
    - far2 NAND + PLACED ( 42000 60000 ) N ;
    - far3 NAND + PLACED ( 43000 60000 ) N ;
    - far4 NAND + PLACED ( 44000 60000 ) N ;
    - far5 NAND + PLACED ( 45000 60000 ) N ;
    - far6 NAND + PLACED ( 46000 60000 ) N ;
    - far7 NAND + PLACED ( 47000 60000 ) N ;
    - far8 NAND + PLACED ( 48000 60000 ) N ;
    - far9 NAND + PLACED ( 49000 60000 ) N ;
    - far10 NAND + PLACED ( 50000 60000 ) N ;
    - far11 NAND + PLACED ( 51000 60000 ) N ;
    - far12 NAND + PLACED ( 52000 60000 ) N ;
    - far13 NAND + PLACED ( 53000 60000 ) N ;
    - far14 NAND + PLACED ( 54000 60000 ) N ;
    - far15 NAND + PLACED ( 55000 60000 ) N ;
    - far16 NAND + PLACED ( 56000 60000 ) N ;
    - far17 NAND + PLACED ( 57000 60000 ) N ;
    - far18 NAND + PLACED ( 58000 60000 ) N ;
    - far19 NAND + PLACED ( 59000 60000 ) N ;
    - far20 NAND + PLACED ( 60000 60000 ) N ;
    - far21 NAND + PLACED ( 61000 60000 ) N ;
    - far22 NAND + PLACED ( 62000 60000 ) N ;
    - far23 NAND + PLACED ( 63000 60000 ) N ;
    - far24 NAND + PLACED ( 64000 60000 ) N ;
    - far25 NAND + PLACED ( 65000 60000 ) N ;
    - far26 NAND + PLACED ( 66000 60000 ) N ;
    - far27 NAND + PLACED ( 67000 60000 ) N ;
    - far28 NAND + PLACED ( 68000 60000 ) N ;
    - far29 NAND + PLACED ( 69000 60000 ) N ;
    - far30 NAND + PLACED ( 70000 60000 ) N ;
    - far31 NAND + PLACED ( 71000 60000 ) N ;
    - far32 NAND + PLACED ( 72000 60000 ) N ;
    - far33 NAND + PLACED ( 73000 60000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - d[0] + NET d[0] + DIRECTION INPUT + USE SIGNAL ;
    - e + NET e + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 16 ;
    - clk ( PIN clk ) ( u_lanes.bc_pre\[0\]$_DFF_P_ CLK ) ( u_lanes.bc_pre\[0\]$_DFF_P__clone1 CLK )
      ( u_lanes.bc_go$_DFF_P_ CLK ) ( u_lanes.held$_DFF_P_ CLK ) + USE SIGNAL ;
    - d[0] ( PIN d[0] ) ( u_lanes.bc_pre\[0\]$_DFF_P_ D ) ( u_lanes.bc_pre\[0\]$_DFF_P__clone1 D ) + USE SIGNAL ;
    - e ( PIN e ) ( u_lanes.bc_go$_DFF_P_ D ) ( u_lanes.held$_DFF_P_ D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_lanes.bc_pre\[0\]$_DFF_P_ SCE ) ( u_lanes.bc_pre\[0\]$_DFF_P__clone1 SCE )
      ( u_lanes.bc_go$_DFF_P_ SCE ) ( u_lanes.held$_DFF_P_ SCE ) + USE SIGNAL ;
    - reset_high ( u_lanes.bc_go$_DFF_P__7 L_HI ) ( u_lanes.bc_pre\[0\]$_DFF_P_ RESET_B ) ( u_lanes.bc_pre\[0\]$_DFF_P__clone1 RESET_B )
      ( u_lanes.bc_go$_DFF_P_ RESET_B ) ( u_lanes.held$_DFF_P_ RESET_B ) + USE SIGNAL ;
    - u_lanes.bc_pre\[0\] ( u_lanes.bc_pre\[0\]$_DFF_P_ Q ) ( load1 A ) ( load2 A ) ( pre_buffer A )
      + USE SIGNAL ;
    - pre_buffered ( pre_buffer X ) ( load3 A ) ( load4 A ) ( pre_inverter A ) + USE SIGNAL ;
    - pre_inverted ( pre_inverter Y ) ( load5 B ) + USE SIGNAL ;
    - clone1_q ( u_lanes.bc_pre\[0\]$_DFF_P__clone1 Q ) ( fanout1 A ) ( fanout2 A ) ( fanout3 A )
      ( u_lanes.bc_go$_DFF_P_ SCD ) + USE SIGNAL ;
    - far_branch1 ( fanout1 X ) ( far1 A ) ( far2 A ) ( far3 A ) ( far4 A ) ( far5 A ) ( far6 A ) ( far7 A ) ( far8 A ) ( far9 A ) ( far10 A ) ( far11 A ) + USE SIGNAL ;
    - far_branch2 ( fanout2 X ) ( far12 A ) ( far13 A ) ( far14 A ) ( far15 A ) ( far16 A ) ( far17 A ) ( far18 A ) ( far19 A ) ( far20 A ) ( far21 A ) ( far22 A ) + USE SIGNAL ;
    - far_branch3 ( fanout3 X ) ( far23 A ) ( far24 A ) ( far25 A ) ( far26 A ) ( far27 A ) ( far28 A ) ( far29 A ) ( far30 A ) ( far31 A ) ( far32 A ) ( far33 A ) + USE SIGNAL ;
    - go_q ( u_lanes.bc_go$_DFF_P_ Q ) ( load3 B ) ( u_lanes.held$_DFF_P_ SCD ) + USE SIGNAL ;
    - held_q ( u_lanes.held$_DFF_P_ Q ) ( load4 B ) ( u_lanes.bc_pre\[0\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - load_out ( load1 Y ) ( load5 A ) ( load6 B ) ( load7 B ) ( load8 B ) + USE SIGNAL ;
    - unused ( load2 Y ) + USE SIGNAL ;
END NETS
END DESIGN
