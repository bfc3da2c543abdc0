VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO floorplan_test_logic
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 480 BY 290 ;
  SITE unithd ;
END floorplan_test_logic

MACRO floorplan_test_logic_narrow
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 440 BY 290 ;
  SITE unithd ;
END floorplan_test_logic_narrow

END LIBRARY
