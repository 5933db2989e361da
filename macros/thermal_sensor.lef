# Thermal sensor abstract: signal pins on the east edge (M4), supply stripes on M6
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO thermal_sensor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN thermal_sensor 0 0 ;
  SIZE 12.000 BY 8.000 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 11.904 0.903 12.000 0.927 ;
    END
  END clk
  PIN start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.904 1.287 12.000 1.311 ;
    END
  END start
  PIN trim[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.904 1.671 12.000 1.695 ;
    END
  END trim[0]
  PIN trim[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.904 2.055 12.000 2.079 ;
    END
  END trim[1]
  PIN trim[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.904 2.439 12.000 2.463 ;
    END
  END trim[2]
  PIN trim[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.904 2.823 12.000 2.847 ;
    END
  END trim[3]
  PIN done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.904 3.207 12.000 3.231 ;
    END
  END done
  PIN code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.904 3.591 12.000 3.615 ;
    END
  END code[0]
  PIN code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.904 3.975 12.000 3.999 ;
    END
  END code[1]
  PIN code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.904 4.359 12.000 4.383 ;
    END
  END code[2]
  PIN code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.904 4.743 12.000 4.767 ;
    END
  END code[3]
  PIN code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.904 5.127 12.000 5.151 ;
    END
  END code[4]
  PIN code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.904 5.511 12.000 5.535 ;
    END
  END code[5]
  PIN code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.904 5.895 12.000 5.919 ;
    END
  END code[6]
  PIN code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.904 6.279 12.000 6.303 ;
    END
  END code[7]
  PIN code[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.904 6.663 12.000 6.687 ;
    END
  END code[8]
  PIN code[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.904 7.047 12.000 7.071 ;
    END
  END code[9]
  PIN trip
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.904 7.431 12.000 7.455 ;
    END
  END trip
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.000 2.728 12.000 3.272 ;
        RECT 0.000 6.728 12.000 7.272 ;
    END
  END VDDA
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.000 0.728 12.000 1.272 ;
        RECT 0.000 4.728 12.000 5.272 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 12.000 8.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 12.000 8.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 12.000 8.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 12.000 8.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 12.000 8.000 ;
  END
END thermal_sensor

END LIBRARY
