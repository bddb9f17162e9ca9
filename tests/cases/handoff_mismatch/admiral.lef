# commit 0000000
# run handoff_mismatch
# data_out lacks bit 1, and ready is turned into an input
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO admiral
  CLASS BLOCK ;
  SIZE 100 BY 100 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
  END clk
  PIN test_en
    DIRECTION INPUT ;
    USE SIGNAL ;
  END test_en
  PIN ready
    DIRECTION INPUT ;
    USE SIGNAL ;
  END ready
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END data_in[0]
  PIN data_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END data_in[1]
  PIN data_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END data_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
END admiral

END LIBRARY
