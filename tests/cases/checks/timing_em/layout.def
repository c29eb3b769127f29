# ============================================================================
# layout.def
# Supply wiring of the current density check's bad case
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;

VIAS 1 ;
    - via1_single + VIARULE via1Array + CUTSIZE 190 190 + LAYERS Metal1 Via1 Metal2 + CUTSPACING 220 220
      + ENCLOSURE 50 125 5 50 + ROWCOL 1 1 ;
END VIAS

COMPONENTS 0 ;
END COMPONENTS

PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal2 ( -1000 -10000 ) ( 1000 10000 )
        + FIXED ( 10000 10000 ) N ;
END PINS

# A 0.44 um rail fed from a 2 um strap through one cut
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 5040 ) ( 20000 5040 )
      NEW Metal2 2000 + SHAPE STRIPE ( 10000 0 ) ( 10000 20000 )
      NEW Metal1 0 + SHAPE FOLLOWPIN ( 10000 5040 ) via1_single ;
END SPECIALNETS

END DESIGN
