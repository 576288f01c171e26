VERSION 5.8 ;
MACRO mxu_strip
  CLASS BLOCK ;
  SIZE 50 BY 140 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 20 139.9 20.1 140 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 1 100 49 100.3 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 1 103 49 103.3 ;
    END
  END VSS
END mxu_strip
END LIBRARY
