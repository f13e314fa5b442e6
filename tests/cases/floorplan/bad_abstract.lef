# rast_part abstract, bad case: the pin cov_valid lies inside the notch, so
# the notch can't be opened and abstract_lef.py must refuse the abstract.
VERSION 5.8 ;
MACRO rast_part
  CLASS BLOCK ;
  SIZE 112.32 BY 176 ;
  PIN cov_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 56.16 130.004 56.36 130.028 ;
    END
  END cov_valid
  OBS
    LAYER M4 ;
     RECT 0 0 112.32 176 ;
  END
END rast_part
END LIBRARY
