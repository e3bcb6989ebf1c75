VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO guillemot
  FOREIGN guillemot 0 0 ;
  CLASS BLOCK ;
  SIZE 2994 BY 2994 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  1532 2854 1602 2924 ;
    END
  END clk
  PIN fe_en_a
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  388 70 458 140 ;
    END
  END fe_en_a
  PIN fe_en_b
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  817 70 887 140 ;
    END
  END fe_en_b
  PIN fe_gain_a[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  674 70 744 140 ;
    END
  END fe_gain_a[0]
  PIN fe_gain_a[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  531 70 601 140 ;
    END
  END fe_gain_a[1]
  PIN fe_gain_b[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  1103 70 1173 140 ;
    END
  END fe_gain_b[0]
  PIN fe_gain_b[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  960 70 1030 140 ;
    END
  END fe_gain_b[1]
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2247 2854 2317 2924 ;
    END
  END irq
  PIN pps
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2104 2854 2174 2924 ;
    END
  END pps
  PIN rf_a_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  70 817 140 887 ;
    END
  END rf_a_clk
  PIN rf_a_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  70 1103 140 1173 ;
    END
  END rf_a_data[0]
  PIN rf_a_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  70 960 140 1030 ;
    END
  END rf_a_data[1]
  PIN rf_a_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  70 674 140 744 ;
    END
  END rf_a_data[2]
  PIN rf_a_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  70 531 140 601 ;
    END
  END rf_a_data[3]
  PIN rf_a_frame
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  70 388 140 458 ;
    END
  END rf_a_frame
  PIN rf_b_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  70 1961 140 2031 ;
    END
  END rf_b_clk
  PIN rf_b_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  70 2247 140 2317 ;
    END
  END rf_b_data[0]
  PIN rf_b_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  70 2104 140 2174 ;
    END
  END rf_b_data[1]
  PIN rf_b_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  70 1818 140 1888 ;
    END
  END rf_b_data[2]
  PIN rf_b_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  70 1675 140 1745 ;
    END
  END rf_b_data[3]
  PIN rf_b_frame
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  70 1532 140 1602 ;
    END
  END rf_b_frame
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  1961 2854 2031 2924 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  1675 70 1745 140 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2104 70 2174 140 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2247 70 2317 140 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2390 70 2460 140 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2533 70 2603 140 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2854 388 2924 458 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2854 531 2924 601 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2854 674 2924 744 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2854 817 2924 887 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2854 1246 2924 1316 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2854 1389 2924 1459 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2854 1532 2924 1602 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2854 1675 2924 1745 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2854 2104 2924 2174 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2854 2247 2924 2317 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2854 2390 2924 2460 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2854 2533 2924 2603 ;
    END
  END scan_out[7]
  PIN spi_cs_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  817 2854 887 2924 ;
    END
  END spi_cs_n
  PIN spi_miso
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  1103 2854 1173 2924 ;
    END
  END spi_miso
  PIN spi_mosi
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  960 2854 1030 2924 ;
    END
  END spi_mosi
  PIN spi_sck
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  674 2854 744 2924 ;
    END
  END spi_sck
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  1532 70 1602 140 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INPUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1246 140 1316 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1818 70 1888 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2390 2854 2460 2924 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1389 2854 1459 2924 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  388 2854 458 2924 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2854 960 2924 1030 ;
    END
  END VDD
  PIN VSS
    DIRECTION INPUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1389 140 1459 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1961 70 2031 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2533 2854 2603 2924 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1675 2854 1745 2924 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  531 2854 601 2924 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2854 1103 2924 1173 ;
    END
  END VSS
  PIN IOVDD
    DIRECTION INPUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 2390 140 2460 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1246 70 1316 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1246 2854 1316 2924 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2854 1818 2924 1888 ;
    END
  END IOVDD
  PIN IOVSS
    DIRECTION INPUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 2533 140 2603 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1389 70 1459 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1818 2854 1888 2924 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2854 1961 2924 2031 ;
    END
  END IOVSS
  OBS
    LAYER Metal1 ;
     RECT  70 70 2924 2924 ;
    LAYER Metal2 ;
     RECT  70 70 2924 2924 ;
    LAYER Metal3 ;
     RECT  70 70 2924 2924 ;
    LAYER Metal4 ;
     RECT  70 70 2924 2924 ;
    LAYER Metal5 ;
     RECT  70 70 2924 2924 ;
    LAYER TopMetal1 ;
     RECT  70 70 2924 2924 ;
    LAYER TopMetal2 ;
     RECT  70 70 2924 2924 ;
  END
END guillemot
END LIBRARY
