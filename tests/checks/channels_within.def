VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bfc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 769824 166320 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 14216 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 164970 FS DO 14216 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
- u_rebuild bfc_rebuild + FIXED ( 10800 10800 ) N ;
- u_pipe0 bfc_pipe + FIXED ( 152496 10800 ) N ;
- u_pipe1 bfc_pipe + FIXED ( 307152 10800 ) N ;
- u_pipe2 bfc_pipe + FIXED ( 461808 10800 ) N ;
- u_pipe3 bfc_pipe + FIXED ( 616464 10800 ) N ;
END COMPONENTS
END DESIGN
