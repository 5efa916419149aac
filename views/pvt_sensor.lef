VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pvt_sensor
  CLASS BLOCK ;
  FOREIGN pvt_sensor 0 0 ;
  ORIGIN 0 0 ;
  SIZE 30.000 BY 30.000 ;
  SYMMETRY X Y ;
  PIN sel[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 8.064 29.400 8.096 30.000 ;
    END
  END sel[0]
  PIN sel[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 8.832 29.400 8.864 30.000 ;
    END
  END sel[1]
  PIN sel[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 9.600 29.400 9.632 30.000 ;
    END
  END sel[2]
  PIN sel[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 10.368 29.400 10.400 30.000 ;
    END
  END sel[3]
  PIN start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 11.136 29.400 11.168 30.000 ;
    END
  END start
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M7 ;
        RECT 11.904 29.400 11.936 30.000 ;
    END
  END clk
  PIN done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 12.672 29.400 12.704 30.000 ;
    END
  END done
  PIN code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 13.440 29.400 13.472 30.000 ;
    END
  END code[0]
  PIN code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 14.208 29.400 14.240 30.000 ;
    END
  END code[1]
  PIN code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 14.976 29.400 15.008 30.000 ;
    END
  END code[2]
  PIN code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 15.744 29.400 15.776 30.000 ;
    END
  END code[3]
  PIN code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 16.512 29.400 16.544 30.000 ;
    END
  END code[4]
  PIN code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 17.280 29.400 17.312 30.000 ;
    END
  END code[5]
  PIN code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 18.048 29.400 18.080 30.000 ;
    END
  END code[6]
  PIN code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 18.816 29.400 18.848 30.000 ;
    END
  END code[7]
  PIN code[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 19.584 29.400 19.616 30.000 ;
    END
  END code[8]
  PIN code[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 20.352 29.400 20.384 30.000 ;
    END
  END code[9]
  PIN code[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 21.120 29.400 21.152 30.000 ;
    END
  END code[10]
  PIN code[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 21.888 29.400 21.920 30.000 ;
    END
  END code[11]
  PIN VDD_SNS
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 2.752 1.000 3.296 27.000 ;
        RECT 12.352 1.000 12.896 27.000 ;
        RECT 21.952 1.000 22.496 27.000 ;
    END
  END VDD_SNS
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 7.552 1.000 8.096 27.000 ;
        RECT 17.152 1.000 17.696 27.000 ;
        RECT 26.752 1.000 27.296 27.000 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 30.000 30.000 ;
  END
END pvt_sensor

END LIBRARY
