VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30240 40500 ) ;
COMPONENTS 5 ;
    - u_bank fakeregfile_64x64 + FIXED ( 1080 1080 ) FS ;
    - u_cell NAND2xp5_ASAP7_75t_R + PLACED ( 9720 2160 ) N ;
    - u_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 30000 ) N ;
    - u_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 22000 30000 ) N ;
    - u_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 24000 30000 ) N ;
END COMPONENTS
PINS 3 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 10012 40452 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 20000 ) E ;
    - rec_data[0] + NET rec_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 15012 0 ) N ;
END PINS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop0 SI ) ;
    - chain0 ( u_flop0 QN ) ( u_flop1 SI ) ;
    - chain1 ( u_flop1 QN ) ( u_flop2 D ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_flop2 QN ) ;
END NETS
END DESIGN
