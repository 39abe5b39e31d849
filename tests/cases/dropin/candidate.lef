# Written by tests/cases/bad_dropin.py: the candidate abstract.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ufd_engine
  FOREIGN ufd_engine 0 0 ;
  CLASS BLOCK ;
  SIZE 60 BY 80 ;
  PIN link_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 29.988 0.084 30.012 ;
    END
  END link_clk
  PIN syn_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.996 0.084 31.02 ;
    END
  END syn_valid
  PIN syn_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.188 0.084 31.212 ;
    END
  END syn_data[0]
  PIN syn_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.764 0.084 31.788 ;
    END
  END syn_data[1]
  PIN syn_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.572 0.084 31.596 ;
    END
  END syn_ready
  PIN clu_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  59.916 40.788 60 40.812 ;
    END
  END clu_valid
  PIN clu_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  59.916 40.98 60 41.004 ;
    END
  END clu_data[0]
  PIN clu_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  59.916 41.172 60 41.196 ;
    END
  END clu_ready
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.468 0 30.492 0.084 ;
    END
  END scan_en
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.012 79.916 33.036 80 ;
    END
  END core_clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  11.112 2.151 12.888 77.849 ;
        RECT  29.112 2.151 30.888 77.849 ;
    END
  END VDD
  OBS
    LAYER M1 ;
        RECT  2.16 2.16 23 77.84 ;
        RECT  43 2.16 57.84 77.84 ;
        RECT  23 2.16 43 17 ;
        RECT  23 47 43 77.84 ;
    LAYER M2 ;
        RECT  2.16 2.16 23 77.84 ;
        RECT  43 2.16 57.84 77.84 ;
        RECT  23 2.16 43 17 ;
        RECT  23 47 43 77.84 ;
    LAYER M3 ;
        RECT  2.16 2.16 23 77.84 ;
        RECT  43 2.16 57.84 77.84 ;
        RECT  23 2.16 43 17 ;
        RECT  23 47 43 77.84 ;
    LAYER M4 ;
        RECT  2.16 2.16 23 77.84 ;
        RECT  43 2.16 57.84 77.84 ;
        RECT  23 2.16 43 17 ;
        RECT  23 47 43 77.84 ;
    LAYER M5 ;
        RECT  2.16 2.16 23 77.84 ;
        RECT  43 2.16 57.84 77.84 ;
        RECT  23 2.16 43 17 ;
        RECT  23 47 43 77.84 ;
        RECT  26.94 17 27.06 47 ;
        RECT  38.94 17 39.06 47 ;
    LAYER M6 ;
        RECT  2.16 2.16 23 77.84 ;
        RECT  43 2.16 57.84 77.84 ;
        RECT  23 2.16 43 17 ;
        RECT  23 47 43 77.84 ;
        RECT  23 19.856 43 20.144 ;
        RECT  23 43.856 43 44.144 ;
        RECT  23 31.856 43 32.144 ;
        RECT  23 40.784 43 40.816 ;
    LAYER M7 ;
        RECT  2.16 2.16 23 77.84 ;
        RECT  43 2.16 57.84 77.84 ;
        RECT  23 2.16 43 17 ;
        RECT  23 47 43 77.84 ;
        RECT  24.728 17 25.272 47 ;
        RECT  40.728 17 41.272 47 ;
    LAYER M8 ;
        RECT  2.16 2.16 23 77.84 ;
        RECT  43 2.16 57.84 77.84 ;
        RECT  23 2.16 43 17 ;
        RECT  23 47 43 77.84 ;
        RECT  23 25.112 43 26.888 ;
        RECT  23 37.112 43 38.888 ;
    LAYER M9 ;
        RECT  2.16 2.16 23 77.84 ;
        RECT  43 2.16 57.84 77.84 ;
        RECT  23 2.16 43 17 ;
        RECT  23 47 43 77.84 ;
        RECT  29.112 17 30.888 47 ;
        RECT  35.112 17 36.888 47 ;
  END
END ufd_engine

END LIBRARY
