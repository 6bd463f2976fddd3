VERSION 5.8 ;
MACRO rdo_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 70.20 BY 140.40 ;
  PIN rec_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 13.968 140.316 13.992 140.40 ;
    END
  END rec_data[3]
  OBS
    LAYER M5 ;
      RECT 1.0 1.0 69.20 139.40 ;
      RECT 13.968 139.40 13.992 140.40 ;
  END
END rdo_lane
END LIBRARY
