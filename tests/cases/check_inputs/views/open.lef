# Small abstract with the keep-out open on M1 to M5 but for one M5 strap
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rop
  FOREIGN rop 0 0 ;
  CLASS BLOCK ;
  SIZE 166.536 BY 247.59 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.208 247.506 98.232 247.59 ;
    END
  END clk
  PIN drain_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  166.452 117.888 166.536 117.912 ;
    END
  END drain_valid
  PIN fill_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  166.452 98.88 166.536 98.904 ;
    END
  END fill_valid
  PIN quad_color[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 136.795 0.084 136.819 ;
    END
  END quad_color[0]
  PIN quad_color[256]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 110.771 0.084 110.795 ;
    END
  END quad_color[256]
  PIN quad_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 123.84 0.084 123.864 ;
    END
  END quad_valid
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.152 0 73.176 0.084 ;
    END
  END ring_in_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  5.96 2.151 7.56 245.439 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  3.36 2.151 4.96 245.439 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 166.536 247.59 ;
    LAYER M1 ;
     RECT  0 0 40 247.59 ;
     RECT  64 0 166.536 247.59 ;
     RECT  40 0 64 111.795 ;
     RECT  40 135.795 64 247.59 ;
    LAYER M2 ;
     RECT  0 0 40 247.59 ;
     RECT  64 0 166.536 247.59 ;
     RECT  40 0 64 111.795 ;
     RECT  40 135.795 64 247.59 ;
    LAYER M3 ;
     RECT  0 0 40 247.59 ;
     RECT  64 0 166.536 247.59 ;
     RECT  40 0 64 111.795 ;
     RECT  40 135.795 64 247.59 ;
    LAYER M4 ;
     RECT  0 0 40 247.59 ;
     RECT  64 0 166.536 247.59 ;
     RECT  40 0 64 111.795 ;
     RECT  40 135.795 64 247.59 ;
    LAYER M5 ;
     RECT  0 0 40 247.59 ;
     RECT  64 0 166.536 247.59 ;
     RECT  40 0 64 111.795 ;
     RECT  40 135.795 64 247.59 ;
     RECT  45.6 111.795 45.72 135.795 ;
    LAYER M6 ;
     RECT  0 0 166.536 247.59 ;
    LAYER M7 ;
     RECT  0 0 166.536 247.59 ;
    LAYER M8 ;
     RECT  0 0 166.536 247.59 ;
    LAYER M9 ;
     RECT  0 0 166.536 247.59 ;
  END
END rop
END LIBRARY
