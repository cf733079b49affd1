# Fixture for nested_macro_drc.py: a memory with a signal pin and a supply bar on M4, 24 nm apart.
VERSION 5.8 ;
PROPERTYDEFINITIONS
  MACRO width INTEGER ;
END PROPERTYDEFINITIONS
MACRO nested_mem
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10 BY 20 ;
  PIN d
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.000 0.500 1.024 ;
    END
  END d
  PIN VDD
    USE POWER ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.048 10.000 1.144 ;
    END
  END VDD
  OBS
    LAYER M4 ;
      RECT 0 0 10 20 ;
  END
END nested_mem
END LIBRARY
