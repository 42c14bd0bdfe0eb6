# Abstract whose TopMetal2 obstruction enters the corridor of the strap at 500 um
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO block
  FOREIGN block 0 0 ;
  CLASS BLOCK ;
  SIZE 700 BY 100 ;
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 10 1 10.3 ;
    END
  END data_in
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  182 45 218 55 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  482 60 518 70 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
        RECT  0 0 700 100 ;
    LAYER Metal2 ;
        RECT  0 0 700 100 ;
    LAYER Metal3 ;
        RECT  0 0 700 100 ;
    LAYER Metal4 ;
        RECT  0 0 700 100 ;
    LAYER Metal5 ;
        RECT  0 0 700 100 ;
    LAYER TopMetal1 ;
        RECT  0 0 700 100 ;
    LAYER TopMetal2 ;
        RECT  0 0 180 100 ;
        RECT  220 0 490 100 ;
        RECT  520 0 700 100 ;
  END
END block
END LIBRARY
