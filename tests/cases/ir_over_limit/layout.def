VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN admiral ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
ROW ROW_0 CoreSite 10000 10000 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10000 186220 FS DO 375 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - u_core.u_vertical_filter.product_0 sg13g2_xor2_1 + PLACED ( 140000 120000 ) N ;
    - u_core.u_vertical_filter.product_1 sg13g2_xor2_1 + PLACED ( 145000 124000 ) N ;
    - u_core.u_vertical_filter.product_2 sg13g2_xor2_1 + PLACED ( 150000 118000 ) N ;
    - clkbuf_leaf_0_clk_core sg13g2_buf_8 + PLACED ( 142000 126000 ) N ;
    - u_core.u_reg_file.ctrl_reg_0 sg13g2_dfrbp_1 + PLACED ( 30000 40000 ) N ;
    - u_core.u_spi_slave.count_0 sg13g2_dfrbp_1 + PLACED ( 40000 170000 ) N ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -5000 -5000 ) ( 5000 5000 )
        + FIXED ( 5000 100000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INPUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -5000 -5000 ) ( 5000 5000 )
        + FIXED ( 5000 110000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 20000 10000 ) ( 20000 190000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 60000 10000 ) ( 60000 190000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 100000 10000 ) ( 100000 190000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 180000 10000 ) ( 180000 190000 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 10000 50000 ) ( 190000 50000 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 10000 100000 ) ( 190000 100000 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 10000 150000 ) ( 190000 150000 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 40000 10000 ) ( 40000 190000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 80000 10000 ) ( 80000 190000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 120000 10000 ) ( 120000 190000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 160000 10000 ) ( 160000 190000 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 10000 75000 ) ( 190000 75000 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 10000 125000 ) ( 190000 125000 ) ;
END SPECIALNETS
END DESIGN
