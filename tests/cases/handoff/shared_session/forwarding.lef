VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO forwarding
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN forwarding 0 0 ;
  SIZE 100.0 BY 100.0 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
  END clk_core
  PIN rx_credit
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END rx_credit
END forwarding

END LIBRARY
