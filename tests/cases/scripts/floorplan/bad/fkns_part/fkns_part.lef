VERSION 5.8 ;
MACRO fkns_part
  CLASS BLOCK ;
  SIZE 195.000 BY 199.530 ;
END fkns_part
END LIBRARY
