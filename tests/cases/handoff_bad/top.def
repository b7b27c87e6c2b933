VERSION 5.8 ;
DESIGN hpm_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 2 ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - u_ram fakeram_256x64 + PLACED ( 5000 2000 ) N ;
END COMPONENTS
END DESIGN
