VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO pins_case
  FOREIGN pins_case 0 0 ;
  CLASS BLOCK ;
  SIZE 40 BY 30 ;
  PIN a[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.188 0.084 10.212 ;
    END
  END a[0]
  PIN a[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.188 0.084 12.212 ;
    END
  END a[1]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.188 0.084 15.212 ;
    END
  END clk
  PIN b
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  39.93 20.984 40 21.016 ;
    END
  END b
  PIN c
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.988 29.916 20.012 30 ;
    END
  END c
  PIN e
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.988 0 25.012 0.084 ;
    END
  END e
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  8.31 2.151 9.51 27.849 ;
        RECT  15.81 2.151 17.01 27.849 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 40 30 ;
  END
END pins_case

END LIBRARY
