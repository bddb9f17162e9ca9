# placed.def  --  layout that misses the floorplan and scan targets
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN admiral ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000000 2900000 ) ;
ROW ROW_0 CoreSite 355200 355320 N DO 4000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 355200 2400000 FS DO 4000 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - line_sram RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 500000 500000 ) E ;
    - stray_flop sg13g2_sdfrbp_1 + PLACED ( 1190000 520000 ) N ;
    - vin_pad sg13g2_IOPadIn + FIXED ( 0 1000000 ) E ;
END COMPONENTS
PINS 1 ;
    - vin_r[0] + NET vin_r[0] + DIRECTION INPUT + USE SIGNAL
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2900000 1000000 ) N ;
END PINS
NETS 2 ;
    - vin_r[0] ( PIN vin_r[0] ) ( vin_pad pad ) + USE SIGNAL ;
    - stray_q ( stray_flop Q ) + USE SIGNAL
      + ROUTED TopMetal1 ( 1190000 520000 ) ( 1300000 * ) ;
END NETS
END DESIGN
