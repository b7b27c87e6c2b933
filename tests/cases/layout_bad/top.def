VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 4 ;
    - u_slice0 hpm_slice + FIXED ( 10000 10000 ) N ;
    - u_slice1 hpm_slice + FIXED ( 80000 10000 ) N ;
    - inverter0 INVx1_ASAP7_75t_R + PLACED ( 150000 5000 ) N ;
    - inverter1 INVx1_ASAP7_75t_R + PLACED ( 150000 5000 ) N ;
END COMPONENTS
END DESIGN
