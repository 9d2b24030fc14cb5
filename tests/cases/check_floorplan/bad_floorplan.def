VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lmr_mod ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 600 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
- u_lane.capture DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
- u_core.select DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1350 ) FS ;
END COMPONENTS
PINS 5 ;
- phy_data[0] + NET phy_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M3 ( -9 -19 ) ( 9 19 ) + PLACED ( 20009 39981 ) N ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -19 ) ( 12 19 ) + PLACED ( 5004 39981 ) N ;
- wclk + NET wclk + DIRECTION INPUT + USE SIGNAL
  + LAYER M7 ( -16 -19 ) ( 16 19 ) + PLACED ( 20016 19 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M3 ( -9 -19 ) ( 9 19 ) + PLACED ( 30009 39981 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M3 ( -19 -9 ) ( 19 9 ) + PLACED ( 39981 20009 ) N ;
END PINS
NETS 5 ;
- phy_data[0] ( PIN phy_data[0] ) ( u_lane.capture D ) ;
- core_clk ( PIN core_clk ) ( u_core.select CLK ) ;
- wclk ( PIN wclk ) ( u_lane.capture CLK ) ;
- scan_in[0] ( PIN scan_in[0] ) ( u_core.select D ) ;
- scan_out[0] ( PIN scan_out[0] ) ( u_core.select QN ) ;
END NETS
END DESIGN
