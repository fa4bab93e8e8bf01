# =====================================================================
# vtx_top_pins_swapped.def: top ports with in_data[3] and [4] swapped
# =====================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vtx_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3750240 1262520 ) ;
PINS 94 ;
  - clk + NET clk + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1875360 1262020 ) N ;
  - in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1761120 1262020 ) N ;
  - in_data[10] + NET in_data[10] + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1794720 1262020 ) N ;
  - in_data[11] + NET in_data[11] + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1798080 1262020 ) N ;
  - in_data[12] + NET in_data[12] + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1801440 1262020 ) N ;
  - in_data[13] + NET in_data[13] + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1804800 1262020 ) N ;
  - in_data[14] + NET in_data[14] + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1808160 1262020 ) N ;
  - in_data[15] + NET in_data[15] + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1811520 1262020 ) N ;
  - in_data[16] + NET in_data[16] + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1814880 1262020 ) N ;
  - in_data[17] + NET in_data[17] + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1818240 1262020 ) N ;
  - in_data[18] + NET in_data[18] + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1821600 1262020 ) N ;
  - in_data[19] + NET in_data[19] + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1824960 1262020 ) N ;
  - in_data[1] + NET in_data[1] + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1764480 1262020 ) N ;
  - in_data[20] + NET in_data[20] + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1828320 1262020 ) N ;
  - in_data[21] + NET in_data[21] + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1831680 1262020 ) N ;
  - in_data[22] + NET in_data[22] + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1835040 1262020 ) N ;
  - in_data[23] + NET in_data[23] + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1838400 1262020 ) N ;
  - in_data[24] + NET in_data[24] + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1841760 1262020 ) N ;
  - in_data[25] + NET in_data[25] + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1845120 1262020 ) N ;
  - in_data[26] + NET in_data[26] + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1848480 1262020 ) N ;
  - in_data[27] + NET in_data[27] + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1851840 1262020 ) N ;
  - in_data[28] + NET in_data[28] + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1855200 1262020 ) N ;
  - in_data[29] + NET in_data[29] + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1858560 1262020 ) N ;
  - in_data[2] + NET in_data[2] + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1767840 1262020 ) N ;
  - in_data[30] + NET in_data[30] + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1861920 1262020 ) N ;
  - in_data[31] + NET in_data[31] + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1865280 1262020 ) N ;
  - in_data[3] + NET in_data[3] + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1774560 1262020 ) N ;
  - in_data[4] + NET in_data[4] + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1771200 1262020 ) N ;
  - in_data[5] + NET in_data[5] + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1777920 1262020 ) N ;
  - in_data[6] + NET in_data[6] + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1781280 1262020 ) N ;
  - in_data[7] + NET in_data[7] + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1784640 1262020 ) N ;
  - in_data[8] + NET in_data[8] + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1788000 1262020 ) N ;
  - in_data[9] + NET in_data[9] + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1791360 1262020 ) N ;
  - in_ready + NET in_ready + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1872000 1262020 ) N ;
  - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1868640 1262020 ) N ;
  - out_data[0] + NET out_data[0] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1882080 1262020 ) N ;
  - out_data[10] + NET out_data[10] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1915680 1262020 ) N ;
  - out_data[11] + NET out_data[11] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1919040 1262020 ) N ;
  - out_data[12] + NET out_data[12] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1922400 1262020 ) N ;
  - out_data[13] + NET out_data[13] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1925760 1262020 ) N ;
  - out_data[14] + NET out_data[14] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1929120 1262020 ) N ;
  - out_data[15] + NET out_data[15] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1932480 1262020 ) N ;
  - out_data[16] + NET out_data[16] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1935840 1262020 ) N ;
  - out_data[17] + NET out_data[17] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1939200 1262020 ) N ;
  - out_data[18] + NET out_data[18] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1942560 1262020 ) N ;
  - out_data[19] + NET out_data[19] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1945920 1262020 ) N ;
  - out_data[1] + NET out_data[1] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1885440 1262020 ) N ;
  - out_data[20] + NET out_data[20] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1949280 1262020 ) N ;
  - out_data[21] + NET out_data[21] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1952640 1262020 ) N ;
  - out_data[22] + NET out_data[22] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1956000 1262020 ) N ;
  - out_data[23] + NET out_data[23] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1959360 1262020 ) N ;
  - out_data[24] + NET out_data[24] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1962720 1262020 ) N ;
  - out_data[25] + NET out_data[25] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1966080 1262020 ) N ;
  - out_data[26] + NET out_data[26] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1969440 1262020 ) N ;
  - out_data[27] + NET out_data[27] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1972800 1262020 ) N ;
  - out_data[28] + NET out_data[28] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1976160 1262020 ) N ;
  - out_data[29] + NET out_data[29] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1979520 1262020 ) N ;
  - out_data[2] + NET out_data[2] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1888800 1262020 ) N ;
  - out_data[30] + NET out_data[30] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1982880 1262020 ) N ;
  - out_data[31] + NET out_data[31] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1986240 1262020 ) N ;
  - out_data[3] + NET out_data[3] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1892160 1262020 ) N ;
  - out_data[4] + NET out_data[4] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1895520 1262020 ) N ;
  - out_data[5] + NET out_data[5] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1898880 1262020 ) N ;
  - out_data[6] + NET out_data[6] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1902240 1262020 ) N ;
  - out_data[7] + NET out_data[7] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1905600 1262020 ) N ;
  - out_data[8] + NET out_data[8] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1908960 1262020 ) N ;
  - out_data[9] + NET out_data[9] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1912320 1262020 ) N ;
  - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1989600 1262020 ) N ;
  - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + FIXED ( 1878720 1262020 ) N ;
  - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 500 1219260 ) N ;
  - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 500 1215480 ) N ;
  - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 500 1207920 ) N ;
  - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 500 1200360 ) N ;
  - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 500 1192800 ) N ;
  - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 500 1185240 ) N ;
  - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 500 1177680 ) N ;
  - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 500 1170120 ) N ;
  - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 500 1162560 ) N ;
  - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 500 1211700 ) N ;
  - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 500 1204140 ) N ;
  - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 500 1196580 ) N ;
  - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 500 1189020 ) N ;
  - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 500 1181460 ) N ;
  - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 500 1173900 ) N ;
  - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 500 1166340 ) N ;
  - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 500 1158780 ) N ;
  - tck + NET tck + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 500 1241940 ) N ;
  - tdi + NET tdi + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 500 1230600 ) N ;
  - tdo + NET tdo + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 500 1226820 ) N ;
  - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 500 1223040 ) N ;
  - tms + NET tms + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 500 1234380 ) N ;
  - trst_n + NET trst_n + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 500 1238160 ) N ;
  - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
    + PORT + LAYER TopMetal2 ( -15000 -19790 ) ( 15000 19790 ) + FIXED ( 3346120 19790 ) N
    + PORT + LAYER TopMetal2 ( -15000 -19790 ) ( 15000 19790 ) + FIXED ( 2620640 19790 ) N
    + PORT + LAYER TopMetal2 ( -15000 -19790 ) ( 15000 19790 ) + FIXED ( 1857620 19790 ) N
    + PORT + LAYER TopMetal2 ( -15000 -19790 ) ( 15000 19790 ) + FIXED ( 1099960 19790 ) N
    + PORT + LAYER TopMetal2 ( -15000 -19790 ) ( 15000 19790 ) + FIXED ( 374480 19790 ) N ;
  - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
    + PORT + LAYER TopMetal2 ( -15000 -9500 ) ( 15000 9500 ) + FIXED ( 3381120 9500 ) N
    + PORT + LAYER TopMetal2 ( -15000 -9500 ) ( 15000 9500 ) + FIXED ( 2655640 9500 ) N
    + PORT + LAYER TopMetal2 ( -15000 -9500 ) ( 15000 9500 ) + FIXED ( 1892620 9500 ) N
    + PORT + LAYER TopMetal2 ( -15000 -9500 ) ( 15000 9500 ) + FIXED ( 1134960 9500 ) N
    + PORT + LAYER TopMetal2 ( -15000 -9500 ) ( 15000 9500 ) + FIXED ( 409480 9500 ) N ;
