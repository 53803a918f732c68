# Slice 3 left out
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dir_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 460000 120000 ) ;
COMPONENTS 3 ;
    - u_slice0 dir_slice + FIXED ( 20000 20000 ) N ;
    - u_slice1 dir_slice + FIXED ( 125000 20000 ) N ;
    - u_slice2 dir_slice + FIXED ( 230000 20000 ) N ;
END COMPONENTS
END DESIGN
