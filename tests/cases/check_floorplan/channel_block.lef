# written by make_cases.py
VERSION 5.8 ;
MACRO channel
  CLASS BLOCK ;
  SIZE 104.274 BY 52.110 ;
END channel
MACRO strip_logic
  CLASS BLOCK ;
  SIZE 440 BY 22 ;
END strip_logic
END LIBRARY
