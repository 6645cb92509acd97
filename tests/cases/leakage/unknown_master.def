# Leakage cases: a master that no Liberty file holds
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN leakage_unknown_master ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 13 ;
- u_inv INVx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
- u_nand NAND2xp5_ASAP7_75t_SL + PLACED ( 1296 1080 ) N ;
- u_ao AO21x1_ASAP7_75t_R + PLACED ( 1566 1080 ) N ;
- u_mystery NAND9x1_ASAP7_75t_L + PLACED ( 1998 1080 ) N ;
- u_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
- u_scan SDFHx1_ASAP7_75t_SL + PLACED ( 2322 1350 ) FS ;
- clkbuf_0 BUFx4_ASAP7_75t_SL + PLACED ( 1080 1620 ) N ;
- hold1 BUFx2_ASAP7_75t_L + PLACED ( 1512 1620 ) N ;
- u_tie TIELOx1_ASAP7_75t_L + PLACED ( 1836 1620 ) N ;
- TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 864 1080 ) N ;
- FILLER_0 FILLERxp5_ASAP7_75t_L + PLACED ( 2106 1620 ) N ;
- DECAP_0 DECAPx2_ASAP7_75t_L + PLACED ( 2160 1620 ) N ;
- u_ram fakeram_256x128 + FIXED ( 5000 5000 ) N ;
END COMPONENTS
NETS 2 ;
- clk_root ( clkbuf_0 Y ) ( u_reg CLK ) ( u_scan CLK ) + USE CLOCK ;
- n_hold ( hold1 Y ) ( u_reg D ) + USE SIGNAL ;
END NETS
END DESIGN
