# Written by tests/cases/bad_bump.py: a die too small for the bump grid, and no VSS strap that runs north.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ufd_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1776 + SHAPE STRIPE ( 20000 2000 ) ( * 58000 )
      NEW M9 1776 + SHAPE STRIPE ( 40000 2000 ) ( 40000 58000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M8 1776 + SHAPE STRIPE ( 2000 30000 ) ( 58000 * )
      NEW M9 1776 + SHAPE STRIPE ( 2000 30000 ) ( 58000 30000 ) ;
END SPECIALNETS
END DESIGN
