VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO case_block
  FOREIGN case_block 0 0 ;
  CLASS BLOCK ;
  SIZE 20.16 BY 12.96 ;
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.024 0.084 6.048 ;
    END
  END data_in
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  2.862 1.071 2.982 11.889 ;
    END
  END VDD
  OBS
    LAYER RVTN ;
     RECT  0 0 20.16 12.857 ;
    LAYER M4 ;
     RECT  0 0 20.16 12.857 ;
    LAYER M5 ;
     RECT  0 0 20.16 12.857 ;
  END
END case_block
END LIBRARY
