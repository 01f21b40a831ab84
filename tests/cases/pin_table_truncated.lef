# ============================================================================
# pin_table_truncated.lef : the sound abstract cut off inside pin data_out[0]
# ============================================================================
# expect: file ends inside pin data_out[0]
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
        RECT  10.248 10.6 10.272 10.8 ;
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
