VERSION 5.8 ;
DESIGN sirente_dtu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 528000 264000 ) ;
TRACKS Y 45 DO 978 STEP 270 LAYER M2 ;
TRACKS Y 12 DO 5500 STEP 48 LAYER M4 ;
TRACKS Y 16 DO 4125 STEP 64 LAYER M6 ;
COMPONENTS 2 ;
    - u_slice0 dtu_slice + FIXED ( 6000 138000 ) N ;
    - u_slice4 dtu_slice + FIXED ( 6000 6000 ) FS ;
END COMPONENTS
END DESIGN
