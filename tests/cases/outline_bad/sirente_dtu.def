VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sirente_dtu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 523368 280000 ) ;
COMPONENTS 8 ;
    - u_slice0 dtu_slice + FIXED ( 6048 136620 ) N ;
    - u_slice1 dtu_slice + FIXED ( 139512 136620 ) N ;
    - u_slice2 dtu_slice + FIXED ( 266976 136620 ) N ;
    - u_slice3 dtu_slice + FIXED ( 397440 136620 ) N ;
    - u_slice4 dtu_slice + FIXED ( 6048 5940 ) FS ;
    - u_slice5 dtu_slice + FIXED ( 136512 5940 ) FS ;
    - u_slice6 dtu_slice + FIXED ( 266976 5940 ) FS ;
    - u_slice7 dtu_slice + FIXED ( 397440 5940 ) FS ;
END COMPONENTS
END DESIGN
