VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN heron_sdirx8 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 900000 500000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 1830 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
- clock_root_west_buffer sg13g2_buf_16 + PLACED ( 400320 11340 ) N ;
- reset_buffer sg13g2_buf_2 + PLACED ( 460800 11340 ) N ;
END COMPONENTS
PINS 2 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 0 ) ( 100 600 ) + PLACED ( 100320 0 ) N ;
- rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 0 ) ( 100 600 ) + PLACED ( 460800 0 ) N ;
END PINS
NETS 2 ;
- clk_core ( PIN clk_core ) ( clock_root_west_buffer A ) + USE SIGNAL ;
- rst_core_n ( PIN rst_core_n ) ( reset_buffer A ) + USE SIGNAL ;
END NETS
END DESIGN
