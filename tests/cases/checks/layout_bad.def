# ==============================================================================
# layout_bad.def
# Sparse layout with no clock tree
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN layout_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- first DFFHQNx1_ASAP7_75t_R + PLACED ( 540 0 ) N ;
- second DFFHQNx1_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
- third DFFHQNx1_ASAP7_75t_R + PLACED ( 4050 2160 ) N ;
- output_inverter INVx1_ASAP7_75t_R + PLACED ( 4860 2160 ) N ;
END COMPONENTS
PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 2700 12 ) N ;
- d + NET d + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 1350 ) N ;
- q + NET q + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 5388 1350 ) N ;
END PINS
NETS 6 ;
- clk ( PIN clk ) ( first CLK ) ( second CLK ) ( third CLK ) + USE SIGNAL ;
- d ( PIN d ) ( first D ) + USE SIGNAL ;
- first_qn ( first QN ) ( second D ) + USE SIGNAL ;
- second_qn ( second QN ) ( third D ) + USE SIGNAL ;
- third_qn ( third QN ) ( output_inverter A ) + USE SIGNAL ;
- q ( output_inverter Y ) ( PIN q ) + USE SIGNAL ;
END NETS
END DESIGN
