# Slice 2 raised by 5 um
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dir_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 460000 120000 ) ;
COMPONENTS 4 ;
    - u_slice0 dir_slice + FIXED ( 20000 20000 ) N ;
    - u_slice1 dir_slice + FIXED ( 125000 20000 ) N ;
    - u_slice2 dir_slice + FIXED ( 230000 25000 ) N ;
    - u_slice3 dir_slice + FIXED ( 335000 20000 ) N ;
END COMPONENTS
END DESIGN
