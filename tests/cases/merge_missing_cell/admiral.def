# ============================================================================
# admiral.def  --  a placed cell without layout, for the GDS merge
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN admiral ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 2 ;
- cell_a sg13g2_inv_1 + PLACED ( 10000 10000 ) N ;
- cell_b sg13g2_missing_1 + PLACED ( 20000 10000 ) N ;
END COMPONENTS
END DESIGN
