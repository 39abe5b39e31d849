# Written by tests/cases/bad_dropin.py: the reference layout.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ufd_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 80000 ) ;
PINS 12 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -888 -37849 ) ( 888 37849 )
        + LAYER M9 ( 17112 -37849 ) ( 18888 37849 )
        + FIXED ( 12000 40000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -888 -37849 ) ( 888 37849 )
        + LAYER M9 ( 11112 -37849 ) ( 12888 37849 )
        + FIXED ( 36000 40000 ) N ;
    - link_clk + NET link_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 30000 ) N ;
    - syn_valid + NET syn_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 31008 ) N ;
    - syn_data[0] + NET syn_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 31200 ) N ;
    - syn_data[1] + NET syn_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 31392 ) N ;
    - syn_ready + NET syn_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 31584 ) N ;
    - clu_valid + NET clu_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59958 40800 ) N ;
    - clu_data[0] + NET clu_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59958 40992 ) N ;
    - clu_ready + NET clu_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59958 41184 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30480 42 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 33024 79958 ) N ;
END PINS
BLOCKAGES 5 ;
    - LAYER M1 RECT ( 23000 17000 ) ( 43000 47000 ) ;
    - LAYER M2 RECT ( 23000 17000 ) ( 43000 47000 ) ;
    - LAYER M3 RECT ( 23000 17000 ) ( 43000 47000 ) ;
    - LAYER M4 RECT ( 23000 17000 ) ( 43000 47000 ) ;
    - PLACEMENT RECT ( 23000 17000 ) ( 43000 47000 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M9 1776 + SHAPE STRIPE ( 12000 2151 ) ( 12000 77849 )
      NEW M9 1776 + SHAPE STRIPE ( 30000 2151 ) ( 30000 77849 )
      NEW M8 1776 + SHAPE STRIPE ( 2160 26000 ) ( 57840 26000 )
      NEW M7 544 + SHAPE STRIPE ( 25000 2160 ) ( 25000 77840 )
      NEW M6 288 + SHAPE STRIPE ( 2160 20000 ) ( 57840 20000 )
      NEW M6 288 + SHAPE STRIPE ( 2160 44000 ) ( 57840 44000 )
      NEW M5 120 + SHAPE STRIPE ( 27000 2160 ) ( 27000 77840 )
      NEW M8 0 + SHAPE STRIPE ( 12000 26000 ) VIA89
      NEW M8 0 + SHAPE STRIPE ( 30000 26000 ) VIA89
      NEW M5 0 + SHAPE STRIPE ( 27000 20000 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 27000 44000 ) VIA56 ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M9 1776 + SHAPE STRIPE ( 36000 2151 ) ( 36000 77849 )
      NEW M9 1776 + SHAPE STRIPE ( 48000 2151 ) ( 48000 77849 )
      NEW M8 1776 + SHAPE STRIPE ( 2160 38000 ) ( 57840 38000 )
      NEW M7 544 + SHAPE STRIPE ( 41000 2160 ) ( 41000 77840 )
      NEW M6 288 + SHAPE STRIPE ( 2160 32000 ) ( 57840 32000 )
      NEW M5 120 + SHAPE STRIPE ( 39000 2160 ) ( 39000 77840 )
      NEW M8 0 + SHAPE STRIPE ( 36000 38000 ) VIA89
      NEW M8 0 + SHAPE STRIPE ( 48000 38000 ) VIA89
      NEW M5 0 + SHAPE STRIPE ( 39000 32000 ) VIA56 ;
END SPECIALNETS
NETS 4 ;
    - syn_data[0] ( PIN syn_data[0] ) + USE SIGNAL
      + ROUTED M4 ( 42 31200 ) ( 10000 31200 ) ;
    - syn_data[1] ( PIN syn_data[1] ) + USE SIGNAL
      + ROUTED M4 ( 42 31392 ) ( 10000 31392 ) ;
    - scan_en ( PIN scan_en ) + USE SIGNAL
      + ROUTED M5 ( 30480 42 ) ( 30480 55000 ) ;
    - clu_valid ( PIN clu_valid ) + USE SIGNAL
      + ROUTED M4 ( 59958 40800 ) ( 50000 40800 ) ;
END NETS
END DESIGN
