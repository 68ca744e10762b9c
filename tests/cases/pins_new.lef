VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO pins_case
  FOREIGN pins_case 0 0 ;
  CLASS BLOCK ;
  SIZE 38 BY 28 ;
  PIN a[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.988 0.084 13.012 ;
    END
  END a[0]
  PIN a[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.988 0.084 11.012 ;
    END
  END a[1]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 14.184 0.07 14.216 ;
    END
  END clk
  PIN d
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  37.93 19.984 38 20.016 ;
    END
  END d
  PIN c
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.988 0 19.012 0.084 ;
    END
  END c
  PIN e
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.988 0 24.012 0.084 ;
    END
  END e
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  8.31 2.151 9.51 25.849 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 40 30 ;
  END
END pins_case

END LIBRARY
