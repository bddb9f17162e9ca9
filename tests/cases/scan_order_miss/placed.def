# placed.def  --  one scan chain in a poor order
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN admiral ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3046000 3046000 ) ;
ROW ROW_0 CoreSite 355200 355320 N DO 4000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 355200 2683800 FS DO 4000 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
    - in_pad sg13g2_IOPadIn + FIXED ( 378000 2726000 ) FS ;
    - out_pad sg13g2_IOPadOut30mA + FIXED ( 2576000 140000 ) N ;
    - first sg13g2_sdfrbp_1 + PLACED ( 2600000 2400000 ) N ;
    - second sg13g2_sdfrbp_1 + PLACED ( 400000 400000 ) N ;
    - third sg13g2_sdfrbp_1 + PLACED ( 2600000 2410000 ) N ;
    - fourth sg13g2_sdfrbp_1 + PLACED ( 420000 2600000 ) N ;
    - u_scan_tie\[0\].u_buffer sg13g2_buf_1 + PLACED ( 2580000 400000 ) N ;
    - shift_mux sg13g2_mux2_1 + PLACED ( 2590000 360000 ) N ;
END COMPONENTS
PINS 2 ;
    - vin_r[0] + NET vin_r[0] + DIRECTION INPUT + USE SIGNAL
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 418000 3000000 ) N ;
    - vout_r[0] + NET vout_r[0] + DIRECTION OUTPUT + USE SIGNAL
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2616000 46000 ) N ;
END PINS
NETS 8 ;
    - vin_r[0] ( PIN vin_r[0] ) ( in_pad pad ) + USE SIGNAL ;
    - scan_in ( in_pad p2c ) ( first SCD ) + USE SIGNAL ;
    - first_q ( first Q ) ( second SCD ) + USE SIGNAL ;
    - second_q ( second Q ) ( third SCD ) + USE SIGNAL ;
    - third_q ( third Q ) ( fourth SCD ) + USE SIGNAL ;
    - fourth_q ( fourth Q ) ( u_scan_tie\[0\].u_buffer A ) + USE SIGNAL ;
    - scan_out ( u_scan_tie\[0\].u_buffer X ) ( shift_mux A1 ) + USE SIGNAL ;
    - vout_r[0] ( PIN vout_r[0] ) ( out_pad pad ) ( shift_mux X ) + USE SIGNAL ;
END NETS
END DESIGN
