VERSION 5.8 ;
DESIGN part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 2 ;
    - u_mem nested_mem + FIXED ( 5000 5000 ) FN ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
END COMPONENTS
END DESIGN
