# ------------------------------------------------------------------------------
# fkns_part.lef   Outline of a small stand-in partition
# ------------------------------------------------------------------------------
VERSION 5.8 ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO fkns_part
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0.5 8.0 19.5 8.3 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  0.5 2.0 19.5 2.3 ;
    END
  END VSS
END fkns_part

END LIBRARY
