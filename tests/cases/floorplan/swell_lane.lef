# ============================================================================
# swell_lane.lef
# Lane abstract for the chip test layouts, from make_chip_cases.py
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO swell_lane
  CLASS BLOCK ;
  SIZE 624.48 BY 359.10 ;
  PIN rd_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 623.76 10.00 624.48 10.20 ;
    END
  END rd_data[0]
  PIN cmd_base[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 623.76 190.00 624.48 190.20 ;
    END
  END cmd_base[0]
  PIN rd_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 623.76 30.00 624.48 30.20 ;
    END
  END rd_data[1]
  PIN cmd_base[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 623.76 210.00 624.48 210.20 ;
    END
  END cmd_base[1]
  PIN rd_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 623.76 50.00 624.48 50.20 ;
    END
  END rd_data[2]
  PIN cmd_base[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 623.76 230.00 624.48 230.20 ;
    END
  END cmd_base[2]
  PIN rd_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 623.76 70.00 624.48 70.20 ;
    END
  END rd_data[3]
  PIN cmd_base[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 623.76 250.00 624.48 250.20 ;
    END
  END cmd_base[3]
  PIN rd_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 623.76 90.00 624.48 90.20 ;
    END
  END rd_data[4]
  PIN cmd_base[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 623.76 270.00 624.48 270.20 ;
    END
  END cmd_base[4]
  PIN rd_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 623.76 110.00 624.48 110.20 ;
    END
  END rd_data[5]
  PIN cmd_base[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 623.76 290.00 624.48 290.20 ;
    END
  END cmd_base[5]
  PIN rd_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 623.76 130.00 624.48 130.20 ;
    END
  END rd_data[6]
  PIN cmd_base[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 623.76 310.00 624.48 310.20 ;
    END
  END cmd_base[6]
  PIN rd_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 623.76 150.00 624.48 150.20 ;
    END
  END rd_data[7]
  PIN cmd_base[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 623.76 330.00 624.48 330.20 ;
    END
  END cmd_base[7]
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 100.00 0.00 100.20 0.42 ;
    END
  END core_clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 140.00 0.00 140.20 0.42 ;
    END
  END rst_n
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 180.00 0.00 180.20 0.42 ;
    END
  END test_mode
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 220.00 0.00 220.20 0.42 ;
    END
  END scan_en
  PIN scan_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 260.00 0.00 260.20 0.42 ;
    END
  END scan_in
  PIN scan_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 300.00 0.00 300.20 0.42 ;
    END
  END scan_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 20.00 0.00 30.00 359.10 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 40.00 0.00 50.00 359.10 ;
    END
  END VSS
END swell_lane

END LIBRARY
