VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm2_spacing_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
PINS 0 ;
END PINS
SPECIALNETS 2 ;
- VDD ( * VDD )
  + ROUTED TopMetal2 8000 + SHAPE STRIPE ( 0 20000 ) ( 200000 20000 )
  NEW TopMetal2 4000 + SHAPE STRIPE ( 0 60000 ) ( 200000 60000 )
  + USE POWER ;
- VSS ( * VSS )
  + ROUTED TopMetal2 8000 + SHAPE STRIPE ( 0 30000 ) ( 200000 30000 )
  NEW TopMetal2 4000 + SHAPE STRIPE ( 0 70000 ) ( 200000 70000 )
  + USE GROUND ;
END SPECIALNETS
END DESIGN
