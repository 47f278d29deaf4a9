VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO donkey_chk
  FOREIGN donkey_chk 0 0 ;
  CLASS BLOCK ;
  SIZE 10 BY 20 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.7 0 4.724 0.24 ;
    END
  END clk
  PIN fault
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.18 19.76 5.204 20 ;
    END
  END fault
  PIN hclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.084 0 5.108 0.24 ;
    END
  END hclk
  PIN hresetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  5.272 0 5.304 0.24 ;
    END
  END hresetn
  PIN l2_credit[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.796 19.76 4.82 20 ;
    END
  END l2_credit[0]
  PIN l2_credit[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  4.984 19.76 5.016 20 ;
    END
  END l2_credit[1]
  PIN lead_ld_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.724 0.24 2.748 ;
    END
  END lead_ld_addr[0]
  PIN lead_ld_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 2.912 0.24 2.944 ;
    END
  END lead_ld_addr[1]
  PIN lead_ld_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.108 0.24 3.132 ;
    END
  END lead_ld_addr[2]
  PIN lead_ld_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 3.296 0.24 3.328 ;
    END
  END lead_ld_addr[3]
  PIN lead_ld_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.492 0.24 3.516 ;
    END
  END lead_ld_ready
  PIN lead_ld_valid[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.34 0.24 2.364 ;
    END
  END lead_ld_valid[0]
  PIN lead_ld_valid[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 2.528 0.24 2.56 ;
    END
  END lead_ld_valid[1]
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  4.888 0 4.92 0.24 ;
    END
  END rst_n
  PIN trail_lv_valid[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  9.76 17.444 10 17.468 ;
    END
  END trail_lv_valid[0]
  PIN trail_lv_valid[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  9.76 17.632 10 17.664 ;
    END
  END trail_lv_valid[1]
  PIN trail_st_valid[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  9.76 2.34 10 2.364 ;
    END
  END trail_st_valid[0]
  PIN trail_st_valid[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  9.76 2.528 10 2.56 ;
    END
  END trail_st_valid[1]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  5.2 1 6.8 19 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2 1 3.6 19 ;
    END
    PORT
      LAYER M8 ;
        RECT  1 5 9 6.6 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 10 20 ;
    LAYER M2 ;
     RECT  0 0 10 20 ;
    LAYER M3 ;
     RECT  0 0 10 20 ;
    LAYER M4 ;
     RECT  0 0 10 20 ;
    LAYER M5 ;
     RECT  0 0 10 20 ;
    LAYER M6 ;
     RECT  0 0 10 20 ;
    LAYER M7 ;
     RECT  0 0 10 20 ;
  END
END donkey_chk
END LIBRARY
