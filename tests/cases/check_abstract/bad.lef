# abstract of a 2 by 1 um block with one fault for each rule: data_in[3] missing, data_out[0] an input,
# an extra pin, data_in[0] on M8, VDD on M8, M7 obstructed over the track at x = 0.784 um and open
# between the tracks at x = 1.168 and 1.360 um
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO small_block
  CLASS BLOCK ;
  FOREIGN small_block 0 0 ;
  SIZE 2 BY 1 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0.984 0.916 1.008 1.000 ;
    END
  END clk
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M8 ;
        RECT  0.600 0.900 0.640 1.000 ;
    END
  END data_in[0]
  PIN data_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 0.504 0.084 0.528 ;
    END
  END data_in[1]
  PIN data_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 0.648 0.084 0.672 ;
    END
  END data_in[2]
  PIN data_out[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0.504 0.000 0.528 0.084 ;
    END
  END data_out[0]
  PIN data_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0.648 0.000 0.672 0.084 ;
    END
  END data_out[1]
  PIN ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  1.916 0.504 2.000 0.528 ;
    END
  END ready
  PIN spare
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.512 0.000 1.536 0.084 ;
    END
  END spare
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT  0.200 0.100 0.400 0.900 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  1.600 0.100 1.800 0.900 ;
    END
  END VSS
  OBS
    LAYER M7 DESIGNRULEWIDTH 0.032 ;
     RECT  0.064 0.000 0.160 1.000 ;
     RECT  0.256 0.000 0.352 1.000 ;
     RECT  0.448 0.000 0.544 1.000 ;
     RECT  0.640 0.000 0.928 1.000 ;
     RECT  0.832 0.000 0.928 1.000 ;
     RECT  1.024 0.000 1.120 1.000 ;
     RECT  1.408 0.000 1.504 1.000 ;
     RECT  1.600 0.000 1.696 1.000 ;
     RECT  1.792 0.000 1.888 1.000 ;
     RECT  1.984 0.000 2.000 1.000 ;
  END
END small_block

END LIBRARY