END PINS
SPECIALNETS 2 ;
  - VDD ( PIN VDD ) + USE POWER ;
  - VSS ( PIN VSS ) + USE GROUND ;
END SPECIALNETS
NETS 92 ;
  - clk ( PIN clk ) ;
  - in_data[0] ( PIN in_data[0] ) ;
  - in_data[10] ( PIN in_data[10] ) ;
  - in_data[11] ( PIN in_data[11] ) ;
  - in_data[12] ( PIN in_data[12] ) ;
  - in_data[13] ( PIN in_data[13] ) ;
  - in_data[14] ( PIN in_data[14] ) ;
  - in_data[15] ( PIN in_data[15] ) ;
  - in_data[16] ( PIN in_data[16] ) ;
  - in_data[17] ( PIN in_data[17] ) ;
  - in_data[18] ( PIN in_data[18] ) ;
  - in_data[19] ( PIN in_data[19] ) ;
  - in_data[1] ( PIN in_data[1] ) ;
  - in_data[20] ( PIN in_data[20] ) ;
  - in_data[21] ( PIN in_data[21] ) ;
  - in_data[22] ( PIN in_data[22] ) ;
  - in_data[23] ( PIN in_data[23] ) ;
  - in_data[24] ( PIN in_data[24] ) ;
  - in_data[25] ( PIN in_data[25] ) ;
  - in_data[26] ( PIN in_data[26] ) ;
  - in_data[27] ( PIN in_data[27] ) ;
  - in_data[28] ( PIN in_data[28] ) ;
  - in_data[29] ( PIN in_data[29] ) ;
  - in_data[2] ( PIN in_data[2] ) ;
  - in_data[30] ( PIN in_data[30] ) ;
  - in_data[31] ( PIN in_data[31] ) ;
  - in_data[3] ( PIN in_data[3] ) ;
  - in_data[4] ( PIN in_data[4] ) ;
  - in_data[5] ( PIN in_data[5] ) ;
  - in_data[6] ( PIN in_data[6] ) ;
  - in_data[7] ( PIN in_data[7] ) ;
  - in_data[8] ( PIN in_data[8] ) ;
  - in_data[9] ( PIN in_data[9] ) ;
  - in_ready ( PIN in_ready ) ;
  - in_valid ( PIN in_valid ) ;
  - out_data[0] ( PIN out_data[0] ) ;
  - out_data[10] ( PIN out_data[10] ) ;
  - out_data[11] ( PIN out_data[11] ) ;
  - out_data[12] ( PIN out_data[12] ) ;
  - out_data[13] ( PIN out_data[13] ) ;
  - out_data[14] ( PIN out_data[14] ) ;
  - out_data[15] ( PIN out_data[15] ) ;
  - out_data[16] ( PIN out_data[16] ) ;
  - out_data[17] ( PIN out_data[17] ) ;
  - out_data[18] ( PIN out_data[18] ) ;
  - out_data[19] ( PIN out_data[19] ) ;
  - out_data[1] ( PIN out_data[1] ) ;
  - out_data[20] ( PIN out_data[20] ) ;
  - out_data[21] ( PIN out_data[21] ) ;
  - out_data[22] ( PIN out_data[22] ) ;
  - out_data[23] ( PIN out_data[23] ) ;
  - out_data[24] ( PIN out_data[24] ) ;
  - out_data[25] ( PIN out_data[25] ) ;
  - out_data[26] ( PIN out_data[26] ) ;
  - out_data[27] ( PIN out_data[27] ) ;
  - out_data[28] ( PIN out_data[28] ) ;
  - out_data[29] ( PIN out_data[29] ) ;
  - out_data[2] ( PIN out_data[2] ) ;
  - out_data[30] ( PIN out_data[30] ) ;
  - out_data[31] ( PIN out_data[31] ) ;
  - out_data[3] ( PIN out_data[3] ) ;
  - out_data[4] ( PIN out_data[4] ) ;
  - out_data[5] ( PIN out_data[5] ) ;
  - out_data[6] ( PIN out_data[6] ) ;
  - out_data[7] ( PIN out_data[7] ) ;
  - out_data[8] ( PIN out_data[8] ) ;
  - out_data[9] ( PIN out_data[9] ) ;
  - out_valid ( PIN out_valid ) ;
  - rst_n ( PIN rst_n ) ;
  - scan_en ( PIN scan_en ) ;
  - scan_in[0] ( PIN scan_in[0] ) ;
  - scan_in[1] ( PIN scan_in[1] ) ;
  - scan_in[2] ( PIN scan_in[2] ) ;
  - scan_in[3] ( PIN scan_in[3] ) ;
  - scan_in[4] ( PIN scan_in[4] ) ;
  - scan_in[5] ( PIN scan_in[5] ) ;
  - scan_in[6] ( PIN scan_in[6] ) ;
  - scan_in[7] ( PIN scan_in[7] ) ;
  - scan_out[0] ( PIN scan_out[0] ) ;
  - scan_out[1] ( PIN scan_out[1] ) ;
  - scan_out[2] ( PIN scan_out[2] ) ;
  - scan_out[3] ( PIN scan_out[3] ) ;
  - scan_out[4] ( PIN scan_out[4] ) ;
  - scan_out[5] ( PIN scan_out[5] ) ;
  - scan_out[6] ( PIN scan_out[6] ) ;
  - scan_out[7] ( PIN scan_out[7] ) ;
  - tck ( PIN tck ) ;
  - tdi ( PIN tdi ) ;
  - tdo ( PIN tdo ) ;
  - test_mode ( PIN test_mode ) ;
  - tms ( PIN tms ) ;
  - trst_n ( PIN trst_n ) ;
END NETS
END DESIGN
