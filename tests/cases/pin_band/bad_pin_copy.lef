VERSION 5.8 ;
MACRO rdo_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 71.28 BY 142.56 ;
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 71.196 46.32 71.28 46.344 ;
    END
  END ring_out_valid
  OBS
    LAYER M4 ;
      RECT 63.02 0.0 70.28 142.56 ;
      RECT 71.196 46.32 71.28 46.344 ;
  END
END rdo_lane
END LIBRARY
