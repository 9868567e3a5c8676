VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 8 ;
    - u_slice0 mcf_slice + FIXED ( 0 0 ) N ;
    - u_slice1 mcf_slice + FIXED ( 44000 0 ) N ;
    - u_slice2 mcf_slice + FIXED ( 88000 0 ) N ;
    - u_slice3 mcf_slice + FIXED ( 148000 0 ) N ;
    - u_slice4 mcf_slice + FIXED ( 148000 50000 ) FS ;
    - u_slice5 mcf_slice + FIXED ( 88000 50000 ) FS ;
    - u_slice6 mcf_slice + FIXED ( 44000 50000 ) FS ;
    - u_slice7 mcf_slice + FIXED ( 0 50000 ) FS ;
END COMPONENTS
END DESIGN
