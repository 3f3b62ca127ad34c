VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lce_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 143100 110160 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 2634 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 109350 FS DO 2634 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
- bank0 fakeram_256x128 + FIXED ( 30000 12960 ) N ;
- bank1 fakeram_256x128 + FIXED ( 58720 13230 ) N ;
- bank2 fakeram_256x128 + FIXED ( 75440 12960 ) N ;
- bank3 fakeram_256x128 + FIXED ( 104160 12960 ) N ;
- near_bank0 NAND2xp5_ASAP7_75t_L + PLACED ( 29000 20000 ) N ;
- state_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 10000 20250 ) N ;
- enable_reg SDFHx1_ASAP7_75t_L + PLACED ( 10000 20520 ) FS ;
END COMPONENTS
PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -48 -12 ) ( 48 12 ) + PLACED ( 48 55092 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -48 -12 ) ( 48 12 ) + PLACED ( 48 40020 ) N ;
- result_valid + NET result_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -48 ) ( 12 48 ) + PLACED ( 70008 110112 ) N ;
END PINS
NETS 3 ;
- clk ( PIN clk ) ( state_reg CLK ) ( enable_reg CLK ) ;
- scan_en ( PIN scan_en ) ( enable_reg SE ) ;
- result_valid ( PIN result_valid ) ( state_reg QN ) ;
END NETS
END DESIGN
