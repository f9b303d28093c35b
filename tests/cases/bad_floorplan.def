VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN heron_sdirx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 900000 500000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 1830 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 1830 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
- u_lane\[0\].u_skew.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 100320 30240 ) N ;
- u_lane\[1\].u_skew.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 100320 217210 ) N ;
END COMPONENTS
PINS 4 ;
- phy_data[0] + NET phy_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -300 -150 ) ( 300 150 ) + FIXED ( 899700 100000 ) N ;
- xp_data[0] + NET xp_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -300 -150 ) ( 300 150 ) + FIXED ( 300 100000 ) N ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 ) + FIXED ( 450000 1000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -150 -300 ) ( 150 300 ) + FIXED ( 300000 300 ) N ;
END PINS
NETS 4 ;
- phy_data[0] ( PIN phy_data[0] ) + USE SIGNAL ;
- xp_data[0] ( PIN xp_data[0] ) + USE SIGNAL ;
- clk_core ( PIN clk_core ) + USE SIGNAL ;
- scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN
