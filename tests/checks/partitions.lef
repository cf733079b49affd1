VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO bfc_pipe
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 152.28 BY 152.28 ;
END bfc_pipe

MACRO bfc_rebuild
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 139.32 BY 152.28 ;
END bfc_rebuild

END LIBRARY
