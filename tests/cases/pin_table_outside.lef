# ============================================================================
# pin_table_outside.lef : the sound abstract, pin clk drawn past the outline
# ============================================================================
# expect: shape outside the 20.52 x 10.8 um outline
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO sample
  FOREIGN sample 0 0 ;
  CLASS BLOCK ;
  SIZE 20.52 BY 10.8 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.248 10.7 10.272 10.9 ;
    END
  END clk
  PIN data_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.012 0.2 3.036 ;
    END
  END data_in[1]
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.148 0.2 2.172 ;
    END
  END data_in[0]
  PIN data_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.740 0.2 4.764 ;
    END
  END data_in[3]
  PIN data_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  20.32 2.148 20.52 2.172 ;
    END
  END data_out[0]
  PIN data_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  20.32 3.012 20.52 3.036 ;
    END
  END data_out[1]
  PIN ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.296 0 4.320 0.2 ;
    END
  END ready
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.08 1.83 19.44 2.118 ;
        RECT  1.08 6.15 19.44 6.438 ;
    END
  END VDD
  OBS
    LAYER M4 ;
     RECT  0.3 0.3 20.2 10.5 ;
  END
END sample

END LIBRARY
