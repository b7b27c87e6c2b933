VERSION 5.8 ;
MACRO blk
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10 BY 5 ;
  PIN VDD
    USE POWER ;
    PORT
      LAYER M2 ;
        RECT 1 1 9 1.1 ;
    END
  END VDD
  PIN VSS
    USE GROUND ;
    PORT
      LAYER M2 ;
        RECT 1 2 9 2.1 ;
    END
  END VSS
  OBS
    LAYER M2 ;
      RECT 0 0 10 5 ;
  END
END blk
END LIBRARY
