VERSION 5.8 ;
MACRO rdo_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 71.28 BY 142.56 ;
  PIN rec_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.72 142.476 12.744 142.56 ;
    END
  END rec_data[7]
  OBS
    LAYER M5 ;
      RECT 1.0 1.0 70.28 141.56 ;
      RECT 12.72 142.464 12.744 142.56 ;
  END
END rdo_lane
END LIBRARY
