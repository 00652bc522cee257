VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO TESTFILL
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 10.8 BY 10.8 ;
  SITE asap7sc7p5t ;
END TESTFILL

END LIBRARY
