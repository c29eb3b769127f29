VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN swell_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 33600 22680 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 50 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 50 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 11340 N DO 50 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 4800 15120 FS DO 50 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
    - f0 sg13g2_sdfrbp_1 + PLACED ( 4800 3780 ) N ;
    - f1 sg13g2_sdfrbp_1 + PLACED ( 4800 7560 ) FS ;
    - f2 sg13g2_sdfrbp_1 + PLACED ( 4800 11340 ) N ;
    - g0 sg13g2_slgcp_1 + PLACED ( 4800 15120 ) FS ;
    - b_in sg13g2_buf_2 + PLACED ( 23040 3780 ) N ;
    - b_en sg13g2_buf_2 + PLACED ( 25440 3780 ) N ;
    - b_out sg13g2_buf_2 + PLACED ( 23040 7560 ) FS ;
END COMPONENTS
PINS 7 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER TopMetal1 ( -1100 -7560 ) ( 1100 7560 ) + FIXED ( 10000 11340 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER TopMetal1 ( -1100 -7560 ) ( 1100 7560 ) + FIXED ( 20000 11340 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -105 0 ) ( 105 420 ) + PLACED ( 10080 0 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -105 0 ) ( 105 420 ) + PLACED ( 14160 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -105 0 ) ( 105 420 ) + PLACED ( 18000 0 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -105 0 ) ( 105 420 ) + PLACED ( 22080 0 ) N ;
    - cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -420 -105 ) ( 0 105 ) + PLACED ( 33600 11340 ) W ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 4800 3780 ) ( 28800 3780 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 10000 3780 ) ( 10000 18900 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 4800 7560 ) ( 28800 7560 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 20000 3780 ) ( 20000 18900 ) ;
END SPECIALNETS
NETS 11 ;
    - scan_in ( PIN scan_in ) ( b_in A ) + USE SIGNAL ;
    - scan_in_buffered ( b_in X ) ( f0 SCD ) + USE SIGNAL ;
    - q0 ( f0 Q ) ( f1 SCD ) + USE SIGNAL ;
    - q1 ( f1 Q ) ( f2 SCD ) + USE SIGNAL ;
    - q2 ( f2 Q ) ( b_out A ) + USE SIGNAL ;
    - scan_out ( PIN scan_out ) ( b_out X ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( b_en A ) + USE SIGNAL ;
    - scan_en_buffered ( b_en X ) ( f0 SCE ) ( f1 SCE ) ( f2 SCE ) ( g0 SCE ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( g0 CLK ) + USE CLOCK ;
    - cmd_valid ( PIN cmd_valid ) ( g0 GATE ) + USE SIGNAL ;
    - gated_clk ( g0 GCLK ) ( f0 CLK ) ( f1 CLK ) ( f2 CLK ) + USE CLOCK ;
END NETS
END DESIGN
