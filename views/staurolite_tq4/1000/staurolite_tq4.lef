# Abstract of staurolite_tq4, written by flow/handoff.tcl from the final database
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO staurolite_tq4
  FOREIGN staurolite_tq4 0 0 ;
  CLASS BLOCK ;
  SIZE 180.63 BY 180.63 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.768 0.24 90.792 ;
    END
  END clk
  PIN lvl_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.68 108.03 127.704 108.27 ;
    END
  END lvl_data[0]
  PIN lvl_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.92 108.03 121.944 108.27 ;
    END
  END lvl_data[10]
  PIN lvl_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.344 108.03 121.368 108.27 ;
    END
  END lvl_data[11]
  PIN lvl_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.768 108.03 120.792 108.27 ;
    END
  END lvl_data[12]
  PIN lvl_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.192 108.03 120.216 108.27 ;
    END
  END lvl_data[13]
  PIN lvl_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.616 108.03 119.64 108.27 ;
    END
  END lvl_data[14]
  PIN lvl_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.04 108.03 119.064 108.27 ;
    END
  END lvl_data[15]
  PIN lvl_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.464 108.03 118.488 108.27 ;
    END
  END lvl_data[16]
  PIN lvl_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.888 108.03 117.912 108.27 ;
    END
  END lvl_data[17]
  PIN lvl_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.312 108.03 117.336 108.27 ;
    END
  END lvl_data[18]
  PIN lvl_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.736 108.03 116.76 108.27 ;
    END
  END lvl_data[19]
  PIN lvl_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.104 108.03 127.128 108.27 ;
    END
  END lvl_data[1]
  PIN lvl_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.16 108.03 116.184 108.27 ;
    END
  END lvl_data[20]
  PIN lvl_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.584 108.03 115.608 108.27 ;
    END
  END lvl_data[21]
  PIN lvl_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.008 108.03 115.032 108.27 ;
    END
  END lvl_data[22]
  PIN lvl_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.432 108.03 114.456 108.27 ;
    END
  END lvl_data[23]
  PIN lvl_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.856 108.03 113.88 108.27 ;
    END
  END lvl_data[24]
  PIN lvl_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.28 108.03 113.304 108.27 ;
    END
  END lvl_data[25]
  PIN lvl_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.704 108.03 112.728 108.27 ;
    END
  END lvl_data[26]
  PIN lvl_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.128 108.03 112.152 108.27 ;
    END
  END lvl_data[27]
  PIN lvl_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.552 108.03 111.576 108.27 ;
    END
  END lvl_data[28]
  PIN lvl_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.976 108.03 111 108.27 ;
    END
  END lvl_data[29]
  PIN lvl_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.528 108.03 126.552 108.27 ;
    END
  END lvl_data[2]
  PIN lvl_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.4 108.03 110.424 108.27 ;
    END
  END lvl_data[30]
  PIN lvl_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.824 108.03 109.848 108.27 ;
    END
  END lvl_data[31]
  PIN lvl_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.03 127.68 108.27 127.704 ;
    END
  END lvl_data[32]
  PIN lvl_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.03 127.104 108.27 127.128 ;
    END
  END lvl_data[33]
  PIN lvl_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.03 126.528 108.27 126.552 ;
    END
  END lvl_data[34]
  PIN lvl_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.03 125.952 108.27 125.976 ;
    END
  END lvl_data[35]
  PIN lvl_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.03 125.376 108.27 125.4 ;
    END
  END lvl_data[36]
  PIN lvl_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.03 124.8 108.27 124.824 ;
    END
  END lvl_data[37]
  PIN lvl_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.03 124.224 108.27 124.248 ;
    END
  END lvl_data[38]
  PIN lvl_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.03 123.648 108.27 123.672 ;
    END
  END lvl_data[39]
  PIN lvl_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.952 108.03 125.976 108.27 ;
    END
  END lvl_data[3]
  PIN lvl_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.03 123.072 108.27 123.096 ;
    END
  END lvl_data[40]
  PIN lvl_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.03 122.496 108.27 122.52 ;
    END
  END lvl_data[41]
  PIN lvl_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.03 121.92 108.27 121.944 ;
    END
  END lvl_data[42]
  PIN lvl_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.03 121.344 108.27 121.368 ;
    END
  END lvl_data[43]
  PIN lvl_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.03 120.768 108.27 120.792 ;
    END
  END lvl_data[44]
  PIN lvl_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.03 120.192 108.27 120.216 ;
    END
  END lvl_data[45]
  PIN lvl_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.03 119.616 108.27 119.64 ;
    END
  END lvl_data[46]
  PIN lvl_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.03 119.04 108.27 119.064 ;
    END
  END lvl_data[47]
  PIN lvl_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.03 118.464 108.27 118.488 ;
    END
  END lvl_data[48]
  PIN lvl_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.03 117.888 108.27 117.912 ;
    END
  END lvl_data[49]
  PIN lvl_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.376 108.03 125.4 108.27 ;
    END
  END lvl_data[4]
  PIN lvl_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.03 117.312 108.27 117.336 ;
    END
  END lvl_data[50]
  PIN lvl_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.03 116.736 108.27 116.76 ;
    END
  END lvl_data[51]
  PIN lvl_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.03 116.16 108.27 116.184 ;
    END
  END lvl_data[52]
  PIN lvl_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.03 115.584 108.27 115.608 ;
    END
  END lvl_data[53]
  PIN lvl_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.03 115.008 108.27 115.032 ;
    END
  END lvl_data[54]
  PIN lvl_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.03 114.432 108.27 114.456 ;
    END
  END lvl_data[55]
  PIN lvl_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.03 113.856 108.27 113.88 ;
    END
  END lvl_data[56]
  PIN lvl_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.03 113.28 108.27 113.304 ;
    END
  END lvl_data[57]
  PIN lvl_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.03 112.704 108.27 112.728 ;
    END
  END lvl_data[58]
  PIN lvl_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.03 112.128 108.27 112.152 ;
    END
  END lvl_data[59]
  PIN lvl_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.8 108.03 124.824 108.27 ;
    END
  END lvl_data[5]
  PIN lvl_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.03 111.552 108.27 111.576 ;
    END
  END lvl_data[60]
  PIN lvl_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.03 110.976 108.27 111 ;
    END
  END lvl_data[61]
  PIN lvl_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.03 110.4 108.27 110.424 ;
    END
  END lvl_data[62]
  PIN lvl_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.03 109.824 108.27 109.848 ;
    END
  END lvl_data[63]
  PIN lvl_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.224 108.03 124.248 108.27 ;
    END
  END lvl_data[6]
  PIN lvl_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.648 108.03 123.672 108.27 ;
    END
  END lvl_data[7]
  PIN lvl_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.072 108.03 123.096 108.27 ;
    END
  END lvl_data[8]
  PIN lvl_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.496 108.03 122.52 108.27 ;
    END
  END lvl_data[9]
  PIN lvl_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.248 108.03 109.272 108.27 ;
    END
  END lvl_ready
  PIN lvl_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.03 109.248 108.27 109.272 ;
    END
  END lvl_valid
  PIN reg_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.984 0.24 4.008 ;
    END
  END reg_ack
  PIN reg_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.472 0 11.496 0.24 ;
    END
  END reg_addr[0]
  PIN reg_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.896 0 10.92 0.24 ;
    END
  END reg_addr[1]
  PIN reg_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.32 0 10.344 0.24 ;
    END
  END reg_addr[2]
  PIN reg_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.744 0 9.768 0.24 ;
    END
  END reg_addr[3]
  PIN reg_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.168 0 9.192 0.24 ;
    END
  END reg_addr[4]
  PIN reg_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.592 0 8.616 0.24 ;
    END
  END reg_addr[5]
  PIN reg_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.016 0 8.04 0.24 ;
    END
  END reg_addr[6]
  PIN reg_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.44 0 7.464 0.24 ;
    END
  END reg_addr[7]
  PIN reg_addr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.864 0 6.888 0.24 ;
    END
  END reg_addr[8]
  PIN reg_addr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.288 0 6.312 0.24 ;
    END
  END reg_addr[9]
  PIN reg_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.984 0 4.008 0.24 ;
    END
  END reg_clk
  PIN reg_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.416 0.24 22.44 ;
    END
  END reg_rdata[0]
  PIN reg_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.656 0.24 16.68 ;
    END
  END reg_rdata[10]
  PIN reg_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.08 0.24 16.104 ;
    END
  END reg_rdata[11]
  PIN reg_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.504 0.24 15.528 ;
    END
  END reg_rdata[12]
  PIN reg_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.928 0.24 14.952 ;
    END
  END reg_rdata[13]
  PIN reg_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.352 0.24 14.376 ;
    END
  END reg_rdata[14]
  PIN reg_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.776 0.24 13.8 ;
    END
  END reg_rdata[15]
  PIN reg_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.2 0.24 13.224 ;
    END
  END reg_rdata[16]
  PIN reg_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.624 0.24 12.648 ;
    END
  END reg_rdata[17]
  PIN reg_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.048 0.24 12.072 ;
    END
  END reg_rdata[18]
  PIN reg_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.472 0.24 11.496 ;
    END
  END reg_rdata[19]
  PIN reg_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.84 0.24 21.864 ;
    END
  END reg_rdata[1]
  PIN reg_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.896 0.24 10.92 ;
    END
  END reg_rdata[20]
  PIN reg_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.32 0.24 10.344 ;
    END
  END reg_rdata[21]
  PIN reg_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.744 0.24 9.768 ;
    END
  END reg_rdata[22]
  PIN reg_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.168 0.24 9.192 ;
    END
  END reg_rdata[23]
  PIN reg_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.592 0.24 8.616 ;
    END
  END reg_rdata[24]
  PIN reg_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.016 0.24 8.04 ;
    END
  END reg_rdata[25]
  PIN reg_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.44 0.24 7.464 ;
    END
  END reg_rdata[26]
  PIN reg_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.864 0.24 6.888 ;
    END
  END reg_rdata[27]
  PIN reg_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.288 0.24 6.312 ;
    END
  END reg_rdata[28]
  PIN reg_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.712 0.24 5.736 ;
    END
  END reg_rdata[29]
  PIN reg_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.264 0.24 21.288 ;
    END
  END reg_rdata[2]
  PIN reg_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.136 0.24 5.16 ;
    END
  END reg_rdata[30]
  PIN reg_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.56 0.24 4.584 ;
    END
  END reg_rdata[31]
  PIN reg_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.688 0.24 20.712 ;
    END
  END reg_rdata[3]
  PIN reg_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.112 0.24 20.136 ;
    END
  END reg_rdata[4]
  PIN reg_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.536 0.24 19.56 ;
    END
  END reg_rdata[5]
  PIN reg_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18.96 0.24 18.984 ;
    END
  END reg_rdata[6]
  PIN reg_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18.384 0.24 18.408 ;
    END
  END reg_rdata[7]
  PIN reg_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.808 0.24 17.832 ;
    END
  END reg_rdata[8]
  PIN reg_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.232 0.24 17.256 ;
    END
  END reg_rdata[9]
  PIN reg_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.136 0 5.16 0.24 ;
    END
  END reg_req
  PIN reg_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.56 0 4.584 0.24 ;
    END
  END reg_rst_n
  PIN reg_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.904 0 29.928 0.24 ;
    END
  END reg_wdata[0]
  PIN reg_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.144 0 24.168 0.24 ;
    END
  END reg_wdata[10]
  PIN reg_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.568 0 23.592 0.24 ;
    END
  END reg_wdata[11]
  PIN reg_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.992 0 23.016 0.24 ;
    END
  END reg_wdata[12]
  PIN reg_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.416 0 22.44 0.24 ;
    END
  END reg_wdata[13]
  PIN reg_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.84 0 21.864 0.24 ;
    END
  END reg_wdata[14]
  PIN reg_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.264 0 21.288 0.24 ;
    END
  END reg_wdata[15]
  PIN reg_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.688 0 20.712 0.24 ;
    END
  END reg_wdata[16]
  PIN reg_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.112 0 20.136 0.24 ;
    END
  END reg_wdata[17]
  PIN reg_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.536 0 19.56 0.24 ;
    END
  END reg_wdata[18]
  PIN reg_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.96 0 18.984 0.24 ;
    END
  END reg_wdata[19]
  PIN reg_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.328 0 29.352 0.24 ;
    END
  END reg_wdata[1]
  PIN reg_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.384 0 18.408 0.24 ;
    END
  END reg_wdata[20]
  PIN reg_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.808 0 17.832 0.24 ;
    END
  END reg_wdata[21]
  PIN reg_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.232 0 17.256 0.24 ;
    END
  END reg_wdata[22]
  PIN reg_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.656 0 16.68 0.24 ;
    END
  END reg_wdata[23]
  PIN reg_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.08 0 16.104 0.24 ;
    END
  END reg_wdata[24]
  PIN reg_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.504 0 15.528 0.24 ;
    END
  END reg_wdata[25]
  PIN reg_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.928 0 14.952 0.24 ;
    END
  END reg_wdata[26]
  PIN reg_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.352 0 14.376 0.24 ;
    END
  END reg_wdata[27]
  PIN reg_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.776 0 13.8 0.24 ;
    END
  END reg_wdata[28]
  PIN reg_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.2 0 13.224 0.24 ;
    END
  END reg_wdata[29]
  PIN reg_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.752 0 28.776 0.24 ;
    END
  END reg_wdata[2]
  PIN reg_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.624 0 12.648 0.24 ;
    END
  END reg_wdata[30]
  PIN reg_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.048 0 12.072 0.24 ;
    END
  END reg_wdata[31]
  PIN reg_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.176 0 28.2 0.24 ;
    END
  END reg_wdata[3]
  PIN reg_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.6 0 27.624 0.24 ;
    END
  END reg_wdata[4]
  PIN reg_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.024 0 27.048 0.24 ;
    END
  END reg_wdata[5]
  PIN reg_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.448 0 26.472 0.24 ;
    END
  END reg_wdata[6]
  PIN reg_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.872 0 25.896 0.24 ;
    END
  END reg_wdata[7]
  PIN reg_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.296 0 25.32 0.24 ;
    END
  END reg_wdata[8]
  PIN reg_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.72 0 24.744 0.24 ;
    END
  END reg_wdata[9]
  PIN reg_write
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.712 0 5.736 0.24 ;
    END
  END reg_write
  PIN res_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.624 0.24 60.648 ;
    END
  END res_data[0]
  PIN res_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.504 0.24 69.528 ;
    END
  END res_data[10]
  PIN res_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.368 0.24 70.392 ;
    END
  END res_data[11]
  PIN res_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.28 0.24 71.304 ;
    END
  END res_data[12]
  PIN res_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.144 0.24 72.168 ;
    END
  END res_data[13]
  PIN res_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.056 0.24 73.08 ;
    END
  END res_data[14]
  PIN res_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.92 0.24 73.944 ;
    END
  END res_data[15]
  PIN res_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.784 0.24 74.808 ;
    END
  END res_data[16]
  PIN res_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.696 0.24 75.72 ;
    END
  END res_data[17]
  PIN res_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.56 0.24 76.584 ;
    END
  END res_data[18]
  PIN res_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.472 0.24 77.496 ;
    END
  END res_data[19]
  PIN res_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.536 0.24 61.56 ;
    END
  END res_data[1]
  PIN res_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.336 0.24 78.36 ;
    END
  END res_data[20]
  PIN res_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.248 0.24 79.272 ;
    END
  END res_data[21]
  PIN res_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.112 0.24 80.136 ;
    END
  END res_data[22]
  PIN res_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.024 0.24 81.048 ;
    END
  END res_data[23]
  PIN res_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.888 0.24 81.912 ;
    END
  END res_data[24]
  PIN res_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.8 0.24 82.824 ;
    END
  END res_data[25]
  PIN res_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.664 0.24 83.688 ;
    END
  END res_data[26]
  PIN res_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.528 0.24 84.552 ;
    END
  END res_data[27]
  PIN res_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.44 0.24 85.464 ;
    END
  END res_data[28]
  PIN res_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.304 0.24 86.328 ;
    END
  END res_data[29]
  PIN res_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.4 0.24 62.424 ;
    END
  END res_data[2]
  PIN res_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.216 0.24 87.24 ;
    END
  END res_data[30]
  PIN res_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.08 0.24 88.104 ;
    END
  END res_data[31]
  PIN res_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.496 0.24 92.52 ;
    END
  END res_data[32]
  PIN res_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.408 0.24 93.432 ;
    END
  END res_data[33]
  PIN res_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.272 0.24 94.296 ;
    END
  END res_data[34]
  PIN res_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 95.184 0.24 95.208 ;
    END
  END res_data[35]
  PIN res_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 96.048 0.24 96.072 ;
    END
  END res_data[36]
  PIN res_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 96.96 0.24 96.984 ;
    END
  END res_data[37]
  PIN res_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 97.824 0.24 97.848 ;
    END
  END res_data[38]
  PIN res_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 98.736 0.24 98.76 ;
    END
  END res_data[39]
  PIN res_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.312 0.24 63.336 ;
    END
  END res_data[3]
  PIN res_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 99.6 0.24 99.624 ;
    END
  END res_data[40]
  PIN res_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 100.464 0.24 100.488 ;
    END
  END res_data[41]
  PIN res_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 101.376 0.24 101.4 ;
    END
  END res_data[42]
  PIN res_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 102.24 0.24 102.264 ;
    END
  END res_data[43]
  PIN res_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 103.152 0.24 103.176 ;
    END
  END res_data[44]
  PIN res_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 104.016 0.24 104.04 ;
    END
  END res_data[45]
  PIN res_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 104.928 0.24 104.952 ;
    END
  END res_data[46]
  PIN res_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 105.792 0.24 105.816 ;
    END
  END res_data[47]
  PIN res_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 106.704 0.24 106.728 ;
    END
  END res_data[48]
  PIN res_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 107.568 0.24 107.592 ;
    END
  END res_data[49]
  PIN res_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.176 0.24 64.2 ;
    END
  END res_data[4]
  PIN res_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 108.432 0.24 108.456 ;
    END
  END res_data[50]
  PIN res_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 109.344 0.24 109.368 ;
    END
  END res_data[51]
  PIN res_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 110.208 0.24 110.232 ;
    END
  END res_data[52]
  PIN res_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 111.12 0.24 111.144 ;
    END
  END res_data[53]
  PIN res_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 111.984 0.24 112.008 ;
    END
  END res_data[54]
  PIN res_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 112.896 0.24 112.92 ;
    END
  END res_data[55]
  PIN res_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 113.76 0.24 113.784 ;
    END
  END res_data[56]
  PIN res_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 114.672 0.24 114.696 ;
    END
  END res_data[57]
  PIN res_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 115.536 0.24 115.56 ;
    END
  END res_data[58]
  PIN res_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 116.4 0.24 116.424 ;
    END
  END res_data[59]
  PIN res_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.088 0.24 65.112 ;
    END
  END res_data[5]
  PIN res_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 117.312 0.24 117.336 ;
    END
  END res_data[60]
  PIN res_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 118.176 0.24 118.2 ;
    END
  END res_data[61]
  PIN res_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 119.088 0.24 119.112 ;
    END
  END res_data[62]
  PIN res_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 119.952 0.24 119.976 ;
    END
  END res_data[63]
  PIN res_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.952 0.24 65.976 ;
    END
  END res_data[6]
  PIN res_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.816 0.24 66.84 ;
    END
  END res_data[7]
  PIN res_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.728 0.24 67.752 ;
    END
  END res_data[8]
  PIN res_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.592 0.24 68.616 ;
    END
  END res_data[9]
  PIN res_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.992 0.24 89.016 ;
    END
  END res_ready
  PIN res_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.632 0.24 91.656 ;
    END
  END res_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.856 0.24 89.88 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.744 180.39 21.768 180.63 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.384 180.39 30.408 180.63 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.024 180.39 39.048 180.63 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.664 180.39 47.688 180.63 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.304 180.39 56.328 180.63 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.944 180.39 64.968 180.63 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.584 180.39 73.608 180.63 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.224 180.39 82.248 180.63 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.48 0 30.504 0.24 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.704 180.39 34.728 180.63 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.344 180.39 43.368 180.63 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.984 180.39 52.008 180.63 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.624 180.39 60.648 180.63 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.264 180.39 69.288 180.63 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.904 180.39 77.928 180.63 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.544 180.39 86.568 180.63 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.056 0 31.08 0.24 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.064 180.39 26.088 180.63 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 2.888 111.360 100.632 112.960 ;
        RECT 2.888 116.760 100.632 118.360 ;
        RECT 2.888 132.960 100.632 134.560 ;
        RECT 2.888 138.360 100.632 139.960 ;
        RECT 2.888 154.560 100.632 156.160 ;
        RECT 2.888 159.960 100.632 161.560 ;
        RECT 2.888 176.160 100.632 177.760 ;
        RECT 2.888 24.960 177.760 26.560 ;
        RECT 2.888 3.360 177.760 4.960 ;
        RECT 2.888 30.360 177.760 31.960 ;
        RECT 2.888 46.560 177.760 48.160 ;
        RECT 2.888 51.960 177.760 53.560 ;
        RECT 2.888 68.160 177.760 69.760 ;
        RECT 2.888 73.560 177.760 75.160 ;
        RECT 2.888 8.760 177.760 10.360 ;
        RECT 2.888 89.760 177.760 91.360 ;
        RECT 2.888 95.160 177.760 96.760 ;
      LAYER M9 ;
        RECT 111.360 2.151 112.960 107.270 ;
        RECT 132.960 2.151 134.560 107.270 ;
        RECT 154.560 2.151 156.160 107.270 ;
        RECT 176.160 2.151 177.760 107.270 ;
        RECT 24.960 2.151 26.560 178.479 ;
        RECT 3.360 2.151 4.960 178.479 ;
        RECT 46.560 2.151 48.160 178.479 ;
        RECT 68.160 2.151 69.760 178.479 ;
        RECT 89.760 2.151 91.360 178.479 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 8.288 100.560 170.832 102.160 ;
        RECT 8.288 105.960 106.032 107.560 ;
        RECT 8.288 122.160 106.032 123.760 ;
        RECT 8.288 127.560 106.032 129.160 ;
        RECT 8.288 14.160 170.832 15.760 ;
        RECT 8.288 143.760 106.032 145.360 ;
        RECT 8.288 149.160 106.032 150.760 ;
        RECT 8.288 165.360 106.032 166.960 ;
        RECT 8.288 170.760 106.032 172.360 ;
        RECT 8.288 19.560 170.832 21.160 ;
        RECT 8.288 35.760 170.832 37.360 ;
        RECT 8.288 41.160 170.832 42.760 ;
        RECT 8.288 57.360 170.832 58.960 ;
        RECT 8.288 62.760 170.832 64.360 ;
        RECT 8.288 78.960 170.832 80.560 ;
        RECT 8.288 84.360 170.832 85.960 ;
      LAYER M9 ;
        RECT 100.560 2.151 102.160 178.479 ;
        RECT 122.160 2.151 123.760 107.270 ;
        RECT 14.160 2.151 15.760 178.479 ;
        RECT 143.760 2.151 145.360 107.270 ;
        RECT 165.360 2.151 166.960 107.270 ;
        RECT 35.760 2.151 37.360 178.479 ;
        RECT 57.360 2.151 58.960 178.479 ;
        RECT 78.960 2.151 80.560 178.479 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT 0 0 180.630 108.270 ;
     RECT 0 108.270 108.270 180.630 ;
    LAYER LVTP ;
     RECT 0 0 180.630 108.270 ;
     RECT 0 108.270 108.270 180.630 ;
    LAYER RVTN ;
     RECT 0 0 180.630 108.270 ;
     RECT 0 108.270 108.270 180.630 ;
    LAYER RVTP ;
     RECT 0 0 180.630 108.270 ;
     RECT 0 108.270 108.270 180.630 ;
    LAYER SLVTN ;
     RECT 0 0 180.630 108.270 ;
     RECT 0 108.270 108.270 180.630 ;
    LAYER SLVTP ;
     RECT 0 0 180.630 108.270 ;
     RECT 0 108.270 108.270 180.630 ;
    LAYER nwell ;
     RECT 0 0 180.630 108.270 ;
     RECT 0 108.270 108.270 180.630 ;
    LAYER pwell ;
     RECT 0 0 180.630 108.270 ;
     RECT 0 108.270 108.270 180.630 ;
    LAYER Gate ;
     RECT 0 0 180.630 108.270 ;
     RECT 0 108.270 108.270 180.630 ;
    LAYER Active ;
     RECT 0 0 180.630 108.270 ;
     RECT 0 108.270 108.270 180.630 ;
    LAYER M1 ;
     RECT 0 0 180.630 108.270 ;
     RECT 0 108.270 108.270 180.630 ;
    LAYER M2 ;
     RECT 0 0 180.630 108.270 ;
     RECT 0 108.270 108.270 180.630 ;
    LAYER M3 ;
     RECT 0 0 180.630 108.270 ;
     RECT 0 108.270 108.270 180.630 ;
    LAYER M4 ;
     RECT 0 0 180.630 108.270 ;
     RECT 0 108.270 108.270 180.630 ;
    LAYER M5 ;
     RECT 0 0 180.630 108.270 ;
     RECT 0 108.270 108.270 180.630 ;
    LAYER M6 ;
     RECT 0 0 180.630 108.270 ;
     RECT 0 108.270 108.270 180.630 ;
    LAYER M7 ;
     RECT 0 0 180.630 108.270 ;
     RECT 0 108.270 108.270 180.630 ;
  END
END staurolite_tq4
END LIBRARY

