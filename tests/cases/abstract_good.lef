VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO kidwelly_sde
  CLASS BLOCK ;
  FOREIGN kidwelly_sde 0 0 ;
  ORIGIN 0 0 ;
  SIZE 100 BY 80 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 59.93 39.23 60.07 39.72 ;
    END
  END core_clk
  PIN disp_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 69.93 0 70.07 0.49 ;
    END
  END disp_valid
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT 0 59.85 0.8 60.15 ;
    END
  END ring_clk
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT 0 19.85 0.8 20.15 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT 0 25.37 0.8 25.67 ;
    END
  END scan_out[1]
  PIN vid_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT 48.8 49.85 49.6 50.15 ;
    END
  END vid_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT 10.12 20 90 21.6 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met5 ;
        RECT 10.12 30 90 31.6 ;
    END
  END VSS
  OBS
    LAYER li1 ;
      RECT 0 0 50 80 ;
      RECT 50 0 100 40 ;
    LAYER met1 ;
      RECT 0 0 50 80 ;
      RECT 50 0 100 40 ;
    LAYER met2 ;
      RECT 0 0 50 80 ;
      RECT 50 0 100 40 ;
    LAYER met3 ;
      RECT 0 0 50 80 ;
      RECT 50 0 100 40 ;
    LAYER met4 ;
      RECT 0 0 50 80 ;
      RECT 50 0 100 40 ;
    LAYER OVERLAP ;
      POLYGON 0 0 0 80 50 80 50 40 100 40 100 0 ;
  END
END kidwelly_sde

END LIBRARY
