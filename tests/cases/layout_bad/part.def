VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 12 ;
    - inverter0 INVx1_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
    - inverter1 INVx1_ASAP7_75t_SL + PLACED ( 2500 2160 ) N ;
    - inverter2 INVx1_ASAP7_75t_R + PLACED ( 3000 2160 ) N ;
    - inverter3 INVx1_ASAP7_75t_SL + PLACED ( 3500 2160 ) N ;
    - inverter4 INVx1_ASAP7_75t_R + PLACED ( 4000 2160 ) N ;
    - inverter5 INVx1_ASAP7_75t_SL + PLACED ( 4500 2160 ) N ;
    - inverter6 INVx1_ASAP7_75t_R + PLACED ( 5000 2160 ) N ;
    - inverter7 INVx1_ASAP7_75t_SL + PLACED ( 5500 2160 ) N ;
    - inverter8 INVx1_ASAP7_75t_R + PLACED ( 6000 2160 ) N ;
    - inverter9 INVx1_ASAP7_75t_SL + PLACED ( 6500 2160 ) N ;
    - inverter10 INVx1_ASAP7_75t_R + PLACED ( 7000 2160 ) N ;
    - inverter11 INVx1_ASAP7_75t_SL + PLACED ( 7500 2160 ) N ;
END COMPONENTS
END DESIGN
