VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN razgrad_uoc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + PLACED ( 0 5000 ) N ;
    - ren_valid[0] + NET ren_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( 12 -42 ) ( -12 0 )
        + PLACED ( 20000 6000 ) E ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -4000 ) ( 800 4000 )
        + LAYER M9 ( 4200 -4000 ) ( 5800 4000 )
        + PLACED ( 10000 5000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 10000 1000 ) ( 10000 9000 ) ;
END SPECIALNETS
NETS 2 ;
    - clk ( PIN clk ) + USE CLOCK
      + ROUTED M4 ( 0 5000 ) ( 3000 * )
      NEW M5 ( 3000 5000 ) ( * 6000 ) ;
    - ren_valid[0] ( PIN ren_valid[0] ) + USE SIGNAL ;
END NETS
END DESIGN
