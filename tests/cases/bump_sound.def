# Written by tests/cases/bad_bump.py: the outline and M9 straps of the routed layout.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ufd_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 198045 132030 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1776 + SHAPE STRIPE ( 9721 2151 ) ( 9721 129879 )
      NEW M9 1776 + SHAPE STRIPE ( 15277 2151 ) ( 15277 129879 )
      NEW M9 1776 + SHAPE STRIPE ( 20833 2151 ) ( 20833 129879 )
      NEW M9 1776 + SHAPE STRIPE ( 26389 2151 ) ( 26389 129879 )
      NEW M9 1776 + SHAPE STRIPE ( 31945 2151 ) ( 31945 129879 )
      NEW M9 1776 + SHAPE STRIPE ( 37501 2151 ) ( 37501 129879 )
      NEW M9 1776 + SHAPE STRIPE ( 43057 2151 ) ( 43057 129879 )
      NEW M9 1776 + SHAPE STRIPE ( 48613 2151 ) ( 48613 129879 )
      NEW M9 1776 + SHAPE STRIPE ( 54169 2151 ) ( 54169 129879 )
      NEW M9 1776 + SHAPE STRIPE ( 59725 2151 ) ( 59725 129879 )
      NEW M9 1776 + SHAPE STRIPE ( 65281 2151 ) ( 65281 129879 )
      NEW M9 1776 + SHAPE STRIPE ( 70837 2151 ) ( 70837 129879 )
      NEW M9 1776 + SHAPE STRIPE ( 76393 2151 ) ( 76393 129879 )
      NEW M9 1776 + SHAPE STRIPE ( 81949 2151 ) ( 81949 129879 )
      NEW M9 1776 + SHAPE STRIPE ( 87505 2151 ) ( 87505 129879 )
      NEW M9 1776 + SHAPE STRIPE ( 93061 2151 ) ( 93061 129879 )
      NEW M9 1776 + SHAPE STRIPE ( 98617 2151 ) ( 98617 129879 )
      NEW M9 1776 + SHAPE STRIPE ( 104173 2151 ) ( 104173 129879 )
      NEW M9 1776 + SHAPE STRIPE ( 109729 2151 ) ( 109729 129879 )
      NEW M9 1776 + SHAPE STRIPE ( 115285 2151 ) ( 115285 129879 )
      NEW M9 1776 + SHAPE STRIPE ( 120841 2151 ) ( 120841 129879 )
      NEW M9 1776 + SHAPE STRIPE ( 126397 2151 ) ( 126397 129879 )
      NEW M9 1776 + SHAPE STRIPE ( 131953 2151 ) ( 131953 129879 )
      NEW M9 1776 + SHAPE STRIPE ( 137509 2151 ) ( 137509 129879 )
      NEW M9 1776 + SHAPE STRIPE ( 143065 2151 ) ( 143065 129879 )
      NEW M9 1776 + SHAPE STRIPE ( 148621 2151 ) ( 148621 129879 )
      NEW M9 1776 + SHAPE STRIPE ( 154177 2151 ) ( 154177 129879 )
      NEW M9 1776 + SHAPE STRIPE ( 159733 2151 ) ( 159733 129879 )
      NEW M9 1776 + SHAPE STRIPE ( 165289 2151 ) ( 165289 129879 )
      NEW M9 1776 + SHAPE STRIPE ( 170845 2151 ) ( 170845 129879 )
      NEW M9 1776 + SHAPE STRIPE ( 176401 2151 ) ( 176401 129879 )
      NEW M9 1776 + SHAPE STRIPE ( 181957 2151 ) ( 181957 129879 )
      NEW M9 1776 + SHAPE STRIPE ( 187513 2151 ) ( 187513 129879 )
      NEW M9 1776 + SHAPE STRIPE ( 193069 2151 ) ( 193069 129879 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1776 + SHAPE STRIPE ( 6943 2151 ) ( 6943 130063 )
      NEW M9 1776 + SHAPE STRIPE ( 12499 2151 ) ( 12499 130063 )
      NEW M9 1776 + SHAPE STRIPE ( 18055 2151 ) ( 18055 130063 )
      NEW M9 1776 + SHAPE STRIPE ( 23611 2151 ) ( 23611 130063 )
      NEW M9 1776 + SHAPE STRIPE ( 29167 2151 ) ( 29167 130063 )
      NEW M9 1776 + SHAPE STRIPE ( 34723 2151 ) ( 34723 130063 )
      NEW M9 1776 + SHAPE STRIPE ( 40279 2151 ) ( 40279 130063 )
      NEW M9 1776 + SHAPE STRIPE ( 45835 2151 ) ( 45835 130063 )
      NEW M9 1776 + SHAPE STRIPE ( 51391 2151 ) ( 51391 130063 )
      NEW M9 1776 + SHAPE STRIPE ( 56947 2151 ) ( 56947 130063 )
      NEW M9 1776 + SHAPE STRIPE ( 62503 2151 ) ( 62503 130063 )
      NEW M9 1776 + SHAPE STRIPE ( 68059 2151 ) ( 68059 130063 )
      NEW M9 1776 + SHAPE STRIPE ( 73615 2151 ) ( 73615 130063 )
      NEW M9 1776 + SHAPE STRIPE ( 79171 2151 ) ( 79171 130063 )
      NEW M9 1776 + SHAPE STRIPE ( 84727 2151 ) ( 84727 130063 )
      NEW M9 1776 + SHAPE STRIPE ( 90283 2151 ) ( 90283 130063 )
      NEW M9 1776 + SHAPE STRIPE ( 95839 2151 ) ( 95839 130063 )
      NEW M9 1776 + SHAPE STRIPE ( 101395 2151 ) ( 101395 130063 )
      NEW M9 1776 + SHAPE STRIPE ( 106951 2151 ) ( 106951 130063 )
      NEW M9 1776 + SHAPE STRIPE ( 112507 2151 ) ( 112507 130063 )
      NEW M9 1776 + SHAPE STRIPE ( 118063 2151 ) ( 118063 130063 )
      NEW M9 1776 + SHAPE STRIPE ( 123619 2151 ) ( 123619 130063 )
      NEW M9 1776 + SHAPE STRIPE ( 129175 2151 ) ( 129175 130063 )
      NEW M9 1776 + SHAPE STRIPE ( 134731 2151 ) ( 134731 130063 )
      NEW M9 1776 + SHAPE STRIPE ( 140287 2151 ) ( 140287 130063 )
      NEW M9 1776 + SHAPE STRIPE ( 145843 2151 ) ( 145843 130063 )
      NEW M9 1776 + SHAPE STRIPE ( 151399 2151 ) ( 151399 130063 )
      NEW M9 1776 + SHAPE STRIPE ( 156955 2151 ) ( 156955 130063 )
      NEW M9 1776 + SHAPE STRIPE ( 162511 2151 ) ( 162511 130063 )
      NEW M9 1776 + SHAPE STRIPE ( 168067 2151 ) ( 168067 130063 )
      NEW M9 1776 + SHAPE STRIPE ( 173623 2151 ) ( 173623 130063 )
      NEW M9 1776 + SHAPE STRIPE ( 179179 2151 ) ( 179179 130063 )
      NEW M9 1776 + SHAPE STRIPE ( 184735 2151 ) ( 184735 130063 )
      NEW M9 1776 + SHAPE STRIPE ( 190291 2151 ) ( 190291 130063 ) ;
END SPECIALNETS
END DESIGN
