# Abstract cut down by hand: msg_valid has a pin inside the keep-out box
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO biya_adsb
  FOREIGN biya_adsb 0 0 ;
  CLASS BLOCK ;
  SIZE 4233.6 BY 3024 ;
  PIN msg_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4232.88 500.2 4233.6 500.4 ;
    END
  END msg_valid
  OBS
    LAYER Metal1 ;
     RECT  0 0 4233.6 3024 ;
    LAYER Metal2 ;
     RECT  0 0 4233.6 3024 ;
    LAYER Metal3 ;
     RECT  0 0 4233.6 3024 ;
    LAYER Metal4 ;
     RECT  0 0 4233.6 3024 ;
    LAYER Metal5 ;
     RECT  0 0 4233.6 3024 ;
    LAYER TopMetal1 ;
     RECT  0 0 4233.6 3024 ;
    LAYER TopMetal2 ;
     RECT  0 0 4233.6 3024 ;
  END
END biya_adsb

END LIBRARY
