VERSION 5.8 ;
MACRO cfe_case
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.000 0 1.024 0.084 ;
    END
  END a
  PIN b
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.000 0 2.024 0.084 ;
        RECT  3.000 0 3.024 0.084 ;
    END
  END b
END cfe_case
END LIBRARY
