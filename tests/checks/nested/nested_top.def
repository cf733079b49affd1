VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 50000 ) ;
COMPONENTS 2 ;
    - u_part0 part + FIXED ( 0 0 ) N ;
    - u_part1 part + FIXED ( 100000 0 ) N ;
END COMPONENTS
END DESIGN
