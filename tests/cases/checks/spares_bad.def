# ==============================================================================
# spares_bad.def
# Two spare clusters with a fault of every kind
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 30000 ) ;
COMPONENTS 11 ;
- spare_c00_tie TIELOx1_ASAP7_75t_R + FIXED ( 10000 10000 ) N ;
- spare_c00_inv_1 INVx2_ASAP7_75t_L + FIXED ( 10500 10000 ) N ;
- spare_c00_nand2_1 NAND2x1_ASAP7_75t_R + FIXED ( 10378 10270 ) FS ;
- spare_c00_dff_1 DFFHQNx1_ASAP7_75t_R + FIXED ( 10702 10270 ) FS ;
- spare_c01_tie TIELOx1_ASAP7_75t_R + FIXED ( 30000 10000 ) N ;
- spare_c01_nor2_1 NOR2x2_ASAP7_75t_R + FIXED ( 30378 10000 ) N ;
- u_gate INVx1_ASAP7_75t_R + PLACED ( 12000 12000 ) N ;
- u_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 14000 12000 ) N ;
- u_clock_buffer BUFx2_ASAP7_75t_R + PLACED ( 16000 12000 ) N ;
- u_far INVx1_ASAP7_75t_R + PLACED ( 70000 10000 ) N ;
- u_near INVx1_ASAP7_75t_R + PLACED ( 32000 10000 ) N ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 7 ;
- spare_c00_low ( spare_c00_tie L ) ( spare_c00_inv_1 A ) ( spare_c00_nand2_1 A ) ( spare_c00_dff_1 D ) + USE SIGNAL ;
- spare_c01_low ( spare_c01_tie L ) ( spare_c01_nor2_1 A ) ( spare_c01_nor2_1 B ) + USE SIGNAL ;
- state ( u_reg QN ) ( spare_c00_nand2_1 B ) ( u_far A ) + USE SIGNAL ;
- patched ( spare_c00_nand2_1 Y ) ( u_gate A ) + USE SIGNAL ;
- next ( u_gate Y ) ( u_reg D ) + USE SIGNAL ;
- clk ( PIN clk ) ( u_clock_buffer A ) + USE CLOCK ;
- clknet_leaf ( u_clock_buffer Y ) ( u_reg CLK ) ( spare_c00_dff_1 CLK ) + USE CLOCK ;
END NETS
END DESIGN
