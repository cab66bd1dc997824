VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pembina_tde ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 10000 0 ) ( 10000 100000 )
  NEW TopMetal2 6000 + SHAPE STRIPE ( 0 50000 ) ( 200000 50000 )
  NEW TopMetal2 0 + SHAPE STRIPE ( 10000 50000 ) TopVia2EWNS ;
END SPECIALNETS
END DESIGN
