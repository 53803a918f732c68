# Four slices in a row with 5 um channels, two of them mirrored
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dir_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 460000 120000 ) ;
COMPONENTS 5 ;
    - u_slice0 dir_slice + FIXED ( 20000 20000 ) N ;
    - u_slice1 dir_slice + FIXED ( 125000 20000 ) FN ;
    - u_slice2 dir_slice + FIXED ( 230000 20000 ) FS ;
    - u_slice3 dir_slice + FIXED ( 335000 20000 ) N ;
    - u_tie TIELOx1_ASAP7_75t_L + PLACED ( 122000 30000 ) N ;
END COMPONENTS
END DESIGN
