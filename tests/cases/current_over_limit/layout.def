# Two stripes and their via; the current file loads the TopMetal1 stripe beyond 70% of its limit
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN current_over_limit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - via6_7_4000_4000_2_2_1960_1960 + VIARULE viagen67 + CUTSIZE 900 900 + LAYERS TopMetal1 TopVia2 TopMetal2 + CUTSPACING 1060 1060 + ENCLOSURE 570 570 570 570 + ROWCOL 2 2 ;
END VIAS
COMPONENTS 0 ;
END COMPONENTS
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -2000 -2000 ) ( 2000 2000 )
        + FIXED ( 10000 50000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal2 4000 + SHAPE STRIPE ( 8000 50000 ) ( 52000 50000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 50000 10000 ) ( 50000 90000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 50000 50000 ) via6_7_4000_4000_2_2_1960_1960 ;
END SPECIALNETS
END DESIGN
