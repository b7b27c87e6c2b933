VERSION 5.8 ;
MACRO hpm_top
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT 1.9 0 2.1 0.1 ;
    END
  END clk
  PIN n_rec0_data[0]
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT 1.9 9.9 2.1 10 ;
    END
  END n_rec0_data[0]
  PIN n_rec0_data[1]
    DIRECTION INPUT ;
    PORT
      LAYER M7 ;
        RECT 3.9 9.9 4.1 10 ;
    END
  END n_rec0_data[1]
  PIN n_rd_req_valid
    DIRECTION OUTPUT ;
    PORT
      LAYER M5 ;
        RECT 5.9 9.9 6.1 10 ;
    END
  END n_rd_req_valid
  PIN s_wr_valid
    DIRECTION OUTPUT ;
    PORT
      LAYER M5 ;
        RECT 7.9 0 8.1 0.1 ;
    END
  END s_wr_valid
  PIN s_cmt_req
    DIRECTION OUTPUT ;
    PORT
      LAYER M5 ;
        RECT 9.9 0 10.1 0.1 ;
    END
  END s_cmt_req
  PIN w_reg_req
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0 4.9 0.1 5.1 ;
    END
  END w_reg_req
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 10 0 11 10 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 15 0 16 10 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 10 10 ;
  END
END hpm_top
END LIBRARY
