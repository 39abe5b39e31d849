# Written by tests/cases/bad_bump.py: the routed layout's M9 straps without a die area.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ufd_engine ;
UNITS DISTANCE MICRONS 1000 ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1776 + SHAPE STRIPE ( 9721 2151 ) ( 9721 129879 )
      NEW M9 1776 + SHAPE STRIPE ( 15277 2151 ) ( 15277 129879 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1776 + SHAPE STRIPE ( 6943 2151 ) ( 6943 130063 )
      NEW M9 1776 + SHAPE STRIPE ( 12499 2151 ) ( 12499 130063 ) ;
END SPECIALNETS
END DESIGN
