# Two M9 straps of VDD and two of VSS over a 100 um square
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dir_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M9 2000 + SHAPE STRIPE ( 10000 0 ) ( 10000 100000 )
      + ROUTED M9 2000 + SHAPE STRIPE ( 60000 0 ) ( 60000 100000 )
      + ROUTED M8 2000 + SHAPE STRIPE ( 0 50000 ) ( 100000 50000 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M9 2000 + SHAPE STRIPE ( 35000 0 ) ( 35000 100000 )
      + ROUTED M9 2000 + SHAPE STRIPE ( 85000 0 ) ( 85000 100000 ) ;
END SPECIALNETS
END DESIGN
