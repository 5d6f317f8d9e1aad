VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ifec_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 231.444 BY 49.140 ;
  PIN hrx_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 49.104 0.084 49.128 ;
    END
  END hrx_data[0]
  PIN ltx_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 231.374 48.896 231.444 48.928 ;
    END
  END ltx_data[0]
  PIN tx_lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 160.008 49.056 160.032 49.140 ;
    END
  END tx_lock
END ifec_lane

END LIBRARY
