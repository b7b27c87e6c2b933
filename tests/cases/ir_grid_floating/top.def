VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 10000 ) ;
COMPONENTS 11 ;
    - u_inv0 INVx1_ASAP7_75t_R + PLACED ( 90000 1080 ) N ;
    - u_inv1 INVx1_ASAP7_75t_R + PLACED ( 90162 1080 ) N ;
    - u_inv2 INVx1_ASAP7_75t_R + PLACED ( 90324 1080 ) N ;
    - u_inv3 INVx1_ASAP7_75t_R + PLACED ( 90486 1080 ) N ;
    - u_inv4 INVx1_ASAP7_75t_R + PLACED ( 90648 1080 ) N ;
    - u_inv5 INVx1_ASAP7_75t_R + PLACED ( 90810 1080 ) N ;
    - u_inv6 INVx1_ASAP7_75t_R + PLACED ( 90972 1080 ) N ;
    - u_inv7 INVx1_ASAP7_75t_R + PLACED ( 91134 1080 ) N ;
    - u_inv8 INVx1_ASAP7_75t_R + PLACED ( 91296 1080 ) N ;
    - u_inv9 INVx1_ASAP7_75t_R + PLACED ( 91458 1080 ) N ;
    - u_blk blk + FIXED ( 20000 3000 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1000 1080 ) ( 99000 1080 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1000 1350 ) ( 99000 1350 ) ;
END SPECIALNETS
END DESIGN
