VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO droop_sensor
  CLASS BLOCK ;
  FOREIGN droop_sensor 0 0 ;
  ORIGIN 0 0 ;
  SIZE 9.990 BY 8.100 ;

  # threshold from the west
  PIN threshold[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0.480 0.000 0.504 0.192 ;
    END
  END threshold[0]
  PIN threshold[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0.672 0.000 0.696 0.192 ;
    END
  END threshold[1]
  PIN threshold[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0.864 0.000 0.888 0.192 ;
    END
  END threshold[2]
  PIN threshold[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.056 0.000 1.080 0.192 ;
    END
  END threshold[3]
  PIN threshold[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.248 0.000 1.272 0.192 ;
    END
  END threshold[4]
  PIN threshold[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.440 0.000 1.464 0.192 ;
    END
  END threshold[5]

  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 4.992 0.000 5.016 0.192 ;
    END
  END clk

  PIN alarm
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.952 0.000 5.976 0.192 ;
    END
  END alarm

  # rails, each under its own m6 strap
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
        RECT 0.096 7.644 9.894 7.956 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M4 ;
        RECT 0.096 7.260 9.894 7.572 ;
    END
  END VSS

  OBS
    LAYER M1 ;
      RECT 0.000 0.000 9.990 8.100 ;
    LAYER M2 ;
      RECT 0.000 0.000 9.990 8.100 ;
    LAYER M3 ;
      RECT 0.000 0.000 9.990 8.100 ;
    LAYER M4 ;
      RECT 0.000 0.000 9.990 7.260 ;
      RECT 0.000 7.572 9.990 7.644 ;
      RECT 0.000 7.956 9.990 8.100 ;
      RECT 0.000 7.260 0.096 7.956 ;
      RECT 9.894 7.260 9.990 7.956 ;
  END
END droop_sensor

END LIBRARY
