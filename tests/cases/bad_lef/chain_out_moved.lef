VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO sqrd_tile
  FOREIGN sqrd_tile 0 0 ;
  CLASS BLOCK ;
  SIZE 91.26 BY 182.52 ;
  PIN chain_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.68 0.192 73.704 ;
    END
  END chain_in_data[0]
  PIN chain_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.968 0.192 73.992 ;
    END
  END chain_in_valid
  PIN chain_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.068 73.68 91.26 73.704 ;
    END
  END chain_out_data[0]
  PIN chain_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.068 74.256 91.26 74.28 ;
    END
  END chain_out_valid
END sqrd_tile

END LIBRARY
