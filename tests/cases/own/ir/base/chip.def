VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 50000 ) ;
COMPONENTS 2 ;
    - driver INVx1_ASAP7_75t_R + PLACED ( 21000 1080 ) N ;
    - u_line.u_macro fakeram_256x64 + PLACED ( 1000 2000 ) N ;
END COMPONENTS
NETS 1 ;
    - enable ( driver Y ) ( u_line.u_macro ce_in ) ;
END NETS
END DESIGN
