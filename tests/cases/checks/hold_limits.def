# ==============================================================================
# hold_limits.def
# Placed cells of hold_limits.v
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_limits ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 100000 ) ;
COMPONENTS 10 ;
- u_launch DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
- u_capture DFFHQNx1_ASAP7_75t_R + PLACED ( 6000 2160 ) N ;
- hold1 BUFx2_ASAP7_75t_R + PLACED ( 2000 3240 ) FS ;
- hold2 BUFx2_ASAP7_75t_R + PLACED ( 3000 3240 ) FS ;
- hold3 BUFx2_ASAP7_75t_R + PLACED ( 4000 3240 ) FS ;
- hold4 BUFx4_ASAP7_75t_R + PLACED ( 5000 3240 ) FS ;
- hold5 BUFx2_ASAP7_75t_R + PLACED ( 6000 3240 ) FS ;
- hold6 BUFx2_ASAP7_75t_R + PLACED ( 7000 3240 ) FS ;
- u_grid fakeram_256x128 + FIXED ( 10000 5000 ) N ;
- u_record fakeregfile_64x64 + FIXED ( 40000 5000 ) N ;
END COMPONENTS
END DESIGN
