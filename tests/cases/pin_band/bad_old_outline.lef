VERSION 5.8 ;
MACRO rdo_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 71.28 BY 142.56 ;
  PIN rec_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 13.968 142.476 13.992 142.56 ;
    END
  END rec_data[3]
  OBS
    LAYER M5 ;
      RECT 1.0 1.0 70.28 141.56 ;
      RECT 13.968 141.56 13.992 142.56 ;
  END
END rdo_lane
END LIBRARY
