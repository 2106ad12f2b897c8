VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO core_pll
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN core_pll 0 0 ;
  SIZE 36.000 BY 28.000 ;
  SYMMETRY X Y ;
  PIN VSSA
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M4 ;
      RECT 35.000 0.288 36.000 0.696 ;
      RECT 35.000 1.152 36.000 1.560 ;
      RECT 35.000 2.016 36.000 2.424 ;
    END
  END VSSA
  PIN div[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 35.760 3.888 36.000 3.912 ;
    END
  END div[0]
  PIN div[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 35.760 5.808 36.000 5.832 ;
    END
  END div[1]
  PIN div[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 35.760 7.728 36.000 7.752 ;
    END
  END div[2]
  PIN div[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 35.760 9.648 36.000 9.672 ;
    END
  END div[3]
  PIN div[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 35.760 11.568 36.000 11.592 ;
    END
  END div[4]
  PIN div[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 35.760 13.488 36.000 13.512 ;
    END
  END div[5]
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 35.760 15.408 36.000 15.432 ;
    END
  END enable
  PIN ref_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 35.760 17.328 36.000 17.352 ;
    END
  END ref_clk
  PIN bypass
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 35.760 19.248 36.000 19.272 ;
    END
  END bypass
  PIN bypass_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 35.760 21.168 36.000 21.192 ;
    END
  END bypass_clk
  PIN lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 35.760 23.088 36.000 23.112 ;
    END
  END lock
  PIN clk_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 35.760 25.008 36.000 25.032 ;
    END
  END clk_out
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
      RECT 35.000 25.552 36.000 25.960 ;
      RECT 35.000 26.416 36.000 26.824 ;
      RECT 35.000 27.280 36.000 27.688 ;
    END
  END VDDA
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 36.000 28.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 36.000 28.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 36.000 28.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 36.000 28.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 36.000 28.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 36.000 28.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 36.000 28.000 ;
    LAYER M8 ;
      RECT 0.000 0.000 36.000 28.000 ;
    LAYER M9 ;
      RECT 0.000 0.000 36.000 28.000 ;
  END
END core_pll

END LIBRARY
